.. ===========================================================================
.. signoff_excerpts.rst : verdict lines of the last whole sign-off runs
.. ===========================================================================

=========================
Sign-off report excerpts
=========================

1. cgra_cluster
===============

Whole run ``signoff run signoff/cgra_cluster.toml --out build/so_cluster
-j 4 --record`` on the routed cluster of the flow at commit 278a696 and
the RTL of ddabeef.

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  design       14 of 14 items passed, 4 s
   PASS  size         2 of 2 items passed, 13 s
   PASS  structure    7 of 7 items passed, 38 s
   PASS  grid         7 of 7 items passed, 83 s
   PASS  placement    4 of 4 items passed, 125 s
   PASS  equiv        5 of 5 items passed, 127 s
   PASS  antenna      1 of 1 items passed, 161 s
   PASS  crossings    6 of 6 items passed, 263 s
   PASS  parasitics   3 of 3 items passed, 281 s
   PASS  electrical   13 of 13 items passed, 283 s
   PASS  slack        42 of 42 items passed, 285 s
   PASS  corners      12 of 12 items passed, 285 s
   PASS  routing      6 of 6 items passed, 435 s
   PASS  exceptions   3 of 3 items passed, 456 s
   PASS  clocks       16 of 16 items passed, 456 s
   PASS  constrained  19 of 19 items passed, 456 s
   PASS  sdc          23 of 23 items passed, 457 s
   PASS  power        4 of 4 items passed, 752 s
   PASS  coverage     3 of 3 items passed, 812 s
   PASS  bench        16 of 16 items passed, 820 s
   PASS  lvs          9 of 9 items passed, 831 s
   PASS  rtl          6 of 6 items passed, 838 s
   PASS  ir           2 of 2 items passed, 851 s
   PASS  gatesim      24 of 24 items passed, 903 s
   PASS  drc          3 of 3 items passed, 1146 s
   PASS  mutants      2 of 2 items passed, 1154 s
   figures: setup_slack_ns=0.1023 hold_slack_ns=0.10127 power_mw=30.31 synth_cells=30089
   SIGNOFF PASS cgra_cluster: 27 passed; not applicable: frozen, macros, rebuilt, levels, goals, faults, record

2. inola_cgra
=============

Whole run ``signoff run signoff/inola_cgra.toml -j 5 --record`` on the
routed top of the flow's working state after commit 8de085b, finished at
12:18. The failing items stand in ``signoff/pending`` with their causes.

.. code-block:: text

   PASS  lock, design, bench, coverage, mutants, gatesim, size, structure,
         crossings, placement, macros, grid, routing, antenna, power, ir,
         drc, lvs, corners, parasitics, sdc, constrained, exceptions,
         levels, goals
   FAIL  equiv        macros: 16 of 1774 macro inputs differ from the synthesised netlist: u_cluster2/lane_scan_in[0] ...
   FAIL  rtl          macros: 16 of 1774 macro inputs differ from the RTL: u_cluster2/lane_scan_in[0] ...
   FAIL  slack        setup/shift/ss_100C_1v60: -1.5585 ns, ring_rst_n to antload47/X
                      hold/shift/tt_025C_1v80: -0.31097 ns, scan_in[7] to u_cluster0/scan_in[7]
   FAIL  clocks       port_skew/func/ss_100C_1v60/ring_clk: 1.2971 ns (at most 1.1111)
   FAIL  electrical   slew/func/ss_100C_1v60: 562 pins over; worst u_cluster0/bank_req_addr[7] 2.478 ns (at most 0.5)
   figures: setup_slack_ns=-1.55851 hold_slack_ns=-0.310974 power_mw=230.43 ir_drop_pct=1.26 all_levels_cells=129468
   SIGNOFF FAIL inola_cgra
