.. ===========================================================================
.. signoff_excerpts.rst : verdict lines of the last whole sign-off runs
.. ===========================================================================

=========================
Sign-off report excerpts
=========================

The verdict lines of the whole sign-off run of each level in ``make signoff
THREADS=8 SIGNOFF_JOBS=6 SIGNOFF_RECORD=1`` at commit 71a62c6, which
rebuilt both levels from nothing in a build folder emptied by the target
itself (run record of the leaf clock slew), taken from
``build/signoff-all/`` by keeping each check's verdict line, the lines of
what failed or stands open (cut at 160 characters) and the last line.
Each run's report is ``build/signoff/LEVEL/report.json``. The run was made
in the working copy, beside the locked limits, so the lock check ran and
passed. Commit e92f2ab, which gives two scripts a default kit folder,
landed while the run went on; both sign-off runs had read 71a62c6 by then.

1. cgra_cluster
===============

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   frozen       the configuration freezes nothing
   PASS  design       14 of 14 items passed, 3 s
   PASS  size         2 of 2 items passed, 6 s
   N/A   macros       the layout holds no macro
   PASS  structure    7 of 7 items passed, 22 s
   PASS  placement    4 of 4 items passed, 36 s
   PASS  equiv        5 of 5 items passed, 51 s
   PASS  grid         7 of 7 items passed, 85 s
   PASS  crossings    6 of 6 items passed, 115 s
   PASS  antenna      1 of 1 items passed, 120 s
   PASS  parasitics   3 of 3 items passed, 150 s
   PASS  electrical   13 of 13 items passed, 151 s
   PASS  corners      12 of 12 items passed, 152 s
   PASS  slack        42 of 42 items passed, 152 s
   PASS  routing      6 of 6 items passed, 317 s
   PASS  bench        16 of 16 items passed, 317 s
   PASS  coverage     3 of 3 items passed, 361 s
   PASS  power        4 of 4 items passed, 401 s
   PASS  clocks       16 of 16 items passed, 405 s
   PASS  constrained  19 of 19 items passed, 405 s
   PASS  exceptions   3 of 3 items passed, 405 s
   PASS  sdc          23 of 23 items passed, 406 s
   PASS  ir           2 of 2 items passed, 431 s
   PASS  gatesim      24 of 24 items passed, 455 s
   PASS  lvs          9 of 9 items passed, 459 s
   PASS  drc          3 of 3 items passed, 491 s
   PASS  mutants      2 of 2 items passed, 553 s
   PASS  rtl          6 of 6 items passed, 589 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   N/A   goals        no [[goal]] has a bound
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       20 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS cgra_cluster: 27 passed; not applicable: frozen, macros, rebuilt, levels, goals, faults, record

2. inola_cgra
=============

.. code-block:: text

   N/A   frozen       the configuration freezes nothing
   PASS  lock         2 of 2 items passed, 0 s
   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  size         2 of 2 items passed, 4 s
   PASS  design       14 of 14 items passed, 7 s
   PASS  structure    7 of 7 items passed, 20 s
   PASS  equiv        6 of 6 items passed, 34 s
   PASS  crossings    9 of 9 items passed, 114 s
   PASS  rtl          6 of 6 items passed, 146 s
   PASS  bench        16 of 16 items passed, 160 s
   PASS  placement    4 of 4 items passed, 181 s
   PASS  antenna      1 of 1 items passed, 186 s
   PASS  parasitics   3 of 3 items passed, 207 s
   PASS  electrical   19 of 19 items passed, 208 s
   PASS  slack        45 of 45 items passed, 208 s
   PASS  corners      12 of 12 items passed, 209 s
   PASS  power        4 of 4 items passed, 244 s
   PASS  coverage     3 of 3 items passed, 246 s
   PASS  grid         7 of 7 items passed, 298 s
   PASS  clocks       16 of 16 items passed, 310 s
   PASS  constrained  19 of 19 items passed, 317 s
   PASS  gatesim      24 of 24 items passed, 320 s
   PASS  exceptions   3 of 3 items passed, 327 s
   PASS  sdc          23 of 23 items passed, 327 s
   PASS  ir           2 of 2 items passed, 378 s
   PASS  macros       11 of 11 items passed, 394 s
   PASS  routing      6 of 6 items passed, 405 s
   PASS  mutants      2 of 2 items passed, 669 s
   PASS  lvs          11 of 11 items passed, 700 s
   PASS  drc          3 of 3 items passed, 1138 s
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
line of each run. Both runs were made at e92f2ab in the working copy.

.. code-block:: text

   SIGNOFF PASS cgra_cluster: 28 passed; not applicable: frozen, macros, rebuilt, levels, goals, faults
   
   SIGNOFF PASS inola_cgra: 31 passed; not applicable: frozen, rebuilt, faults
