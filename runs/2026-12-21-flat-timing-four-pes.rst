.. ===========================================================================
.. 2026-12-21-flat-timing-four-pes.rst : flat timing of both levels at four PEs
.. ===========================================================================

===========================================
Flat timing of both levels at four PEs
===========================================

1. Run
======

``scripts/flat_timing.sh all`` timed both levels flat on their final
netlists and extracted parasitics in the ``make signoff`` run of commit
d614389 (8 threads, from a clean checkout), with each cluster's
parasitics read under its instance. Setup is taken at ss_100C_1v60 and
hold at ff_n40C_1v95 as well as at ss. The table gives the worst slack of
each mode and corner, in ns.

======  =============  ==========  ==========
Mode    Corner         Setup       Hold
======  =============  ==========  ==========
func    ss_100C_1v60   0.000       +0.479
func    ff_n40C_1v95   +2.725      +0.123
shift   ss_100C_1v60   +0.840      +0.321
shift   ff_n40C_1v95   +6.189      +0.082
======  =============  ==========  ==========

No path has negative slack in either mode, and the bus slack table of the
bus plan was written from this run with no negative segment.

2. The functional 0.000 ns
==========================

The worst functional setup paths run from each scan stage flop at the
west end of the band to its re-entry lockup latch in the east margin,
across 3.58 mm of band and the scan lanes of ``u_cluster2`` and
``u_cluster3``:

.. code-block:: text

   Startpoint: scan_cross[2].u_stage.u_flop (rising edge-triggered flip-flop clocked by clk)
   Endpoint: scan_cross[2].u_lockup.u_latch (negative level-sensitive latch clocked by clk)
                      6.585    6.585   clock network delay (propagated)
                               10.937 ^ scan_cross[2].u_lockup.u_latch/D (sky130_fd_sc_hd__dlxtn_2)
                      4.630    4.630   clock clk (fall edge)
                               10.588 v scan_cross[2].u_lockup.u_latch/GATE_N
                      0.349   10.937   time borrowed from endpoint
                               0.000   slack (MET)

The latch opens at the falling edge, and its data arrives 0.35 ns after it
opens, so it borrows that time from the half cycle behind it, which ends
at the first scan flop of ``u_cluster3``. Borrowing is intended here: the
latch exists to take the band's delay into the low phase of the clock, and
the path behind it (latch to the cluster's first flop of the chain) has
the rest of the low phase. In shift mode, the only mode in which the path
carries data, the clock runs at 40 ns and the same path keeps +0.840 ns
or more in every corner. The other three chains' paths borrow less or
none (+0.084 to +0.222 ns).

3. Shift mode
=============

The worst shift path at ss is ``ring_rst_n`` into the ring node of
``u_cluster3`` under ``test_mode``, with +0.840 ns against the one-period
bound of the asynchronous resets, and ``rst_n`` reaches every cluster with
more through the repeated trunk from the middle of the band (run record
of the top's slew and reset). At six PEs this class had missed by
1.136 ns. The worst shift hold is ``scan_in`` into the first flop of
``u_cluster0``'s chains, +0.082 ns at ff.

4. Not checked
==============

Flat timing reads the SRAM through its typical-only view, so paths
through an SRAM are estimates. The run does not time paths inside a
cluster against the cluster's own budgets, which its own sign-off does.
