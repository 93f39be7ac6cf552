name,figure,value
bdu_slice,cell_area_um2,667331
bdu_slice,core_area_um2,1.58537e+06
bdu_slice,die_area_um2,1.60054e+06
bdu_slice,hold_slack_ns,0.090133
bdu_slice,period_ns,8
bdu_slice,power_mw,62.8521
bdu_slice,setup_slack_ns,0.11534
