name,figure,value
xpic_beam,bench_cycles_per_sample,4
xpic_beam,bench_latency_cycles,16
xpic_beam,cell_area_um2,507959
xpic_beam,core_area_um2,1.04499e+06
xpic_beam,die_area_um2,1.08998e+06
xpic_beam,excepted_endpoints,94
xpic_beam,exceptions,11
xpic_beam,hold_slack_ns,0.052193
xpic_beam,max_delays_ns,5
xpic_beam,period_ns,6.45
xpic_beam,power_mw,28.102
xpic_beam,setup_slack_ns,0.466002
xpic_beam,synth_cells,25416
xpic_beam,timed_endpoints,20638
xpic_beam,wire_length_um,1.35881e+06
xpic_top,bench_cycles_per_sample,4
xpic_top,bench_latency_cycles,16
xpic_top,cell_area_um2,462237
xpic_top,core_area_um2,5.55405e+06
xpic_top,die_area_um2,5.97695e+06
xpic_top,excepted_endpoints,188
xpic_top,exceptions,11
xpic_top,hold_slack_ns,0.140472
xpic_top,max_delays_ns,5
xpic_top,period_ns,6.45
xpic_top,power_mw,141.873
xpic_top,setup_slack_ns,0.287502
xpic_top,synth_cells,20785
xpic_top,timed_endpoints,19327
xpic_top,wire_length_um,2.96957e+06
