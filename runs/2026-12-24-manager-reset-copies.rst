.. ===========================================================================
.. 2026-12-24-manager-reset-copies.rst : release 1.6 mends and new layout
.. ===========================================================================

==================================================================
The manager's own-register rule, the reset copies and a new layout
==================================================================

1. Faults
=========

Three faults of the top's RTL were reported against releases 1.4 and 1.5,
each with its failing case.

- Two configurations of own-register values in a row hung the
  configuration manager. The second waited in its room state for the
  pending flag to clear, which only a release does, and no release can
  leave before a configuration of contexts is loaded. ``MGR_STATE`` stayed
  at 0x0061 and ``RELEASES`` at 0, and a later ``START`` was ignored. The
  reference model had the same rule and agreed with the hang.
- The ring reset's copy for the core (``ring_rst_core_n``) was cleared
  asynchronously at a ``ring_clk`` edge, anywhere inside a ``clk`` cycle.
  It clears the core side of every ring handshake, whose write pulse is
  the load enable of ``PE_ENABLE`` and of the manager's ``START``
  registers, which the ring reset does not clear. The enable could change
  inside the setup window of those flops, and a register could take a mix
  of old and written bits.
- The core reset's copy for the ring (``core_rst_ring_n``) fell at a
  ``clk`` edge, anywhere inside a ``ring_clk`` cycle, and every ring node
  reads it as data in several flops at once. A write could leave with
  acknowledge set and refused clear while the node dropped it.

Static timing saw neither crossing: the cluster's constraints time both
copies as inputs of their reading clock, and the top's crossing exception
rests on every path ending in a synchronizer.

2. Mends
========

==========================  ==========================================================
Commit                      Change
==========================  ==========================================================
3caa6bc                     Each copy is sampled again by two stages without a clear
                            on the reading clock (``u_core_to_ring_sample``,
                            ``u_ring_to_core_sample``). It changes only at a rising
                            edge of that clock: asserted at the second edge after the
                            reset takes effect and released at the fourth after it
                            ends, one edge later where the change meets the setup
                            window. The cleared stages still hold a reset of one
                            cycle until the reading clock has seen it.
a41eeec                     An own-register configuration is loaded over pending own
                            values when no loaded slot waits (specification, section
                            4.3). With a slot waiting it still waits for the release.
c48568e                     Context bit 27, ``keep``, taken into the RTL and the model
                            from the patches of release 1.5, so that both levels are
                            laid out from one RTL.
==========================  ==========================================================

The model follows the new rule, holds its releases while own values are
written as the RTL does, and names the edges at which each copy is
asserted and released. The constraints, the top's crossing entry and the
specification (sections 4.3 and 4.7) and interface (sections 3 and 5.3)
say what the mended design does.

3. Tests
========

Each test was seen to fail on the RTL before its mend, which
``scripts/rtl_before_mend.py`` writes into a copy.

- ``tb/inola_cgra_manager_tb.sv``, an extra bench of the top with six
  cases from the model (``tests/manager``): two and three own-register
  configurations in a row, own values after contexts released at once, a
  new ``START`` on pending values, own values while the active
  configuration waits for events, and own values behind a waiting slot.
  On the earlier rule the five cases that wait fail (``own_twice`` reads
  ``MGR_STATE`` 0x0061 and ``RELEASES`` 0) and ``slot_waits`` passes.
- ``scripts/sim_reset_copies.sh`` runs 160 trials that assert one reset
  alone, in pulses of no edge to 64 edges of its clock at phases spread
  over the other clock, half of them inside a ring write of ``PE_ENABLE``
  or ``START``. The copy at each of the seven readers must change only at
  a rising edge of the clock that reads it, at the model's edges, and
  every write must be carried whole, refused with ``STATUS.refused``, or
  abandoned in a core reset. Without the plain stages 448 changes of the
  core reset's copies and 392 of the ring reset's came between edges.

The keep bench's ``core_reset`` run failed on the mended RTL. Its case
sent ``START`` three ``clk`` edges after ``rst_n`` rose, and the ring,
which now sees the core leave reset up to five ``ring_clk`` edges later,
refused it. The case now waits for ``STATUS`` bit 0 to clear, as the
interface (section 5.3) asks of a host, and the run passes.

4. Layout runs
==============

Both levels were laid out again from the RTL of a41eeec at 8 threads.

=========  ==========  ==========================================================
Commit     Level       Result
=========  ==========  ==========================================================
a41eeec    cluster     Setup missed by 0.063 ns at ss after routing, on
                       ``b1_ev_out_valid`` and ``b1_out_valid`` from
                       ``u_control.enable_reg[3]``. The register sat on a leaf
                       0.17 ns after the mean arrival from which the output
                       budget counts, 366 um from the pins, and repair stopped
                       at -0.039 ns at the tree stage with the area it may pay.
7765c59    cluster     The register was tapped straight from the net ahead of
                       its leaf: sign-off setup +0.158 ns, but 156.66 ps of
                       clock slew at tt on its pin against 150, from 126 um of
                       wire on a ``clkbuf_8``.
0f4581e    cluster     With that net's driver sized up the register arrived
                       0.306 ns before the mean, past the 0.3 ns of port skew.
c3cdff9    cluster     Through a ``clkbuf_2`` of its own from the net ahead of
                       its leaf: setup +0.160 ns at ss, hold +0.093 ns at ff,
                       port skew 0.252 ns and clock slew 129.3 ps in the
                       quick sign-off (clocks, slack, electrical).
f13e290    top         Placement stopped: the new sample stages were left to
                       the placer, the path from them to the clusters'
                       ``core_rst_ring_n`` pins was buffered from the
                       north-east corner, and the reset trunk to ``u_cluster3``
                       began there, 801 um from its pin against the reach of
                       710 um.
c931d94    top         With the sample stages held beside the core reset's
                       other cells: routed with no DRC, setup 0.000 ns at ss
                       (the scan re-entry latches) and hold +0.113 ns at ff in
                       the flow. The cluster's sign-off failed only its
                       comparison with the record (2,988 excepted endpoints
                       against 2,488, from ``keep``'s logic behind
                       ``cluster_id``, and 12.27 against 12.70 mW), and the
                       top's only that comparison (wire length 2.695 against
                       2.597 m) and the cluster's verdict.
=========  ==========  ==========================================================

5. Result
=========

``make signoff THREADS=8 SIGNOFF_JOBS=6 SIGNOFF_RECORD=1`` on a clean clone
of b0a146e, in a shell with only ``PATH`` and ``HOME`` set, rebuilt both
levels and gave SIGNOFF PASS at both, and every project step passed,
the reset copy check and the netlist bench's 29 runs among them. The
figures went into ``runs/signoff.csv``. ``signoff run --release`` on the same layouts then gave SIGNOFF PASS at both levels (29 and 31 checks),
and CI on a clean clone of ed870ba passed its 24 steps in 1110 s.

::

  sign-off cgra_cluster      passed     360 s  SIGNOFF PASS cgra_cluster: 28 passed; ...
  sign-off inola_cgra        passed     827 s  SIGNOFF PASS inola_cgra: 30 passed; ...
  flat timing                passed      21 s  bus slack: passed
  reset copies               passed      19 s  reset copies: 1 passed, 0 failed, 0 open
  netlist bench              passed      24 s  netlist bench: 29 passed, 0 failed, 0 open
  signoff: signed off, SIGNOFF PASS at both levels, and every check passed

The table compares the figures with those of release 1.4 (823685f).

==========================================  ==================  ==================
Figure                                      Release 1.4         This run
==========================================  ==================  ==================
Cluster, setup at ss / hold at ff (ns)      +0.120 / +0.104     +0.160 / +0.093
Cluster clock slew (ps)                     109.6               129.3
Cluster synthesized cells                   19,654              19,801
Cluster power of the workload (mW)          12.70               12.27
Top, setup at ss, func / shift (ns)         0.000 / +1.142      0.000 / +2.639
Top, hold at ff (ns)                        +0.096              +0.091
Top power of the workload (mW, estimate)    123.7               122.4
Flat, func hold / shift setup (ns)          +0.098 / +0.030     +0.085 / +0.882
Cluster scan chains on ``clk`` (flops)      683 to 685          690 to 692
==========================================  ==================  ==================

The flat timing's report of port budgets (``build/flat/port_budgets.txt``)
finds one shift-mode group short: the flat slack through ``scan_out`` of
``u_cluster2`` is 0.33 ns below the cluster's own, at +1.48 ns. Both
levels pass their shift constraints and the flat timing passes. Not
checked here: the reset copy check on the routed netlists, and the
cluster's sign-off under the clock edges that the top delivers.
