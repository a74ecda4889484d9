name,figure,value
brookite_dpd,bench_block_cycles,34387
brookite_dpd,bench_mults_per_tile,3
brookite_dpd,bench_solve_cycles,6712
brookite_dpd,block_cycles_at_four_multipliers,25790.2
brookite_dpd,cell_area_um2,1.6127e+06
brookite_dpd,core_area_um2,1.49989e+07
brookite_dpd,die_area_um2,1.5481e+07
brookite_dpd,excepted_endpoints,4206
brookite_dpd,exceptions,7
brookite_dpd,hold_slack_ns,0.035535
brookite_dpd,max_delays_ns,48.695
brookite_dpd,period_ns,8.695
brookite_dpd,power_mw,291.496
brookite_dpd,setup_slack_ns,0.101202
brookite_dpd,synth_cells,82873
brookite_dpd,timed_endpoints,55637
brookite_dpd,wire_length_um,7.97707e+06
brookite_tile,bench_block_cycles,34387
brookite_tile,bench_mults_per_tile,3
brookite_tile,bench_solve_cycles,6712
brookite_tile,cell_area_um2,506092
brookite_tile,core_area_um2,823044
brookite_tile,die_area_um2,838904
brookite_tile,excepted_endpoints,0
brookite_tile,exceptions,1
brookite_tile,hold_slack_ns,0.047135
brookite_tile,period_ns,8.695
brookite_tile,power_mw,25.7631
brookite_tile,setup_slack_ns,0.313392
brookite_tile,synth_cells,22699
brookite_tile,timed_endpoints,19342
brookite_tile,wire_length_um,1.33206e+06
