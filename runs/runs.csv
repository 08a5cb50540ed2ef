run,level,stage,wns_ns,tns_ns,hold_ns,overflow,drc,area_um2,commit,note
first_synthesis,xpic_beam,synthesis TAPS=4,-0.12,,,,,677638,f5a2a98,layout estimate of synthesis; TAPS default 4 in the work tree
first_synthesis,xpic_beam,synthesis TAPS=3,-0.25,,,,,593490,f5a2a98,layout estimate of synthesis; chosen
first_synthesis,xpic_beam,synthesis TAPS=2,-0.25,,,,,512481,f5a2a98,layout estimate of synthesis
placement_0,xpic_beam,placement TAPS=4,0.320,0.000,-0.757,,,758395,700d7f4,slow corner; cells and SRAMs; utilization 59.2%
placement_0,xpic_top,placement,-1.172,-57.08,-0.57,,,556788,700d7f4,co-beam stage spread over 2.7 mm; utilization 62.9%
placement_1,xpic_beam,placement TAPS=3,0.497,0.000,-0.76,,,661792,6c84850,slow corner; utilization 58.9%
placement_1,xpic_top,placement,0.129,0.000,-0.41,,,557225,6c84850,east region for the co-beam stage; utilization 58.4%
partition_route_1,xpic_beam,5_cts,0.405,0.000,0.100,,,689875,8a72d17,worst of func and shift at slow and fast; placement parasitics; 6 scan chains
partition_route_1,xpic_beam,6_grt,0.502,0.000,0.098,0,,690562,8a72d17,global routes; 0.483 and hold -0.012 before repair; no antenna left
partition_route_1,xpic_beam,6_route,0.520,0.000,0.067,0,0,690562,8a72d17,extracted; router violations 0
partition_route_1,xpic_beam,final,0.520,0.000,0.067,0,0,690563,8a72d17,extracted; 39048 fill cells; utilization 61.5%; signoff drc lvs routing antenna crossings PASS
partition_route_1,xpic_beam,sign-off slack,0.562,0.000,0.045,0,,690563,8a72d17,signoff slack electrical clocks PASS on final.def
top_route_1,xpic_top,placement,0.275,0.000,,,,556321,cbea20e,final views of the partition; utilization 58.3%
top_route_1,xpic_top,5_cts,0.211,0.000,0.100,,,570223,cbea20e,worst of func and shift at slow and fast; placement parasitics; chains 24 to 28
top_route_1,xpic_top,6_grt,0.174,0.000,0.034,0,,581151,cbea20e,global routes; -0.246 and hold -0.010 before repair; 1322 partition diodes
top_route_1,xpic_top,6_route,0.089,0.000,0.097,0,0,596703,cbea20e,extracted; repair on routed wires from -0.037; router violations 0
top_route_1,xpic_top,final,0.089,0.000,0.097,0,0,596703,cbea20e,extracted; 32945 fill cells; utilization 62.5%; partitions' GDS merged
top_route_1,xpic_top,sign-off slack,0.177,0.000,0.129,0,,596703,cbea20e,signoff slack electrical clocks PASS on final.def
signoff_beam_1,xpic_beam,sign-off whole run,0.562,0.000,0.045,0,0,690563,8a72d17,26 checks pass; gatesim constrained and record fail; gatesim passes from a90192e
