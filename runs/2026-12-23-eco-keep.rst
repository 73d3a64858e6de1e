.. ===========================================================================
.. 2026-12-23-eco-keep.rst : the keep ECO on the cluster of release 1.4
.. ===========================================================================

=====================================
The keep ECO on release 1.4
=====================================

1. Start
========

The ECO (``flow/cgra_cluster/eco.tcl``, run by ``make eco``) reads the
cluster's final database as make rebuilds it from the frozen sources. The
rebuild's final DEF and stream have the SHA-256 of ``eco/start.sha256``,
which two rebuilds gave byte for byte (run record of the prediction); the
ECO stage checks them before it runs. The patched RTL is synthesized from
``build/eco`` (``make eco-src``) for equivalence, and is not placed.

2. What the script does
=======================

All objects are found by query from bit 26, whose slice bit 27 lacks:

- the input path of ``cfg_data[26]`` (a ``buf_4`` and a
  ``clkdlybuf4s25_2``), its configuration input register bit and that
  bit's fanout buffers are copied for bit 27, each beside its twin;
- each of the 32 slot flops of bit 26 gets a bit 27 twin on the same slot
  clock gate's leaf net and scan enable, stitched into the chain right
  after it;
- the 6 cells a PE that form bit 26 of the incoming context word from the
  slots and the write bypass are copied with their bit 26 inputs replaced
  by the bit 27 twins. The copies are of size 2 at least, and the last of
  each PE, which drives the clear cells, of size 4;
- each PE gets the clear ``release & ~(keep & slot_active)`` from an
  ``a21boi_4`` and its complement from an ``a21bo_2``, beside the
  accumulator gate's enable cell, and a ``buf_2`` on ``slot_active`` beside
  its flop for them;
- the 32 pins a PE that the release reached in the accumulator's input
  cone and the gate's enable cell take the clear in the release's
  polarity there. Where a release repeater's whole subtree serves one PE's
  clear pins alone (14 repeaters), the clear enters at that subtree's root
  and its pins keep their nets: 40 pins are rewired in all, 3 of them to
  the complement. No release repeater is left without a load, so the
  change frees no cell and there are no spares to tie off.

The new cells are legalized with every start cell locked. The touched
nets (190) lose their wires and are routed again incrementally. Every
other net's wires are fixed while the router runs, except the nets of the
cells next to a new cell and those whose global routes cross one (1,354),
which the router needs for access to the new pins; with every other net
fixed the router found no access to 37 new pins. The antenna check after
the route found no violation, so no diode was added. Fill is placed again
around the new cells. The stage took 9 s with 8 threads.

3. Against the prediction
=========================

==========================  =================  ===============================
Cells                       Predicted          ECO (``eco_summary.txt``)
==========================  =================  ===============================
Flops                       33                 33 ``sdfxtp_1``
Slot read and bypass        24                 24 (sizes 2 and 4)
Accumulator clear           8                  8
Logic in all                65                 65
Input and fanout repeaters  4                  4 (3 buffers, 1 hold cell)
Repair buffers              at most 8          4 ``buf_2`` on ``slot_active``
Repair hold cells           at most 8          0
Antenna diodes              at most 24         0
Spares and their ties       some               none freed
Cells added                 69 plus repair     73
==========================  =================  ===============================

The four buffers on ``slot_active`` came from the first sign-off of the
ECO'd cluster, which failed its electrical check: with both clear cells
hung on ``slot_active`` directly, its flop in ``pe[1]`` drove 137.8 fF
(limit 115.4) at 1.775 ns of slew at ss (limit 1.5). The ECO now reports
pins over their limits itself; the final one has none.

4. Results
==========

Sign-off of the ECO'd cluster: ``signoff run --record
signoff/cgra_cluster_eco.toml`` on the ECO made by the script of commit
c5e88d6, unchanged since, gave SIGNOFF PASS, and ``make signoff`` from a
clean clone of commit 41b12f5, which rebuilt everything and compared its
figures with that record, gave SIGNOFF PASS at all four configurations
with the same figures (30 checks passed for the ECO'd cluster, 32 for the
ECO'd top; excerpts in ``runs/signoff_excerpts.rst``).

================================  =====================  =====================
Figure                            Release 1.4            ECO
================================  =====================  =====================
Setup at ss                       +0.120 ns              +0.117 ns
Hold at ff                        +0.104 ns              +0.101 ns
Clock slew, worst corner          109.6 ps               112.2 ps
Static IR drop                    0.020%                 0.021%
Power of the workload, tt         12.70 mW               12.71 mW
Cells added, removed, resized,    \-                     73, 0, 0, 0
moved
Nets rerouted (sign-off's count)  \-                     305
Mutants caught, all               28/30                  28/30
Line and branch coverage          \-                     100%, 100%
================================  =====================  =====================

The sign-off counts 305 nets whose wires changed: the 190 that the script
routes again, 116 nets of the free neighbours that the router moved, and
the new nets among them. The frozen check kept ports, pins, pin order,
outline, placement and the clock tree, the 33 new flops being the clock
tree's only new sinks.

The flow's own reports of the ECO (``build/cgra_cluster_eco/reports/
eco_paths.txt``) give the worst paths through the new logic: setup
+0.007 ns at ss (into ``pe[3]``'s accumulator from the configuration
input register's slot field, through the copied read and the clear), and
hold +0.154 ns at ff. Sign-off's extraction gives the cluster's worst
setup as +0.117 ns.

Scan: the new flops follow their bit 26 siblings, which all sit on chain
2, so that chain grows from 684 to 717 flops (683, 684, 717, 684, 685
and 45 on the ring clock); the top's chain 2, which passes chain 2 of
all four clusters, from 2,737 to 2,869, still shorter than chain 6 of
3,046.
The scan shift check passes on both ECO'd levels.

The LEF of the ECO'd cluster has the same 538 pins, shapes, size and
class as the frozen one (``build/cgra_cluster_eco/abstract/
pins_equal.txt``). Only ``cfg_data[27]`` has other antenna figures: it
now has a gate (0.2475 um2 on met3), where it had none.

5. The top
==========

The top is assembled from its frozen database, DEF, netlist and
parasitics, its stream merged again with the ECO'd cluster's. Its
sign-off is in the release note of release 1.5.

6. Project checks on the ECO'd levels
=====================================

Run on these layouts, each with ``--eco``:

- flat timing: func setup 0.000 ns at ss (the top's re-entry latches, as
  in release 1.4), hold +0.098 ns at ff; shift setup +0.029 ns, hold
  +0.098 ns;
- scan shift through every chain of both levels, four-state reset on the
  patched RTL and the ECO'd netlists, equivalence of both levels with the
  patched RTL, floorplan checks of both levels, utilization (58.8% of the
  die at synthesis, 67.5% of the core placed);
- the netlist bench: the locked bench, the test_mode pulse bench and the
  11 runs of the keep bench on the ECO'd final netlists, 23 checks passed.
