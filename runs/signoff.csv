name,figure,value
hif_partition,bench_frame_cycles,17512
hif_partition,cell_area_um2,14640.6
hif_partition,core_area_um2,29813.4
hif_partition,die_area_um2,30210.7
hif_partition,excepted_endpoints,0
hif_partition,exceptions,3
hif_partition,hold_slack_ns,0.00574
hif_partition,period_ns,0.709
hif_partition,power_mw,123.37
hif_partition,setup_slack_ns,0.012672
hif_partition,synth_cells,79236
hif_partition,timed_endpoints,96599
hif_partition,wire_length_um,496911
hif_top,bench_frame_cycles,17512
hif_top,cell_area_um2,14060.4
hif_top,core_area_um2,228723
hif_top,die_area_um2,230796
hif_top,excepted_endpoints,452
hif_top,exceptions,13
hif_top,hold_slack_ns,0.004703
hif_top,max_delays_ns,0.709
hif_top,multicycles,3
hif_top,period_ns,0.709
hif_top,power_mw,724.774
hif_top,setup_slack_ns,0.01912
hif_top,synth_cells,41977
hif_top,timed_endpoints,86256
hif_top,wire_length_um,1.7248e+06
