Whole sign-off of the top
=========================

``signoff run signoff/xpic_top.toml --record`` ran on the top routed by the
flow of commit 6a9f2d0 with the RTL of f9f4ddb (3458.88 x 1729.44 um, band at
67.9%), after the partition's passing run (runs/signoff_beam_2.rst). The
tree was that of commit 6189942. It gave SIGNOFF PASS, the first whole run of
the top:

.. code-block:: text

   PASS lock 2 of 2 items passed, 0 s
   N/A rebuilt no [[rebuilt]] view is listed
   N/A frozen the configuration freezes nothing
   PASS design 14 of 14 items passed, 1 s
   PASS size 2 of 2 items passed, 4 s
   PASS structure 6 of 6 items passed, 15 s
   PASS grid 7 of 7 items passed, 287 s
   PASS equiv 6 of 6 items passed, 287 s
   PASS antenna 1 of 1 items passed, 344 s
   PASS crossings 11 of 11 items passed, 410 s
   PASS placement 3 of 3 items passed, 531 s
   PASS parasitics 3 of 3 items passed, 597 s
   PASS electrical 19 of 19 items passed, 597 s
   PASS corners 12 of 12 items passed, 597 s
   PASS slack 42 of 42 items passed, 597 s
   PASS routing 6 of 6 items passed, 616 s
   PASS bench 17 of 17 items passed, 620 s
   PASS clocks 13 of 13 items passed, 688 s
   PASS constrained 19 of 19 items passed, 688 s
   PASS exceptions 3 of 3 items passed, 688 s
   PASS sdc 27 of 27 items passed, 688 s
   PASS lvs 12 of 12 items passed, 721 s
   PASS power 8 of 8 items passed, 786 s
   PASS coverage 3 of 3 items passed, 1030 s
   PASS macros 15 of 15 items passed, 1036 s
   PASS gatesim 18 of 18 items passed, 1045 s
   PASS ir 2 of 2 items passed, 1055 s
   PASS rtl 7 of 7 items passed, 1279 s
   PASS mutants 2 of 2 items passed, 1456 s
   PASS drc 3 of 3 items passed, 1675 s
   PASS levels 1 of 1 items passed, 0 s
   PASS goals 2 of 2 items passed, 0 s
   N/A faults no [[fault]] is listed for this run
   N/A record 15 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS xpic_top: 30 passed; not applicable: frozen, rebuilt, faults, record

Notes from the report:

- The partition is a black box at this level, timed by its Liberty views and
  checked by DRC and LVS through its own passing run. Flat timing across the
  levels is the project's check (runs/flat_timing_1.rst).
- Setup slack is +0.098 ns at the slow corner, against the flow's +0.163 ns.
  Sign-off times the slow corner with 1.12 times the extracted capacitance,
  which the flow's nominal extraction does not.
- The RTL check passes with the co-beam and deskew arrays listed as renamed
  (commit 64c6a4c).
- Mutants: survivors 2, 96 and 102, all in the partition's logic as seen from
  the top, are reasoned in tb/README.rst as showing nothing at the ports.
- Power at the workload is 138.6 mW for the whole chip. The partition's own
  run gave 27.3 mW for one copy.
- The record check was not applicable, since this run wrote the top's first
  figures to runs/signoff.csv.

A layout density check was not made by this run ("density was not checked").
The kit's SRAM cell ``RM_IHPSG13_1P_BLDRV`` holds one Metal1 pin shape off the
5 nm grid. Sign-off reads the kit's SRAMs as black boxes at both levels, so
it does not report it. The stricter antenna deck of the kit was not run on
the top's GDS.
