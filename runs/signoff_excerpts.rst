.. ===========================================================================
.. signoff_excerpts.rst : verdict lines of the last whole sign-off runs
.. ===========================================================================

=========================
Sign-off report excerpts
=========================

The verdict lines of the whole sign-off run of each level in ``make signoff
THREADS=8 SIGNOFF_JOBS=6 SIGNOFF_RECORD=1``, run from a clean clone of
commit 823685f beside the locked limits, in a shell with only ``PATH`` and
``HOME`` set, which rebuilt both levels from nothing (run record of the
register gates, section 6). They are taken from ``build/signoff-all/`` by
keeping each check's verdict line, the lines of what failed or stands open
(cut at 160 characters) and the last line. Each run's report is
``build/signoff/LEVEL/report.json``.

1. cgra_cluster
===============

.. code-block:: text

   N/A   frozen       the configuration freezes nothing
   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  lock         3 of 3 items passed, 0 s
   PASS  design       14 of 14 items passed, 3 s
   PASS  size         2 of 2 items passed, 8 s
   N/A   macros       the layout holds no macro
   PASS  structure    7 of 7 items passed, 28 s
   PASS  grid         7 of 7 items passed, 50 s
   PASS  equiv        5 of 5 items passed, 71 s
   PASS  placement    4 of 4 items passed, 107 s
   PASS  parasitics   3 of 3 items passed, 127 s
   PASS  electrical   13 of 13 items passed, 128 s
   PASS  corners      12 of 12 items passed, 128 s
   PASS  slack        42 of 42 items passed, 128 s
   PASS  antenna      1 of 1 items passed, 145 s
   PASS  crossings    6 of 6 items passed, 184 s
   PASS  routing      6 of 6 items passed, 230 s
   PASS  coverage     3 of 3 items passed, 250 s
   PASS  bench        16 of 16 items passed, 335 s
   PASS  clocks       16 of 16 items passed, 336 s
   PASS  constrained  19 of 19 items passed, 336 s
   PASS  exceptions   3 of 3 items passed, 337 s
   PASS  sdc          23 of 23 items passed, 337 s
   PASS  power        4 of 4 items passed, 383 s
   PASS  lvs          9 of 9 items passed, 384 s
   PASS  gatesim      24 of 24 items passed, 397 s
   PASS  ir           2 of 2 items passed, 411 s
   PASS  rtl          6 of 6 items passed, 516 s
   PASS  drc          3 of 3 items passed, 521 s
   PASS  mutants      2 of 2 items passed, 525 s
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
   PASS  size         2 of 2 items passed, 3 s
   PASS  design       14 of 14 items passed, 5 s
   PASS  structure    7 of 7 items passed, 17 s
   PASS  equiv        6 of 6 items passed, 27 s
   PASS  crossings    9 of 9 items passed, 128 s
   PASS  grid         7 of 7 items passed, 179 s
   PASS  antenna      1 of 1 items passed, 221 s
   PASS  bench        16 of 16 items passed, 222 s
   PASS  placement    4 of 4 items passed, 227 s
   PASS  power        4 of 4 items passed, 263 s
   PASS  coverage     3 of 3 items passed, 272 s
   PASS  rtl          6 of 6 items passed, 275 s
   PASS  macros       11 of 11 items passed, 290 s
   PASS  parasitics   3 of 3 items passed, 376 s
   PASS  electrical   19 of 19 items passed, 378 s
   PASS  slack        45 of 45 items passed, 380 s
   PASS  corners      12 of 12 items passed, 380 s
   PASS  routing      6 of 6 items passed, 389 s
   PASS  gatesim      24 of 24 items passed, 400 s
   PASS  clocks       16 of 16 items passed, 432 s
   PASS  constrained  19 of 19 items passed, 434 s
   PASS  exceptions   3 of 3 items passed, 435 s
   PASS  sdc          23 of 23 items passed, 436 s
   PASS  ir           2 of 2 items passed, 452 s
   PASS  lvs          11 of 11 items passed, 795 s
   PASS  mutants      2 of 2 items passed, 864 s
   PASS  drc          3 of 3 items passed, 1209 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        8 of 8 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       20 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS inola_cgra: 30 passed; not applicable: frozen, rebuilt, faults, record

3. Under the release bars
=========================

``signoff run --release -j 6`` on each level, on the layouts and build of
the same ``make signoff``, into folders of their own
(``build/signoff-release/LEVEL``): the failing and open lines and the last
line of each run, made in the same clone at 823685f.

.. code-block:: text

   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   frozen       the configuration freezes nothing
   PASS  lock         3 of 3 items passed, 0 s
   PASS  design       14 of 14 items passed, 4 s
   PASS  size         2 of 2 items passed, 8 s
   N/A   macros       the layout holds no macro
   PASS  structure    7 of 7 items passed, 25 s
   PASS  placement    4 of 4 items passed, 53 s
   PASS  equiv        5 of 5 items passed, 72 s
   PASS  crossings    6 of 6 items passed, 83 s
   PASS  antenna      1 of 1 items passed, 86 s
   PASS  grid         7 of 7 items passed, 90 s
   PASS  parasitics   3 of 3 items passed, 123 s
   PASS  electrical   13 of 13 items passed, 124 s
   PASS  corners      12 of 12 items passed, 125 s
   PASS  slack        42 of 42 items passed, 125 s
   PASS  coverage     3 of 3 items passed, 173 s
   PASS  bench        16 of 16 items passed, 173 s
   PASS  routing      6 of 6 items passed, 206 s
   PASS  clocks       16 of 16 items passed, 252 s
   PASS  exceptions   3 of 3 items passed, 252 s
   PASS  constrained  19 of 19 items passed, 252 s
   PASS  sdc          23 of 23 items passed, 253 s
   PASS  power        4 of 4 items passed, 395 s
   PASS  rtl          6 of 6 items passed, 403 s
   PASS  ir           2 of 2 items passed, 435 s
   PASS  gatesim      24 of 24 items passed, 448 s
   PASS  lvs          9 of 9 items passed, 512 s
   PASS  drc          3 of 3 items passed, 555 s
   PASS  mutants      2 of 2 items passed, 568 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        1 of 1 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       22 of 22 items passed, 0 s
   SIGNOFF PASS cgra_cluster: 29 passed; not applicable: frozen, macros, rebuilt, levels, faults

   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   frozen       the configuration freezes nothing
   PASS  lock         3 of 3 items passed, 0 s
   PASS  size         2 of 2 items passed, 4 s
   PASS  design       14 of 14 items passed, 8 s
   PASS  structure    7 of 7 items passed, 21 s
   PASS  equiv        6 of 6 items passed, 30 s
   PASS  crossings    9 of 9 items passed, 100 s
   PASS  bench        16 of 16 items passed, 130 s
   PASS  rtl          6 of 6 items passed, 135 s
   PASS  placement    4 of 4 items passed, 140 s
   PASS  grid         7 of 7 items passed, 146 s
   PASS  antenna      1 of 1 items passed, 177 s
   PASS  coverage     3 of 3 items passed, 217 s
   PASS  parasitics   3 of 3 items passed, 269 s
   PASS  electrical   19 of 19 items passed, 273 s
   PASS  slack        45 of 45 items passed, 273 s
   PASS  corners      12 of 12 items passed, 274 s
   PASS  macros       11 of 11 items passed, 340 s
   PASS  clocks       16 of 16 items passed, 341 s
   PASS  constrained  19 of 19 items passed, 345 s
   PASS  gatesim      24 of 24 items passed, 377 s
   PASS  exceptions   3 of 3 items passed, 380 s
   PASS  sdc          23 of 23 items passed, 380 s
   PASS  routing      6 of 6 items passed, 387 s
   PASS  power        4 of 4 items passed, 388 s
   PASS  ir           2 of 2 items passed, 479 s
   PASS  lvs          11 of 11 items passed, 782 s
   PASS  mutants      2 of 2 items passed, 859 s
   PASS  drc          3 of 3 items passed, 1214 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        8 of 8 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       22 of 22 items passed, 0 s
   SIGNOFF PASS inola_cgra: 31 passed; not applicable: frozen, rebuilt, faults

4. The ECO of release 1.5
=========================

The verdict lines of the sign-off runs of the ECO'd levels in ``make
signoff THREADS=8 SIGNOFF_JOBS=6``, run from a clean clone of commit
41b12f5 in a shell with only ``PATH`` and ``HOME`` set, which rebuilt the
frozen levels from nothing, signed them off (SIGNOFF PASS at both, with
the same figures as release 1.4's record), ran the ECO and signed off the
ECO'd levels; every project step passed (run record of the keep ECO).

4.1 cgra_cluster_eco
--------------------

.. code-block:: text

   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  lock         2 of 2 items passed, 0 s
   PASS  design       14 of 14 items passed, 2 s
   PASS  size         2 of 2 items passed, 5 s
   N/A   macros       the layout holds no macro
   PASS  structure    7 of 7 items passed, 18 s
   PASS  grid         7 of 7 items passed, 21 s
   PASS  placement    4 of 4 items passed, 53 s
   PASS  bench        16 of 16 items passed, 54 s
   PASS  antenna      1 of 1 items passed, 54 s
   PASS  coverage     3 of 3 items passed, 61 s
   PASS  equiv        5 of 5 items passed, 68 s
   PASS  parasitics   3 of 3 items passed, 70 s
   PASS  crossings    6 of 6 items passed, 70 s
   PASS  corners      12 of 12 items passed, 73 s
   PASS  electrical   13 of 13 items passed, 73 s
   PASS  slack        42 of 42 items passed, 74 s
   PASS  frozen       7 of 7 items passed, 96 s
   PASS  constrained  19 of 19 items passed, 112 s
   PASS  clocks       16 of 16 items passed, 112 s
   PASS  exceptions   3 of 3 items passed, 112 s
   PASS  sdc          23 of 23 items passed, 113 s
   PASS  routing      6 of 6 items passed, 128 s
   PASS  lvs          9 of 9 items passed, 205 s
   PASS  power        4 of 4 items passed, 210 s
   PASS  ir           2 of 2 items passed, 232 s
   PASS  gatesim      24 of 24 items passed, 241 s
   PASS  drc          3 of 3 items passed, 302 s
   PASS  mutants      2 of 2 items passed, 332 s
   PASS  rtl          6 of 6 items passed, 349 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        5 of 5 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       22 of 22 items passed, 0 s
   SIGNOFF PASS cgra_cluster_eco: 30 passed; not applicable: macros, rebuilt, levels, faults

4.2 inola_cgra_eco
------------------

.. code-block:: text

   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  lock         2 of 2 items passed, 0 s
   PASS  size         2 of 2 items passed, 2 s
   PASS  design       14 of 14 items passed, 4 s
   PASS  structure    7 of 7 items passed, 12 s
   PASS  frozen       4 of 4 items passed, 19 s
   PASS  equiv        6 of 6 items passed, 20 s
   PASS  crossings    9 of 9 items passed, 51 s
   PASS  antenna      1 of 1 items passed, 102 s
   PASS  bench        16 of 16 items passed, 102 s
   PASS  grid         7 of 7 items passed, 109 s
   PASS  parasitics   3 of 3 items passed, 125 s
   PASS  electrical   19 of 19 items passed, 126 s
   PASS  corners      12 of 12 items passed, 126 s
   PASS  slack        45 of 45 items passed, 126 s
   PASS  placement    4 of 4 items passed, 128 s
   PASS  rtl          6 of 6 items passed, 134 s
   PASS  power        4 of 4 items passed, 140 s
   PASS  constrained  19 of 19 items passed, 202 s
   PASS  clocks       16 of 16 items passed, 202 s
   PASS  sdc          23 of 23 items passed, 203 s
   PASS  exceptions   3 of 3 items passed, 204 s
   PASS  macros       11 of 11 items passed, 214 s
   PASS  gatesim      24 of 24 items passed, 216 s
   PASS  coverage     3 of 3 items passed, 217 s
   PASS  routing      6 of 6 items passed, 221 s
   PASS  ir           2 of 2 items passed, 225 s
   PASS  lvs          11 of 11 items passed, 370 s
   PASS  mutants      2 of 2 items passed, 478 s
   PASS  drc          3 of 3 items passed, 570 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        11 of 11 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       22 of 22 items passed, 0 s
   SIGNOFF PASS inola_cgra_eco: 32 passed; not applicable: rebuilt, faults

4.3 Under the release bars
--------------------------

``signoff run --release -j 6`` on each ECO'd level, on the layouts and
build of the same ``make signoff`` at 41b12f5, into folders of their own
(``build/signoff-release/LEVEL``): the failing and open lines and the last
line of each run. The release bars leave out the keep bench, an extra
bench, which the netlist bench of the same ``make signoff`` ran on the
ECO'd final netlists (23 checks passed).

.. code-block:: text

   SIGNOFF PASS cgra_cluster_eco: 30 passed; not applicable: macros, rebuilt, levels, faults
   SIGNOFF PASS inola_cgra_eco: 32 passed; not applicable: rebuilt, faults
