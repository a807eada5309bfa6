name,figure,value
fsc_seq,bench_issue_permille,805
fsc_seq,cell_area_um2,7890.45
fsc_seq,core_area_um2,25789.8
fsc_seq,die_area_um2,25946.9
fsc_seq,excepted_endpoints,104
fsc_seq,exceptions,10
fsc_seq,hold_slack_ns,-0.036398
fsc_seq,max_delays_ns,1.0667
fsc_seq,period_ns,1.0667
fsc_seq,power_mw,76.746
fsc_seq,setup_slack_ns,-0.064427
fsc_seq,synth_cells,47210
fsc_seq,timed_endpoints,43328
fsc_seq,wire_length_um,589025
