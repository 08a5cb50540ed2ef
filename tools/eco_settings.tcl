# ECO REPAIR
# On a routed database the repair leaves the placement as it stands. Without
# these, setup repair moves cells along late paths and may place a crowded
# die again from where its cells stand, which would reroute far more than the
# nets it mends.
set eco_timing_options {-skip_cell_moves -skip_placing_again}
