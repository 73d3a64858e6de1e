.. ===========================================================================
.. integration.rst : Inola-CGRA hard macro for chip integration
.. ===========================================================================

==============================
Inola-CGRA integration notes
==============================

``inola_cgra`` is delivered to chip integration as one hard macro in the
sky130hd library: a long strip that holds the four ``cgra_cluster``
partitions, the ten 512 x 32 SRAMs and the top's logic. It is placed between
the host subsystem to the north and the capture and compression blocks to
the south, and it is timed at 108 MHz at ss_100C_1v60. The ports and their
behaviour are specified in the interface document, and the long buses
inside the macro in the bus plan.

Figures marked *present layout* come from the final layout of
2026-12-21T20:21Z, which still has six PEs in each partition. They are
taken again from the final layouts of the four-PE design, and every figure
shown as *to be taken* is filled in then. ``make views`` writes every view
of section 7 and checks it.

1. Outline and orientation
==========================

The outline is a rectangle with its origin at the south-west corner. The
long edges face the neighbours and carry every signal pin, and the short
edges carry only the ends of the supply straps. The macro is placed as
drawn (orientation N), with the north edge toward the host subsystem.

The table gives the outline.

=====================================  ========================  ==================
Figure                                 Present layout            Final layout
=====================================  ========================  ==================
Width x height                         5464.22 x 1093.44 um      *to be taken*
Area                                   5.975 mm2                 *to be taken*
Aspect ratio                           5.0 : 1                   *to be taken*
West margin (no macro)                 x 0 to 20.00 um           *to be taken*
East margin (no macro)                 x 5444.22 to 5464.22 um   *to be taken*
=====================================  ========================  ==================

The macro routes on met1 to met5, and its LEF blocks li1 and met1 to met5
over the whole outline, so no chip wire may cross it. Pins are reached only
from outside the outline, at the north and south edges.

2. Pin order and layers
=======================

Pins sit in four groups, as the statement of work (section 3) requires.
Within a group the pins take met2 and met4 in turn, each on a track of its
layer, 0.46 um apart on average along the edge. Each pin is a 0.3 x 1.0 um
shape that ends on the die edge.

The table lists the groups.

================  ==============  ==========================================  ======================================
Group             Edge            Place                                       Pins
================  ==============  ==========================================  ======================================
DMA and clock     north           beside the context SRAM column, within      ``dma_*``, ``clk``, ``rst_n``
                                  400 um of the die's centre
Ring and test     north           over the west margin                        ``ring_*``, ``scan_*``, ``test_mode``
Stream in         south           over the west margin                        ``stream_in_*``
Stream out        south           over the east margin                        ``stream_out_*``
================  ==============  ==========================================  ======================================

No pin is on a short edge. The table below is generated from the final DEF
by ``scripts/pin_order.py`` and checked against the DEF and the groups
above by ``scripts/check_pin_order.py``.

.. include:: integration_pins.rst

3. Power pins
=============

``VPWR`` and ``VGND`` are the macro's only supplies, both on met5. Each pin
is the set of met5 straps of the top's grid, which run the whole width of
the die and end on the west and east edges (the supply table in section 2).
The straps of the two nets alternate along y.

The chip's grid meets the macro at both ends of every strap, on the short
edges. Its met5 straps continue the macro's straps across each short edge
at the same y and width, or end in a met5 ring beside the short edge that
every strap joins. The static drop analysis of the top's sign-off feeds the
grid at exactly these points, one at each end of each strap, so the
macro's figure holds only where both ends of every strap are joined.

The table gives the supply figures.

=====================================  =====================================  ==================
Figure                                 Present layout                         Final layout
=====================================  =====================================  ==================
Nominal supply                         1.80 V (1.60 V at ss, 1.95 V at ff)    1.80 V
Straps per net                         40, 1.6 um wide, 27.2 um pitch         *to be taken*
Static drop limit of the macro         2% of the rail (the top's share)       2% of the rail
Static drop, top's sign-off            1.27%                                  *to be taken*
Power of the workload                  *to be taken*                          *to be taken*
=====================================  =====================================  ==================

Each cluster's own grid takes another 1% of the rail, so that the drop at
any cell of the macro stays within 3% of the rail from the strap ends.

4. Clocks and resets
====================

Both clocks enter on the north edge and are asynchronous to each other.
Every port is sampled or launched on the rising edge of its clock, except
that ``scan_out`` is launched by lockup latches on the falling edge.

The table lists the clock and reset pins with their requirements.

==============  =====================================================================
Pin             Requirement
==============  =====================================================================
``clk``         9.259 ns (108 MHz) in operation and 40 ns in shift, with 0.28 ns
                of setup and 0.05 ns of hold uncertainty counted inside the block
``ring_clk``    37.037 ns (27 MHz) in operation, 40 ns in shift, asynchronous to ``clk``
``rst_n``       active low, asserted asynchronously and released through the
                block's synchronizer, with ``clk`` running for at least four
                cycles while it is held
``ring_rst_n``  as ``rst_n``, on ``ring_clk``
==============  =====================================================================

Each clock pin drives a balanced tree inside the macro, which reaches the
clusters' registers, the top's registers and the SRAMs with one latency.
The chip balances its own tree against the insertion delay of the timing
model of section 5.

The table gives the insertion delay of ``clk`` at each corner, from the
timing models' clock tree arcs at a pin transition of 0 (rising edge).

==============  =====================  ==================
Corner          Present layout (ns)    Final layout (ns)
==============  =====================  ==================
ss_100C_1v60    5.51 to 6.41           *to be taken*
tt_025C_1v80    2.96 to 3.46           *to be taken*
ff_n40C_1v95    1.94 to 2.29           *to be taken*
==============  =====================  ==================

A reset of one domain leaves the other running, as the interface document
(section 3) specifies. Under ``test_mode`` both resets bypass their
synchronizers and act at once.

5. Port budgets and the timing model
====================================

The port budgets are the statement of work's (section 3) and hold in both
modes. Each counts from the mean clock arrival at the registers behind the
port, not from the clock pin. The table lists them with the load that each
output drives.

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
(``inola_cgra_CORNER.lib``). Its arcs count from the clock pins, so the
mean arrival is already inside them. It is used as follows.

* Load the model of the corner being timed. Each model was written in a
  session with its corner alone, since a session with several corners gives
  every model the slow clock-to-output times.
* Apply the chip's own derates to the macro. The clock-to-output arcs carry
  no derate, while the setup and hold arcs already carry the derates of the
  session that wrote them, so the chip's derates act on the former alone.
* Hold ``scan_en`` and ``test_mode`` low. The model covers the functional
  mode alone, and these two pins have no arcs.
* Disregard the arcs of ``scan_out`` and of the two reset pins. The model
  writer leaves out exceptions given with ``-to`` or ``-through``, so the
  model keeps ``scan_out`` arcs from the lockup latches, which the
  functional constraints declare false, and times the resets without the
  one-period bound that the constraints give them up to the registers.

The model was checked against flat timing of both levels' final netlists
with their extracted parasitics, with port delays counted from the clock
pins in both (``scripts/check_timing_model.sh``). On the present layout at
ss_100C_1v60 the setup and hold slack of all 138 stream, DMA and ring ports
agreed within 0.010 ns. The setup and hold arcs of paths through an SRAM
rest on its typical-only view, so they are estimates.

6. Scan ports and shift protocol
================================

The macro has eight scan chains, each between ``scan_in[k]`` and
``scan_out[k]``. Chains 0 to 5 pass through the four clusters in turn, and
chains 6 and 7 hold the top's own flops. Where a chain leaves a cluster it
passes a lockup latch, and where a ``clk`` chain crosses the band from
``u_cluster1`` to ``u_cluster2`` a scan stage flop of the top takes it.

The table gives each chain's clock and length.

=======  ============  ======================================  ==================
Chain    Clock         Flops                                   Length
=======  ============  ======================================  ==================
0 to 4   ``clk``       the four clusters' chains 0 to 4        *to be taken*
5        ``ring_clk``  the four clusters' ring-clock chain     *to be taken*
6        ``clk``       the top's own ``clk`` flops             *to be taken*
7        ``ring_clk``  the top's own ``ring_clk`` flops        *to be taken*
=======  ============  ======================================  ==================

A shift follows these steps.

1. Hold ``test_mode`` high for the whole test, so that clock gates are open
   and both resets come straight from their pins. Hold ``rst_n`` and
   ``ring_rst_n`` high (inactive) while shifting.
2. Raise ``scan_en`` and drive ``clk`` and ``ring_clk`` at 25 MHz (40 ns).
   Chains 5 and 7 shift on ``ring_clk`` and the others on ``clk``.
3. Present ``scan_in[k]`` no later than 10 ns after the rising edge of the
   chain's clock, and sample ``scan_out[k]`` no earlier than 10 ns before
   the next rising edge. These are the scan ports' budgets of 10 ns.
4. Shift for the length of the longest chain, then lower ``scan_en`` for a
   capture cycle.

``scripts/sim_scan_shift.sh`` shifts patterns through every chain of the
final netlists at 40 ns and compares what leaves each chain with what
entered it.

7. Views
========

``make views`` takes every view from the final layouts and their extracted
parasitics as they stand in ``build/``, into ``build/views/LEVEL/``, lists
each file with its checksum in ``build/views/manifest.txt``, and checks each
view against its source (``scripts/check_views.sh``). It rebuilds no layout.
On the present layout two runs took 69 s and 79 s at two threads.

The table gives each view of ``inola_cgra``, what it rests on and the check
that compares it with its source.

==============================  ===========================================  ==========================================
View                            Rests on                                     Check
==============================  ===========================================  ==========================================
``inola_cgra.gds``              the final stream, merged with the SRAMs'     every cluster and SRAM instance where the
                                layout from the kit and the clusters'        DEF places it, each cell the same as its
                                final stream                                 source layout (``scripts/check_gds.py``)
``inola_cgra.lef``              the final database, with pins, supply        size, pins, layers and shapes against the
                                straps and a blockage of each routed layer   final DEF (``scripts/check_lef.py``)
``inola_cgra_CORNER.lib``       the final database, the extracted            port slack against flat timing at
                                parasitics of the corner, the functional     ss_100C_1v60 (``scripts/check_timing_model.sh``)
                                constraints without driving cells, the
                                clusters' timing views and the SRAMs'
                                typical-only view
``inola_cgra.v``                the final netlist, without physical cells    copied unchanged and read by the model's check
``inola_cgra_CORNER.spef``      extraction of the final layout at the        every loaded net annotated when the model
                                corner, with the kit's rules of that end     is written
                                of the process
``inola_cgra_MODE.sdc``         the committed constraints of each mode       copied unchanged, with its checksum
``pin_order.rst``               the final DEF                                against the DEF and the pin groups
                                                                             (``scripts/check_pin_order.py``)
==============================  ===========================================  ==========================================

The same views of ``cgra_cluster`` are those that the top reads: its final
stream, its LEF and timing views of each corner from its own abstract step,
its final netlist, parasitics and constraints. Its LEF and pin table are
checked against its final DEF in the same way. Every timing figure whose
path passes through an SRAM rests on the SRAM's typical-only view and is an
estimate.

The constraints source the sign-off command's procedures for the mean
clock arrival (``sdc.tcl``), so a chip flow that reads them needs that file,
or ``at_mean_arrival`` replaced by the reference pin that it returns.

8. Open items
=============

* Views, tables and every figure marked *present layout* to be taken again
  at the final layouts of the four-PE design.
* Timing model of the shift mode, for the scan ports at 25 MHz.
* Power of the workload and static drop at the final layouts.
* Constraints for the chip flow without the sign-off command's procedures.
* Chain lengths of section 6.
