# ECO session_report on release 1.2's routed top (finding V1)
#
# At the rising edge of CTRL.enable the dwell scheduler sends a dwell report
# with use low (rtl.patch). In gates, with the flip-flops' names from
# synthesis:
#   enable_rise   = ctrl_enable & ~enable_q
#   fb_valid next = enable_rise | (release 1.2's next value)
#   fb_use next   = ~enable_rise & (release 1.2's next value)
# Three cells, no flip-flop, so neither the clock tree nor the scan chains
# change.
set eco_name session_report
source eco/start.tcl

set sched u_dwell_sched
set valid_flop [register $sched.fb_valid]
set use_flop [register $sched.fb_use]
lassign [middle [list $valid_flop $use_flop [register $sched.enable_q]]] x y

# ENABLE EDGE
# sg13g2_nor2b: Y = ~A & B_N
set enable_rise [gate eco_session_enable_rise sg13g2_nor2b_1 $x $y \
  [list A [register_q $sched.enable_q] B_N [register_q u_top_regs.ctrl_enable]]]

# REPORT VALID
lassign [centre $valid_flop] x y
set next [gate eco_session_report_valid sg13g2_or2_1 $x $y [list A [pin_net $valid_flop D] B $enable_rise]]
join_pin $valid_flop D $next

# REPORT USE
lassign [centre $use_flop] x y
set next [gate eco_session_report_use sg13g2_nor2b_1 $x $y [list A $enable_rise B_N [pin_net $use_flop D]]]
join_pin $use_flop D $next

puts "eco edit: 3 cells on the D inputs of $sched.fb_valid and $sched.fb_use"

source eco/finish.tcl
