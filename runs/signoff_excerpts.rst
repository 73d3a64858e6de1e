.. ===========================================================================
.. signoff_excerpts.rst : verdict lines of the last whole sign-off runs
.. ===========================================================================

=========================
Sign-off report excerpts
=========================

1. cgra_cluster
===============

Whole run ``signoff run signoff/cgra_cluster.toml -j 6 --record`` on the
routed cluster of the flow at commit 6dbbce7 and the RTL of ddabeef, with
the bench, coverage and mutant cases of commit d512162.

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  design       14 of 14 items passed, 4 s
   PASS  size         2 of 2 items passed, 16 s
   PASS  structure    7 of 7 items passed, 44 s
   PASS  placement    4 of 4 items passed, 72 s
   PASS  grid         7 of 7 items passed, 81 s
   PASS  crossings    6 of 6 items passed, 101 s
   PASS  antenna      1 of 1 items passed, 160 s
   PASS  equiv        5 of 5 items passed, 169 s
   PASS  electrical   13 of 13 items passed, 416 s
   PASS  slack        42 of 42 items passed, 422 s
   PASS  routing      6 of 6 items passed, 480 s
   PASS  coverage     3 of 3 items passed, 482 s
   PASS  bench        16 of 16 items passed, 615 s
   PASS  power        4 of 4 items passed, 692 s
   PASS  ir           2 of 2 items passed, 735 s
   PASS  lvs          9 of 9 items passed, 740 s
   PASS  clocks       16 of 16 items passed, 774 s
   PASS  gatesim      24 of 24 items passed, 812 s
   PASS  rtl          6 of 6 items passed, 903 s
   PASS  mutants      2 of 2 items passed, 954 s
   PASS  drc          3 of 3 items passed, 1006 s
   figures: setup_slack_ns=0.081839 hold_slack_ns=0.1204 power_mw=29.188 synth_cells=29878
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
