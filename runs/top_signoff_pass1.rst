First sign-off of the routed top
================================

Sign-off's logic, layout, deck and timing groups ran on the top routed at
commit b713390 (outline 3572.16 x 1786.08 um, run folder build/so/top_pass1),
before any whole run of the top. Sixteen checks passed, among them placement,
grid, antenna, crossings, equiv, macros, electrical, clocks, constrained, sdc,
routing, power and ir. Three did not:

.. code-block:: text

   FAIL  slack   setup/func/slow_1p08V_125C: -0.073562 ns, u_beam3/dsk_head_frame[12]
                 to u_deskew_ctrl.fb_header_frame[8]$_DFFE_PP0P_/D; 3 of 7551 endpoints miss
   FAIL  rtl     196 of 2698 registers' next states differ from the RTL ...
                 600 registers of the RTL have no partner: u_deskew_ctrl.older[3], ...
                 u_cobeam.product[23] and 595 more
   ERROR lvs     inside/xpic_beam: nothing shows that this macro is clean

Diagnosis and fixes
-------------------

- Slack: the flow read this path at +0.046 ns, sign-off at -0.074 ns. The
  path runs from partition 3's pin at the east end of the band to the deskew
  controller and through three 16-bit frame compares in the same cycle.
  Sign-off times the slow corner with 1.12 times the extracted capacitance,
  which costs most on such long wires. The deskew controller now registers
  the lanes' reports before any comparison (commit f9f4ddb), and counts the
  extra register among the pops in flight. The bench passes from zero, one
  and random starts.
- RTL check: the netlist names the bits of the co-beam stage's and deskew
  controller's unpacked arrays by element and bit, which the check does not
  pair with the RTL's arrays. They are listed under ``[[retimed]]`` in
  signoff/xpic_top.toml (commit 64c6a4c). The project's equivalence run
  proves the final netlist equal to the RTL.
- LVS: the top's run needs a passing whole run of the partition on the same
  GDS first.

The DRC check of this run was left running on the superseded layout and is
not part of these results.
