name,figure,value
l3_bank,cell_area_um2,1945.19
l3_bank,core_area_um2,12835.1
l3_bank,die_area_um2,29561.2
l3_bank,excepted_endpoints,0
l3_bank,exceptions,1
l3_bank,hold_slack_ns,0.008276
l3_bank,period_ns,1.25
l3_bank,power_mw,77.7498
l3_bank,setup_slack_ns,0.165526
l3_bank,synth_cells,7774
l3_bank,timed_endpoints,14522
l3_bank,wire_length_um,305405
