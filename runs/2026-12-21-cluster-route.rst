.. ===========================================================================
.. 2026-12-21-cluster-route.rst : cluster clock tree, routing and sign-off
.. ===========================================================================

==============================================
Cluster clock tree, routing, GDS and sign-off
==============================================

The cluster was carried from placement through the clock tree, routing and
the final stage to GDS on the derived outline (452.18 x 1085.28 um), with
``make abstract THREADS=8`` on the flow of commit 6dbbce7, and signed off
with ``signoff run signoff/cgra_cluster.toml``. Setup is timed at
ss_100C_1v60 with the kit's maximum extraction rules and hold at
ff_n40C_1v95 with its minimum rules, as sign-off does. Figures before the
route rest on wires estimated from the placement.

1. Results
==========

The table gives each stage's figures from ``build/cgra_cluster/reports``.

===========================  =========  =========  =========  =========
Figure                       Placed     Tree       Routed     Final
===========================  =========  =========  =========  =========
Worst setup, ss (ns)         +0.034     -0.011     +0.022     +0.018
Total negative setup (ns)    0          -0.014     0          0
Worst hold, ff (ns)          \-         +0.100     +0.130     +0.130
Global route overflow        \-         \-         1 track    \-
Router markers               \-         \-         0          0
Antenna violations           \-         \-         0          0
Cell area (um2)              300,859    305,669    308,502    308,502
Utilization, taps included   63.6%      64.6%      65.2%      65.2%
Run time (s)                 12         24         43         15
===========================  =========  =========  =========  =========

Synthesis took 18 s, the floorplan 1 s and the three timing views 22 s.
The whole ``make flow THREADS=8`` in a fresh clone, the top's placement and
trial global route included, took 5 min 8 s on a machine shared with other
runs.

The final clock trees, from each corner's own extraction, are given below.
The latest sinks are the port-path registers of section 2.1.

==========  ==============  =====  ===========  ==========  =========
Clock       Corner          Sinks  Mean (ns)    Span (ns)   Buffers
==========  ==============  =====  ===========  ==========  =========
clk         ss_100C_1v60    5008   2.376        0.281       338
clk         ff_n40C_1v95    5008   0.853        0.109
ring_clk    ss_100C_1v60    47     0.688        0.018       7
ring_clk    ff_n40C_1v95    47     0.257        0.009
==========  ==============  =====  ===========  ==========  =========

``scan_en`` reaches all 5,055 enable pins through 276 buffers and
inverters in 7 levels, with at most 64 loads on one net.

2. Decisions
============

2.1 Port-path registers clocked later
-------------------------------------

After the first tree, setup missed by 0.160 ns at ss on paths from
``b*_ev_out_ready`` and ``b*_out_ready`` to the held ready registers of the
side-B PEs (``pe[2]``, ``pe[5]``). The failing-path list put 235 ps of the
miss on skew: the input delay counts from the late arrival of the mean
register (2.26 ns with the 5% derate on a 2.1 ns tree), and the capture
register sat on an early gated branch (2.03 ns early). The logic took
2.03 ns and the scan flop's setup 0.63 ns, and no size of its gates
helped (the worst cell, an ``or3b_1``, was slower at size 4). Useful skew
from the tree builder did not pay in its own trial, since the port budgets
only count from the mean arrival once the constraints are read again after
the tree.

Each register that captures a failing path from an input port now gets one
``clkbuf_2`` before its clock pin (9 registers in this run, held from
repair).
The miss turned into +0.067 ns at the tree stage on the first try. The
registers then arrive up to 0.22 ns after the mean at ss, inside the
300 ps that sign-off allows (its port skew reads 0.223 ns).

2.2 Placement and the middle pin group
--------------------------------------

The first global route with 0.45, 0.35, 0.2 and 0.2 of met1 to met4 held
back left 436 tracks over capacity, around the port arbiter and the
configuration logic at the middle of side B, all on horizontal edges.
Three changes, each judged at the global route, brought it down.

===========================================================  ===========
Change                                                       Overflow
===========================================================  ===========
Reserves 0.45, 0.35, 0.2, 0.2                                436
Reserves 0.3, 0.25, 0.15, 0.15, read by the placer too       9 to 12
Placer's routability target 0.9 in place of 1.0              7
Middle pin rows stepping by one and two met3 tracks          2
Reserve 0.25 on met1, and the route's own repair             1
===========================================================  ===========

The remaining track lies on an edge that still has free tracks, and the
detailed route cleared it: its markers fell from 1,183 to none by the sixth
iteration. The routability target also took the tree stage from
-0.176 to -0.000 ns.

2.3 Pins on one track
---------------------

Two pins of the middle group once landed on one met3 track, which the
global route refused (GRT-0080), because places a hair off a track were
rounded to the track above by the pin command. The pin rows now hand the
command places rounded to the nanometre, and a row whose track is already
taken stops the floorplan. That guard was seen to fail with the group
started between two tracks, where two rows snap to one.

2.4 Scan chain ends
-------------------

The four-state check of the cluster's final netlist showed ``scan_out[0]``
to ``scan_out[6]`` unknown in reset, because each of those chains ended on
a flop without reset, whose value the lockup latch passes on in
operation. Each chain now ends on the nearest unit whose last flop has a
reset, and the check passes with all 45 control outputs known in all 113
samples.

3. Sign-off
===========

The whole sign-off of the routed cluster gave these figures, against the
flow's own reading of the same layout.

=============================  ==========  ==========
Figure                         Sign-off    Flow
=============================  ==========  ==========
Setup slack, ss (ns)           +0.082      +0.018
Hold slack, ff (ns)            +0.120      +0.130
Clock latency, ss (ns)         2.390       2.376
Port skew (ns)                 0.223       \-
Clock slew at tt (ps)          135         \-
Static drop (%)                0.016       \-
Power (mW)                     29.2        \-
Router and DRC markers         0, 0        0
=============================  ==========  ==========

Every layout and timing check passed: placement, grid, antenna, routing,
drc, lvs, parasitics, electrical, slack, corners, clocks, constrained,
sdc, exceptions, power, ir, equiv, rtl and crossings. A first run failed on
the bench's ``core_reset`` test (and so on coverage, mutants and gatesim,
which rerun it). After the bench was brought in line with the interface
(commit e46bbb4), a second run on a layout rebuilt byte for byte the same
passed bench, coverage and gatesim too, and ended on two items:

* mutants, with 19 of 30 mutants caught (63.3% against 85%), for example
  ``~is_load_store`` stuck at 1 in the PE decoder and ``seen_low`` stuck at
  1 in the ring handshake;
* structure, with two inputs that no logic reads, ``bank_rsp_write`` and
  ``cfg_data[27]``, not listed as allowed.

The second run also wrote the run record (``runs/signoff.csv``).

4. Open points
==============

The surviving mutants and the two unread inputs are matters of the bench,
the RTL and the sign-off configuration, not of the layout. The remaining
track of global route overflow stands against the reserved capacity only.
The cluster's views now come from the final layout, so the top is placed
again on them.

5. Port drivers
===============

The top's whole sign-off on commit bba9721 found 341 pins over the 0.5 ns
slew limit at ss, nearly all where two clusters abut. The worst was
``u_cluster0/bank_req_addr[7]`` at 2.479 ns, loaded with 136 fF against
the 81.5 fF that the cluster's view allows there. Of that load, 132 fF was
the view's capacitance of ``lane_req_in_addr[7]`` of ``u_cluster1``.
Synthesis leaves one ``buf_1`` in each lane, which ``buffer_ports`` took
for the input's buffer, and repair then sized it or took it out. The lane
input thus carried the whole wire across the cluster to the lane's output
buffer at side B. Repair had also sized 346 of the port buffers down to
``clkbuf_1`` for the 20 fF of the constraints, and moved input buffers up
to 228 um off their pins (36 fF at ``scan_in[1]``).

The loads were read from the routed top (``6_final.odb`` of commit
bba9721, extracted with the slow rules). Every cluster output drives one
pin. The wire is 3 to 5 fF across a channel and at most 12 fF from the
bank request, lane and ring outputs into the band and the margin. The
longest wires are 21 fF from ``a1_out_data`` of ``u_cluster3`` to the
stream-out stations and 22 fF, 113 um, from ``scan_out[3]`` of
``u_cluster1``. The cell at the far end adds at most 13 fF (a band link
``buf_16``).

The flow of commit 278a696 changes three things.

* Each output is given 40 fF and a slew limit of 0.5 ns in both modes, and
  the sign-off configuration asks for that load. Repair then keeps every
  output driver at ``buf_4`` strength or above.
* Each lane's first buffer becomes a ``buf_6``, which drives the lane's
  121 fF of wire with 0.38 ns of slew at ss.
* Every input buffer is placed beside its pin after ``buffer_ports`` and
  held there, at its size, by ``set_dont_touch`` and a firm placement
  status, through every later repair.

Holding the output buffers at ``buf_4`` as well was tried first. The
routed cluster then missed setup by 0.117 ns at ss on
``b0_ev_out_valid`` and ``b0_out_valid`` (7.25 ns budgets), which repair
had met before with a ``buf_6``. The output buffers were therefore left
free, under the load and slew limit above.

The table compares the timing view at ss_100C_1v60 and the sign-off of the
routed cluster before and after the change.

====================================================  ================  ================
Figure                                                Commit 6dbbce7    Commit 278a696
====================================================  ================  ================
``lane_req_in_addr[7]`` pin capacitance               131.9 fF          6.5 fF
Largest lane input capacitance                        131.9 fF          10.9 fF
Largest other input capacitance, clocks aside         36.4 fF           5.9 fF
``bank_req_addr[7]`` pin capacitance                  0.8 fF            2.0 fF
``bank_req_addr[7]`` max capacitance                  81.5 fF           353.4 fF
Smallest output max capacitance                       81.5 fF           330.5 fF
Worst lane delay, ss, flow (limit 1.5 ns)             1.041 ns          0.981 ns
Setup slack, ss, flow and sign-off                    +0.018, +0.082    +0.032, +0.102
Hold slack, ff, flow and sign-off                     +0.130, +0.120    +0.113, +0.101
Port skew, sign-off                                   0.223 ns          0.201 ns
Cell area                                             308,502 um2       315,405 um2
Utilization, taps included                            65.2%             66.6%
Power                                                 29.2 mW           30.3 mW
Global route overflow, router markers, antennas       1 track, 0, 0     1 track, 0, 0
====================================================  ================  ================

The new constraints also changed synthesis (30,089 cells against 29,878).
The whole sign-off, ``signoff run signoff/cgra_cluster.toml --out
build/so_cluster -j 4 --record``, gave SIGNOFF PASS. A run before it,
without ``--record``, passed every other check and failed only
``record``, since cell area and power had moved by more than 2% from
``runs/signoff.csv``. The configuration's port load was raised from 20 to
40 fF between the two runs.

.. code-block:: text

   PASS  electrical   13 of 13 items passed, 283 s
   PASS  slack        42 of 42 items passed, 285 s
   figures: ... cell_area_um2=3.154e+05 ... power_mw=30.31 period_ns=9.259 setup_slack_ns=0.1023 hold_slack_ns=0.10127 ...
   SIGNOFF PASS cgra_cluster: 27 passed; not applicable: frozen, macros, rebuilt, levels, goals, faults, record

The top was not placed or signed off again on the new views. With a lane
input of 6.5 fF and 4.5 fF of channel wire, a ``buf_4`` at ss gives about
0.08 ns of slew by its table, so the 341 slew misses should go once the
top is rebuilt. That is an estimate until the top's own sign-off runs.
