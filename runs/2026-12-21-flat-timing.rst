.. ===========================================================================
.. 2026-12-21-flat-timing.rst : flat timing of both levels, extracted
.. ===========================================================================

==================================================
Flat timing of both levels on extracted parasitics
==================================================

Both levels were timed flat on their final netlists and extracted
parasitics with ``scripts/flat_timing.sh all`` at commit 16bb75d. The
databases are the final stages of the clean rebuild on the flow of commit
291b3e3, written at 15:14 (cluster) and 15:28 (top). ``make spef`` extracted
each level at each corner in a session of its own, with the kit's maximum
rules at ss_100C_1v60 and its minimum rules at ff_n40C_1v95. The top's
netlist links the cluster's netlist at all four instances, and the
cluster's file is read under each instance. The top's constraints of each
mode are read with propagated clocks. Paths through an SRAM rest on its
typical view and stay estimates.

1. Results
==========

The table gives the worst slack of each run in ns. The estimated columns
come from the script of commit 291b3e3 on the same final databases, with
parasitics estimated from their global routes, so the difference is that of
the parasitics alone.

=====================  ==========  ==========  ==========  ==========  ============
Mode, corner           Setup,      Setup,      Hold,       Hold,       Setup TNS,
                       estimated   extracted   estimated   extracted   extracted
=====================  ==========  ==========  ==========  ==========  ============
func, ss_100C_1v60     -0.494      0.000       +0.176      +0.391      0
func, ff_n40C_1v95     +2.667      +2.865      +0.029      +0.095      0
shift, ss_100C_1v60    -0.984      -0.572      -0.814      +0.243      -4.660
shift, ff_n40C_1v95    +5.617      +5.844      +0.029      +0.034      0
=====================  ==========  ==========  ==========  ==========  ============

Every run links 155,112 cells. Each level timed alone on its own file gives
the figures below, the top with the cluster's timing views.

=====================  =================  =================  =================  =================
Mode, corner           Cluster setup      Cluster hold       Top setup          Top hold
=====================  =================  =================  =================  =================
func, ss_100C_1v60     +0.024             +0.213             0.000              +0.391
func, ff_n40C_1v95     +1.079             +0.123             +2.865             +0.095
shift, ss_100C_1v60    +0.459             +0.213             -0.567             -0.079
shift, ff_n40C_1v95    +1.155             +0.123             +5.844             -0.109
=====================  =================  =================  =================  =================

The functional mode meets setup and hold at both corners. The shift mode
misses setup at ss and is listed in ``signoff/pending``. The pending rows of
the earlier estimate (functional setup -0.284 ns, shift hold -0.138 and
-0.140 ns, shift setup -2.163 ns, and 13 antenna load gates without
parasitics) were taken on the databases of commit 0830167, and are replaced
by the row of this run.

2. Paths
========

2.1 Functional mode
-------------------

The worst setup endpoints are the top's lockup latches ``scan_segment0``,
``scan_segment1`` and ``scan_segment6_lockup``, which borrow up to 0.19 ns
from their open phase and so read 0.000 ns. Their paths start at top
registers in the band and cross the lanes of ``u_cluster2`` and
``u_cluster3``. The ``clkbuf_1`` at the end of ``u_cluster2``'s lane drives
the unbuffered lane of ``u_cluster3`` (0.116 pF) with a slew of 2.1 ns and
takes 1.8 ns:

.. code-block:: text

   0.171  0.278  0.345   7.795 ^ rebuffer24152/X (sky130_fd_sc_hd__buf_16)
   0.116  2.128  1.802   9.597 ^ u_cluster2/output2336/X (sky130_fd_sc_hd__clkbuf_1)
   0.004  0.120  0.628  10.225 ^ u_cluster3/output2336/X (sky130_fd_sc_hd__clkbuf_1)
                  0.193  10.225   time borrowed from endpoint

The worst flop path is inside ``u_cluster0`` and ``u_cluster1``
(``pe[4].u_pe.own_value[0]`` to ``stage_value[15]``, +0.031 ns), the
cluster's own path, and the worst recovery is from ``u_reset.core_third``
to the reset pins of ``u_cluster0/pe[1]`` (+0.090 ns).

The crossbar's grant loop, from the queue of port 3 to the ``leaving``
register of port 0, was the estimated miss (-0.494 ns) and reads +0.470 ns
extracted. The estimate puts the launching clock 0.75 ns later (6.223
against 5.470 ns) and the data 1.35 ns later (14.356 against 13.004 ns),
so it prices the band's clock trunk and its long wires well above the
extraction.

Hold binds at ff inside the east band station (``out_cfg_pe[2]`` to
``out_cfg_data[28]``, +0.095 ns), the figure of the flow's final stage. The
worst hold across a cluster edge is +0.256 ns, from ``u_cluster3``'s row 0
output segment to ``u_stream_out.u_buffer``.

2.2 Shift mode
--------------

Setup at ss misses on 21 endpoints of three kinds.

* ``scan_out[6]`` (-0.572 ns), ``scan_out[4]`` (-0.506 ns) and
  ``scan_out[5]`` (-0.433 ns). Each chain leaves ``u_cluster2`` through its
  lockup latch on the falling edge, runs about 5 ns through a string of
  repair buffers in the band, and then crosses the lanes of ``u_cluster1``
  and ``u_cluster0`` to the west pin. The ``clkbuf_1`` at the end of
  ``u_cluster1``'s lane again drives the lane of ``u_cluster0`` (0.117 pF,
  2.14 ns slew, 1.80 ns). Sign-off,
  which times the top on the cluster's views, read -0.020 ns here, since
  the view prices the lane as one arc.
* ``ring_rst_n`` to ``antload19/X`` and ``antload55/X`` (-0.430 ns), the open
  outputs of two antenna load gates on the reset net of ``u_cluster3``
  (section 3). A pin without fanout ends a path of the max-delay bound, so
  these endpoints time no register. Sign-off read -0.312 ns on the first.
* ``rst_n`` to ``out_data_reg[2]`` of the ring nodes of ``u_cluster3``
  (-0.388 ns), ``u_cluster0`` (-0.353 ns) and ``u_cluster2``, and to the
  reset pins of ``pe[1]`` in ``u_cluster0`` and ``u_cluster3`` (-0.181 ns at
  most). Under ``test_mode`` the pin reaches the ring node through the
  bypass of ``u_reset.u_core_to_ring`` and 2.5 ns of repair inverters in
  the band, and then through 3.0 ns of the node's own logic, which only
  flat timing sees:

.. code-block:: text

   0.058  0.187  0.434   3.407 ^ u_reset.u_core_to_ring_bypass.u_cell/X (sky130_fd_sc_hd__mux2_8)
   0.030  0.566  0.568   6.487 ^ u_cluster3/input2077/X (sky130_fd_sc_hd__clkbuf_1)
   0.011  0.744  0.768   7.607 ^ u_cluster3/_25963_/Y (sky130_fd_sc_hd__o311ai_1)
   0.004  0.153  1.046   8.652 v u_cluster3/_25964_/X (sky130_fd_sc_hd__or3b_1)
          0.093  0.000   8.991 v u_cluster3/u_ring_node.out_data_reg[2]$_DFFE_PN0P_/D (sky130_fd_sc_hd__sdfrtp_1)
                 9.259   9.259   max_delay
                -0.656   8.603   library setup time

Shift hold is met: +0.243 ns at ss and +0.034 ns at ff, both from
``scan_in[7]`` into the ring node of ``u_cluster0``. The top timed on the
cluster's views reads -0.079 and -0.109 ns on its own file, and sign-off
read -0.286 and -0.201 ns, so the views are pessimistic for this path.

3. Annotation
=============

Every driver of a net with a load is annotated in every run. 537 drivers
have no load and are listed in ``open_drivers.txt`` of each run: the
unused port 1 outputs of the SRAMs (320), unused tie outputs, carry outputs
of adders, and 56 antenna load gates (52 in the top, one in each cluster).

The place and route tool's antenna repair adds these load gates
(``antload*``) to raise the gate area on a long net, and leaves their
outputs unconnected. Such an output has no net and so no parasitics in any
file, estimated or extracted. The earlier check counted only drivers with a
finite slack, and in the shift mode the max-delay bound from ``ring_rst_n``
ends on these outputs, so 10 of them failed it on these databases (13 on
the earlier ones). The check now requires parasitics on every driver of a
net with a load, timed or not, and lists the open outputs apart.
``scripts/test_checks.sh`` shows it failing on a cluster file with two nets
removed (``FAIL annotation``), and the script failing on a missing file
(``FAIL spef``).

4. Extraction
=============

Each extraction takes 4 to 5 s a corner for either level. The table
compares the total net capacitance of each file with that of sign-off's own
extraction of the same layout (its files of the last whole runs of both
levels).

=============  ==============  =========================  =====================
Level          Corner          Total, against sign-off    Median net (>10 fF)
=============  ==============  =========================  =====================
cgra_cluster   ss_100C_1v60    +11.0%                     +8.1%
cgra_cluster   ff_n40C_1v95    +7.6%                      +4.7%
inola_cgra     ss_100C_1v60    +1.9%                      +2.0%
inola_cgra     ff_n40C_1v95    -1.2%                      -0.9%
=============  ==============  =========================  =====================

The figures inside the clusters are therefore pessimistic for setup
against sign-off's extraction.

5. Bus plan and port budgets
============================

``doc/bus_plan_slack.rst`` was written again by ``scripts/bus_slack.py``
from these runs, and every segment has paths in both runs. The worst
setup is +0.40 ns at ss, from the queue of port 1 to the input of bank 6,
and the worst hold +0.12 ns at ff, from the input register of bank 3 to
its SRAM (an estimate on the SRAM's typical view). The band link segments
keep at least +0.51 ns of setup. The comparison of the cluster's own port slack with the flat
slack (``build/flat/port_budgets.txt``) finds two budgets short:
``a*_in_ready`` of ``u_cluster0`` by 1.04 ns (flat slack still +1.38 ns),
and ``scan_out`` in the shift mode by 2.49 ns, the miss of section 2.2.

6. Steps of make signoff
========================

``make signoff`` was not run whole, since it builds both levels again. Its
steps were run one by one on the databases of this record, through the
same step rule, with these results.

==========================  ======  ======================================================
Step                        Time    Last line of the log
==========================  ======  ======================================================
sign-off ``cgra_cluster``   1035 s  SIGNOFF PASS cgra_cluster: 28 passed
flat timing                 53 s    bus slack: passed
scan shift                  6 s     scan shift: 2 passed, 0 failed, 0 open
four-state reset            2 s     four-state reset: 4 passed, 0 failed, 0 open
netlist bench               6 s     netlist bench: 8 passed, 0 failed, 0 open
equivalence, cluster        19 s    equiv cgra_cluster: PASS, equal to the RTL in 19 s
equivalence, top            10 s    equiv inola_cgra: PASS, equal to the RTL in 10 s
floorplan, cluster          8 s     floorplan cgra_cluster: 18 passed, 0 failed, 0 open
floorplan, top              8 s     floorplan inola_cgra: 22 passed, 0 failed, 0 open
cluster utilization         5 s     utilization placement: 2 passed, 0 failed, 0 open
==========================  ======  ======================================================

The flat timing of that sequence ran at commit f30da17 with the same
figures, and ``doc/bus_plan_slack.rst`` comes from it. The simulations
take the latest stage whose DEF is newer than the one before, so a trial
global route left over from an earlier run (``4_grt.def``) made them read
the top's tree stage at first. They were run again on the final netlists
once it was moved away, and a clean build of ``make signoff`` leaves no such
file. The top's sign-off was not run again: its last whole run read the
same final layout.

7. Not checked
==============

The typical corner was not timed flat. The shift mode's misses of section
2.2 are left to the lane buffering of the cluster and the reset
distribution of the top.
