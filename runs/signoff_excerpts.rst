.. ===========================================================================
.. signoff_excerpts.rst : verdict lines of the last whole sign-off runs
.. ===========================================================================

=========================
Sign-off report excerpts
=========================

The verdict lines of the last whole run of each level, on the layouts that
``make flow THREADS=8`` built from the flow of commit 280c68b, which a
clean build of commit 81c7960 repeats byte for byte (the run record of the
final sign-off). Each run's report is ``build/signoff/LEVEL/report.json``.

1. cgra_cluster
===============

``signoff run signoff/cgra_cluster.toml --record --out
build/signoff/cgra_cluster``. A run of the same layout without
``--record`` had given the same verdict on every check but ``record``,
which failed because the figures had moved from those of the cluster's
previous layout (excepted endpoints 3,662 against 3,582); this run wrote
the new figures to ``runs/signoff.csv``.

.. code-block:: text

   N/A   frozen       the configuration freezes nothing
   PASS  lock         2 of 2 items passed, 0 s
   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  design       14 of 14 items passed, 4 s
   PASS  size         2 of 2 items passed, 12 s
   N/A   macros       the layout holds no macro
   PASS  bench        16 of 16 items passed, 39 s
   PASS  grid         7 of 7 items passed, 46 s
   PASS  structure    7 of 7 items passed, 50 s
   PASS  placement    4 of 4 items passed, 60 s
   PASS  crossings    6 of 6 items passed, 124 s
   PASS  coverage     3 of 3 items passed, 129 s
   PASS  antenna      1 of 1 items passed, 142 s
   PASS  parasitics   3 of 3 items passed, 149 s
   PASS  electrical   13 of 13 items passed, 151 s
   PASS  slack        42 of 42 items passed, 154 s
   PASS  equiv        5 of 5 items passed, 156 s
   PASS  corners      12 of 12 items passed, 156 s
   PASS  mutants      2 of 2 items passed, 232 s
   PASS  exceptions   3 of 3 items passed, 332 s
   PASS  clocks       16 of 16 items passed, 334 s
   PASS  constrained  19 of 19 items passed, 334 s
   PASS  gatesim      24 of 24 items passed, 336 s
   PASS  sdc          23 of 23 items passed, 343 s
   PASS  routing      6 of 6 items passed, 381 s
   PASS  power        4 of 4 items passed, 488 s
   PASS  ir           2 of 2 items passed, 521 s
   PASS  rtl          6 of 6 items passed, 598 s
   PASS  lvs          9 of 9 items passed, 622 s
   PASS  drc          3 of 3 items passed, 888 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   N/A   goals        no [[goal]] has a bound
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       20 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS cgra_cluster: 27 passed; not applicable: frozen, macros, rebuilt, levels, goals, faults, record

2. inola_cgra
=============

``signoff run signoff/inola_cgra.toml --record --out
build/signoff/inola_cgra``, after the cluster's run. The open items stand
in ``signoff/pending`` with their figures and causes.

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   N/A   frozen       the configuration freezes nothing
   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  size         2 of 2 items passed, 5 s
   PASS  design       14 of 14 items passed, 8 s
   PASS  structure    7 of 7 items passed, 31 s
   PASS  bench        16 of 16 items passed, 51 s
   PASS  grid         7 of 7 items passed, 84 s
   PASS  antenna      1 of 1 items passed, 152 s
   PASS  parasitics   3 of 3 items passed, 190 s
   OPEN  electrical   15 of 19 items passed, 195 s
         fail slew/func/ss_100C_1v60: 113 pins over; worst u_cluster0/scan_in[4] 0.9392 ns (at most 0.5), antload1/A 0.9392 ns (at most 0.5
         fail slew/func/tt_025C_1v80: 9 pins over; worst u_cluster0/scan_in[4] 0.5551 ns (at most 0.5), antload1/A 0.555 ns (at most 0.5)
   PASS  slack        45 of 45 items passed, 197 s
   PASS  crossings    9 of 9 items passed, 197 s
   PASS  corners      12 of 12 items passed, 199 s
   PASS  macros       11 of 11 items passed, 210 s
   PASS  placement    4 of 4 items passed, 213 s
   PASS  coverage     3 of 3 items passed, 220 s
   PASS  gatesim      24 of 24 items passed, 227 s
   PASS  clocks       16 of 16 items passed, 260 s
   PASS  constrained  19 of 19 items passed, 260 s
   PASS  exceptions   3 of 3 items passed, 268 s
   PASS  sdc          23 of 23 items passed, 271 s
   PASS  power        4 of 4 items passed, 282 s
   PASS  routing      6 of 6 items passed, 450 s
   OPEN  equiv        5 of 6 items passed, 469 s
         fail macros: 16 of 1774 macro inputs differ from the synthesised netlist: u_cluster2/lane_scan_in[0], u_cluster2/lane_scan_in[1], 
   PASS  ir           2 of 2 items passed, 479 s
   PASS  mutants      2 of 2 items passed, 598 s
   OPEN  rtl          5 of 6 items passed, 757 s
         fail macros: 16 of 1774 macro inputs differ from the RTL: u_cluster2/lane_scan_in[0], u_cluster2/lane_scan_in[1], u_cluster2/lane_
   PASS  lvs          11 of 11 items passed, 1028 s
   PASS  drc          3 of 3 items passed, 1469 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        6 of 6 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       20 figures were written to runs/signoff.csv, not compared
   SIGNOFF OPEN inola_cgra (not signed off): 27 passed; open: equiv, rtl, electrical; not applicable: frozen, rebuilt, faults, record
