.. ===========================================================================
.. signoff_excerpts.rst : verdict lines of the last whole sign-off runs
.. ===========================================================================

=========================
Sign-off report excerpts
=========================

The verdict lines of the whole sign-off run of each level in ``make signoff
THREADS=8 SIGNOFF_JOBS=6 SIGNOFF_RECORD=1``, run from a clean clone of
commit b0a146e beside the locked limits, in a shell with only ``PATH`` and
``HOME`` set, which rebuilt both levels from nothing (run record of the
manager's rule and the reset copies, section 5). They are taken from
``build/signoff-all/`` by keeping each check's verdict line, the lines of
what failed or stands open (cut at 160 characters) and the last line. Each
run's report is ``build/signoff/LEVEL/report.json``.

1. cgra_cluster
===============

.. code-block:: text

   N/A   frozen       the configuration freezes nothing
   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  lock         3 of 3 items passed, 0 s
   PASS  design       14 of 14 items passed, 2 s
   PASS  size         2 of 2 items passed, 4 s
   N/A   macros       the layout holds no macro
   PASS  structure    7 of 7 items passed, 12 s
   PASS  equiv        5 of 5 items passed, 24 s
   PASS  grid         7 of 7 items passed, 41 s
   PASS  bench        16 of 16 items passed, 54 s
   PASS  crossings    6 of 6 items passed, 58 s
   PASS  parasitics   3 of 3 items passed, 59 s
   PASS  corners      12 of 12 items passed, 60 s
   PASS  electrical   13 of 13 items passed, 60 s
   PASS  slack        42 of 42 items passed, 60 s
   PASS  antenna      1 of 1 items passed, 67 s
   PASS  placement    4 of 4 items passed, 69 s
   PASS  routing      6 of 6 items passed, 102 s
   PASS  clocks       16 of 16 items passed, 127 s
   PASS  constrained  19 of 19 items passed, 127 s
   PASS  exceptions   3 of 3 items passed, 127 s
   PASS  sdc          23 of 23 items passed, 128 s
   PASS  power        4 of 4 items passed, 195 s
   PASS  coverage     3 of 3 items passed, 206 s
   PASS  ir           2 of 2 items passed, 223 s
   PASS  lvs          9 of 9 items passed, 254 s
   PASS  gatesim      24 of 24 items passed, 276 s
   PASS  drc          3 of 3 items passed, 306 s
   PASS  rtl          6 of 6 items passed, 352 s
   PASS  mutants      2 of 2 items passed, 356 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        1 of 1 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       20 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS cgra_cluster: 28 passed; not applicable: frozen, macros, rebuilt, levels, faults, record

2. inola_cgra
=============

.. code-block:: text

   N/A   frozen       the configuration freezes nothing
   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  lock         3 of 3 items passed, 0 s
   PASS  size         2 of 2 items passed, 2 s
   PASS  design       14 of 14 items passed, 4 s
   PASS  structure    7 of 7 items passed, 14 s
   PASS  equiv        6 of 6 items passed, 23 s
   PASS  crossings    9 of 9 items passed, 80 s
   PASS  placement    4 of 4 items passed, 83 s
   PASS  grid         7 of 7 items passed, 93 s
   PASS  rtl          6 of 6 items passed, 118 s
   PASS  antenna      1 of 1 items passed, 137 s
   PASS  bench        16 of 16 items passed, 167 s
   PASS  macros       11 of 11 items passed, 220 s
   PASS  parasitics   3 of 3 items passed, 223 s
   PASS  corners      12 of 12 items passed, 244 s
   PASS  electrical   19 of 19 items passed, 245 s
   PASS  slack        45 of 45 items passed, 245 s
   PASS  power        4 of 4 items passed, 249 s
   PASS  clocks       16 of 16 items passed, 288 s
   PASS  constrained  19 of 19 items passed, 288 s
   PASS  sdc          23 of 23 items passed, 289 s
   PASS  exceptions   3 of 3 items passed, 289 s
   PASS  routing      6 of 6 items passed, 302 s
   PASS  coverage     3 of 3 items passed, 304 s
   PASS  ir           2 of 2 items passed, 321 s
   PASS  gatesim      24 of 24 items passed, 332 s
   PASS  lvs          11 of 11 items passed, 520 s
   PASS  mutants      2 of 2 items passed, 682 s
   PASS  drc          3 of 3 items passed, 825 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        8 of 8 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       20 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS inola_cgra: 30 passed; not applicable: frozen, rebuilt, faults, record

3. The project's steps
======================

The summary that ``make signoff`` printed at its end.

.. code-block:: text

   step                       result      time  last line of the log
   flow cgra_cluster          passed      52 s  make[1]: Leaving directory '/work/final'
   abstract cgra_cluster      passed       9 s  make[1]: Leaving directory '/work/final'
   flow inola_cgra            passed     446 s  make[1]: Leaving directory '/work/final'
   extraction                 passed       9 s  make[1]: Leaving directory '/work/final'
   sign-off cgra_cluster      passed     360 s  SIGNOFF PASS cgra_cluster: 28 passed; not applicable: frozen, macros, rebuilt, levels, faults, recor
   sign-off inola_cgra        passed     827 s  SIGNOFF PASS inola_cgra: 30 passed; not applicable: frozen, rebuilt, faults, record
   flat timing                passed      21 s  bus slack: passed
   scan shift                 passed       2 s  scan shift: 2 passed, 0 failed, 0 open
   four-state reset           passed       1 s  four-state reset: 4 passed, 0 failed, 0 open
   reset copies               passed      19 s  reset copies: 1 passed, 0 failed, 0 open
   netlist bench              passed      24 s  netlist bench: 29 passed, 0 failed, 0 open
   equivalence cgra_cluster   passed       8 s  equiv cgra_cluster: PASS, equal to the RTL in 8 s
   equivalence inola_cgra     passed       6 s  equiv inola_cgra: PASS, equal to the RTL in 5 s
   floorplan cgra_cluster     passed       2 s  floorplan cgra_cluster: 20 passed, 0 failed, 0 open
   floorplan inola_cgra       passed       5 s  floorplan inola_cgra: 24 passed, 0 failed, 0 open
   cluster utilization        passed       3 s  utilization placement: 2 passed, 0 failed, 0 open

4. Under the release bars
=========================

``signoff run --release`` on each level, on the same layouts, with the
figures compared with those that the run above recorded.

4.1 cgra_cluster
----------------

.. code-block:: text

   N/A   frozen       the configuration freezes nothing
   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  lock         3 of 3 items passed, 1 s
   PASS  size         2 of 2 items passed, 4 s
   N/A   macros       the layout holds no macro
   PASS  structure    7 of 7 items passed, 15 s
   PASS  grid         7 of 7 items passed, 19 s
   PASS  placement    4 of 4 items passed, 24 s
   PASS  equiv        5 of 5 items passed, 36 s
   PASS  antenna      1 of 1 items passed, 45 s
   PASS  design       14 of 14 items passed, 54 s
   PASS  parasitics   3 of 3 items passed, 69 s
   PASS  corners      12 of 12 items passed, 70 s
   PASS  electrical   13 of 13 items passed, 70 s
   PASS  slack        42 of 42 items passed, 71 s
   PASS  crossings    6 of 6 items passed, 77 s
   PASS  coverage     3 of 3 items passed, 170 s
   PASS  routing      6 of 6 items passed, 194 s
   PASS  clocks       16 of 16 items passed, 210 s
   PASS  constrained  19 of 19 items passed, 210 s
   PASS  exceptions   3 of 3 items passed, 210 s
   PASS  sdc          23 of 23 items passed, 210 s
   PASS  power        4 of 4 items passed, 216 s
   PASS  bench        16 of 16 items passed, 228 s
   PASS  ir           2 of 2 items passed, 260 s
   PASS  lvs          9 of 9 items passed, 261 s
   PASS  gatesim      24 of 24 items passed, 283 s
   PASS  drc          3 of 3 items passed, 308 s
   PASS  mutants      2 of 2 items passed, 370 s
   PASS  rtl          6 of 6 items passed, 396 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        1 of 1 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       22 of 22 items passed, 0 s
   SIGNOFF PASS cgra_cluster: 29 passed; not applicable: frozen, macros, rebuilt, levels, faults

4.2 inola_cgra
--------------

.. code-block:: text

   N/A   frozen       the configuration freezes nothing
   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  lock         3 of 3 items passed, 0 s
   PASS  size         2 of 2 items passed, 2 s
   PASS  design       14 of 14 items passed, 4 s
   PASS  structure    7 of 7 items passed, 14 s
   PASS  equiv        6 of 6 items passed, 24 s
   PASS  antenna      1 of 1 items passed, 76 s
   PASS  grid         7 of 7 items passed, 77 s
   PASS  bench        16 of 16 items passed, 77 s
   PASS  crossings    9 of 9 items passed, 88 s
   PASS  placement    4 of 4 items passed, 90 s
   PASS  rtl          6 of 6 items passed, 116 s
   PASS  parasitics   3 of 3 items passed, 121 s
   PASS  electrical   19 of 19 items passed, 124 s
   PASS  corners      12 of 12 items passed, 124 s
   PASS  slack        45 of 45 items passed, 125 s
   PASS  coverage     3 of 3 items passed, 167 s
   PASS  clocks       16 of 16 items passed, 179 s
   PASS  constrained  19 of 19 items passed, 179 s
   PASS  sdc          23 of 23 items passed, 179 s
   PASS  exceptions   3 of 3 items passed, 180 s
   PASS  macros       11 of 11 items passed, 205 s
   PASS  power        4 of 4 items passed, 223 s
   PASS  gatesim      24 of 24 items passed, 243 s
   PASS  routing      6 of 6 items passed, 267 s
   PASS  ir           2 of 2 items passed, 267 s
   PASS  lvs          11 of 11 items passed, 445 s
   PASS  mutants      2 of 2 items passed, 546 s
   PASS  drc          3 of 3 items passed, 685 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        8 of 8 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       22 of 22 items passed, 0 s
   SIGNOFF PASS inola_cgra: 31 passed; not applicable: frozen, rebuilt, faults
