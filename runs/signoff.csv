name,figure,value
xpic_beam,bench_cycles_per_sample,4
xpic_beam,bench_latency_cycles,16
xpic_beam,cell_area_um2,498216
xpic_beam,core_area_um2,1.04499e+06
xpic_beam,die_area_um2,1.08998e+06
xpic_beam,excepted_endpoints,94
xpic_beam,exceptions,11
xpic_beam,hold_slack_ns,0.043344
xpic_beam,max_delays_ns,5
xpic_beam,period_ns,6.45
xpic_beam,power_mw,27.3254
xpic_beam,setup_slack_ns,0.434137
xpic_beam,synth_cells,25416
xpic_beam,timed_endpoints,20638
xpic_beam,wire_length_um,1.34497e+06
xpic_top,bench_cycles_per_sample,4
xpic_top,bench_latency_cycles,16
xpic_top,cell_area_um2,461699
xpic_top,core_area_um2,5.55405e+06
xpic_top,die_area_um2,5.97695e+06
xpic_top,excepted_endpoints,188
xpic_top,exceptions,11
xpic_top,hold_slack_ns,0.119569
xpic_top,max_delays_ns,5
xpic_top,period_ns,6.45
xpic_top,power_mw,138.948
xpic_top,setup_slack_ns,0.297501
xpic_top,synth_cells,20612
xpic_top,timed_endpoints,19291
xpic_top,wire_length_um,2.97842e+06
xpic_top_mute,bench_cycles_per_sample,4
xpic_top_mute,bench_latency_cycles,16
xpic_top_mute,cell_area_um2,464731
xpic_top_mute,core_area_um2,5.55405e+06
xpic_top_mute,die_area_um2,5.97695e+06
xpic_top_mute,excepted_endpoints,188
xpic_top_mute,exceptions,11
xpic_top_mute,hold_slack_ns,0.119062
xpic_top_mute,max_delays_ns,5
xpic_top_mute,period_ns,6.45
xpic_top_mute,power_mw,138.928
xpic_top_mute,setup_slack_ns,0.256232
xpic_top_mute,synth_cells,20671
xpic_top_mute,timed_endpoints,19327
xpic_top_mute,wire_length_um,3.00639e+06
xpic_top_session,bench_cycles_per_sample,4
xpic_top_session,bench_latency_cycles,16
xpic_top_session,cell_area_um2,464759
xpic_top_session,core_area_um2,5.55405e+06
xpic_top_session,die_area_um2,5.97695e+06
xpic_top_session,excepted_endpoints,188
xpic_top_session,exceptions,11
xpic_top_session,hold_slack_ns,0.119062
xpic_top_session,max_delays_ns,5
xpic_top_session,period_ns,6.45
xpic_top_session,power_mw,138.929
xpic_top_session,setup_slack_ns,0.256285
xpic_top_session,synth_cells,20744
xpic_top_session,timed_endpoints,19327
xpic_top_session,wire_length_um,3.00708e+06
