target,step,start_s,end_s,wall_s,pinned,cores_used
ci-flow,gatesyn xpic_beam,4,8,4,,0.9
check-function-beam,"signoff run signoff/xpic_beam.toml --only lock,design,bench,coverage,mutants -j 12 --out",4,727,723,12,3.2
check-function-top,"signoff run signoff/xpic_top.toml --only lock,design,bench,coverage,mutants -j 12 --out",4,841,837,12,3.8
check-function-eco,"signoff run signoff/xpic_top_mute.toml --only lock,design,bench -j 4 --out",4,532,528,4,1.1
check-unit,tests/unit/run.sh,4,40,36,,0.8
ci-flow,laypnr flow/floorplan.tcl xpic_beam,8,9,1,4,0.5
ci-flow,laypnr flow/place.tcl xpic_beam,9,20,11,4,1.5
ci-flow,laypnr flow/cts.tcl xpic_beam,19,59,40,4,1.9
ci-flow,laypnr flow/global_route.tcl xpic_beam,59,74,16,4,2.7
ci-flow,laypnr flow/route.tcl xpic_beam,74,87,13,4,2.6
ci-flow,openroad flow/extract.tcl,87,105,18,4,0.9
ci-flow,laypnr flow/eco.tcl xpic_beam,104,110,6,4,1.8
ci-flow,laypnr flow/final.tcl xpic_beam,110,116,6,4,2.0
ci-flow,klayout xpic_beam,116,121,5,,0.8
ci-flow,openroad flow/picture.tcl,121,125,4,4,0.8
ci-flow,openroad flow/extract.tcl,125,141,16,4,0.9
ci-flow,laypnr flow/abstract.tcl xpic_beam slow,140,143,2,4,1.5
ci-flow,laypnr flow/abstract.tcl xpic_beam typ,142,145,2,4,1.6
ci-flow,laypnr flow/abstract.tcl xpic_beam fast,144,147,3,4,1.8
ci-flow,gatesyn xpic_top,146,150,4,,0.9
ci-flow,laypnr flow/place.tcl xpic_top,150,164,14,4,2.1
ci-flow,laypnr flow/cts.tcl xpic_top,164,186,23,4,2.8
ci-flow,laypnr flow/global_route.tcl xpic_top,187,208,21,4,2.5
ci-flow,laypnr flow/route.tcl xpic_top,208,235,28,4,2.9
ci-flow,openroad flow/extract.tcl,235,259,24,4,1.0
ci-flow,laypnr flow/eco.tcl xpic_top,258,267,9,4,1.8
ci-flow,laypnr flow/final.tcl xpic_top,267,275,8,4,2.1
ci-flow,klayout xpic_top,275,284,9,,0.9
ci-flow,openroad flow/picture.tcl,284,288,4,4,0.8
check-floorplan,scripts/check_floorplan.py build/xpic_beam/4_place.def flow/xpic_beam.cfg.tcl,288,290,2,,0.5
check-floorplan,scripts/check_floorplan.py build/xpic_top/4_place.def flow/xpic_top.cfg.tcl,290,291,2,,0.4
early,signoff run signoff/xpic_beam.toml --early --out,291,314,23,,2.7
early,signoff run signoff/xpic_top.toml --early --out,313,335,22,,2.3
check-route,openroad flow/extract.tcl,335,358,22,4,1.0
check-route,gatesyn xpic_top,357,362,5,,0.9
check-route,laypnr eco/beam_mute/eco.tcl xpic_top,361,435,74,4,1.3
route-check-xpic_beam,laypnr flow/route_check.tcl xpic_beam,435,439,4,4,1.9
route-check-xpic_top,laypnr flow/route_check.tcl xpic_top,439,442,4,4,1.9
route-check-xpic_top_mute,laypnr flow/route_check.tcl xpic_top,443,447,5,4,1.7
check-eq,tools/run_equivalence.sh,447,454,6,,1.1
check-eq,tools/run_equivalence.sh,453,457,4,,1.0
check-scan,tools/run_scan_shift.sh,457,460,3,,2.1
check-gray,openroad flow/extract.tcl,460,477,17,4,0.9
check-gray,laypnr flow/gray_table.tcl xpic_top slow,476,484,8,4,2.7
check-gray,laypnr flow/gray_table.tcl xpic_top fast,484,491,8,4,2.8
check-gray,scripts/gray/table.py build/gray doc/gray_buses.rst,490,493,3,,0.7
check-flat,laypnr flow/flat_timing.tcl xpic_top func slow,493,503,10,4,2.5
check-flat,laypnr flow/flat_timing.tcl xpic_top func fast,503,512,9,4,2.6
check-flat,laypnr flow/flat_timing.tcl xpic_top shift slow,511,515,4,4,2.0
check-flat,laypnr flow/flat_timing.tcl xpic_top shift fast,515,520,5,4,2.0
check-mtbf,scripts/mtbf/measure.py,520,835,315,,5.6
check-mtbf,laypnr scripts/mtbf/resolution.tcl xpic_top slow,835,842,8,4,2.8
check-utilization,scripts/check_floorplan.py build/xpic_beam/final.def build/xpic_beam/1_synth.v,843,846,3,,0.7
check-utilization,scripts/check_floorplan.py build/xpic_top_mute/final.def build/xpic_top_mute/1_synth.v,846,848,3,,0.7
