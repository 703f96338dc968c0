run,level,stage,wns_ps,tns_ps,hold_ps,overflow,drc,area_um2
part-1,hif_partition,placed,9.5,0.0,10.3,0.099,not routed,12461.1
part-2,hif_partition,placed,6.9,0.0,10.6,0.099,not routed,12440.8
top-1,hif_top,placed,-652.2,-110765.6,1.2,not kept,not routed,12040.1
top-2,hif_top,placed,-654.5,-90263.3,20.9,0.099,not routed,12014.4
part-3,hif_partition,placed,17.3,0.0,11.4,0.099,not routed,14047.0
top-3,hif_top,placed,44.9,0.0,44.8,0.099,not routed,10771.3
part-4,hif_partition,placed,22.4,0.0,10.9,not kept,not routed,14032.4
part-5,hif_partition,cts,-10.6,-94.8,-27.4,not routed,not routed,14584.7
part-6,hif_partition,routed,6.8,0.0,9.9,0,0,14613.1
top-4,hif_top,placed,-65.9,-1116.7,50.7,not kept,not routed,10407.7
top-5,hif_top,routed,-236.2,-29440.0,10.3,0,0,12830.8
top-6,hif_top,routed,-494.1,-5659.0,10.7,0,0,12847.7
part-7,hif_partition,routed,5.8,0.0,7.6,0,0,14643.1
top-7,hif_top,routed,-186.1,-21790.0,-1.1,0,0,13023.0
part-8,hif_partition,routed,6.9,0.0,9.9,0,0,14642.8
top-8,hif_top,routed,-1.2,-1.7,8.6,0,0,14976.5
part-9,hif_partition,signoff,12.7,0.0,5.7,0,0,14640.6
top-9,hif_top,signoff,6.7,0.0,7.9,0,0,14353.5
top-10,hif_top,signoff,9.4,0.0,5.6,0,0,14377.0
part-10,hif_partition,signoff,12.7,0.0,5.7,0,0,14640.6
top-11,hif_top,signoff,10.4,0.0,4.5,0,0,13888.7
part-11,hif_partition,signoff,12.7,0.0,5.7,0,0,14640.6
top-12,hif_top,signoff,10.4,0.0,4.5,0,0,13888.7
part-12,hif_partition,signoff,12.7,0.0,5.7,0,0,14640.6
top-13,hif_top,signoff,19.1,0.0,4.7,0,0,14060.4
release-1,hif_partition,signoff,12.7,0.0,5.7,0,0,14640.6
release-1,hif_top,signoff,19.1,0.0,4.7,0,0,14060.4
part-13,hif_partition,signoff,6.1,0.0,6.9,0,0,14741.3
top-14,hif_top,signoff,8.5,0.0,9.0,0,0,14014.8
release-2,hif_partition,signoff,6.1,0.0,6.9,0,0,14741.3
release-2,hif_top,signoff,8.5,0.0,9.0,0,0,14014.8
