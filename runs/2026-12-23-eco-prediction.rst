.. ===========================================================================
.. 2026-12-23-eco-prediction.rst : what the keep ECO will change, read
.. from the netlists of release 1.4
.. ===========================================================================

=============================================
The keep ECO, predicted from release 1.4
=============================================

This record is written before the ECO's script is committed, from a
reading of both levels' final netlists of release 1.4 and of a synthesis of
the patched RTL. Trial runs of the script were made while it was written,
on the same start; section 5 says what they changed in the prediction.
The ECO's own result is in the run record of the keep ECO.

1. Reading
==========

Layouts: both levels rebuilt from the frozen sources (commit 0dae421, RTL
of c577740, the layouts of release 1.4) by ``make signoff`` with
``THREADS=8``, which gave SIGNOFF PASS at both levels and passed every
project step. A second rebuild of the cluster gave the same final DEF and
stream, byte for byte; their SHA-256 stand in ``eco/start.sha256``.

Cluster (``build/cgra_cluster/6_final.v``, 22,407 cells). Synthesis kept
no cell for context bit 27, since nothing read it:

- the 32 slot flops of bit 27 (``pe[0..3].u_pe.u_contexts.slot[0..7].
  word[27]``), against 32 for bit 26;
- bit 27 of the configuration input register of ``cgra_cluster_control``
  (``u_control.input_data[27]``);
- the input buffer and hold cell of ``cfg_data[27]``, and the fanout
  buffers of the register's bit, which bit 26 has (one ``buf_4`` and one
  ``clkdlybuf4s25_2`` on the input, two ``buf_4`` and one ``buf_1`` on the
  fanout);
- the slot read and write bypass of bit 27 in each PE: bit 26 has 6 cells
  a PE between the slot flops and the active context register's input.

The pin ``cfg_data[27]`` stands in the cluster's LEF with no load. The
active context register's bit 27 (``context_word[27]``) stays unread
after the patch, and synthesis of the patched RTL keeps none; that
synthesis (``build/cgra_cluster_eco/1_synth.v``) adds exactly the 33 flops
above and removes none.

Top (``build/inola_cgra/6_final.v``). Bit 27 is kept all the way to the
cluster pins: the configuration manager's ``u_manager.cfg_data[27]``, the
band stations' ``u_station_west.out_cfg_data[27]`` and
``u_station_east.out_cfg_data[27]``, and the lane feed-through by which
``u_cluster0`` and ``u_cluster3`` receive it. The top's netlist and layout
therefore need no change; it is assembled again with the ECO'd cluster's
stream and views.

2. Predicted cells
==================

=====================  =========================================  ======
Group                  Cells                                      Count
=====================  =========================================  ======
Flops                  ``sdfxtp_1``: 32 slot flops, 1 input       33
                       register bit
Slot read and bypass   copies of bit 26's cells in each PE:       24
                       ``a22oi`` 14, ``a22o`` 4, ``nand4`` 4,
                       ``a221oi`` 1, ``nand2`` 1
Accumulator clear      each PE one ``a21boi`` (the clear) and     8
                       one ``a21bo`` (its complement), from
                       keep, ``slot_active`` and the release
Input and fanout       ``buf_4`` 2, ``buf_1`` 1,                  4
                       ``clkdlybuf4s25_2`` 1, as bit 26 has them
=====================  =========================================  ======

New logic: 65 cells; with the input and fanout repeaters, 69. Bound on
the repair cells that the route may add on top: at most 8 buffers, 8 hold
cells and 24 antenna diodes. Release repeaters that the clear frees are
tied off and kept as listed spares, one tie cell each.

The enable term of each PE's ``u_accumulator_gate`` changes from the
release to the clear: each of the 32 pins a PE that the release reaches in
the accumulator's input cone and in the gate's enable cell takes the
clear, in the polarity in which it saw the release.

3. Nets to be routed again
==========================

- the new cells' nets, and ``cfg_data[27]`` from its pin;
- the nets of the release tree that lose a pin to the clear;
- the leaf nets of the slot clock gates and the scan enable nets that the
  new flops join, and the scan nets where a new flop is stitched in after
  its bit 26 sibling.

Neighbouring nets may be moved by the router where a new cell's pins
need access; the sign-off's ``nets_rerouted`` figure counts every net
whose wires changed.

4. Top
======

No change to the top's netlist or layout (section 1). The cluster's LEF
pins must equal those of release 1.4, which the ECO's flow checks.

5. Changes from trial runs
==========================

The trial runs, made on the same start before this record was
committed, changed the prediction in two ways:

- The first placed copies at the sizes of their bit 26 twins and missed
  setup by 1.344 ns at ss into the accumulator's clock gate: the copy that
  ends the read cone drove the clear cells across the PE from a size-1
  cell, and one clear cell drove all 32 pins. The script now makes every
  copy of size 2 at least and the last one of size 4, which changes the
  sizes in the table of section 2 but not the counts.
- Where a release repeater's whole subtree serves one PE's clear pins,
  the clear now enters at that subtree's root, so the repeaters carry it
  and no repeater is freed: the predicted spares and tie cells are none.
