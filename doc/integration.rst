.. ===========================================================================
.. integration.rst : Inola-CGRA hard macro for chip integration
.. ===========================================================================

==============================
Inola-CGRA integration notes
==============================

``inola_cgra`` is delivered to chip integration as one hard macro in the
sky130hd library. It is a strip of 4781.58 x 1196.80 um that holds the four
``cgra_cluster`` partitions of four PEs each, the ten 512 x 32 SRAMs and
the top's logic, and it is timed at 108 MHz at ss_100C_1v60. It lies
between the host subsystem to the north and the capture and compression
blocks to the south. The ports and their behaviour are specified in the
interface document, and the long buses inside the macro in the bus plan.

The outline and the pin places below are those of the specification
(sections 5.1 and 5.2), fixed with the RTL. The generated tables are
written from the final layouts by ``make views``, which also checks every
view of section 7. The figures of the final layouts come from the sign-off
of both levels in ``make signoff`` from a clean checkout of commit b0a146e
(release 1.6), which gave SIGNOFF PASS at both levels, and from ``make
views`` and ``make power-breakdown`` on the same layouts.

1. Outline and orientation
==========================

The outline is a rectangle with its origin at the south-west corner. The
long edges face the neighbours and carry every signal pin. The short edges
carry only the ends of the supply straps. The macro is placed as drawn
(orientation N), with the north edge toward the host subsystem and the
south edge toward the capture and compression blocks. A flipped or
mirrored placement would move the DMA port or swap the stream ports, so
the macro is placed in this orientation only.

The table gives the outline and its regions.

=====================================  ==========================================
Figure                                 Value
=====================================  ==========================================
Width x height                         4781.58 x 1196.80 um
Area, aspect ratio                     5.723 mm2, 3.995 : 1
West margin (pins, no macro)           x 0 to 20.00 um
Clusters 0 and 1                       x 20.00 to 301.52 and 321.52 to 603.04 um
SRAM columns 1 to 5                    x 623.04 to 4158.54 um
Clusters 2 and 3 (mirrored)            x 4178.54 to 4460.06 and 4480.06 to
                                       4761.58 um
East margin (pins, no macro)           x 4761.58 to 4781.58 um
Clusters in y                          4.76 to 1193.40 um
South SRAM row, band, north SRAM row   y 2.72 to 419.26, 419.26 to 777.54,
                                       777.54 to 1194.08 um
=====================================  ==========================================

The macro routes signals on met1 to met5 and its clusters on met1 to met4.
Its LEF abstract blocks every layer that the macro routes on over the
whole outline, so no chip wire may cross it. Pins are reached from outside
the outline, at the north and south edges.

2. Pin order and layers
=======================

Pins sit in four groups, as the statement of work (section 3) places them.
Within a group the pins step along the edge by 0.46 um and take met2 and
met4 in turn, each on a track of its layer. Each pin is a 0.3 x 1.0 um
shape that ends on the die edge.

The table lists the groups with the planned start of each row.

================  ======  ==========================================  ======================================
Group             Edge    Place                                       Pins
================  ======  ==========================================  ======================================
Ring and test     north   over the west margin, 40 pins from           ``ring_*``, ``scan_*``, ``test_mode``
                          x 1.00 to 19.01 um
DMA request       north   over the gap west of the context SRAM       ``dma_req_*``
                          column, from 2 um into the gap,
                          which starts at x 2009.24 um
Clock and DMA     north   over the gap east of the context SRAM       ``clk``, ``rst_n``, ``dma_rsp_*``
response                  column, from 2 um into the gap,
                          which starts at x 2732.34 um
Stream in         south   over the west margin, from x 1.00 um        ``stream_in_*``
Stream out        south   over the east margin, from 2 um into it     ``stream_out_*``
================  ======  ==========================================  ======================================

Both DMA groups lie within 400 um of the die's centre (x 2390.79 um). No
pin is on a short edge. The table below gives every pin with its layer and
position. It is written from the final DEF by ``scripts/pin_order.py`` and
checked against the DEF and the groups above by
``scripts/check_pin_order.py``.

.. include:: integration_pins.rst

3. Power pins
=============

``VPWR`` and ``VGND`` are the macro's only supplies, both on met5. Each pin
is the set of met5 straps of the top's grid, 1.6 um wide at a pitch of
27.2 um, which run the whole width of the die and end on the west and east
edges. The two nets alternate along y, from ``VPWR`` at y 16.32 um and
``VGND`` at y 29.92 um. The floorplan of the four-PE outline gives 44
``VPWR`` and 43 ``VGND`` straps, the last at y 1185.92 um. The supply table of
section 2, written from the final DEF, gives the straps as built.

The chip's grid meets the macro at both ends of every strap, on the short
edges. Its met5 straps continue the macro's straps across each short edge
at the same y and width, or end in a met5 ring beside each short edge that
every strap joins. The static drop analysis of the top's sign-off feeds the
grid at exactly these points, one at each end of each strap, 1 um inside
the edge (x 1.00 and 4780.58 um). The macro's figure therefore holds only
where both ends of every strap are joined. The long edges carry no supply.

The table gives the supply figures.

=====================================  ==========================================
Figure                                 Value
=====================================  ==========================================
Nominal supply                         1.80 V (1.60 V at ss, 1.95 V at ff)
Static drop limit of the top           2% of the rail
Static drop limit of each cluster      1% of the rail
Static drop, top's sign-off            0.624% (VGND), 0.606% (VPWR), estimate
Static drop, cluster's sign-off        0.018% (VGND), 0.009% (VPWR)
Power of the workload                  122.4 mW at tt, estimate, of which
                                       109.4 mW in the clusters and SRAMs
=====================================  ==========================================

The two limits add to the statement of work's 3% of the rail, counted from
the strap ends to any cell of the macro. The power of the workload rests on
the SRAM's typical-only view and is an estimate. Its 109.4 mW in the
clusters and SRAMs holds the four cluster copies at 49.1 mW (4 x 12.3 mW,
the cluster's own sign-off), the ten SRAMs' Liberty power at 0.3 mW and
their allowance of 60 mW, which the limits fix at 6 mW for each SRAM
whatever its activity. The top's own cells take the other 13.0 mW, of
which 7.9 mW is the clock network. With its clock gated (section 4), an
SRAM that sees no access on the workload keeps 0.019 mW of Liberty power,
almost all of it leakage, and the context SRAM that the manager reads
0.170 mW.

The table gives the power of the workload by part, from
``scripts/power_breakdown.py`` on the top's power by instance in the
sign-off of commit b0a146e (``build/signoff/inola_cgra/power/instances.tsv``),
as ``make power-breakdown`` wrote it. The clock network includes the clock
gates, and the SRAM rows are estimates.

=====================================  ==========
Part                                   Power (mW)
=====================================  ==========
Four cluster copies, 4 x 12.268            49.074
Ten SRAMs, Liberty view                     0.344
Ten SRAMs, allowance                       60.000
Top's own registers                         3.810
Clock network                               7.856
Logic, buffers and repeaters                1.305
Total                                     122.389
=====================================  ==========

4. Clocks and resets
====================

Both clocks enter on the north edge and are asynchronous to each other.
Every port is sampled or launched on the rising edge of its clock, except
``scan_out[0]`` to ``scan_out[5]``, which the lockup latches at the ends of
the cluster chains launch after the falling edge.

The table lists the clock and reset pins with their requirements.

==============  =====================================================================
Pin             Requirement
==============  =====================================================================
``clk``         9.259 ns (108 MHz) in operation and 40 ns in shift. The macro's
                constraints carry 0.28 ns of setup and 0.05 ns of hold
                uncertainty.
``ring_clk``    37.037 ns (27 MHz) in operation and 40 ns in shift, asynchronous
                to ``clk``, with the same uncertainties.
``rst_n``       active low, asynchronous to ``clk``. A low pulse acts only if it
                spans a rising edge of ``clk``, and ``clk`` must run while it is
                held (interface document, section 3).
``ring_rst_n``  as ``rst_n``, on ``ring_clk``.
==============  =====================================================================

Each reset pin is sampled as data by a synchronizer of three stages on its
own clock. Both the fall and the rise of the pin act at the third rising
edge after them, and the logic stays in reset one cycle for each rising
edge at which the pin was low. A pulse that spans no rising edge of its
clock has no effect, so a reset must be held low across at least one
rising edge. The chip selects and write enables of the SRAMs go inactive
one edge before the rest of the core, and the SRAM contents survive a core
reset. Each domain's reset reaches the other domain through a synchronizer
of the other clock, which must run as well for that copy to be released.
The copy changes only at a rising edge of the other clock: the other
domain sees the reset from the second edge after it takes effect to the
fourth after it ends, one edge later where the change meets that edge's
setup window. After a core reset the host therefore waits for ``STATUS``
bit 0 of a node to clear before it writes to the core through the ring.
A reset of one domain leaves the other running.

The DMA port stays ready until the core reset takes effect, so up to two
writes accepted in the cycles after ``rst_n`` falls can be lost. The host
should therefore stop the DMA port before it asserts ``rst_n``. Under
``test_mode`` both resets bypass their synchronizers and act at once.

Each clock pin drives a balanced tree inside the macro, which reaches the
clusters' registers, the top's registers and the SRAMs with one latency.
The chip balances its own tree against the insertion delay of the timing
model of section 5.

Each SRAM's ``clk0`` is gated inside its wrapper. A clock gate
(``u_sram_bankN.u_clock_gate`` or ``u_sram_contextN.u_clock_gate``, an
sdlclkp_4 in the layout) is opened by the registered chip select and takes
``test_mode`` as its test enable, so an SRAM's clock runs only in the
cycles in which it samples an access. The gate stands at the macro's clock
pin as the last stage of the tree, behind the SRAM's hang buffer. The
register groups that load in few cycles have clock gates of their own,
which take ``scan_en`` as test enable (specification, sections 4.8 and 6).
While ``test_mode`` is held high for a test, the gates of earlier
releases (context slots, PEs and SRAM input registers) and the SRAM gates
are open, and ``scan_en`` opens the register gates for shift.

The insertion delays below are the timing models' clock tree arcs at a
pin transition of 0 (rising edge), shortest and longest, as ``make views``
wrote them from the layouts of commit b0a146e. Each is the first entry of
the ``cell_rise`` table of the pin's ``min_clock_tree_path`` or
``max_clock_tree_path`` arc in ``inola_cgra_CORNER.lib``, and the shift
models carry the same arcs. The models rest on the clusters' timing
views, so these figures are estimates.

Since release 1.1 the core clock's root buffer stands beside its pin, and
since release 1.2 the leaf nets of both trees are held to the clock slew
limit at tt. Since release 1.4 the gated registers are reached through
their clock gate and the sub-tree behind it, and each SRAM clock pin
through its gate. Against the models of release 1.4 (4.694 to 5.644 ns at
ss), the core clock's shortest arc is 0.03 ns shorter and its longest
0.12 ns longer. Against those of release 1.1 (4.109 to 4.774 ns) the core
clock's insertion delay at ss is 0.56 to 0.99 ns longer, against those of
release 1.2 (4.538 to 5.272 ns) 0.13 to 0.49 ns longer, and against those
of release 1.3 (4.501 to 5.249 ns) 0.16 to 0.51 ns longer.

The table gives the insertion delay of each clock at each corner.

==============  ========================  ========================
Corner          ``clk`` (ns)              ``ring_clk`` (ns)
==============  ========================  ========================
ss_100C_1v60    4.665 to 5.764            5.257 to 5.556
tt_025C_1v80    2.552 to 3.118            2.853 to 3.188
ff_n40C_1v95    1.698 to 2.063            1.889 to 2.106
==============  ========================  ========================

Inside the macro, each cluster's clock pins are held to the same edge as
the top's register clock pins, whose leaf nets are sized for 0.12 ns at
tt. The end clusters are reached across a neighbouring cluster, and one
of their pins (``u_cluster0/ring_clk``) has a clock buffer of its own
beside the cluster facing the driver. The top's edge at each cluster pin
is read from the ``register`` rows of the timing tables of its sign-off
(``build/signoff/inola_cgra/timing/func/CORNER/sta.tsv``), where the
rising edge is the slower at every pin. The top takes each cluster pin's
load from the cluster's timing view, so these edges are estimates.

The cluster was signed off with a buf_4 of its own constraints driving
each clock pin (run record of the cluster clock pins). The edge that this
buf_4 gives at the cluster's root buffers was read by the static timer on
the cluster's final database and the parasitics of its sign-off, under its
functional constraints. The clock ports in the paths of that sign-off's
timing reports give the same edges within 0.1 ps.

The table gives the slowest edge at the eight cluster clock pins in the
top's sign-off of commit b0a146e, and the cluster's edge at the same
commit.

==============  ===============================  ===============================
Corner          ``clk``, top / cluster (ps)      ``ring_clk``, top / cluster (ps)
==============  ===============================  ===============================
ss_100C_1v60    161.5 / 141.0                    152.7 / 245.3
tt_025C_1v80    97.8 / 82.7                      93.5 / 149.7
ff_n40C_1v95    70.1 / 58.3                      68.7 / 108.3
==============  ===============================  ===============================

The core clock reaches ``u_cluster0`` and ``u_cluster3`` with a slower
edge than the cluster's sign-off assumed, at ``u_cluster3`` by 20.5 ps at
ss, 15.1 ps at tt and 11.8 ps at ff. It reaches ``u_cluster1`` and
``u_cluster2`` with a faster one. The ring clock's edge is faster than
assumed at every cluster. The flat timing of both levels in the same
``make signoff``, which reads the edges that the top delivers, passes in
both modes at ss and ff.

5. Port budgets and the timing model
====================================

The port budgets are the statement of work's (section 3) and hold in both
modes. Each counts from the mean clock arrival at the registers behind the
port, not from the clock pin. The table lists them with the load that each
output is closed against.

=========================================  ============  ==========  ===========  ============
Ports                                      Clock         Input (ns)  Output (ns)  Load
=========================================  ============  ==========  ===========  ============
``stream_*``                               ``clk``       3.7         3.7          15 fF
``dma_*``                                  ``clk``       4.6         4.6          30 fF
``ring_in_*``, ``ring_out_*``              ``ring_clk``  14.8        14.8         15 fF
``scan_in``, ``scan_out`` (shift only)     both          10.0        10.0         15 fF
=========================================  ============  ==========  ===========  ============

Every input is budgeted for a driver of the strength of
sky130_fd_sc_hd__buf_4, and every pin is held to 0.5 ns of transition.

The timing model is one Liberty cell, ``inola_cgra``, for each corner
(``inola_cgra_CORNER.lib``), written from the final layout and its
extracted parasitics with the functional constraints. Its arcs count from
the clock pins, so the insertion delay is already inside them. The model
writer leaves out every exception given with ``-to`` or ``-through``, and
it applies no derate to the clock-to-output arcs while its setup and hold
arcs carry the 5% derate of the constraints. The integrator must therefore
time the macro as follows.

1. Load the model of the corner being timed, one corner a session. Each
   model was written in a session with its corner alone.
2. Derate the clock-to-output arcs. Apply the constraints' cell delay
   derate (1.05 late, 0.95 early) or the chip's own, if it is larger, to
   the delay arcs of the ``inola_cgra`` cell (``set_timing_derate
   -cell_delay`` on that cell), and none to its setup and hold checks,
   which already carry it. Without it, the output paths read optimistic.
3. Declare the paths to ``scan_out`` false in the functional mode. The
   constraints do so with ``-to``, which the model leaves out, so the model
   keeps arcs on ``scan_out``.
4. Treat ``rst_n`` and ``ring_rst_n`` as asynchronous inputs and cut their
   setup and hold checks in the chip's timing. The constraints bound each
   from its pin to the macro's registers with a ``-to`` exception of one
   core period, which the model leaves out, so the model times the resets
   as ordinary data inputs. That bound is closed inside the macro by its
   own sign-off.
5. Hold ``scan_en`` and ``test_mode`` low. The functional constraints set
   both to 0 by case analysis, so these two pins have no arcs, and the
   library comment of each model says so. The shift mode has a model of
   its own (section 6).

The model is checked against flat timing of both levels' final netlists
with their extracted parasitics, with port delays counted from the clock
pins in both (``scripts/check_timing_model.sh``). The check fails where
the port slack of the two differs by more than 0.025 ns, or where the
clock or edge of the registers behind a port differs. The setup and hold
arcs of paths through an SRAM rest on its typical-only view, so they are
estimates.

The table gives the result of that check at each corner, from ``make
views`` on the layouts of commit b0a146e (``build/views/checks``). It
compares all 138 data ports.

==============  ==========================================
Corner          Largest difference of port slack (ns)
==============  ==========================================
ss_100C_1v60    0.008 setup, 0.008 hold
tt_025C_1v80    0.007 setup, 0.003 hold
ff_n40C_1v95    0.005 setup, 0.002 hold
==============  ==========================================

6. Scan ports and shift protocol
================================

The macro has eight scan chains, each between ``scan_in[k]`` and
``scan_out[k]``. Chains 0 to 5 pass through the four clusters in the order
``u_cluster0``, ``u_cluster1``, ``u_cluster3``, ``u_cluster2`` and return
west along the scan lanes, and chains 6 and 7 hold the top's own flops.
Each cluster chain ends on a lockup latch. Chains 0 to 4 also pass a stage
flop of the top at the west end of the band (``scan_cross[k].u_stage``),
which adds one bit, and a re-entry lockup latch in the east margin
(``scan_cross[k].u_lockup``), which adds none. Chains 6 and 7 end on
their ports straight from a flop. The bus plan (section 9) gives the route.

The flow stitches the chains at placement. For the layouts of commit
b0a146e its placement logs give the clusters' chains 690, 690, 691, 690
and 692 flops on ``clk`` and 45 on ``ring_clk``, and the top's own chains
3048 and 147 flops, so the placed top has the chains of the final layout.
The scan shift simulation of ``make signoff`` shifted every chain through
exactly its length in the table below. The lengths on the placed top in
the run record of the outline and scan chains at four PEs came from an
earlier RTL and no longer hold.

The table gives each chain's clock and length in shift cycles.

=======  ============  ======================================  ======
Chain    Clock         Flops                                   Length
=======  ============  ======================================  ======
0        ``clk``       four cluster chains and a stage flop    2761
1        ``clk``       four cluster chains and a stage flop    2761
2        ``clk``       four cluster chains and a stage flop    2765
3        ``clk``       four cluster chains and a stage flop    2761
4        ``clk``       four cluster chains and a stage flop    2769
5        ``ring_clk``  four cluster chains                     180
6        ``clk``       the top's own ``clk`` flops             3048
7        ``ring_clk``  the top's own ``ring_clk`` flops        147
=======  ============  ======================================  ======

A shift follows these steps.

1. Hold ``test_mode`` high for the whole test, so that the clock gates of
   earlier releases (context slots, PEs and SRAM input registers) and the
   SRAM gates are open and both resets come straight from their pins.
   Hold ``rst_n`` and ``ring_rst_n`` high (inactive) while shifting.
2. Raise ``scan_en``, which opens the register gates for shift, and drive
   ``clk`` and ``ring_clk`` at 25 MHz (40 ns). Chains 5 and 7 shift on
   ``ring_clk`` and the others on ``clk``. The two clocks may shift
   together or one at a time.
3. Present ``scan_in[k]`` no later than 10 ns after the rising edge of the
   chain's clock, and sample ``scan_out[k]`` in the last 10 ns before the
   next rising edge, where ``scan_out[k]`` is valid (interface document,
   section 8). Both budgets count from the mean clock
   arrival at the registers, so the insertion delay of the shift clock
   (section 4) lies between them and the clock pin.
4. Shift for the length of the longest chain, then lower ``scan_en`` for a
   capture cycle, in which the register gates follow their functional
   enables.

``scripts/sim_scan_shift.sh`` shifts patterns through every chain of the
final netlists at 40 ns and compares what leaves each chain with what
entered it.

The shift mode has a timing model of its own, one Liberty cell
``inola_cgra`` for each corner (``inola_cgra_shift_CORNER.lib``, library
``inola_cgra_shift_CORNER``). ``make views`` writes it from the final
layout and the extracted parasitics of the corner, one corner a session,
with the shift constraints without driving cells, which it copies into the
views as ``inola_cgra_shift_model.sdc``. Both clock pins run at 40 ns
there, and ``scan_en`` and ``test_mode`` are held at 1 by case analysis,
so these two pins have no arcs. The library comment of each model states
the mode and the two held pins. Every scan port has its arcs on its
chain's clock. ``scan_out[0]`` to ``scan_out[5]`` have ``falling_edge``
arcs, from the lockup latches that end the chains in ``u_cluster2``, and
``scan_out[6]`` and ``scan_out[7]`` have ``rising_edge`` arcs.

The integrator times the shift mode as follows.

1. Load the shift model of the corner being timed in place of the
   functional model, one corner a session, and read the chip's shift
   constraints with both clock pins at 40 ns.
2. Hold ``scan_en`` and ``test_mode`` at 1 by case analysis, as the model
   assumes.
3. Derate the clock-to-output arcs as for the functional model (section 5,
   step 2).
4. Cut the checks of ``rst_n`` and ``ring_rst_n``, which stay high while
   shifting. Under ``test_mode`` they reach every reset pin directly, and
   the model keeps setup arcs for them on both clocks without the bound of
   one core period that the constraints give them with ``-to``.

The model also has arcs for the functional ports, which the shift
constraints time at 40 ns. Its check compares only the scan ports, so the
functional model remains the one for those ports.

The shift model is checked as the functional one is, against flat timing
of both levels' final netlists in shift mode, with port delays counted
from the clock pins (``scripts/check_timing_model.sh CORNER shift``).
The check fails where the setup or hold slack of a scan port differs by
more than 0.025 ns, where a port has a path on one side only, and where
the clock or edge behind a port differs from flat timing or from its
chain's. ``make views`` runs it at each corner.

The table gives the model's figures at each corner as the check reads
them through the model. The clock pins and ``scan_in`` switch in 0 ns,
each ``scan_out`` drives 15 fF, and the delays to ``scan_out`` carry the
5% derate of step 3. A setup time below 0 lets ``scan_in`` change that
long after the rising edge at the clock pin. Each range runs over the
ports of its row, from the earliest early figure to the latest late one.

===========================================  ==================  ==================  ==================
Figure (ns)                                  ss_100C_1v60        tt_025C_1v80        ff_n40C_1v95
===========================================  ==================  ==================  ==================
``scan_in`` setup time                       -3.530 to -2.970    -2.154 to -1.638    -1.465 to -1.100
``scan_in`` hold time                        3.893 to 4.417      2.150 to 2.636      1.443 to 1.739
``scan_out[0]`` to ``scan_out[5]``, delay    10.376 to 13.042    5.721 to 7.076      3.795 to 4.587
from the falling edge
``scan_out[6]`` and ``scan_out[7]``, delay   6.528 to 8.249      3.734 to 4.425      2.440 to 2.888
from the rising edge
Largest difference of port slack from        0.004, 0.014        0.004, 0.006        0.002, 0.004
flat timing, setup and hold
===========================================  ==================  ==================  ==================

The figures come from the checks of ``make views`` on the layouts of
commit b0a146e, at all three corners (``build/views/checks``). On the
layouts of release 1.4 (commit 823685f) the setup times of ``scan_in`` at
ss ran from -3.350 to -2.428 ns, 0.18 to 0.54 ns less negative than now.
The model rests on the clusters' timing views, so its figures are
estimates, and no scan path passes through an SRAM.

7. Views
========

``make views`` takes every view from the final layouts and their extracted
parasitics as they stand in ``build/``, into ``build/views/LEVEL/``, lists
each file with its checksum in ``build/views/manifest.txt``, and checks each
view against its source (``scripts/check_views.sh``). It rebuilds no
layout, so the views are those of the layouts that were signed off, and it
stops where one of them is missing.

The table gives each view of ``inola_cgra``, what it rests on and the check
that compares it with its source.

==================================  ===========================================  ==========================================
View                                Rests on                                     Check
==================================  ===========================================  ==========================================
``inola_cgra.gds``                  the final stream, merged with the SRAMs'     every cluster and SRAM instance where the
                                    layout from the kit and the clusters'        DEF places it, each cell the same as its
                                    final stream                                 source layout (``scripts/check_gds.py``)
``inola_cgra.lef``                  the final database, with pins, supply        size, pins, layers and shapes against the
                                    straps and a blockage of each routed layer   final DEF (``scripts/check_lef.py``)
``inola_cgra_CORNER.lib``           the final database, the extracted            port slack, clock and edge against flat
                                    parasitics of the corner, the functional     timing at each corner
                                    constraints without driving cells, the       (``scripts/check_timing_model.sh``)
                                    clusters' timing views and the SRAM's
                                    typical-only view
``inola_cgra_model.sdc``            the functional constraints without           the constraints that the model and its
                                    driving cells, as the model was written      check read
``inola_cgra_shift_CORNER.lib``     as the functional model, with the shift      slack, clock and edge of every scan port
                                    constraints without driving cells            against flat shift timing at each corner
                                                                                 (``scripts/check_timing_model.sh``)
``inola_cgra_shift_model.sdc``      the shift constraints without driving        the constraints that the shift model and
                                    cells, as the shift model was written        its check read
``inola_cgra.v``                    the final netlist, without physical cells    copied unchanged and read by the model's
                                                                                 check
``inola_cgra_CORNER.spef``          extraction of the final layout at the        every loaded net annotated when the model
                                    corner, with the kit's rules of that end     is written
                                    of the process
``inola_cgra_MODE.sdc``             the committed constraints of each mode       copied unchanged, with its checksum
``pin_order.rst``                   the final DEF                                against the DEF and the pin groups
                                                                                 (``scripts/check_pin_order.py``)
``bus_layers.rst``                  the final DEF                                written by ``scripts/bus_layers.py``,
                                                                                 which fails on a bus with no routed net
==================================  ===========================================  ==========================================

The same views of ``cgra_cluster`` are those that the top reads: its final
stream, its LEF and its timing views of each corner from its own abstract
step, its final netlist, parasitics and constraints. Its LEF and pin table
are checked against its final DEF in the same way. Every timing figure
whose path passes through an SRAM rests on the SRAM's typical-only view and
is an estimate, and so is every figure of the top that rests on the
clusters' timing views rather than their netlists.

The constraints source the sign-off command's procedures for the mean
clock arrival (``sdc.tcl``), so a chip flow that reads them needs that file,
or each ``at_mean_arrival`` replaced by the reference pin that it returns.

8. Release 1.6
==============

Release 1.6 lays out both levels again from one RTL, which holds the
``keep`` bit of release 1.5 and the mends of the manager's rule for
own-register values and of the cross-domain reset copies (release note of
release 1.6). For chip integration:

- The outline, the pin places and layers, the power pins and the timing
  constraints of the ports are those of release 1.4, and the pin order
  table of section 2 is written from the new layout.
- Each domain sees the other's reset, and its end, two edges of its own
  clock later than in release 1.4 (section 4), so ``STATUS`` bit 0 clears
  up to five ``ring_clk`` edges after the core leaves reset.
- The figures of sections 3 to 6 come from the sign-off, the views and
  the power breakdown of the new layouts at commit b0a146e, where both
  levels gave SIGNOFF PASS. Against release 1.4, the core clock's longest
  insertion delay at ss is 0.12 ns longer, the power of the workload is
  1.3 mW lower, and the longest scan chain (chain 6) takes 3048 shift
  cycles in place of 3046.

9. Open items
=============

One item stays open: the constraints have no form for a chip flow without
the sign-off command's procedures (section 7).
