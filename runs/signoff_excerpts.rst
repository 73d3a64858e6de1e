.. ===========================================================================
.. signoff_excerpts.rst : verdict lines of the last whole sign-off runs
.. ===========================================================================

=========================
Sign-off report excerpts
=========================

The verdict lines of the whole sign-off run of each level in ``make signoff
THREADS=8 SIGNOFF_JOBS=12 SIGNOFF_RECORD=1`` at commit d614389, from a clean
checkout that rebuilt both levels from nothing (run record of the release
sign-off). Each run's report is ``build/signoff/LEVEL/report.json``. The
clean checkout has no locked limits beside it, so the lock check reads N/A
there; the project's own copy of the run passed it (``signoff lock``).

1. cgra_cluster
===============

.. code-block:: text

   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   frozen       the configuration freezes nothing
   N/A   lock         there is no ../shared/lock, so nothing was compared
   PASS  design       14 of 14 items passed, 4 s
   PASS  size         2 of 2 items passed, 13 s
   N/A   macros       the layout holds no macro
   PASS  structure    7 of 7 items passed, 51 s
   PASS  placement    4 of 4 items passed, 54 s
   PASS  bench        16 of 16 items passed, 63 s
   PASS  grid         7 of 7 items passed, 69 s
   PASS  coverage     3 of 3 items passed, 84 s
   PASS  antenna      1 of 1 items passed, 99 s
   PASS  crossings    6 of 6 items passed, 109 s
   PASS  parasitics   3 of 3 items passed, 124 s
   PASS  electrical   13 of 13 items passed, 127 s
   PASS  equiv        5 of 5 items passed, 129 s
   PASS  slack        42 of 42 items passed, 132 s
   PASS  corners      12 of 12 items passed, 134 s
   PASS  exceptions   3 of 3 items passed, 272 s
   PASS  clocks       16 of 16 items passed, 278 s
   PASS  constrained  19 of 19 items passed, 283 s
   PASS  sdc          23 of 23 items passed, 294 s
   PASS  routing      6 of 6 items passed, 344 s
   PASS  gatesim      24 of 24 items passed, 357 s
   PASS  mutants      2 of 2 items passed, 394 s
   PASS  power        4 of 4 items passed, 407 s
   PASS  ir           2 of 2 items passed, 429 s
   PASS  lvs          9 of 9 items passed, 514 s
   PASS  rtl          6 of 6 items passed, 522 s
   PASS  drc          3 of 3 items passed, 777 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   N/A   goals        no [[goal]] has a bound
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       20 figures were written to runs/signoff.csv, not compared
   figures: bench_macs_per_cycle=16 bench_macs_per_pe_cycle=1 bench_cycles=1744 bench_release_latency_cycles=2 bench_release_skew_cycles=0 bench_bank_
   SIGNOFF PASS cgra_cluster: 26 passed; not applicable: lock, frozen, macros, rebuilt, levels, goals, faults, record

2. inola_cgra
=============

.. code-block:: text

   N/A   frozen       the configuration freezes nothing
   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   lock         there is no ../shared/lock, so nothing was compared
   PASS  size         2 of 2 items passed, 7 s
   PASS  design       14 of 14 items passed, 11 s
   PASS  structure    7 of 7 items passed, 39 s
   PASS  bench        16 of 16 items passed, 52 s
   PASS  equiv        6 of 6 items passed, 95 s
   PASS  grid         7 of 7 items passed, 123 s
   OPEN  antenna      0 of 1 items passed, 130 s
           fail nets: 2 nets break an antenna rule: net11609 on met4 at u_sram_bank5.u_macro/din0[14] (ratio 1232.80, at most 400.00), net13569 on met
   PASS  crossings    9 of 9 items passed, 136 s
   PASS  parasitics   3 of 3 items passed, 140 s
   OPEN  electrical   17 of 19 items passed, 142 s
           fail slew/func/ss_100C_1v60: 2 pins over; worst max_length18679/A 0.5055 ns (at most 0.5), u_sram_context0.u_macro/addr0[4] 0.5004 ns (at m
           fail slew/shift/ss_100C_1v60: 2 pins over; worst max_length18679/A 0.5055 ns (at most 0.5), u_sram_context0.u_macro/addr0[4] 0.5004 ns (at 
   PASS  slack        45 of 45 items passed, 146 s
   PASS  corners      12 of 12 items passed, 177 s
   PASS  coverage     3 of 3 items passed, 222 s
   PASS  placement    4 of 4 items passed, 225 s
   PASS  macros       11 of 11 items passed, 236 s
   PASS  constrained  19 of 19 items passed, 237 s
   PASS  rtl          6 of 6 items passed, 237 s
   PASS  clocks       16 of 16 items passed, 237 s
   PASS  exceptions   3 of 3 items passed, 237 s
   PASS  sdc          23 of 23 items passed, 238 s
   PASS  gatesim      24 of 24 items passed, 247 s
   PASS  power        4 of 4 items passed, 308 s
   PASS  routing      6 of 6 items passed, 407 s
   PASS  ir           2 of 2 items passed, 556 s
   PASS  mutants      2 of 2 items passed, 604 s
   PASS  lvs          11 of 11 items passed, 1075 s
   PASS  drc          3 of 3 items passed, 1635 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        7 of 7 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       20 figures were written to runs/signoff.csv, not compared
   SIGNOFF OPEN inola_cgra (not signed off): 27 passed; open: antenna, electrical; not applicable: lock, frozen, rebuilt, faults, record
