.. ===========================================================================
.. 2026-12-21-top-route.rst : top band stations, clock tree, routing and GDS
.. ===========================================================================

==================================================================
Top band stations, clock tree, routing and GDS
==================================================================

The top was carried from synthesis to GDS on the derived outline (5464.22 x
1093.44 um, a band of 254.9 um between the SRAM rows) and on the views of
the routed cluster, with the stage scripts of ``flow/inola_cgra`` on 6
threads. Setup is timed at ss_100C_1v60 with the kit's maximum extraction
rules and hold at ff_n40C_1v95 with its minimum rules. The clusters enter
by their timing views and the SRAMs by their typical view, so every figure
of the top is an estimate until the flat timing of both levels reads the
extracted layouts.

1. Results
==========

The table gives each stage's figures from ``build/inola_cgra/reports`` for
the final run, on the flow of commit bba9721: the placement of commit
8de085b, whose placement script it keeps, then the tree, route and final
stage of bba9721, the route on 4 threads. The worst setup slack is that of
flops; the scan lockup latches borrow from their open phase and read
0.000 ns.

===========================  =========  =========  ==========  =========
Figure                       Placed     Tree       Routed      Final
===========================  =========  =========  ==========  =========
Worst setup, ss (ns)         +0.186     +0.164     +0.105      +0.090
Total negative setup (ns)    0          0          0           0
Worst hold, ff (ns)          \-         +0.101     +0.095      +0.095
Worst hold, ss (ns)          \-         +0.404     +0.391      +0.391
Global route overflow        \-         \-         121 tracks  \-
Router markers               \-         \-         0           0
Antenna violations           \-         \-         1           1
Metal holes filled           \-         \-         \-          1
Cell area (um2)              242,882    261,039    270,025     270,025
Buffers                      5,833      7,380      8,154       8,154
Run time (s)                 26         28         934         71
===========================  =========  =========  ==========  =========

The placed slack uses ideal clocks. Synthesis took 6 s and the floorplan
2 s. The cells, taps included, fill 25% of the core outside the macros,
and 85.7% of the core with the macros. The final stream, with the SRAMs
from the kit and the cluster from its own final stream, holds the drawn
copies of 400 pin shapes. The routed picture is ``inola_cgra_route.png``.
The one antenna violation is the tie net of ``lane_cfg_in_slot[0]`` of
``u_cluster3`` (section 3).

Earlier routes: the first, on the flow of commit fc69526 with the tie nets
of 8de085b, reached +0.067 ns of setup, +0.119 ns of hold, no router
markers and one antenna violation, and its sign-off is given in section
2.6. The route of commit 8de085b reached +0.074 ns and +0.086 ns, no
markers and three antenna violations, and that of f30e0cd +0.026 ns and
+0.115 ns, no markers and four antenna violations; their sign-offs are
compared in section 3.

2. Decisions
============

2.1 Band-end stations
---------------------

The first placement had put the request queues, the response stations and
the two band-end stations of the crossbar between x 1,900 and 2,900 um,
near the middle of the band. Each is now held, for global placement only,
in a region between the gap beside the outer SRAM column and 150 um into
the memory region, clear of the band's top and bottom 40 um, where the
wires of the SRAM pins turn into the band. The regions are then dropped,
since the legalizer keeps every other cell out of a region. The queues and
stations of ports 0 and 1 end at mean x 980 to 1,070 um and those of ports
2 and 3 at 4,380 to 4,480 um.

The band could not take the rest of the plan's stations. Each trial below
was judged at the global route of the placement, on the new outline and
with the placer's reserves of 0.3, 0.35, 0.1, 0.25 and 0.1 (met1 to met5).

========================================================  ===========  ==========
Registers held by region                                  Overflow     WNS (ns)
========================================================  ===========  ==========
None (the placer's choice)                                1,004        -0.20
Band-end stations                                         2,428        -0.21
Band-end stations and bank output registers               4,386        -1.65
Band-end stations and the DMA registers at column 3       5,527        -0.74
Bank registers at their SRAM edges                        24,661       -0.94
Band-end stations, bank and DMA registers                 31,028       -1.01
Bank registers under their columns, full band height      74,967 (1)   -0.21
========================================================  ===========  ==========

(1) after the clock tree.

Every bank's arbiter and input register takes the heads of all five ports
(198 wires), and every bank's output goes to all four stations and the DMA
(41 wires each). Held at the SRAMs, these broadcasts run the whole length
of the band, which at 255 um holds about 750 horizontal tracks at a cut on
met1, met3 and met5, against some 700 long wires that cross its middle in
either case. The placer keeps the bank logic near the middle instead, so
that only each SRAM's own pin bus runs out to it. The bank and DMA
registers therefore stay where the placer puts them, which moves the
plan's bank input and output registers off their columns; the latency in
cycles does not change.

2.2 Routing capacity
--------------------

With the stock reserves (0.45, 0.35, 0.25, 0.25, 0.2) the placed top
overflowed by 10,536 tracks on the new outline, against 2,842 on the old
one with its 320 um band. The band's cells fill only about a quarter of
its rows, so the placer's reserves were lowered to 0.3, 0.2, 0.1, 0.1 and
0.1, which it reads as well, and the route's global route counts the
whole capacity above met2 (reserves 0.1, 0.1, 0, 0, 0). On the placer's
reserves the tree stage showed about 4,100 tracks over, in the middle of
the band west of column 3 and down the west margin; on the route's the
global route left 40 to 101 tracks, and the detailed route reached no
markers in each of five runs, in five to six iterations.

2.3 Band link
-------------

The link of 84 wires between side B of ``u_cluster1`` and ``u_cluster2``
was left to the placer's buffering, which strung nine buffers of uneven
strength through the band (worst -0.133 ns at the trial global route).
Each wire now gets a ``buf_16`` in each of the six gaps between the
clusters and the SRAM columns, packed one to a row in the gap's west half
at the height that a straight line between its two pins has there, and
the wires between them are held to met4 and met5, so that they run
straight over the SRAM rows. A run with ``buf_8`` in the gaps put 0.28 pF
on each stage and broke the 0.5 ns slew limit. The repeater beside the
receiving cluster keeps the long met5 wire off the cluster's pin, which
broke the antenna rule on all 53 nets of the first route without it.

2.4 Clock tree
--------------

The SRAM clock pins are taken off the net before the tree is built and
then driven each by a ``clkbuf_8`` from the input of the nearest leaf
buffer of the register tree. The cluster pins stay sinks of the tree,
which reaches them earlier by the insertion delay of the cluster's timing
view (2.27 ns at ss, 0.83 ns at ff). With wires estimated by
``set_wire_rc`` the first tree had a latency of 5.9 ns at ss and routed
the end clusters' branches through the margins; priced by the slow
extraction rules from placement on, the tree runs as a trunk along the
band and the latency fell to 4.8 ns. The end clusters still came out about
0.2 ns later than their neighbours once routed, because the hop of 480 um
over the neighbouring cluster reads faster on the global route than
extracted, so an end cluster whose registers the tree reaches more than
0.05 ns late on the global route now takes its clock one tree level up.

The final trees, each corner on its own extraction, are given below. A
cluster's registers are its pin's arrival plus its view's insertion delay.

==========  ==============  ===================  ============  ==========  ===========
Clock       Corner          Branch               Mean (ns)     Span (ns)   Spread (ns)
==========  ==============  ===================  ============  ==========  ===========
clk         ss_100C_1v60    top registers        4.959         0.439       0.144
clk         ss_100C_1v60    SRAM pins            4.953         0.298
clk         ss_100C_1v60    cluster registers    4.861-5.005   \-
clk         ff_n40C_1v95    top registers        1.925         0.197       0.027
clk         ff_n40C_1v95    SRAM pins            1.915         0.092
clk         ff_n40C_1v95    cluster registers    1.898-1.919   \-
ring_clk    ss_100C_1v60    top registers        5.229         1.309       0.940
ring_clk    ss_100C_1v60    cluster registers    5.081-6.021   \-
ring_clk    ff_n40C_1v95    top registers        2.100         0.636       0.554
ring_clk    ff_n40C_1v95    cluster registers    2.024-2.579   \-
==========  ==============  ===================  ============  ==========  ===========

The spread is that of the branch means. ``build/inola_cgra/reports/``
``6_final_branches.txt`` has each branch and each cluster.

The ring clock's tree starts at its pin in the north-west corner and hops
over the clusters to its far loads. A hop shared with near loads gave a
1.46 ns edge at tt at the second sign-off, so each ring clock net now
gives its loads beyond 600 um a ``clkbuf_16`` of its own, and its late end
clusters take their clock one level up as the core clock's do. The same
buffers on the core clock put its cluster branches 0.65 ns apart, so that
tree is left as built. Moving the leaf buffers of the ring's pin
registers one level up as well was tried and dropped: on extraction those
registers came 0.2 ns later, not earlier, and shift hold fell to
-0.18 ns at tt.

In the final run the ring tree's registers span 1.31 ns at ss, the pin
registers in the corner among the latest, and sign-off finds those 1.6 ns
after the mean (section 3).

2.5 Scan exit and ties
----------------------

The top's scan segments ended in a lockup latch before the return lane of
``u_cluster2``. Behind that latch, the lanes of ``u_cluster2`` and
``u_cluster3`` formed a half-cycle path to the first flop of
``u_cluster3``, which missed by 1.1 ns at ss in the functional mode, where
the clusters' views still time their scan inputs. The last flop of each
segment now drives the lane itself, and the two lanes' own delay keeps the
hold margin.

The tied inputs of each macro shared one tie cell. The tie nets of the end
clusters' side-A inputs ran the length of their edge and broke the antenna
rule, so tied pins now share tie cells in runs of at most 24 along an
edge. Tie cells and nets also had the same names, which the sign-off's
netlist reader refused; the nets now carry a suffix of their own, as do
those of the SRAM clock buffers.

2.6 Sign-off of the first route
-------------------------------

The first whole sign-off (``signoff run signoff/inola_cgra.toml -j 5``, 28
minutes) read the route of section 1 before the fixes below. It passed
placement, grid, routing, LVS, IR (1.16% against 2%), parasitics, corners,
power (217.6 mW), bench, coverage, mutants and crossings, and failed these
checks.

.. list-table::
   :header-rows: 1
   :widths: 14 40 46

   * - Check
     - Finding
     - Cause and fix
   * - gatesim, equiv, rtl
     - SRAM reads wrong in five tests, and ``clk0`` of banks 2, 3, 6 and 7 differs from the netlist
     - The nearest leaf buffer was on a gated branch. Only buffers that no clock gate feeds now take SRAM clock pins.
   * - structure
     - ``[[allow]]`` of latches ``scan_segment*_lockup`` matches nothing
     - The latches had left the exit. They now stand at the re-entry into ``u_cluster3`` (section 2.5).
   * - slack
     - shift, ss: -2.831 ns from ``ring_rst_n``
     - The reset bypass is timed only in the shift mode. A setup repair under the shift constraints now runs ahead of the functional one.
   * - antenna
     - 2 nets into ``lane_scan_in`` of ``u_cluster1`` and ``u_cluster2`` (ratio 868, at most 400)
     - A long met3 wire into a pin whose gate area the view gives on met4. A buffer now stands beside each lane input.
   * - clocks
     - 157 ps of clock slew at tt on 7 pins (at most 150)
     - Leaf buffers over registers spread along a margin now take ``clkbuf_16``.
   * - electrical
     - 463 pins over the 0.5 ns slew limit at ss
     - ``scan_en`` under case analysis and the SRAM address pins are now repaired with a fifth of the limit in hand. The rest is in section 3.
   * - drc
     - 2 markers of m4.7 (a metal4 hole under 0.2 um2)
     - A wire closed round its own via pad. The stream now fills such holes.
   * - levels
     - the run of ``cgra_cluster`` says FAIL
     - The cluster's bench and unread inputs.
   * - record
     - no row in ``runs/signoff.csv``
     - The last run records it.

2.7 Fixes after the second sign-off
-----------------------------------

The shift mode's repair now mends hold ahead of setup, and its setup
repair keeps 1.0 ns in hand against the reset wires that the route
lengthens. The hold miss from ``scan_in[7]`` into ``u_cluster0`` (-0.311
ns at tt) is met at every corner (section 1). ``scan_en`` and
``test_mode`` are freed from case analysis for one more slew and load
repair after the tree and on the global route, since the repair passes
over held nets. These trials were judged and dropped:

* The same held-net repair at placement moved the placement enough that
  the tree came 0.85 ns later, and its routed branches 0.47 ns apart,
  though it met the shift setup at ss (+0.037 ns).
* The scan segments ended at the chain ends rather than at the re-entry
  latches: a half-cycle path from the exit latch of ``u_cluster1`` through
  the lanes into ``scan_in`` of ``u_cluster3`` missed by 3.38 ns.
* Antenna repair with diodes alone left seven violations in the flow's
  check, and its diodes are open ends of the reset paths in the shift
  mode just as the load gates are.

The third sign-off, on the flow of commit f30e0cd, met the shift hold in
the flow's own timing but not in its own: the ring clock's hop to
``u_cluster0`` comes 1.2 ns slower there, and the shift hold from
``scan_in[7]`` missed by 0.604 ns at ss. It also missed functional setup
by 0.074 ns into ``u_cluster0`` and the core clock's pin skew by 0.08 ns.
The shift repair now keeps 1.2 ns of hold in hand on the ring clock, which
put 634 delay buffers on chain 7 at the tree stage, and the routed repair
keeps 0.1 ns of setup in hand instead of 0.02 ns. That run (commit
bba9721) is the final one of section 1.

3. Sign-off and open points
===========================

Four whole sign-offs were run, each with ``-j 6`` in 28 to 30 minutes.
The table gives the misses of the last three; the first is in section
2.6.

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - Item
     - 8de085b (12:18)
     - f30e0cd (13:58)
     - bba9721 (final)
   * - setup, func, ss
     - met
     - -0.074 ns
     - met
   * - setup, shift, ss (reset paths)
     - -1.559 ns
     - -1.256 ns
     - -0.312 ns
   * - output setup, shift, ss (``scan_out[6]``)
     - met
     - met
     - -0.020 ns
   * - hold, shift, ss / tt / ff (``scan_in[7]``)
     - -0.190 / -0.311 / -0.212
     - -0.604 / -0.481 / -0.339
     - -0.286 / -0.341 / -0.201
   * - core clock pin skew, ss (at most 0.5 ns)
     - 0.395 ns
     - 0.581 ns
     - passes
   * - ring clock pin skew, ss (at most 1.111 ns)
     - 1.297 ns
     - passes
     - 1.615 ns
   * - pins over the slew limit, ss
     - 562
     - 328
     - 341
   * - equiv and rtl
     - 16 macro inputs
     - 16 macro inputs
     - 16 macro inputs

A clean rebuild of commit 0830167 gave a final stage with setup met at ss
(0.000 ns), hold +0.086 ns at ff, no router marker and three antenna
violations on tie nets of ``u_cluster0``.

The final sign-off (``signoff run signoff/inola_cgra.toml -j 6 --record``,
28 minutes) reads ``SIGNOFF FAIL inola_cgra (not signed off): 25 passed;
failed: slack; open: equiv, rtl, clocks, electrical``. It passed DRC (236
rules), LVS (147,834 instances, 27,399 nets, 162 ports), antennas, routing,
gate-level simulation, power (230.4 mW at tt on the workload), IR drop
(1.26% on VGND and 1.19% on VPWR, against 2%), placement, crossings and the
bench. The core clock's pin registers come within 0.459 ns of the mean at
ss (at most 0.5) and the clock slew at tt is 141 ps (at most 150). Slack
failed only for the shift output setup at ``scan_out[6]``, which no
pending row named then; the rows now name every miss of this run with its
figure.

The open points, each in ``signoff/pending`` with its figure:

* Shift setup: in the shift mode ``test_mode`` takes ``ring_rst_n`` from
  its pin in the north-west corner to every ring-domain reset pin across
  the die, within the 9.259 ns bound. The worst end is the open output of
  a load gate that the antenna repair put on the reset net of
  ``u_cluster3`` (``antload19/X``); the repair cannot shorten a wire that
  the cluster's own reset pin needs at the die's far end.
* Shift output setup: chain 6 leaves ``u_cluster2`` on the falling edge
  and crosses the band link and the lanes of ``u_cluster1`` and
  ``u_cluster0`` to ``scan_out[6]`` at the west edge, 12.5 ns in half a
  shift cycle less the 10 ns budget.
* Shift hold: the ring clock reaches ``u_cluster0`` through a hop over
  the clusters that sign-off prices 1.2 ns slower than the flow's
  extraction, so the padding that the flow puts ahead of the pin falls
  short by 0.2 to 0.34 ns.
* Ring clock pin skew: the ring tree's registers span 1.3 ns at ss, and
  the ``ring_out`` pin registers in the north-west corner come 1.6 ns after
  the mean, against 1.11 ns.
* Electrical: every pin over the limit is a cluster's bank request or
  lane pin where it meets the neighbouring cluster's lane, worst
  ``u_cluster0/bank_req_addr[7]`` at 2.48 ns and 136 fF. The clusters abut
  there, so the top has no room for a buffer; the cluster's port driver
  or its view has to carry the lane's load.
* Equivalence: the 16 ``lane_scan_in`` pins of ``u_cluster2`` and
  ``u_cluster3`` differ, because the stitching rewires the scan return
  lanes, which the configuration's ``[[inserted]]`` table does not name.
* Flow antenna check: one tie net of ``u_cluster3`` breaks the met3
  side-area ratio in the flow's check, which reads the cluster view's
  small gate areas; sign-off's antenna check passes.

4. Ring clock, ring reset and scan returns
==========================================

A rebuild of commit 291b3e3 (``make flow THREADS=4``, top from synthesis
on the cluster's standing views) gave a layout whose quick sign-off
(``signoff run signoff/inola_cgra.toml --only slack,clocks,electrical``)
repeated the figures of the final sign-off of section 3 to the last digit.
That layout was read in the database and against sign-off's parasitics
before any change.

4.1 Diagnosis
-------------

The ring clock's tree put 15 buffers ahead of the port registers of
``u_ring_in`` and ``u_ring_out``. Its root stood 240 um below the pin in
the north-west corner and hopped 960 um east to the band, ran east to
x 2,530 um, came back west through five levels to x 1,020 um, and from
there a ``clock_hop`` buffer drove a return hop of 1 mm to the west margin,
where four more levels fed the 20 port registers and ``u_cluster0``'s
clock pin. None of the long hops ran on met5 over the clusters. The
return hop ran 904 um of met1 in the 3.4 um row between the clusters'
north edge and the die edge, and down the 20 um channel on met2, 2.3 mm of
thin wire and 3.9 kOhm. The root's hop ran 904 um of met3 in the same row.

The flow's branch report had put the port registers at 6.10 ns at ss,
1.6 ns earlier than sign-off's 7.695 ns. Most of that gap was the report's
own: the slow corner was read after the fast corner's extraction, the last
one made. Read on its own extraction, the same layout puts them at
7.09 ns.

The ring reset from ``ring_rst_n`` passed about 35 buffers of 0.2 to
0.3 ns from the pin to ``antload19`` beside ``u_cluster3``. The
``antload*`` cells are load gates with an open output that
``repair_antennas`` puts on long nets in place of many diodes (19
repeaters and 18 such gates in that route). Their outputs are path ends
under the reset's maximum delay in the shift mode.

4.2 Flow against sign-off extraction
------------------------------------

The flow's extraction of the same layout (slow rules, one corner)
was compared net by net with sign-off's ``parasitics/ss_100C_1v60.spef``.

=========================================  ================  ================  =========================
Nets                                       Flow C, R         Sign-off C, R     Ratio C, R
=========================================  ================  ================  =========================
return hop, 904 um met1 in the edge row    0.416 pF, 3.93 k  0.492 pF, 4.03 k  1.18, 1.03
root hop, 904 um met3 in the edge row      0.232 pF, 831     0.245 pF, 911     1.06, 1.10
leaf to ``u_cluster0``, 452 um met3        0.239 pF, 792     0.302 pF, 888     1.26, 1.12
65 nets with over 300 um of met5 over      \-                \-                0.86, 1.10 (medians)
the clusters (net14961: 937 um met5)       0.142 pF, 76      0.110 pF, 86      0.78, 1.12
4,051 nets over 50 fF                      \-                \-                1.00, 1.04 (medians)
=========================================  ================  ================  =========================

The flow does not under-price met5 over the clusters. Sign-off gives
those wires 14% less capacitance and 10% more resistance, about the same
delay. Its resistance is 4% higher on all nets because it gives the vias
the kit's resistances (9.3, 4.5, 3.41, 3.41 and 0.38 ohm from mcon to
via4), which the platform's LEF leaves at zero; with them the flow's
return hop came 0.015 ns slower, so the flow's extraction was left as it
is. The gap lies in the crowded rows and channels beside the clusters,
where sign-off finds twice the coupling: the return hop took 1.25 ns in
the flow and 1.50 ns in sign-off, with 1.63 and 2.08 ns of slew at ss.

4.3 Changes
-----------

* The port registers of the ring ports and ``u_cluster0``'s ring clock pin
  leave the net before the tree is built. A chain of ``clkdlybuf4s18_2``
  cells beside the pin, fed from the ring clock's port, ends in one
  ``clkbuf_16`` for each ten port registers, and a ``clkbuf_16`` hung on
  the chain drives ``u_cluster0``'s pin over that cluster. After the tree
  and again on the global route, the chain is made as long as brings the
  port registers nearest the mean of the top's other ring registers at
  ss, and the cluster's buffer moves to the stage where the cluster's
  registers, its pin plus the insertion delay of its view, meet that
  mean. The chain's cells are held from the repairs.
* Ring clock nets that span more than 300 um run on met4 and met5, so that
  the hops cross the clusters on met5.
* The ring reset's buffers are taken off ahead of the tree's repairs, and
  its nets run on met4 and met5 while ``repair_design`` buffers them for
  load. Nets then shorter than 300 um go back to every layer.
* The scan returns from ``u_cluster2``'s ``scan_out`` to the buffers
  beside ``u_cluster1``'s return lane lose the chains of buffers and
  inverters that placement left on them, after the tree, and take
  repeaters as the band link does: one ``buf_16`` in each gap at the height
  of the straight line between the two ends, and met4 and met5 between
  them, held from the repairs.
* The branch report times each corner on its own extraction and gives the
  port registers a row of their own.
* A stage's stamp also covers ``settings_band.tcl``, ``geometry.tcl`` and
  ``clocks.tcl``, so that an edit there runs the stage again.

Two runs failed on the way. The first buffered the scan returns afresh
like the reset, by ``repair_design`` on met4 and met5. It met every other
target, but ``repair_antennas`` put repeaters on the long met5 wires after
the last shift repair, and chain 4 missed its output budget by 1.97 ns.
The second gave the returns their repeaters at placement, on the net from
``scan_out`` to its first load, which was by then a buffer that timed
placement had put beside ``u_cluster2``, so the repeaters ran across the
band and back (chain 6 missed by 9.0 ns). Its new placement also moved the
core clock's tree, whose stream port registers came 1.39 ns after the
mean at ss (at most 0.5). The repeaters were then moved after the tree,
where the chain is taken out up to the buffer beside the lane and the
placement stays as before.

4.4 Results
-----------

The final run (commit 677c6ef, ``make flow THREADS=4``, top from
floorplan on the cluster's standing views) reached the final stage with
setup met at ss (0.000 ns), hold +0.118 ns at ff, no router marker, no
antenna violation and 83 tracks of global route overflow, cleared by the
detailed route. The tree took 28 s and the route 617 s. The port branch
has 12 stages. At ss in the flow's final branch report the port registers
arrive at 5.226 ns and ``u_cluster0``'s registers at 5.028 ns, against a
mean of 5.645 ns.

The table compares the quick sign-off of the rebuild of 291b3e3 (before)
with that of this run (after).

========================================  ==============================  ==============================
Item (sign-off, quick run)                Before                          After
========================================  ==============================  ==============================
Ring clock port skew, ss (at most 1.111)  1.615 ns, port registers at     0.197 ns, 5.324 against 5.521
                                          7.695 against a mean of 6.080
Ring clock port skew, tt and ff           passes                          0.044 ns and 0.006 ns
Core clock port skew, ss (at most 0.5)    0.459 ns                        0.436 ns
Shift setup from ``ring_rst_n``, ss       -0.312 ns                       +0.305 ns
Shift output setup, ss                    -0.020 ns (``scan_out[6]``)     +0.105 ns (``scan_out[4]``),
                                                                          ``scan_out[6]`` +1.720 ns
Shift hold from ``scan_in[7]``,           -0.286, -0.341, -0.201 ns       +1.68, +0.73, +0.48 ns
ss, tt and ff
Worst shift hold, ff                      -0.201 ns                       +0.089 ns (a bank register)
Functional setup, ss, and hold, ff        0.000 ns, +0.083 ns             0.000 ns, +0.089 ns
Clock pin slew at tt (at most 150 ps)     140.6 ps                        138.8 ps
Pins over the slew limit at ss            341                             322
Worst slew at tt                          ``clkbuf_9_0_0_ring_clk/A``     ``u_cluster0/bank_req_addr[7]``
                                          1.536 ns                        1.411 ns
========================================  ==============================  ==============================

The ``scan_in[7]`` figures of the after column were read on sign-off's
own parasitics of the run with the shift constraints, since the quick
run lists only the worst hold path. The scan returns now cross the band
in 3.15 ns (4.8 ns before). The worst output path, ``scan_out[4]``, keeps
0.105 ns, and 1.08 ns of it lies in its port buffer, a ``clkbuf_2`` that
drives 141 fF to the pin. The ring reset reaches its
test mux in 2.68 ns and its far end, a load gate beside ``u_cluster3``,
in 8.95 ns at ss, so its margin is small: the repairs of the global route
buffered it again for load in 15 stages after the mux, and the four
repeaters and the load gate that ``repair_antennas`` puts on it after the
last shift repair take 1.1 ns. Every pin left over the slew limit is a
cluster's bank request or lane pin, which the cluster's own port buffers
are to mend.

The flat timing of both levels (``scripts/flat_timing.sh all``) on this
top gave -0.156 ns of functional setup at ss, from the stream-in station
into ``u_cluster0``, -0.003 ns of hold at ff on a DMA input, and
-1.003 ns of shift setup at ss, now from ``rst_n`` through the
core-to-ring reset mux into ``u_cluster3`` rather than from
``ring_rst_n`` (-2.163 ns before). Shift hold at ss meets (+0.143 ns).
The pending rows follow these figures.

A whole sign-off of this route (``signoff run signoff/inola_cgra.toml
-j 4``, 40 minutes) passed slack, clocks, DRC (236 rules), antennas,
routing, gate-level simulation, IR drop (0.98% against 2%), bench,
coverage and mutants, and compared the top in LVS with no open or short
(147,706 instances, 27,370 nets, 162 ports). It left equivalence, rtl and
electrical open on their pending rows, and failed levels, the inside of
``cgra_cluster`` in LVS and the record. The first two ask for a sign-off
run of the cluster's GDS in the same build folder, which this one did not
hold, and without it the cluster's power came from its view: 113.8 mW in
all, against 230.4 mW in section 3, with the top's own share unchanged.
The record fails on the figures that moved (setup 0.000 ns, hold
+0.089 ns), which this run did not write to ``runs/signoff.csv``.
