.. ===========================================================================
.. 2026-12-23-cluster-clock-pins.rst : cluster clock pins held to the leaf table
.. ===========================================================================

==============================================================
Cluster clock pins held to the leaf table
==============================================================

1. Finding
==========

The release sign-off of the top at 71a62c6 (run 33 of the table of runs)
read ``u_cluster0/ring_clk`` at 164.6 ps at tt. The clock slew limit of
150 ps counts the clock pins of the top's registers, and the leaf table of
the tree (run record of the leaf clock slew) holds every leaf net that
reaches them to a load for 0.12 ns at tt. The clusters' clock pins were
held to neither, although each cluster was signed off with its clock pins
driven by a buf_4. The sign-off's own figures at tt, from the ``register``
rows of its timing report, were these:

====================  =========  =============================================
Pin                   Slew (ps)  Driver and net
====================  =========  =============================================
u_cluster0/clk        119.3      clkbuf_16, 504 um over ``u_cluster1``
u_cluster0/ring_clk   164.6      clkbuf_16 in the west margin, 590 um
u_cluster1/clk        112.6      clkbuf_4 beside the pin, 8 um
u_cluster1/ring_clk   78.3       clkbuf_16 beside the pin
u_cluster2/clk        114.6      clkbuf_4 beside the pin, 13 um
u_cluster2/ring_clk   77.4       clkbuf_16 beside the pin
u_cluster3/clk        101.2      clkbuf_16 in the east margin, 297 um
u_cluster3/ring_clk   105.7      clkbuf_16 in the east margin, 297 um
====================  =========  =============================================

2. Diagnosis
============

A cluster's clock pin weighs far more than a register's: its timing view
gives 0.033 pF for ``clk`` and 0.058 pF for ``ring_clk``. The leaf test of
the tree's split and sizing pass counted only register clock pins, so the
nets to the cluster pins were judged on the ss table (0.220 pF for a
clkbuf_16). The ring clock's hop to ``u_cluster0`` is a clkbuf_16 beside
the port branch in the west margin, whose wire runs 300 um down the
margin and 290 um across the cluster to its pin on the east edge, 0.085 pF
of wire on the flow's extraction at tt. Both end clusters face their
neighbour across a channel of 20 um that has no rows, so a pin of
``u_cluster0`` or ``u_cluster3`` is reached across one cluster at least,
about 290 um of met5.

3. Fix
======

- The leaf test now counts a cluster's ``clk`` and ``ring_clk`` pins, so
  the split and sizing pass sizes those nets on the leaf table. The
  clkbuf_4 beside ``u_cluster1/clk`` and ``u_cluster2/clk`` became
  clkbuf_8.
- On the global route, a cluster clock pin that is the only load of a
  clkbuf_16 and still over the clkbuf_16's leaf load (0.102 pF) gets a
  clkbuf_16 of its own on the row at the pin's height nearest the pin, on
  the side of the cluster that faces the driver, where that comes at
  least 50 um nearer the pin than the driver. The route log reads:

  ::

    clock: u_cluster0/clk 0.134 pF over clkbuf_16's leaf load, buffered 306 um from the pin in place of 486 um
    clock: u_cluster0/ring_clk 0.166 pF over clkbuf_16's leaf load, buffered 293 um from the pin in place of 593 um
    clock: u_cluster3/ring_clk 0.112 pF over clkbuf_16's leaf load, no row nearer the pin than its driver

  ``u_cluster3/ring_clk`` keeps its driver in the east margin, since no
  row lies nearer its pin. The estimate with the route allowance reads
  0.112 pF there, and sign-off's extraction 115.6 ps.

The RTL, the clusters and the floorplan are unchanged. The top was built
again from its tree stage (``make flow``, 8 threads) from the flow of
commit 8ca125f before a comment of its settings was reflowed.

4. Result
=========

The quick sign-off of the top (``signoff run --only
slack,clocks,electrical,antenna``) on that layout passed all four checks.
Its figures at tt, with those of the release sign-off at 71a62c6, are in
the table below, followed by the other figures that moved.

==========================================  ===============  ===============
Figure                                      71a62c6          This run
==========================================  ===============  ===============
u_cluster0/clk at tt (ps)                   119.3            87.5
u_cluster0/ring_clk at tt (ps)              164.6            104.9
u_cluster1/clk at tt (ps)                   112.6            73.1
u_cluster1/ring_clk at tt (ps)              78.3             78.3
u_cluster2/clk at tt (ps)                   114.6            75.1
u_cluster2/ring_clk at tt (ps)              77.4             77.3
u_cluster3/clk at tt (ps)                   101.2            104.3
u_cluster3/ring_clk at tt (ps)              105.7            115.6
Worst register clock pin at tt (ps)         134.2            136.4
Setup at ss, func, sign-off (ns)            +0.052           0.000 (latches)
Hold at ff, sign-off (ns)                   +0.075           +0.077
Port skew, clk at ss (ns)                   0.342            0.286
Flat timing, func, setup ss / hold ff       +0.142 / +0.039  0.000 / +0.052
Flat timing, shift, setup ss / hold ff      +1.096 / +0.039  +1.179 / +0.052
==========================================  ===============  ===============

Every cluster clock pin is now within 120 ps at tt in sign-off, the edge
that the leaf table aims at. The functional setup at ss is again that of
the five scan re-entry latches, which borrow from their open phase as
section 9 of the bus plan allows. The core clock reaches the latches in
the east margin about 0.2 ns earlier than before (the flow's route report
reads the latch's closing edge at 9.394 ns against 9.592 ns), since the
resized cluster clock leaves change the loads of the east branch of the
tree. The flow borrows 0.060 ns at ``scan_cross[0].u_lockup.u_latch``, and
the next flop behind each latch keeps its slack: the worst functional
setup at a flop in sign-off is +0.984 ns. The flat timing of both levels
(``scripts/flat_timing.sh all``) passed in both modes at both corners.

The cluster was signed off with a buf_4 driving each clock pin. Read by
the static timer on the cluster's final netlist and parasitics under its
functional constraints, that buf_4 gives the edges below at the cluster's
root buffers. The top's column is the slowest edge of the four cluster
pins in the quick sign-off above.

=======  ==============  ==============  ==============  ==============
Corner   clk, cluster    clk, top        ring_clk,       ring_clk, top
                                         cluster
=======  ==============  ==============  ==============  ==============
ss       175.2 ps        172.8 ps        281.9 ps        189.2 ps
tt       99.6 ps         104.3 ps        163.8 ps        115.6 ps
ff       68.8 ps         74.3 ps         117.9 ps        84.7 ps
=======  ==============  ==============  ==============  ==============

The top's ``clk`` edge at ``u_cluster3`` is up to 5.5 ps slower at tt and
ff than the edge that the cluster was signed off with. A slower edge at
the root delays every register of the cluster alike. The flat timing of
both levels, which reads both netlists with their own parasitics and so
the edges that the top delivers, passes in both modes. The cluster's
sign-off was not run again under the top's edges.

5. Release sign-off
===================

``make signoff THREADS=8 SIGNOFF_JOBS=6 SIGNOFF_RECORD=1`` ran from a
clean clone of commit ee35c25, in a shell with only ``PATH`` and ``HOME``
set, and rebuilt both levels from nothing. Both levels gave SIGNOFF PASS
(27 checks at ``cgra_cluster``, 30 at
``inola_cgra``), and every project step passed. ``signoff run --release``
then gave SIGNOFF PASS at both levels on the same layouts, and the
figures of the quick sign-off above stood: the final DEF, GDS and
parasitics were byte for byte those of that build.

Two earlier attempts at 16e5512 did not count. The first asked for the
record and the release bars in one run, which the sign-off command
refuses ("CI and releases compare figures with the record; write it in a
run of your own"), so both sign-off steps stopped at once; ``make
signoff`` now refuses that pair before it deletes anything. In the
second, both sign-off runs passed, but a ``make pictures`` started in the
same build folder while the run went on built the top's trial route
after its final stage, and the flat timing step then refused the final
database as older than that stage. The run at ee35c25 had the build
folder to itself.
