.. ===========================================================================
.. 2026-12-21-final-signoff.rst : whole sign-off of both levels, final layouts
.. ===========================================================================

==================================================
Whole sign-off of both levels on the final layouts
==================================================

Both levels were built with ``make flow THREADS=8`` (the thread count of
CI) on the flow of commit 280c68b, and each level's whole sign-off ran on
that build, the cluster first, into ``build/signoff/cgra_cluster`` and
``build/signoff/inola_cgra``. Commit 81c7960 then changed how the stream
port branches are grouped (section 2.3); a CI run of that commit in a
clean clone built both levels again and gave the same final DEF of each
level, byte for byte (SHA-256 e1158b6c... for the top, e953a3c4... for the
cluster), so the sign-off below holds for it.
Figures of the top rest on the cluster's timing views and on the SRAM's
typical-only view, so they are estimates; the flat timing of section 4
reads both levels' netlists and extracted parasitics.

1. Results
==========

The verdict lines of both runs are in ``signoff_excerpts.rst``.

=====================================  =====================  =====================
Figure (sign-off)                      cgra_cluster           inola_cgra
=====================================  =====================  =====================
Verdict                                SIGNOFF PASS           SIGNOFF OPEN
Checks passed                          27                     27 (3 open)
Worst setup, ss_100C_1v60              +0.104 ns              0.000 ns
Worst setup, shift mode, ss            met                    +0.413 ns
Worst hold, ff_n40C_1v95               +0.100 ns              +0.086 ns
Static IR drop                         0.017%                 1.27% (2% allowed)
Power of the workload (1)              30.3 mW                235.1 mW, 211.3 in
                                                              the SRAMs
Cell area                              315,879 um2            267,915 um2
Line and branch coverage               99.8%, 99.1%           99.7%, 99.3%
Mutants caught, all and control        90%, 90%               100%, 95%
DRC, LVS, antennas                     pass                   pass
=====================================  =====================  =====================

(1) The SRAMs have a typical view only, so the top's power and every path
through an SRAM are estimates.

The top's clock checks pass at every corner, the ring clock's port
registers and the core clock's stream port registers among them, and so
do its slack in both modes, crossings, gate-level simulation, DRC and
LVS. Its open items are the three below, each with its row in
``signoff/pending``.

2. What changed since the first whole sign-off of the top
=========================================================

The first whole sign-off of the top (section 3 of the run record of the
top route) failed on shift-mode slack, the ring clock's skew at its port
registers, 341 slew pins and the return-lane pins in equivalence.

2.1 Cluster port drivers
------------------------

Each lane of the cluster had one buffer, at its output end, so the lane's
input pin carried the whole 452 um wire (0.132 pF in the slow view), and
the abutting cluster's bank request output drove it with 2.48 ns of slew.
Every lane input now has a ``buf_6`` at its pin, held in place, and every
output is constrained to drive 40 fF within 0.5 ns (the run record of the
cluster route, section 5). The lane input now reads 6.5 fF, and no cluster
pin remains among the top's slew misses.

2.2 Ring clock, ring reset and scan returns
-------------------------------------------

The ring clock's port registers and ``u_cluster0``'s ring clock pin take
the clock from a branch of their own beside the north-west pins, matched to
the tree's mean; the ring clock's and the core clock's nets over 300 um,
and the ring reset, are routed on met4 and met5; the scan returns across
the band are repeated in the gaps as the band link is (the run record of
the top route, section 4). The branch's buffer for ``u_cluster0`` now
stands beside the branch's delay cells, since at the pin's height it left
0.2 pF and a 1.53 ns edge on a delay cell.

2.3 Core clock at the margins
-----------------------------

The tree balances its branches to the stream port registers in the
margins with chains of single buffers in the band, and the hop over the
clusters then routes slower than the tree priced it: the stream-out
registers came 0.97 ns after the core clock's mean at ss, against 0.5 ns.
The buffers at the far end of a hop longer than 400 um are now
``clkbuf_16`` (a ``clkbuf_4`` there had taken 1.31 ns), and on the global
route the stream port leaves take the clock from higher up their chain by
their lateness and an allowance of 0.39 ns for what sign-off adds to the
hop. In this build four chain buffers were passed over, and the port
registers pass.

2.4 Antennas and resets
-----------------------

Antennas are repaired once more after the repairs on extracted wires,
with diodes in the first round and with repeaters, load gates or bridges
after it, and sign-off reads the SRAM's run-time LEF with its antenna gate
areas. The resets' one-period bound ends at registers: it had also ended
at the antenna diodes and load gates of the long reset nets, which have no
register behind them.

2.5 Stream and tools
--------------------

Each level's GDS is now merged from its final DEF by the layout tool
(``flow/common/merge_gds.py``) instead of the router, and the router's own
commands are reached through the procedures of ``tools/pnr_hooks.tcl``.
The top's DRC and LVS passed on the merged stream.

3. Open items
=============

- ``equiv`` and ``rtl``, item ``macros``: the 16 ``lane_scan_in`` pins of
  ``u_cluster2`` and ``u_cluster3``, which the scan stitching rewires to the
  top's own scan flops, differ from the synthesized netlist and from the
  RTL. ``[[inserted]]`` takes only ports of the final netlist (naming
  ``u_cluster2/lane_scan_in*`` stops the run: "matches no port of the final
  netlist"), so these rows say 'tool:'. The project's own proof
  (``scripts/equiv.sh``, which leaves the clusters' scan pins open in both
  netlists) stands in and passes for both levels.
- ``electrical``: 113 pins over the 0.5 ns slew limit at ss, 9 at tt and
  none at ff, worst ``u_cluster0/scan_in[4]`` at 0.939 ns. All lie on
  wires that hop over the clusters or run the band: 39 on the core clock's
  hops to the margins and on the SRAM clock taps, 28 on the band link's
  repeaters, 31 on antenna diodes and load gates of long nets, and 15 on
  the buffers and pins of the scan and ring inputs from the north-west
  pins to ``u_cluster0``. The
  flow's slew repair keeps a 20% margin on its own extraction, which
  sign-off exceeds on these wires, and the clock and band link nets are
  held from that repair. None of them is a cluster pin any more.
- The flow's own reading of the cluster's setup at ss is -0.028 ns on one
  output port path, where sign-off reads +0.104 ns on the same layout.
- Flat timing in shift mode, section 4.
- Mutant survivors within the bars. After the whole runs, two bench
  checks were added (commits 9070e78 and 5ffa850, in
  ``core_reset`` and ``operations``) that catch two of the cluster's
  survivors: the ring handshake's ``seen_low`` stuck at 1 (a one-cycle
  core reset during a ring write, at every phase of ``ring_clk``) and
  ``~cancel`` stuck at 1 in the accumulate stage (a MAC gated by a
  compare's events whose cancelled firing has a non-zero product).
  ``signoff run ... --only lock,design,bench,coverage,mutants`` with these
  tests then gave the cluster 28 of 30 mutants (93.3%) and 19 of 20
  control mutants (95%), and the top 30 of 30 and 19 of 20, with the bench
  figures unchanged; gate-level simulation passed on both levels. Four
  survivors stay unanswered, each traced through the RTL without a proof
  that finished: the top's ``stage_valid`` of ``u_cluster3.pe[2]`` not
  reset (the reset clears the stage's direction, write and accumulate
  flags, so a stale valid pushes nothing), the cluster's
  ``response_valid`` of the port arbiter not reset (it shows only if the
  bank response is valid while the cluster is in reset, and the station
  that drives it shares the reset), the entry select of entry 1 of PE 0's
  operand buffer B (garbage only in an empty entry), and a clock gate's
  clock inverted for context slot 4 of PE 5 (the slot is written half a
  cycle early with the same data, and a write in the reading cycle is
  bypassed). The whole runs of section 1 ran before these tests.

4. Flat timing and bus slack
============================

``scripts/flat_timing.sh all`` on the final netlists and extracted
parasitics of this build (``build/flat``), with every cluster instance
flat:

==========================  ===========  ==========
Mode and corner             Setup (ns)   Hold (ns)
==========================  ===========  ==========
func, ss_100C_1v60          0.000 (1)    +0.272
func, ff_n40C_1v95          +2.814       +0.055
shift, ss_100C_1v60         -1.136       +0.272
shift, ff_n40C_1v95         +5.552       +0.055
==========================  ===========  ==========

(1) lockup latches of the scan chains, which borrow; no flop path fails.

The shift-mode miss is the reset from ``rst_n`` through the test-mode
bypass and across the die into ``u_cluster3``'s own reset tree, which the
top's sign-off, ending the path at the cluster's pin, passes. It stands in
``signoff/pending``. The per-segment slack of every long bus is in
``doc/bus_plan_slack.rst``, written by ``scripts/bus_slack.py`` from this
run.

5. Latencies on the final netlists
==================================

``scripts/sim_netlist_bench.sh latency workload`` ran the bench on both
levels' routed netlists (``build/inola_cgra/6_final.v`` with
``build/cgra_cluster/6_final.v`` at all four instances) in the four-state
simulator:

========================================  ======  =========
Figure                                    Limit   Measured
========================================  ======  =========
``macs_per_cycle``                        24      24.000
``macs_per_pe_cycle``                     1.0     1.000
``bank_read_latency_cycles``              9       8
``release_latency_cycles``                3       2
``release_skew_cycles``                   0       0
``neighbor_latency_cycles``               1       1
========================================  ======  =========

6. Layout
=========

``cgra_cluster_route.png`` and ``inola_cgra_route.png`` show the final
layouts. ``inola_cgra_route_congestion.png``, drawn by
``flow/common/congestion_map.tcl`` from the congestion report, maps the
route stage's global route: 573 tracks over the reserved capacity on 311 edges, in the west
margin beside the north-west pins and along a line over ``u_cluster2`` and
``u_cluster3`` at the band's height, where the lifted clock and reset nets
cross on met5; the detailed route cleared them with no router markers.
The top's cells fill 85.7% of the core with the macros (267,915 um2 of
cells, 7,841 buffers); the cluster's 66.7% (315,879 um2).

7. The sign-off target from a clean checkout
============================================

``make signoff`` ran whole in a clean clone of commit df81c36 (with an
empty home folder), which deleted and rebuilt both levels and then ran
every step; it took 54 minutes. Both final DEFs came out byte for byte as
those of sections 1 to 6. Its summary:

.. code-block:: text

   step                       result      time
   flow cgra_cluster          passed     101 s
   abstract cgra_cluster      passed      19 s
   flow inola_cgra            passed     629 s
   extraction                 passed      65 s
   sign-off cgra_cluster      passed     843 s  SIGNOFF PASS cgra_cluster: 28 passed
   sign-off inola_cgra        passed    1446 s  SIGNOFF OPEN inola_cgra: 28 passed; open: equiv, rtl, electrical
   flat timing                passed      46 s
   scan shift                 passed       4 s
   four-state reset           passed       2 s
   netlist bench              passed       3 s
   equivalence cgra_cluster   passed      18 s
   equivalence inola_cgra     passed       8 s
   floorplan cgra_cluster     passed       7 s
   floorplan inola_cgra       passed       7 s
   cluster utilization        passed       5 s
   signoff: not signed off, the open items stand in signoff/pending

In these runs the ``record`` check compared the figures with
``runs/signoff.csv`` and passed at both levels, which is why each level
counts 28 checks there against 27 in the runs of section 1. The bench of
that commit is the one before the two checks of section 3.
