run,level,stage,wns_ps,tns_ps,hold_ps,overflow,drc,area_um2
part-1,hif_partition,placed,9.5,0.0,10.3,0.099,not routed,12461.1
part-2,hif_partition,placed,6.9,0.0,10.6,0.099,not routed,12440.8
top-1,hif_top,placed,-652.2,-110765.6,1.2,not kept,not routed,12040.1
top-2,hif_top,placed,-654.5,-90263.3,20.9,0.099,not routed,12014.4
part-3,hif_partition,placed,17.3,0.0,11.4,0.099,not routed,14047.0
top-3,hif_top,placed,44.9,0.0,44.8,0.099,not routed,10771.3
