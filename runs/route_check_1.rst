Route check of both levels
==========================

``flow/route_check.tcl`` reads each level's routed database with both modes'
constraints and fails on an unmatched constraint, an unconstrained endpoint, a
macro that is loose, overlaps another or leaves the core, a supply pin off its
net, an unrouted net, a router violation, or negative slack that
signoff/pending does not list. ``make check-route`` runs it on both levels and
CI runs it after detailed routing.

First run
---------

On the routed builds of commit b4a7594 (partition rebuilt with the scan input
constraints, top on its views) the check failed both levels:

.. code-block:: text

   FAULT: 956 supply pins are not on a supply net                      (xpic_beam)
   FAULT: timing setup of mode func is incomplete                      (xpic_top)
     Warning: There are 5 unconstrained endpoints.
       u_beam0/fb_rst_n ... u_beam3/fb_rst_n
       u_core_reset.u_sync.stage_1$_DFF_P_/D
   FAULT: macro u_weight_store.u_sram.u_macro lies outside the core    (xpic_top)

- The 478 buffers that scan stitching adds (scan ports and the scan enable
  tree) had no supply connections until the final stage's
  ``global_connect``. The layout was right, because the cells abut their rails,
  but the routed database was not. The tree stage now connects them after
  stitching.
- The top's reset ports were bounded by ``set_max_delay`` alone, with no
  arrival to start from, so OpenSTA counted their endpoints as unconstrained.
  Each reset port now has an input delay of 0 on its own clock. Sign-off's
  constrained check had passed them either way.
- The macro placer rounds an origin up to its grid, which left the weight
  store, placed flush with the core's east edge, 0.1 um past it. The macro
  script now moves such a macro inward by whole sites.

After the fixes the partition was clean and the top showed routed setup of
-0.004 ns on a co-beam product path. The route-stage repairs then kept the
tree stage's setup margin of 0.05 ns (commit b713390), which gave +0.046 ns
and a clean check on both levels.

Seen to fail
------------

Besides the faults above, the slack rule was seen to fail on the top at
-0.004 ns and again at -0.069 ns in the floorplan trial (runs/floorplan_2.rst).
The other rules (router violations, unrouted nets, overlapping macros, missing
grid) have not been seen to fail on a real database; each is a plain count
from the database or the router's report.
