target,step,start_s,end_s,wall_s,pinned,cores_used
ci-flow,gatesyn xpic_beam,4,9,5,,1.0
check-function-beam,"signoff run signoff/xpic_beam.toml --only lock,design,bench,coverage,mutants -j 12 --out",4,329,325,12,5.9
check-function-eco,"signoff run signoff/xpic_top_session.toml --only lock,design,bench,coverage,mutants -j 12 --out",4,465,461,12,5.8
check-unit,tests/unit/run.sh,4,49,45,,0.8
check-reset-x,tools/run_reset_x.sh,4,5,1,,0.3
ci-flow,laypnr flow/place.tcl xpic_beam,9,20,10,4,1.5
ci-flow,laypnr flow/cts.tcl xpic_beam,20,89,69,4,1.2
ci-flow,laypnr flow/global_route.tcl xpic_beam,89,113,24,4,1.7
ci-flow,laypnr flow/route.tcl xpic_beam,112,127,15,4,2.3
ci-flow,openroad flow/extract.tcl,127,151,24,4,0.8
ci-flow,laypnr flow/eco.tcl xpic_beam,151,161,10,4,1.3
ci-flow,laypnr flow/final.tcl xpic_beam,161,171,10,4,1.5
ci-flow,klayout xpic_beam,170,180,9,,0.7
ci-flow,openroad flow/picture.tcl,180,186,6,4,0.5
ci-flow,openroad flow/extract.tcl,186,228,42,4,0.6
ci-flow,laypnr flow/abstract.tcl xpic_beam slow,227,233,6,4,1.2
ci-flow,laypnr flow/abstract.tcl xpic_beam typ,233,238,6,4,1.2
ci-flow,laypnr flow/abstract.tcl xpic_beam fast,238,242,5,4,1.2
ci-flow,gatesyn xpic_top,242,250,7,,0.7
ci-flow,laypnr flow/floorplan.tcl xpic_top,249,251,1,4,0.2
ci-flow,laypnr flow/pdn.tcl xpic_top,251,252,1,4,0.1
ci-flow,laypnr flow/place.tcl xpic_top,251,291,40,4,1.2
ci-flow,laypnr flow/cts.tcl xpic_top,291,336,46,4,2.0
ci-flow,laypnr flow/global_route.tcl xpic_top,336,359,23,4,2.5
ci-flow,laypnr flow/route.tcl xpic_top,358,387,29,4,2.9
ci-flow,openroad flow/extract.tcl,387,413,26,4,1.0
ci-flow,laypnr flow/eco.tcl xpic_top,412,422,10,4,1.9
ci-flow,laypnr flow/final.tcl xpic_top,421,430,9,4,2.0
ci-flow,klayout xpic_top,430,440,10,,0.9
ci-flow,openroad flow/picture.tcl,440,444,4,4,0.8
check-floorplan,scripts/check_floorplan.py build/xpic_beam/4_place.def flow/xpic_beam.cfg.tcl,444,446,2,,0.6
check-floorplan,scripts/check_floorplan.py build/xpic_top/4_place.def flow/xpic_top.cfg.tcl,445,447,2,,0.5
early,signoff run signoff/xpic_beam.toml --early --out,447,471,25,,2.6
early,signoff run signoff/xpic_top.toml --early --out,471,496,25,,2.5
check-route,openroad flow/extract.tcl,496,519,23,4,1.0
check-route,gatesyn xpic_top,519,523,4,,0.9
check-route,laypnr eco/beam_mute/eco.tcl xpic_top,523,612,89,4,1.3
check-route,openroad flow/extract.tcl,613,636,23,4,1.0
check-route,gatesyn xpic_top,636,641,5,,0.9
check-route,laypnr eco/session_report/eco.tcl xpic_top,640,702,61,4,1.2
route-check-xpic_beam,laypnr flow/route_check.tcl xpic_beam,701,706,4,4,1.9
route-check-xpic_top,laypnr flow/route_check.tcl xpic_top,706,710,4,4,1.7
route-check-xpic_top_mute,laypnr flow/route_check.tcl xpic_top,710,715,5,4,1.8
route-check-xpic_top_session,laypnr flow/route_check.tcl xpic_top,715,720,5,4,1.8
check-eq,tools/run_equivalence.sh,721,727,6,,1.0
check-eq,tools/run_equivalence.sh,727,730,3,,0.9
check-scan,tools/run_scan_shift.sh,731,734,3,,2.1
check-gray,openroad flow/extract.tcl,735,756,22,4,1.0
check-gray,laypnr flow/gray_table.tcl xpic_top slow,757,766,9,4,2.8
check-gray,laypnr flow/gray_table.tcl xpic_top fast,765,775,9,4,3.0
check-gray,scripts/gray/table.py build/gray doc/gray_buses.rst,774,778,3,,0.7
check-flat,laypnr flow/flat_timing.tcl xpic_top func slow,779,788,9,4,2.8
check-flat,laypnr flow/flat_timing.tcl xpic_top func fast,788,797,9,4,2.6
check-flat,laypnr flow/flat_timing.tcl xpic_top shift slow,796,801,5,4,2.1
check-flat,laypnr flow/flat_timing.tcl xpic_top shift fast,801,805,4,4,2.1
check-mtbf,scripts/mtbf/measure.py,807,988,181,,6.9
check-mtbf,laypnr scripts/mtbf/resolution.tcl xpic_top slow,987,996,8,4,2.8
check-utilization,scripts/check_floorplan.py build/xpic_top_session/final.def build/xpic_top_session/1_synth.v,999,1001,2,,0.5
