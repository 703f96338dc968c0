name,figure,value
hif_partition,bench_frame_cycles,17512
hif_partition,bench_steady_from_ns,18655.2
hif_partition,bench_steady_to_ns,43487.2
hif_partition,cell_area_um2,14741.3
hif_partition,core_area_um2,29813.4
hif_partition,die_area_um2,30210.7
hif_partition,excepted_endpoints,0
hif_partition,exceptions,3
hif_partition,hold_slack_ns,0.006947
hif_partition,period_ns,0.709
hif_partition,power_mw,138.388
hif_partition,setup_slack_ns,0.006145
hif_partition,synth_cells,79236
hif_partition,timed_endpoints,96599
hif_partition,wire_length_um,509901
hif_top,bench_frame_cycles,17512
hif_top,bench_steady_from_ns,11855.5
hif_top,bench_steady_to_ns,36687.6
hif_top,cell_area_um2,14014.8
hif_top,core_area_um2,228723
hif_top,die_area_um2,230796
hif_top,excepted_endpoints,452
hif_top,exceptions,13
hif_top,hold_slack_ns,0.009049
hif_top,max_delays_ns,0.709
hif_top,multicycles,3
hif_top,period_ns,0.709
hif_top,power_mw,793.3
hif_top,setup_slack_ns,0.008511
hif_top,synth_cells,42208
hif_top,timed_endpoints,86256
hif_top,wire_length_um,1.67663e+06
