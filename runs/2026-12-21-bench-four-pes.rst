.. ===========================================================================
.. 2026-12-21-bench-four-pes.rst : bench, coverage and mutants at four PEs
.. ===========================================================================

=============================================
Bench, coverage and mutants at four PEs
=============================================

1. Runs
=======

The model, its generated cases and the bench were sized to four PEs a
cluster, on the RTL of commit cabf4f6. The sustained workload is the
16-tap FIR on all 16 PEs, checked against a directly computed convolution.
All twelve runs print BENCH PASS, in 4.3 s of simulation together. The
table gives the figures that they print, from the cluster's sign-off run
at four PEs (``signoff run signoff/cgra_cluster.toml``), which runs the
top's bench with the cluster where it stands.

=================================  ========  =======
Figure                             Value     Bound
=================================  ========  =======
``macs_per_cycle``                 16.0      16
``macs_per_pe_cycle``              1.0       1.0
``bank_read_latency_cycles``       8         9
``release_latency_cycles``         2         3
``release_skew_cycles``            0         0
``neighbor_latency_cycles``        1         1
=================================  ========  =======

The latency run covers every neighbour pair of the 2 x 8 mesh, the band
link included, on four routes of 10 to 12 hops.

2. Coverage and mutants
=======================

The table gives coverage and the mutants caught at each level, first on
the bench as carried over from six PEs and then with the runs extended
(commits 4f45f7b to 122bfa1).

================  ==============  ===============  ==========  ==========
Level             Lines           Branches         All         Control
================  ==============  ===============  ==========  ==========
top, first        99.66%          99.29%           27 of 30    18 of 20
top, extended     99.77%          99.76%           30 of 30    19 of 20
cluster, first    100%            100%             23 of 30    17 of 20
cluster, final    100%            100%             27 of 30    19 of 20
================  ==============  ===============  ==========  ==========

The cluster's first draw missed the bar of 26 of 30. The runs were
extended in ``event_parity`` (one PE of each cluster), ``burst_backpressure``
(events north, south and A-ward, a LOAD that emits events),
``mac_backpressure`` (a running product kept in C) and ``store_load``
(stores in every PE of both paths, a round-robin race in cluster 1). The
only top line not reached is the ``default`` item of the manager's state
decoder.

3. Survivors
============

Each survivor was traced in the RTL. No test within the interface could
be written for them, and none was proved equivalent, so they stand as
survivors. The design was not changed for them.

====================================================  ==========================================================
Mutant                                                Why no test catches it
====================================================  ==========================================================
top 97, ``stage_valid`` of ``u_cluster3.pe[2]``       The PE stays enabled in reset and its stage directions are
never reset                                           cleared, so a stale valid drains at the first edge in reset
                                                      and pushes nothing. Only a reset that spans no clock edge
                                                      could show it, and such a pulse has no effect (interface,
                                                      section 3).
cluster 97, the port arbiter's ``response_valid``     The station that drives it is in the same reset and gives
never reset                                           0, so it clears at the first edge in reset.
cluster 6, entry 1 of buffer B in PE 0 written at     It writes only into an entry that is becoming empty. A push
every push                                            into a full buffer B never happens, since link ready and
                                                      preload both need room.
cluster 26, ``fwdset != 0`` stuck at 1 in PE 2's      With an empty forward set the forward permission register
``copy_on_fire``                                      is 1, except in the first cycle after reset, when no context
                                                      is active.
cluster 10, a context slot gate's test enable stuck   It acts only while ``test_mode`` is high, which is static in
at 0                                                  operation and held low by the bench.
====================================================  ==========================================================

Of the six-PE survivors, the top's unreset ``stage_valid`` and the port
arbiter's ``response_valid`` remain. The operand buffer's entry select is
survivor 6 above. The inverted context-slot clock gate was not drawn at
four PEs, and a gate's test enable takes its place.

4. Four-state reset
===================

The four-state reset benches pass on the RTL at both levels (41 control
outputs of the cluster and 14 of the top). The cluster bench was seen to
fail with ``event_valid_reg`` left unreset.
