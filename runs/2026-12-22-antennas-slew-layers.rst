.. ===========================================================================
.. 2026-12-22-antennas-slew-layers.rst : SRAM antennas, slew and bus layers
.. ===========================================================================

======================================================
SRAM input antennas, top slew and the buses' layers
======================================================

1. Failing items
================

The sign-off of both levels at d614389 (run 19 of the table of runs) left
the top open on four items:

- ``antenna``: two met4 wires into SRAM data pins over the side area
  ratio of 400, ``u_sram_bank5.u_macro/din0[14]`` at 1233 and
  ``u_sram_context1.u_macro/din0[26]`` at 1695, which the flow's own
  antenna check passed.
- ``electrical``: two pins over the 0.5 ns slew limit at ss,
  ``max_length18679/A`` at 0.5055 ns and
  ``u_sram_context0.u_macro/addr0[4]`` at 0.5004 ns, in both modes.

The bus plan also stood open: the flow held only the band link, the scan
returns across the band, the reset trunks and the clock hops to their
layers. Of the 2,580 signal nets whose routed wires spanned more than
200 um, 357 mm of wire lay on met1, and the long nets of the bank ports
and the configuration bus had 44% to 45% of their wire on met3 and met4,
the ring 8% and the scan 19% on the upper layers (the second table of the
bus plan's layers, written by ``scripts/bus_layers.py`` from the final DEF
of d614389).

2. Diagnosis
============

Antennas. Both nets were read again, net by net, in the flow's checker
and in sign-off's. The flow credits the driver's diffusion to every gate
of a net, so it gave the SRAM pin of ``net11609`` a required ratio of
3134. Sign-off gave the same pin 400 and counted 13.4 um2 of met4: the
pin's own stub and a 44 um met4 wire that joins it only through met3 and
met2. On ``net13569`` a diode stood on that far met4 wire, and sign-off
still gave 400; on ``net13566``, whose met4 wire runs straight onto the
pin with a diode stacked on it, it gave 2774 and passed, with 211 um of
met4. Sign-off thus counts no diffusion for an SRAM pin across a met4
wire that reaches the pin through a lower layer, and a diode there does
not help. Of the 250 nets into SRAM inputs, 75 had over 10 um of met4.

Slew. ``max_length18679/A`` ends an 863 um net of the band that the repair
had buffered for the reach of met4 and met5; the router laid 744 um of it
on met1, whose resistance per um is four times met4's. The SRAM address
pin hung on 176 um of met4 and met3 behind an inv_2. Re-timed with the
flow's own SPEF, the first read 0.518 ns, so the miss came from the route
and not from the extraction.

3. Fixes
========

- Each switching SRAM input (470 pins of the ten SRAMs) gets a buf_4 in
  the row beside its pin at placement (``guard_macro_inputs``). The pin's
  net is then a stub of at most 2.2 um of met4 (largest, from the final
  DEF), and the long wire ends on a cell pin that both checkers read
  alike. The SRAM inputs had 3.5 ns or more of setup slack at ss before.
- Before the global route, each signal net over 200 um is traced through
  repeaters and up to two gates to the stations at its ends and takes the
  layer range of its bus (``bus_layer_plan``): the band's buses met3-met4,
  the DMA, ring and scan met3-met5, a net that crosses a cluster up to
  met5, and an unclaimed net over 439 um met3-met5 (bus plan, section on
  layers).
- The core clock's root buffer stands beside its pin (``root_at_port``).
- Cluster outputs that the repairs of the tree's stage left on nets over
  220 um get a buf_16 at the pin again before the global route.
- After the antenna repair, the route takes up to two rounds of slew and
  load repair on the extracted wires at ss (``repair_routed_slew``), with
  ``scan_en`` and ``test_mode`` let go from their case analysis for the
  count and the repair, while a pin is over 0.45 ns. Each round sizes and
  adds cells as an ECO, takes the wires off the nets of every cell that
  changed or moved, routes them again and repairs their antennas. The
  stage's timing summary gives the count that remains.

4. Runs
=======

Each run is a whole top flow from the floorplan to the detailed route
(8 threads) on the working tree, then the quick sign-off
``--only slack,electrical,antenna``. Overflow is the global route's, over
the reserved capacity; "flow" counts the pins over the limit on the flow's
own extraction at ss at the end of the route.

====  =============================================  ========  =========  ==============  ========
Run   Change                                         Overflow  Flow       Slew ss / tt    Antenna
====  =============================================  ========  =========  ==============  ========
0     d614389, as released                           3         \-         2 / 0           2
1     SRAM guards; buses by chain ends, band         8         \-         121 / 12        0
      met3-met4, DMA, ring, scan met4-met5
2     buses traced through two gates                 4         \-         160 / 1         0
3     met5 over clusters; one routed repair round    3         206        not run         \-
4     DMA, ring and scan met3-met5                   2         20         29 / 0          0
5     clock root at its pin; slew repair as an ECO   22        5          26 / 0          0
6     cluster output guards at the route; held       8         0          4 / 0           0
      ports let go for the count and the repair
7     two rounds while a pin is over 0.45 ns         8         9          5 / 0           0
8     every bus met3-met4, met5 over clusters        21        16         9 / 0           0
9     ring and scan met2-met4, scan_en no bus        27        0          0 / 0           1
====  =============================================  ========  =========  ==============  ========

From run 7 on, the flow's count is taken against 0.45 ns, a tenth under
the limit.

Run 1 put the long nets of the band on met3 and met4 and cleared both
antenna nets, but the nets held to met4 and met5 could not find met5 in
the band: the band link's 84 wires, repeated in each gap, fill its tracks
between the straps, and a 365 um net of the band ran 1,000 um to reach
met5 over the SRAM rows, at 0.957 ns. Run 2 claimed the bus nets that end
on gates as well, which brought the band's buses to 93% to 98% of their
long wire on their range, and left 36 nets routed over 1.6 times their
span and 100 um more (6 at d614389), among them a band net held to
met3-met4 that ran 3.2 mm round ``u_cluster0`` and ``u_cluster1`` along the
die's edges for a span of 660 um. Run 3's routed repair round did not
lower the count: the repair that it makes on extracted wires had judged
the slew met. In run 4 the DMA, ring and scan take met3 in the band and
met5 over the clusters and SRAM rows, and the count fell to 20; sign-off
then read the core clock's port at 0.596 ns, since the tree builder had
left the root buffer in the band, 512 um below the pin. Run 5 moved the
root and repaired slew as an ECO on the extracted wires (20 pins to 2 in a
trial on run 4's layout), but sign-off still read 7 scan enable pins at
0.72 ns, which the flow's timer does not price under case analysis, and
two return lanes of ``u_cluster0`` that the tree's stage had run through a
repeater 950 um from the cluster's pin. Run 6 left two nets of the band at
0.514 and 0.505 ns in sign-off, under the limit on the flow's extraction,
which read 2% to 18% less slew than sign-off's on the long nets compared.
Run 7 therefore counts against 0.45 ns and takes a second round, but one
306 um net of the band, on met3-met5, still climbed to met5 over the SRAM
row and ran 546 um (0.547 ns). Run 8 held every bus to met3-met4 along the
band, with met5 only over the clusters; the pattern ``PORT:scan_*`` then
also claimed ``scan_en``, and two nets from the north-west pins, held off
met2 in the crowded west margin, ran 2.4 mm for spans of about 600 um
(0.75 ns). Run 9 names the scan ports alone and gives the ring, the scan
and unclaimed long nets met2 as well; its two final rounds brought the
pins over 0.45 ns from 30 to 12 to 0, and sign-off passed slew at every
corner in both modes. It read one antenna net, the band link's last
segment into ``u_cluster1/b1_in_data[12]``: 81.8 um of met4 from the gap
repeater to the partition's met3 pin, ratio 535 against 400, the class of
the SRAM pins (section 2), on a net that keeps its repeater plan and has
no receiver at the pin.

5. Result
=========

``make signoff THREADS=8 SIGNOFF_JOBS=8 SIGNOFF_RECORD=1`` from a clean
checkout of commit 58413bc rebuilt both levels; the top's final DEF was
byte for byte that of run 9. ``cgra_cluster`` gives SIGNOFF PASS, as
before, and SIGNOFF PASS again under ``signoff run --release``.
``inola_cgra`` gives SIGNOFF OPEN, 28 checks passed, open on the one
antenna net of the band link (section 4), which stands in
``signoff/pending``. The figures are recorded in ``runs/signoff.csv`` and
the verdict lines in ``runs/signoff_excerpts.rst``.

==========================================  ================  ================
Figure of the top                           d614389           58413bc
==========================================  ================  ================
Slew pins over 0.5 ns at ss, tt, ff         2, 0, 0           0, 0, 0
Antenna nets                                2                 1
Setup at ss, func (latches)                 0.000 ns          0.000 ns
Setup at ss, shift                          +1.322 ns         +0.532 ns
Hold at ff                                  +0.124 ns         +0.095 ns
Port skew of clk                            0.173 ns          0.405 ns
Static IR drop                              0.970%            0.970%
Power of the workload (estimate)            194.8 mW          194.3 mW
Cell area                                   0.2495 mm2        0.2542 mm2
Wire length                                 2.642 m           2.798 m
Long-net wire on met1 (nets over 200 um)    357 mm            30 mm
Flat timing, shift, setup at ss             +0.840 ns         -0.106 ns
==========================================  ================  ================

The port skew of ``clk`` grew with the root buffer's move to the pin, and
stays within the clocks check. Flat timing across both final netlists is
met in the functional mode at both corners and in shift mode at ff, but
misses by 0.106 ns in shift mode at ss: the recovery of the ring node
resets of ``u_cluster3`` from ``ring_rst_n`` through the test-mode bypass,
against the 9.259 ns bound. The path reaches the bypass multiplexer at
4.28 ns through 17 repair buffers, among them those of the slew repair on
the final wires, which times no shift path; the top's own sign-off in
shift, on the cluster's views, passes with +0.532 ns. Both misses stand in
``signoff/pending``.

What is left to do, each at its cause: a receiver beside each band link
input of ``u_cluster1`` and ``u_cluster2``, as the SRAM inputs and the
lane inputs have; and the slew repair on the final wires timed in shift
mode too, or the ring reset's way to the bypass multiplexer held from it
with a repeater plan of its own, as the core reset's trunks are.
