.. ===========================================================================
.. 2026-12-21-cluster-budgets.rst : cluster closure at four PEs
.. ===========================================================================

=========================================
Cluster closure at four PEs
=========================================

1. Failing paths
================

The first route of the cluster at four PEs (run 13 of the table of runs,
commit cc9003f) missed setup at ss_100C_1v60 by 0.414 ns, with a total of
-11.451 ns, in the flow's own extraction of its final stage. The worst
paths ran from the side-B ready inputs into the PEs' held ready registers:

.. code-block:: text

   Startpoint: b0_out_ready (input port clocked by clk)
   Endpoint: pe[1].u_pe.ready_held[2]$_DFF_PN0_
                  5.900    8.334 v input external delay
   ... 13 gates ...
                          11.165 v pe[1].u_pe.ready_held[2]$_DFF_PN0_/D
                  -0.667  10.751   library setup time
                          -0.414   slack (VIOLATED)

The multiplier paths of ``pe[1]`` and ``pe[3]`` into ``stage_value`` missed
by up to 0.27 ns as well.

2. Diagnosis
============

The side-B ready inputs kept 3.36 ns of the period (input delay 5.9 ns).
Their logic runs from a segment's pop through 13 gates into reset scan
flops with 0.67 ns of setup, and it needed 3.77 ns even with the repair
working on it alone. The side-B ready outputs, a register and one AND gate
with the PE's enable, kept 2.96 ns and need about 2 ns. The budgets had
been shared out at six PEs, where the cluster was wider and shorter.

The multiplier paths were not slow in themselves. The repair works from the
worst endpoint, and while the ready inputs could not be met it stopped and
left 102 other endpoints failing. A scratch run with the old budgets and a
repair that went on past the worst endpoint met every multiplier path
(total -1.84 ns, all on the ready inputs and one enable register).

3. Fix
======

The link budgets are shared out by what each port's logic needs, and the
wires between clusters keep at least the time they had (specification
section 7.2). The table gives the changed budgets in ns.

========================  ====  ===============  ===============  ======
Ports                     Dir   Before (delay)   After (delay)    Uses
========================  ====  ===============  ===============  ======
``b*_out_ready``          in    5.9              5.15             3.99
``b*_in_ready``           out   6.3              7.05             2.06
``a*_in_ready``           out   3.6              4.35             3.33
``a*_in_*`` (data)        in    2.25             2.9              5.47
========================  ====  ===============  ===============  ======

The band keeps 3.17 ns forward and 3.22 ns for ready, and the channels at
least 0.52 ns. The side-A data inputs take 0.65 ns more because the top's
stream-in register path needed 2.84 ns in flat timing at six PEs.

4. Results
==========

Each run was made with 4 threads on the flow of its commit (runs 14 and 15
of the table of runs). Setup is at ss_100C_1v60 and hold at ff_n40C_1v95.

===============================  ================  ================
Figure                           Before (cc9003f)  After (4f3d33d)
===============================  ================  ================
Worst setup, placed              -0.366 ns         +0.227 ns
Worst setup, routed, flow        -0.414 ns         +0.115 ns
Total negative setup, routed     -11.451 ns        0
Worst hold, routed, flow         +0.090 ns         +0.106 ns
Sign-off setup, func, ss         not run           +0.137 ns
Sign-off setup, shift, ss        not run           +0.710 ns
Sign-off hold, ff                not run           +0.108 ns
Global route overflow            1 track           2 tracks
Router markers, antennas         0, 0              0, 0
Cell area, of the core           213,009 um2       219,890 um2, 68.3%
===============================  ================  ================

Sign-off's slack, electrical and clocks checks passed on the final cluster
(``--only slack,electrical,clocks``): clock skew 0.278 ns, port skew
0.194 ns, clock slew 107 ps. A run of its sdc, constrained and exceptions
checks also passed.

5. The two extractions
======================

The flow's extraction of the final cluster reads 10.8% more capacitance
than sign-off's (met1 +16.8%, met2 +5.4%, met3 -3.6%, met4 -6.9% a um,
fitted over 22,700 nets) and 4.8% less resistance, most of it in via3,
which the platform's values price at a ninth of the kit's. On sign-off's
parasitics the flow's timer gives the same slack on internal paths (+0.318
against +0.320 ns on the worst multiplier path). On output ports the two
timers differ by 0.147 ns in sign-off's favour, in how they derate the
reference clock of an output delay. The flow's reading is therefore the
more pessimistic one.

6. Not checked
==============

The cluster's whole sign-off was not run on this layout. A repair setting
that left fewer cells on the global routes gave +0.048 ns and was not
kept.
