.. ===========================================================================
.. signoff_excerpts.rst : verdict lines of the last whole sign-off runs
.. ===========================================================================

=========================
Sign-off report excerpts
=========================

The verdict lines of the whole sign-off run of each level in ``make signoff
THREADS=8 SIGNOFF_JOBS=6 SIGNOFF_RECORD=1``, run from a clean clone of
commit ee35c25 beside the locked limits, in a shell with only ``PATH`` and
``HOME`` set, which rebuilt both levels from nothing (run record of the
cluster clock pins, section 5). They are taken from
``build/signoff-all/`` by keeping each check's verdict line, the lines of
what failed or stands open (cut at 160 characters) and the last line.
Each run's report is ``build/signoff/LEVEL/report.json``.

1. cgra_cluster
===============

.. code-block:: text

   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   frozen       the configuration freezes nothing
   PASS  lock         2 of 2 items passed, 0 s
   PASS  design       14 of 14 items passed, 3 s
   PASS  size         2 of 2 items passed, 7 s
   N/A   macros       the layout holds no macro
   PASS  structure    7 of 7 items passed, 22 s
   PASS  equiv        5 of 5 items passed, 54 s
   PASS  grid         7 of 7 items passed, 60 s
   PASS  antenna      1 of 1 items passed, 93 s
   PASS  crossings    6 of 6 items passed, 94 s
   PASS  placement    4 of 4 items passed, 94 s
   PASS  bench        16 of 16 items passed, 114 s
   PASS  parasitics   3 of 3 items passed, 131 s
   PASS  electrical   13 of 13 items passed, 131 s
   PASS  corners      12 of 12 items passed, 132 s
   PASS  slack        42 of 42 items passed, 132 s
   PASS  coverage     3 of 3 items passed, 159 s
   PASS  constrained  19 of 19 items passed, 247 s
   PASS  clocks       16 of 16 items passed, 247 s
   PASS  exceptions   3 of 3 items passed, 247 s
   PASS  sdc          23 of 23 items passed, 247 s
   PASS  routing      6 of 6 items passed, 298 s
   PASS  lvs          9 of 9 items passed, 319 s
   PASS  power        4 of 4 items passed, 366 s
   PASS  ir           2 of 2 items passed, 388 s
   PASS  gatesim      24 of 24 items passed, 390 s
   PASS  drc          3 of 3 items passed, 498 s
   PASS  mutants      2 of 2 items passed, 508 s
   PASS  rtl          6 of 6 items passed, 524 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   N/A   goals        no [[goal]] has a bound
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       20 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS cgra_cluster: 27 passed; not applicable: frozen, macros, rebuilt, levels, goals, faults, record

2. inola_cgra
=============

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   frozen       the configuration freezes nothing
   PASS  size         2 of 2 items passed, 4 s
   PASS  design       14 of 14 items passed, 8 s
   PASS  structure    7 of 7 items passed, 21 s
   PASS  equiv        6 of 6 items passed, 38 s
   PASS  crossings    9 of 9 items passed, 131 s
   PASS  grid         7 of 7 items passed, 206 s
   PASS  parasitics   3 of 3 items passed, 211 s
   PASS  electrical   19 of 19 items passed, 212 s
   PASS  slack        45 of 45 items passed, 212 s
   PASS  corners      12 of 12 items passed, 213 s
   PASS  coverage     3 of 3 items passed, 221 s
   PASS  antenna      1 of 1 items passed, 246 s
   PASS  rtl          6 of 6 items passed, 276 s
   PASS  bench        16 of 16 items passed, 277 s
   PASS  placement    4 of 4 items passed, 300 s
   PASS  power        4 of 4 items passed, 315 s
   PASS  routing      6 of 6 items passed, 344 s
   PASS  constrained  19 of 19 items passed, 374 s
   PASS  clocks       16 of 16 items passed, 375 s
   PASS  gatesim      24 of 24 items passed, 376 s
   PASS  exceptions   3 of 3 items passed, 406 s
   PASS  sdc          23 of 23 items passed, 414 s
   PASS  macros       11 of 11 items passed, 485 s
   PASS  ir           2 of 2 items passed, 514 s
   PASS  mutants      2 of 2 items passed, 822 s
   PASS  lvs          11 of 11 items passed, 870 s
   PASS  drc          3 of 3 items passed, 1281 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        7 of 7 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       20 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS inola_cgra: 30 passed; not applicable: frozen, rebuilt, faults, record

3. Under the release bars
=========================

``signoff run --release -j 6`` on each level, on the layouts and build of
the same ``make signoff``, into folders of their own
(``build/signoff-release/LEVEL``): the failing and open lines and the last
line of each run, made in the same clone at ee35c25.

.. code-block:: text

   SIGNOFF PASS cgra_cluster: 28 passed; not applicable: frozen, macros, rebuilt, levels, goals, faults
   
   SIGNOFF PASS inola_cgra: 31 passed; not applicable: frozen, rebuilt, faults
