.. ===========================================================================
.. design_review.rst : review findings and how each is covered
.. ===========================================================================

=====================
Design review record
=====================

1. Findings
===========

The first architecture plan was reviewed against the requirements in three
independent readings, which the Inola-CGRA design review record gives, and
the plan was revised. A second reading of the plan followed. Each finding
below is a failing case that was worked through the plan, with its severity,
the fix that the specification carries, and the testbench run or flow run
that must show the fix. The state column gives the last result of that run
on this commit's design.

.. list-table::
   :header-rows: 1
   :widths: 6 34 7 28 18 7

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covering test or run
     - State
   * - DR-01
     - A MAC that feeds only its own accumulator needs two firings for each
       FIR tap, so the PEs give half a MAC each per cycle.
     - high
     - Multiply-add B + ((A x C) >> s) with C the own register, and
       forwarding of the sample.
     - bench ``workload``: ``macs_per_cycle`` 16, ``macs_per_pe_cycle`` 1.0
     - pass: 16.0 and 1.0 on the RTL (cluster sign-off at four PEs)
   * - DR-02
     - Opcode, selects, output set, forwarding and an immediate need about
       48 bits against a 32-bit context word.
     - high
     - No immediate. Constants are loaded as own-register values.
     - bench ``workload``, configured only from the context SRAMs
     - pass
   * - DR-03
     - Read responses meet a full operand buffer while the PE is stalled by
       stream back-pressure, and words are lost.
     - high
     - Two-entry response buffer per PE, and a request only against a free
       entry (specification section 2.8).
     - bench ``burst_backpressure``
     - pass
   * - DR-04
     - Two band stations put the facing PEs of clusters 1 and 2 three
       cycles apart.
     - high
     - Band link is one registered segment each way, repeated in the band.
     - bench ``latency``: ``neighbor_latency_cycles``; flat slack of the
       band link
     - pass: 1 cycle on the RTL (cluster sign-off at four PEs)
   * - DR-05
     - A MAC fires twice with one free output entry and the second product
       is lost.
     - medium
     - Stage 1 holds while stage 2 cannot write (specification section 2.2).
     - bench ``mac_backpressure``
     - pass
   * - DR-06
     - Ring reset during a core register load gives a value nobody wrote.
       Core reset alone leaves a ring write that lands after the reset.
     - high
     - Cross-synchronized reset copies, held data without reset, refusal
       and abandonment while the core is in reset (interface section 5.3).
     - bench ``ring_reset`` and ``core_reset``
     - pass
   * - DR-07
     - A core reset just before an SRAM samples a DMA write changes its
       pins in the setup window.
     - medium
     - SRAM chip select and write enable from flops with a synchronous
       reset, address and data from flops without reset.
     - bench ``core_reset``: reset in a DMA write burst, then unload
     - pass
   * - DR-08
     - Configurations k and k+1 name the same event line, the event comes
       again before the release acts, and k+1 is skipped.
     - medium
     - Release parity carried with events (specification section 4.3).
     - bench ``event_parity``
     - pass
   * - DR-09
     - Clusters of 0.391 mm2 at 60% leave no room for scan, taps and
       repair.
     - high
     - Clusters of 0.423 mm2 and a bottom-up area budget.
     - cluster placement: placed cell area with scan, in the runs table
     - outline derived again: 60.0% with scan in a 452 x 1085 um cluster
   * - DR-10
     - A 5 um margin cannot carry the north-west pin group.
     - high
     - 20 um margins at both short edges.
     - floorplan check in CI; top global route without overflow at the
       corners
     - floorplan check passes; the routed top has no router marker
   * - DR-11
     - About 500 long wires cross the band, near its met3 and met5 track
       count.
     - medium
     - Band track budget by layer, one 20-bit response bus per port.
     - top trial global route, congestion map in runs/
     - trial route 2,842 tracks over; the final route's global route 573
       tracks over, which the detailed route cleared with no router marker
   * - DR-12
     - SRAM control pins sit on the west edge and the 20 um gaps are a
       third of what the kit has routed.
     - medium
     - Soft blockages in the gaps, bank input registers at their mouths.
     - top global and detailed route without overflow or DRC in the gaps
     - routed top: no router marker and no antenna violation
   * - DR-13
     - Operands pair by arrival, so a chain of multiply-adds with a
       forwarded sample gives (h0 + h1) x[n], a gain and not a
       convolution, and the token model agrees with it.
     - high
     - A context can preload one zero packet into buffer B at its release,
       which delays each partial sum by one sample (specification
       section 2.9).
     - bench ``fir2`` against a directly computed convolution; bench
       ``workload``
     - pass
   * - DR-14
     - Samples forwarded on arrival advance one PE per cycle while partial
       sums advance one PE every two cycles, so samples wait longer at
       every tap and two-entry buffers limit the FIR to about 0.4 samples
       per cycle. The deeper buffers proposed for counter-flowing streams
       do not hold over 24 taps, because the wait grows by four cycles a
       tap.
     - high
     - Forwarding on fire, which re-times the sample at each tap, buffer A
       of six entries, and a stream row chosen by the configuration, so
       that the taps form a snake with samples and sums flowing the
       same way (specification sections 2.6 and 4.6).
     - bench ``workload``: one sample per cycle
     - pass: one sample per cycle
   * - DR-15
     - Own-register values for the next filter overwrite the running
       filter's coefficients, and waiting for the release runs new
       contexts with old coefficients.
     - medium
     - Own-register values go to a shadow register and are copied at the
       next release (specification sections 2.9 and 4.3).
     - bench ``reconfig``
     - pass
   * - DR-16
     - A store has no completion, so a dependent load in another cluster
       can be granted first and read old data.
     - high
     - Every request has a response in issue order. A store's result is
       sent only after the bank has written (specification section 2.8).
     - bench ``store_load`` under contention
     - pass
   * - DR-17
     - An asynchronous core reset clears the crossbar while the SRAM's
       chip select flop still captures a write, so the SRAM writes a
       mixture of two addresses.
     - medium
     - The core reset asserts synchronously. SRAM chip select and write
       enable are forced inactive one edge before the logic that feeds
       the SRAM pins is reset (specification section 4.7).
     - bench ``core_reset``; static timing covers the synchronous
       assertion
     - pass

2. Findings on the revision to four PEs
=======================================

The revision to four PEs a cluster (specification sections 5.1 and 7.1)
was read against the statement of work and the design as built by one
independent reading, which recomputed the outline and worked the cases
below. The outline arithmetic, the 16-tap FIR on the 2 x 8 mesh, the band
link of one cycle, the 8-cycle bank read and the band's track budget held.

.. list-table::
   :header-rows: 1
   :widths: 6 34 7 28 18 7

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covering test or run
     - State
   * - DR-18
     - With the scan connections as plain RTL wires, a ``clk`` chain runs
       from the lockup latch of ``u_cluster1`` across 3.58 mm of band and
       two lanes into ``u_cluster3``, about 5.5 ns, against the 0.62 ns
       that the cluster's scan port budgets leave the top.
     - high
     - A scan stage flop at the west end of the band and a re-entry
       lockup latch in the east margin for each ``clk`` chain, in the
       top's RTL behind wrappers (specification section 6).
     - top sign-off in both modes and flat timing in shift; scan shift
       simulation through every chain
     - flat shift setup +0.938 ns at ss, the stage flop to latch paths
       +2.79 ns at ff in func (run record of the flat timing at four PEs);
       every chain shifted through its length (run record of the outline
       at four PEs)
   * - DR-19
     - The top's own flops on both clocks need chains of their own, so
       with eight cluster chains the array needs ten scan ports against
       at most eight, and the north-west pin row outgrows the 20 um
       margin.
     - medium
     - Six chains in each cluster (five on ``clk``, one on
       ``ring_clk``), chains 6 and 7 for the top's own flops.
     - floorplan and pin check in CI; scan shift simulation through every
       chain
     - pass: 40 pins from x 1.00 to 19.01 um, eight chains shifted (run
       record of the outline at four PEs)
   * - DR-20
     - The estimated cluster of 1197 um at y = 4.76 um ends 2.24 um above
       a top core of 440 rows.
     - low
     - A cluster of N - 1 rows of height for a top core of N rows
       (specification section 5.1).
     - outline record at four PEs; floorplan check
     - pass: a cluster of 1188.64 um in a top core of 438 rows

3. Findings on the revision for power
=====================================

The revision for power (specification sections 4.8 and 6, the gates of
release 1.4) was read against the statement of work, the plan and the
released RTL by one independent reading, which recomputed the power
breakdown of release 1.3 and traced the SRAM clock gate through a read, a
write, back-to-back accesses, a reset in mid-access, the first access
after reset and scan shift. The breakdown, the saving at the SRAM clocks,
the reachability of both power goals and the enable timing of the link
segment gates held. Its three findings follow under this record's own
numbering.

.. list-table::
   :header-rows: 1
   :widths: 6 34 7 28 18 7

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covering test or run
     - State
   * - DR-21
     - A register gate with ``test_mode`` as test enable and no hold select
       loads its register in every cycle while ``test_mode`` is high: a
       pulse of ``test_mode`` between the own register words h0 to h15 and
       their release gives every PE's shadow register the last word on its
       cluster's configuration bus, so all 16 taps equal it. The same holds
       for the context word, the accumulator and the DMA's held response,
       and with ``test_mode`` open in capture a fault in the enable logic
       cannot be seen by scan.
     - high
     - The register gates for power take ``scan_en`` as test enable; the
       released gates and the SRAM clock gates keep ``test_mode``
       (specification section 6, which says what each opens, and the
       interface document on a pulse of ``test_mode``).
     - bench ``inola_cgra_test_mode_tb`` (four runs that pulse
       ``test_mode`` between the own register words and their release, or
       while the FIR runs, and check every FIR output against the
       convolution) on the RTL in the coverage and mutant runs and on the
       final netlists in the netlist bench; the same bench on RTL whose
       register gates take ``test_mode`` (``sim_bad_test_enable.sh``, in
       CI); the locked ``reconfig`` run; the scan shift simulation through
       every chain
     - pass: the four pulse runs on the RTL (coverage and mutant runs)
       and on the final netlists (netlist bench of ``make signoff`` at
       823685f); all four fail on the rewritten RTL (run record of the
       test_mode pulse bench); ``reconfig`` and the scan shift pass on the
       same layouts. The pulse runs do not reach the accumulator's gate.
   * - DR-22
     - The plan said that the bank output register loads only after a
       read. It loaded in every cycle and was read only with its valid
       bit, in the banks and the context ports alike.
     - low
     - Wording corrected. Since release 1.4 the output register of each
       bank and context port loads only after an access, through a gate
       opened by the access stage's valid bit; it is still read only with
       its valid bit, and the SRAM's held ``dout0`` is never used.
     - locked ``memory`` and ``latency`` runs on the final netlists
     - pass: ``memory`` and ``latency`` on the final netlists in the
       gate-level runs of both sign-offs at 823685f; bank read latency 8
       cycles
   * - DR-23
     - Every PE register already runs on the PE's gated clock, so a group
       gate inside a PE would be a second gate in series, adding its delay
       to that sub-tree.
     - low
     - The group gates take the ungated clock; each enable implies the PE
       gate's enable, or the group keeps its hold select (specification
       section 6).
     - cluster sign-off: its clock gating checks, and clock slew at ss and
       tt
     - pass: cluster sign-off at 823685f, clocks and its gating checks,
       clock slew 109.6 ps at its worst corner (limit 150 ps); the gates'
       enables keep +0.536 ns or more at ss

4. Findings on the keep ECO
===========================

The plan for context bit 27, ``keep`` (architecture plan, section 11), was
read against the statement of work and the released design; four findings
of that reading follow under this record's own numbering (DR-24 to
DR-27). DR-28 was found by the keep bench while the ECO was made.

.. list-table::
   :header-rows: 1
   :widths: 6 34 7 28 18 7

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covering test or run
     - State
   * - DR-24
     - A MAC leaves 100 in the accumulator, a NOP context with ``keep``
       1 follows, then a MAC context with ``keep`` 1. A rule that gave
       ``keep`` meaning for MAC contexts only would clear at the NOP and
       give A x B, where an enable term that ignores the operation holds
       100 and gives 100 + A x B: model and RTL would disagree.
     - medium
     - One rule: ``keep`` holds the accumulator at any release, whatever
       the new context's operation (specification, section 2.9).
     - keep bench run ``between`` on the patched RTL and on the ECO'd
       final netlists, compared with the patched model
     - pass: ``between`` in the ECO'd top's sign-off bench and in the
       netlist bench with ``--eco``
   * - DR-25
     - CI with bench, coverage and mutants of both the frozen and the
       patched RTL, then the ECO and its netlist checks, would run past 30
       minutes.
     - medium
     - In CI, bench, coverage and mutants run on the patched RTL only;
       the frozen configurations' function checks stay in ``make
       signoff``.
     - CI on a clean clone of the release commit
     - pass: CI on a clean clone of 708247f, 29 steps in 921 s
   * - DR-26
     - Antenna repair on the rerouted nets and buffering of the restored
       bit add cells that no netlist reading can predict, so an exact
       target on all cells added would be missed by one diode.
     - low
     - Logic cells added are predicted exactly; repair cells (buffers,
       hold cells, diodes) are reported apart within a bound given
       before the ECO ran (run record of the prediction).
     - the ECO'd cluster's sign-off, ``frozen`` figures, against the
       prediction
     - pass: 65 logic cells as predicted, 4 input and fanout repeaters
       as predicted, 4 repair buffers and no hold cell or diode within
       the bound (run record of the keep ECO)
   * - DR-27
     - The locked bench has the most runs that a design bench may have,
       so the keep bench is an extra bench, which ``--release`` leaves
       out and the gate-level check does not run: a patched RTL with
       ``keep`` stuck at 0 would pass every release bar.
     - low
     - The keep bench also runs on the ECO'd final netlists through the
       project's netlist bench script in ``make signoff`` and CI, and
       CI shows it failing on the frozen RTL; the release note says that
       the release bars do not run it.
     - ``scripts/sim_netlist_bench.sh --eco`` and
       ``scripts/sim_bad_keep.sh``
     - pass: 11 keep runs on the ECO'd netlists; on the frozen RTL 9 of
       the 11 keep runs fail, the two with ``keep`` 0 pass
   * - DR-28
     - A release while ``test_mode`` is high meets the ``test_mode``
       load of every slot, the slot being activated among them. The
       specification first read that load as a write into the slot in
       the release cycle, so that ``keep`` would come from the loaded
       word; the RTL, as release 1.4 for every field, takes the slot's
       word from before the edge, and the bench's ``bypass`` run failed.
       The patched model also wrote a word under ``test_mode`` into its
       own PE's slots only, and released a configuration too early when
       a release and a configuration's last word left its manager in one
       cycle.
     - low
     - The specification follows the plan (section 11.1): the new
       context comes from the slot's word before the edge, or from a
       configuration word addressed to that slot in the release cycle,
       for every field (section 2.9). The model was corrected on all
       three counts; the ``bypass`` run keeps its stimulus and its
       expected results now follow the specification.
     - keep bench runs ``bypass`` and ``held_release``
     - pass on the patched RTL and the ECO'd netlists; ``bypass`` fails
       on the frozen RTL in its second round, and on a model that reads
       the loaded word in both rounds
