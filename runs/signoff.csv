name,figure,value
fsc_cluster,bench_issue_permille,805
fsc_cluster,cell_area_um2,5738.69
fsc_cluster,core_area_um2,145422
fsc_cluster,die_area_um2,145802
fsc_cluster,excepted_endpoints,38
fsc_cluster,exceptions,14
fsc_cluster,hold_slack_ns,0.000946
fsc_cluster,max_delays_ns,1.0667
fsc_cluster,period_ns,1.0667
fsc_cluster,power_mw,347.652
fsc_cluster,setup_slack_ns,0.00458
fsc_cluster,synth_cells,20920
fsc_cluster,timed_endpoints,44614
fsc_cluster,wire_length_um,1.08859e+06
fsc_seq,bench_issue_permille,805
fsc_seq,cell_area_um2,7607.61
fsc_seq,core_area_um2,25789.8
fsc_seq,die_area_um2,25946.9
fsc_seq,excepted_endpoints,104
fsc_seq,exceptions,10
fsc_seq,hold_slack_ns,0.008133
fsc_seq,max_delays_ns,1.0667
fsc_seq,period_ns,1.0667
fsc_seq,power_mw,77.9568
fsc_seq,setup_slack_ns,0.011538
fsc_seq,synth_cells,47040
fsc_seq,timed_endpoints,43396
fsc_seq,wire_length_um,599616
