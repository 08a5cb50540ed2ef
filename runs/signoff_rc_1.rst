Project checks at sign-off's RC corners
=======================================

Flat timing, the Gray bus table and the partition's timing views read the
router's own extraction of the final database at both corners. Sign-off
extracts the final DEF itself, once, with the kit's rules, and scales the
capacitance by 1.12 at the slow corner and 0.88 at the fast one. On the
signed-off top of 3fd15cb the two readings differed: sign-off's top setup was
+0.098 ns and flat timing's +0.163 ns.

We compared the router's SPEF of the top with sign-off's typical-corner SPEF
net by net (30,150 nets, both by name):

.. code-block:: text

   ratio router / sign-off, nets over 2 fF: median 1.044, min 0.931, max 1.419
   ratio of the summed capacitance: 1.020

The router reads more on most nets but up to 7% less on some, so it is not a
safe stand-in at either corner. flow/extract.tcl now extracts each level's
final DEF with the kit's rules in OpenROAD and writes the slow, typical and
fast files with the capacitance unit scaled. On both levels of 3fd15cb the
slow, typical and fast files equal sign-off's own, byte for byte apart from the
date line.

Flat timing on the same databases, before and after:

.. list-table::
   :header-rows: 1

   * - mode
     - setup slow
     - hold fast
     - setup fast
     - hold slow
   * - func, router's SPEF at both corners
     - +0.163
     - +0.056
     - +1.989
     - +0.174
   * - func, corner SPEF
     - +0.002
     - +0.035
     - +2.023
     - +0.216
   * - shift, router's SPEF
     - +4.779
     - +0.055
     - +7.023
     - +0.173
   * - shift, corner SPEF
     - +4.340
     - +0.035
     - +6.932
     - +0.216

The worst flat setup path (+0.002 ns) is inside the top, from the co-beam
products to the DAC output, and reads 0.1 ns less than sign-off's top run.
The cause is the cell library. Sign-off reads the platform's copy of the
kit's standard cell Liberty (revision 0.1.3), and the flow and every project
check read the kit's own (revision 0.1.4), which is slower. Timed with the
platform's copy on the same parasitics, the partition's routed database gave
sign-off's figures exactly (setup +0.434 ns at slow, hold +0.043 ns at fast),
and +0.200 ns and +0.035 ns with the kit's. The project's figures are
therefore the lower of the two, and both pass.

The Gray bus table and the MTBF resolution times moved to the flat chip in the
same change. The Gray write pointer's launch to first stage now includes the
top's ``fb_clk`` tree (2.663 ns at slow against 2.114 ns from the partition
alone), and the write pointer's resolution time is 5.494 ns (5.40 ns from the
Liberty budget before).

Not checked: the resistance is taken unscaled at every corner, as sign-off
takes it, and only the header's corner is checked, so a stale file with the
right header would pass.
