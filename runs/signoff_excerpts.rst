.. ===========================================================================
.. signoff_excerpts.rst : verdict lines of the last whole sign-off runs
.. ===========================================================================

=========================
Sign-off report excerpts
=========================

The verdict lines of the whole sign-off run of each level in ``make signoff
THREADS=8 SIGNOFF_JOBS=8 SIGNOFF_RECORD=1`` at commit 58413bc, from a clean
checkout that rebuilt both levels from nothing (run record of the SRAM
antennas, slew and bus layers), taken from ``build/signoff-all/`` by
keeping each check's verdict line, the lines of what failed or stands
open (cut at 160 characters) and the last line. Each run's report is
``build/signoff/LEVEL/report.json``. The clean checkout has no locked
limits beside it, so the lock check reads N/A there, and its line is given
in other words; the project's own copy passed it (``signoff lock``).

1. cgra_cluster
===============

.. code-block:: text

   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   lock         (no locked limits beside the clean checkout; nothing compared)
   N/A   frozen       the configuration freezes nothing
   PASS  design       14 of 14 items passed, 3 s
   PASS  size         2 of 2 items passed, 7 s
   N/A   macros       the layout holds no macro
   PASS  structure    7 of 7 items passed, 21 s
   PASS  equiv        5 of 5 items passed, 51 s
   PASS  crossings    6 of 6 items passed, 51 s
   PASS  grid         7 of 7 items passed, 67 s
   PASS  antenna      1 of 1 items passed, 70 s
   PASS  bench        16 of 16 items passed, 74 s
   PASS  coverage     3 of 3 items passed, 75 s
   PASS  placement    4 of 4 items passed, 85 s
   PASS  parasitics   3 of 3 items passed, 88 s
   PASS  electrical   13 of 13 items passed, 90 s
   PASS  corners      12 of 12 items passed, 91 s
   PASS  slack        42 of 42 items passed, 91 s
   PASS  routing      6 of 6 items passed, 188 s
   PASS  exceptions   3 of 3 items passed, 226 s
   PASS  clocks       16 of 16 items passed, 226 s
   PASS  constrained  19 of 19 items passed, 226 s
   PASS  sdc          23 of 23 items passed, 227 s
   PASS  gatesim      24 of 24 items passed, 318 s
   PASS  power        4 of 4 items passed, 320 s
   PASS  ir           2 of 2 items passed, 345 s
   PASS  lvs          9 of 9 items passed, 410 s
   PASS  mutants      2 of 2 items passed, 441 s
   PASS  rtl          6 of 6 items passed, 494 s
   PASS  drc          3 of 3 items passed, 576 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   N/A   goals        no [[goal]] has a bound
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       20 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS cgra_cluster: 26 passed; not applicable: lock, frozen, macros, rebuilt, levels, goals, faults, record

2. inola_cgra
=============

.. code-block:: text

   N/A   frozen       the configuration freezes nothing
   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   lock         (no locked limits beside the clean checkout; nothing compared)
   PASS  size         2 of 2 items passed, 4 s
   PASS  design       14 of 14 items passed, 8 s
   PASS  structure    7 of 7 items passed, 28 s
   PASS  equiv        6 of 6 items passed, 46 s
   PASS  grid         7 of 7 items passed, 78 s
   PASS  bench        16 of 16 items passed, 139 s
   OPEN  antenna      0 of 1 items passed, 156 s
           fail nets: 1 nets break an antenna rule: _00514_ on met4 at u_cluster1/b1_in_data[12] (ratio 535.11, at most 400.00); see build/signoff/inola_cgra/anten
   PASS  crossings    9 of 9 items passed, 176 s
   PASS  placement    4 of 4 items passed, 179 s
   PASS  rtl          6 of 6 items passed, 199 s
   PASS  coverage     3 of 3 items passed, 213 s
   PASS  parasitics   3 of 3 items passed, 226 s
   PASS  electrical   19 of 19 items passed, 231 s
   PASS  slack        45 of 45 items passed, 236 s
   PASS  corners      12 of 12 items passed, 240 s
   PASS  macros       11 of 11 items passed, 241 s
   PASS  gatesim      24 of 24 items passed, 265 s
   PASS  clocks       16 of 16 items passed, 297 s
   PASS  constrained  19 of 19 items passed, 297 s
   PASS  sdc          23 of 23 items passed, 298 s
   PASS  exceptions   3 of 3 items passed, 298 s
   PASS  power        4 of 4 items passed, 301 s
   PASS  ir           2 of 2 items passed, 394 s
   PASS  routing      6 of 6 items passed, 401 s
   PASS  mutants      2 of 2 items passed, 672 s
   PASS  lvs          11 of 11 items passed, 1054 s
   PASS  drc          3 of 3 items passed, 1539 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        7 of 7 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       20 figures were written to runs/signoff.csv, not compared
   SIGNOFF OPEN inola_cgra (not signed off): 28 passed; open: antenna; not applicable: lock, frozen, rebuilt, faults, record

3. Under the release bars
=========================

``signoff run --release`` on each level, on the layouts and build of the
same ``make signoff``, into folders of their own: the failing and open
lines and the last line of each run.

.. code-block:: text

   SIGNOFF PASS cgra_cluster: 27 passed; not applicable: lock, frozen, macros, rebuilt, levels, goals, faults
   
   FAIL  antenna      0 of 1 items passed, 264 s
           fail nets: 1 nets break an antenna rule: _00514_ on met4 at u_cluster1/b1_in_data[12] (ratio 535.11, at most 400.00); see build/signoff-release/inola_cg
   SIGNOFF FAIL inola_cgra (not signed off): 29 passed; failed: antenna; not applicable: lock, frozen, rebuilt, faults
