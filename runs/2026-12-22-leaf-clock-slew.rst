.. ===========================================================================
.. 2026-12-22-leaf-clock-slew.rst : leaf clock nets held to the tt slew limit
.. ===========================================================================

==============================================================
Leaf clock nets held to the clock slew limit at tt
==============================================================

1. Failing items
================

The sign-off of both levels at 33d9b1e (run 31 of the table of runs, run
record of the ring reset trunks and band link receivers) left one check
open at the top, ``clocks``, in both modes:

- ``slew/func/tt_025C_1v80`` and ``slew/shift/tt_025C_1v80``: 4 of 3192
  clock pins over the clock slew limit of 150 ps at tt, worst 169.4 ps at
  ``u_bank3.u_input.sram_csb$_SDFF_PP1_/CLK``.

The machine had been replaced, so both levels were rebuilt from 91e6120
(``make flow``, 8 threads). The quick sign-off ``--only clocks`` of that
build gave the same four pins and the same figure, 169.4 ps.

2. Diagnosis
============

The four pins are all the register clock pins of one leaf net,
``clknet_leaf_66_clk``: ``u_bank3.u_input.sram_csb``,
``u_crossbar.u_bank_waits.value[2]`` and the two stages of
``u_reset.u_ring_to_core``. The flops lie up to 300 um apart
(x 1578 to 1880 um, y 446 to 736 um), and the net is 596 um long on met4
and met5, driven by a clkbuf_16. Read in a session of the flow's timer on
sign-off's own tt parasitics, the net holds 0.157 pF, 0.147 pF of it wire,
and the clkbuf_16 drives it at 169 ps; its input edge is 54 ps. The
flow's own extraction at tt reads 145 ps on the same net.

The tree's split and sizing passes judge each clock net against the load
at which its driver gives 0.35 ns at ss (0.220 pF for clkbuf_16), a table
made for the slew limit of 0.5 ns. A leaf within that table still reaches
its registers at up to about 0.23 ns at tt, over the clock pin limit of
150 ps. The clkbuf_16's Liberty table at tt gives 0.12 ns at 0.102 pF, and
the net's 0.157 pF gives 0.17 ns, the figure that sign-off read. The flow
read no clock slew at tt, so no stage saw the miss. The layout of 58413bc,
where the check passed, was not read.

3. Fix
======

- A leaf table, ``clock_leaf_reach`` (settings_band.tcl): each clock
  buffer's load for 0.12 ns at tt from its Liberty tables at a 0.05 ns
  input edge, clkbuf_4 0.036, clkbuf_8 0.063 and clkbuf_16 0.102 pF. The
  0.03 ns below the limit keeps about a fifth of the load in hand for the
  spread between the stage's estimate and sign-off's extraction (sign-off
  read 17% more slew than the flow on the net above).
- ``split_heavy_clock_nets`` judges a clock net that reaches register
  clock pins, a leaf, on the leaf table: such a net over its driver's load
  first takes the smallest clock buffer of the leaf table that covers it,
  and is split in two beside its driver when clkbuf_16 does not. Nets
  above the leaves keep the ss table. The pass runs at the tree's stage
  and again on the global route, as before.

4. Run
======

One whole top flow from the floorplan to GDS (8 threads) on the working
tree of 262577e, then the quick sign-off ``--only
clocks,slack,electrical,antenna`` and ``scripts/flat_timing.sh all``. At
the tree's stage the split pass sized up 103 clock buffers and made 28
copies (1 and 1 before); on the global route it made 17 more copies (14
before). The flow's extraction at tt read the worst register clock pin at
130 ps after the change.

==========================================  ===============  ================
Figure of the top                           91e6120          262577e
==========================================  ===============  ================
Clock pins over 150 ps at tt, sign-off      4 (169.4 ps)     0 (134.2 ps)
Slack, sign-off (quick run)                 pass             pass
Electrical, sign-off (quick run)            pass             pass
Antenna, sign-off (quick run)               pass             pass
Setup at ss, func, sign-off                 0.000 (latches)  +0.052
Hold at ff, sign-off                        +0.110           +0.075
Pins over 0.45 ns at ss, flow's extraction  3                0
Flat timing, func, setup ss / hold ff       0.000 / +0.034   +0.142 / +0.039
Flat timing, shift, setup ss / hold ff      +1.161 / +0.034  +1.096 / +0.039
==========================================  ===============  ================

The 91e6120 column is the recorded run at 33d9b1e, which has the same
flow. The worst clock pin of 134.2 ps is a register pin; the cluster pin
``u_cluster0/ring_clk`` reads 164.6 ps at tt, which the check does not
count among register clock pins, since the cluster's own tree follows it.

The functional setup is now that of the scan re-entry latch
``scan_cross[0].u_lockup.u_latch``, +0.052 ns in sign-off and +0.142 ns
flat, with no time borrowed: the latches had borrowed from their open
phase at 0.000 ns in every run since the four-PE layouts. Hold at ff in
sign-off is now on the DMA port's request queue,
``dma_req_addr[0]`` into ``u_dma.u_request.entry[3][32]``, +0.075 ns against
the port's input delay; flat, the same class of path, ``dma_req_wdata[29]``
into ``u_dma.u_request.entry[1][29]``, is the worst at +0.039 ns. Both stay
positive.

5. Result
=========

``make signoff THREADS=8 SIGNOFF_JOBS=6 SIGNOFF_RECORD=1``, started at
commit 71a62c6, rebuilt both levels in a build folder emptied by the
target itself. Commit e92f2ab, which gives the floorplan check and the
bench build a default kit folder where ``PDK_ROOT`` is unset, landed while
it ran: both sign-off runs had read 71a62c6, and the project checks at the
end ran at e92f2ab, in a shell that sets ``PDK_ROOT``. The layouts are
those of section 4, figure for figure.

- ``cgra_cluster``: SIGNOFF PASS, 27 checks passed (setup +0.141 ns,
  hold +0.124 ns, as before).
- ``inola_cgra``: SIGNOFF PASS, 30 checks passed. Setup +0.052 ns at ss,
  hold +0.075 ns at ff, worst register clock pin 134.2 ps at tt, port
  skew 0.342 ns, static IR drop 0.976%, power 195.5 mW (estimate, 171.3 mW
  of it in the macro group: the four cluster copies at 81.3 mW, the ten
  SRAMs' Liberty power at about 30 mW from their typical-only view and
  their allowance of 60 mW), cell area 0.2599 mm2, wire 2.863 m.
- Every project step passed: flat timing (figures of section 4), scan
  shift, four-state reset, the bench on the final netlists, equivalence
  of both levels, floorplan targets and utilization.

The power of the top first read "171.3 mW of it in the SRAMs' typical-only
view". The wording was corrected after the power breakdown of release 1.3
(run record of the power breakdown) showed that the sign-off's macro group
also holds the four clusters. The figures of the run are unchanged.

CI on a clean clone of e92f2ab, in a shell with an empty environment
beside ``PATH`` and ``HOME``, passed 18 of 18 steps in 1541 s. The run
before it, on a clone of 71a62c6 in the same shell, had failed the step of
checks on bad inputs: the top's floorplan check read ``PDK_ROOT`` with no
default and stopped before reporting any item, which e92f2ab mends.

Under the release bars, ``signoff run --release`` on each level on the
same layouts gives SIGNOFF PASS at ``cgra_cluster`` (28 checks passed)
and at ``inola_cgra`` (31 checks passed). Nothing stays open in
``signoff/pending``. Outside sign-off, the five mutant survivors of the
run record of the bench at four PEs stand as they were, within both
levels' mutant bars.
