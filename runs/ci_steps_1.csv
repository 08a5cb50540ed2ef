target,step,start_s,end_s,wall_s,pinned,cores_used
ci-flow,gatesyn xpic_beam,2,6,4,,0.9
check-function,"signoff run signoff/xpic_beam.toml --only lock,design,bench,coverage,mutants -j 4 --out",2,1659,1657,4,1.3
check-unit,tests/unit/run.sh,2,22,20,,1.2
ci-flow,laypnr flow/pdn.tcl xpic_beam,6,7,1,4,0.1
ci-flow,laypnr flow/place.tcl xpic_beam,6,11,5,4,2.4
ci-flow,laypnr flow/cts.tcl xpic_beam,10,34,23,4,2.7
ci-flow,laypnr flow/global_route.tcl xpic_beam,33,47,14,4,2.7
ci-flow,laypnr flow/route.tcl xpic_beam,46,58,12,4,2.6
ci-flow,openroad flow/extract.tcl,58,73,16,4,0.9
ci-flow,laypnr flow/eco.tcl xpic_beam,72,78,6,4,1.7
ci-flow,laypnr flow/final.tcl xpic_beam,78,83,5,4,1.9
ci-flow,klayout xpic_beam,83,89,6,,0.8
ci-flow,openroad flow/picture.tcl,89,93,4,4,0.8
ci-flow,openroad flow/extract.tcl,93,108,14,4,0.9
ci-flow,laypnr flow/abstract.tcl xpic_beam slow,108,111,3,4,1.8
ci-flow,laypnr flow/abstract.tcl xpic_beam typ,110,113,3,4,1.8
ci-flow,laypnr flow/abstract.tcl xpic_beam fast,112,114,2,4,1.4
ci-flow,gatesyn xpic_top,114,118,4,,0.9
ci-flow,laypnr flow/floorplan.tcl xpic_top,118,119,1,4,0.2
ci-flow,laypnr flow/place.tcl xpic_top,119,138,20,4,2.2
ci-flow,laypnr flow/cts.tcl xpic_top,138,166,29,4,2.8
ci-flow,laypnr flow/global_route.tcl xpic_top,166,189,23,4,2.6
ci-flow,laypnr flow/route.tcl xpic_top,188,212,24,4,2.9
ci-flow,openroad flow/extract.tcl,212,232,20,4,1.0
ci-flow,laypnr flow/eco.tcl xpic_top,232,239,7,4,1.9
ci-flow,laypnr flow/final.tcl xpic_top,238,246,7,4,2.1
ci-flow,klayout xpic_top,246,256,10,,0.9
ci-flow,openroad flow/picture.tcl,255,260,5,4,0.8
check-floorplan,scripts/check_floorplan.py build/xpic_beam/4_place.def flow/xpic_beam.cfg.tcl,259,261,2,,0.4
check-floorplan,scripts/check_floorplan.py build/xpic_top/4_place.def flow/xpic_top.cfg.tcl,261,262,1,,0.2
early,signoff run signoff/xpic_beam.toml --early --out,262,286,24,,2.6
early,signoff run signoff/xpic_top.toml --early --out,286,310,23,,2.4
check-route,openroad flow/extract.tcl,310,329,19,4,1.0
check-route,gatesyn xpic_top,329,333,4,,0.9
check-route,laypnr eco/beam_mute/eco.tcl xpic_top,333,401,68,4,1.3
route-check-xpic_beam,laypnr flow/route_check.tcl xpic_beam,401,405,4,4,1.8
route-check-xpic_top,laypnr flow/route_check.tcl xpic_top,404,407,3,4,1.7
route-check-xpic_top_mute,laypnr flow/route_check.tcl xpic_top,408,411,3,4,1.8
check-eq,tools/run_equivalence.sh,412,416,4,,0.9
check-eq,tools/run_equivalence.sh,416,420,4,,1.0
check-scan,tools/run_scan_shift.sh,420,423,3,,2.1
check-gray,openroad flow/extract.tcl,424,442,18,4,0.9
check-gray,laypnr flow/gray_table.tcl xpic_top slow,441,449,8,4,2.8
check-gray,laypnr flow/gray_table.tcl xpic_top fast,449,457,8,4,2.9
check-gray,scripts/gray/table.py build/gray doc/gray_buses.rst,457,459,2,,0.6
check-flat,laypnr flow/flat_timing.tcl xpic_top func slow,460,469,9,4,2.6
check-flat,laypnr flow/flat_timing.tcl xpic_top func fast,468,477,9,4,2.7
check-flat,laypnr flow/flat_timing.tcl xpic_top shift slow,477,481,4,4,1.9
check-flat,laypnr flow/flat_timing.tcl xpic_top shift fast,481,485,5,4,1.9
check-mtbf,scripts/mtbf/measure.py,486,670,184,,6.9
check-mtbf,laypnr scripts/mtbf/resolution.tcl xpic_top slow,669,676,7,4,2.8
check-utilization,scripts/check_floorplan.py build/xpic_beam/final.def build/xpic_beam/1_synth.v,676,679,3,,0.6
check-utilization,scripts/check_floorplan.py build/xpic_top_mute/final.def build/xpic_top_mute/1_synth.v,678,681,3,,0.7
check-function,"signoff run signoff/xpic_top.toml --only lock,design,bench,coverage,mutants -j 4 --out",1658,3668,2010,4,1.6
check-function,"signoff run signoff/xpic_top_mute.toml --only lock,design,bench -j 4 --out",3668,4190,521,4,1.1
