.. ===========================================================================
.. 2026-12-21-first-placement.rst : first placement of both levels
.. ===========================================================================

===================================================
First placement and trial global route at full size
===================================================

Both levels were run from a clean build folder through placement, the
cluster's abstract at three corners and the top's trial global route, with
``make flow pictures`` on the RTL and constraints of commit e8b0090. Timing
is at ss_100C_1v60 with the functional constraints, ideal clocks and wires
estimated from the placement (from the global routes for the last row).
Figures of the top rest on the cluster's abstract and on the SRAM's typical
view, so they are estimates.

1. Results
==========

The table gives the figures of that run.

===================================  ==============  ==============
Figure                               cgra_cluster    inola_cgra
===================================  ==============  ==============
Synthesized cells                    29,878          11,340
Cells without buffers                29,540          11,332
Flops                                5,055           3,241
Worst setup slack, synthesis         -1.775 ns       +0.144 ns
Worst setup slack, placed            +0.010 ns       +0.233 ns
Worst setup slack, global route      not run         +0.225 ns
Cell area with scan, floorplan       0.291 mm2       0.142 mm2
Cell area with scan, placed          0.300 mm2       0.237 mm2
Utilization, placed, taps included   73.7%           81.1% with macros
Global route overflow                not run         2,842 tracks
Run time, synthesis to last stage    32 s            31 s
===================================  ==============  ==============

The whole run, with the abstract (11 s) and the pictures, took 83 s on 8
threads.
The placed pictures are ``cgra_cluster_place.png`` and
``inola_cgra_place.png`` (cell density), and the congestion map is
``inola_cgra_congestion.png``, in which grey marks macros and each gcell
edge over capacity is drawn from yellow (one track) to red (five or more).

2. Decisions
============

The synthesized netlist of the top tied every constant pin to one net, and
the repair gave each tied pin a tie cell of its own. The tied lane inputs of
``u_cluster0`` and ``u_cluster3`` face the plain channels, so each became a
wire over the neighbouring cluster on met5, and the legalizer moved their
tie cells up to 380 um out of the channels. Each macro now gets one tie net
of its own, held whole, and the top's overflow fell from 9,972 to 6,290
tracks, 2,281 to 361 of them on met5.

The band link from side B of ``u_cluster1`` to side B of ``u_cluster2``
missed by 0.46 ns at placement and by 1.10 ns at the global route, since
the placer's own buffering left nine buffers of uneven strength on its
3.6 mm. Setup repair after the placement repairs, with pins kept as
synthesized, met both levels and took the top's slack at the global route
to +0.23 ns, with no gain in area.

Side B of the cluster first had its middle pin group at a pitch of 2.04 um,
which spread it beyond the band of the top into the channels beside the
SRAM rows, where the top's overflow rose. At 1.36 um the group spans
415 to 751 um in the top, against a band of 419 to 739 um.

Two trials gave nothing and were dropped. Regions that held the crossbar's
port queues at the band ends, as the specification's bank read timing
(section 4.2) places them, raised the overflow to 15,523 tracks and the
worst slack to -0.66 ns, since each queue head feeds all eight banks.
Placement densities of 0.35 to 0.60 moved the overflow by noise only and
cost slack below 0.60. The unbuffered clk net, a tree of 2,678 pins before
the clock tree exists, is left out of the trial route.

3. Open points
==============

The cluster's cells with scan take 0.291 mm2 after synthesis against the
plan's 0.254 mm2, which is 71.4% of the core with taps and 73.7% after
placement, above the 70% that the floorplan check allows and the 60%
asked. The outline is fixed, so this waits for the outline to be derived
again at RTL freeze. A trial global route of the placed cluster on met1 to
met4, outside the flow and with a capacity adjustment of 0.2 on each
layer, left 15 tracks of overflow, with 6.2% of the die above what detailed
routing can fill and the tightest area at the middle of side B.

The top's remaining overflow lies in the band east of column 3, where the
DMA controller, the manager and the crossbar's queues meet, in the west
margin below the north-west pin group, at the south-east stream pins and
along the die edge under the south SRAMs, whose port 1 pins face it.

Not run here: the clock tree, timing at the fast corner, hold, detailed
routing and the flat timing of both levels.
