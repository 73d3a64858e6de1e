.. ===========================================================================
.. 2026-12-23-bench-test-mode.rst : bench phase under test_mode, mutants
.. ===========================================================================

==============================================
Bench phase under test mode
==============================================

1. Cause
========

The bench held ``test_mode`` low in all twelve runs. The cluster's mutant
survivor 10, the clock gate of context slot 7 of PE 1 with its test enable
stuck at 0, was left for that reason (run record of the bench at four PEs,
section 3), and nothing at the ports showed what ``test_mode`` does. The
specification gives it two effects:

- Both resets bypass their synchronizers and act at once (interface,
  section 3, Reset; specification, section 4.7, Resets).
- Every clock gate is open, the context slots' among them, so a context
  written under ``test_mode`` lands in every slot of the PE (specification,
  section 2.9, Release, and section 6, Clocks, scan and power).

2. Phase
========

The ``reconfig`` run now ends with a phase under ``test_mode`` (commit
1d74996), and the bench keeps its twelve runs. ``scan_en`` stays low
throughout, as in a tester's capture cycles. The table gives each step,
with ``test_mode`` high unless stated.

====  ==========================================  ============================================
Step  Stimulus                                    Checked at the ports
====  ==========================================  ============================================
1     ``rst_n`` low for a ring read, then high;   ``dma_req_ready`` high before the reset;
      a DMA write offered from the cycle in       ``stream_in_ready``, ``stream_out_valid``,
      which ``rst_n`` rises                       ``dma_req_ready`` and ``dma_rsp_valid`` low
                                                  from the first edge; ``STATUS`` bit 0 of
                                                  node 0 set; the write taken within two
                                                  cycles and read back
2     a read of node 6 ``ID`` cut by              ``ring_out_valid`` low from the next
      ``ring_rst_n`` as its first byte leaves     ``ring_clk`` edge; the second read back after
      ``ring_out``; a read driven in the          9 cycles with ``ID`` 0x0C06
      ``ring_clk`` cycle of the release
3     ``test_mode`` low: a route in slot 0        20 samples through it, as sent
4     ``test_mode`` low: the slot probe in slot   manager state: six slots loaded and waiting
      1, six routes loaded into slots 2 to 7
5     the probe loaded into slot 0                manager state: seven slots waiting
6     ``test_mode`` low: seven samples, each of   releases and ``CLUSTER_STATE`` as the model
      which releases the next slot (2 to 7,       gives them; 64 bank words, every half-word
      then 0)                                     that a PE stores to in each slot
7     16 times: ``test_mode`` low, a LOAD route   no stream output after the pulse; the
      started and one sample sent; ``test_mode``  route then gives the loaded half-word;
      high and ``rst_n`` low for a quarter of a   ``RELEASES`` of the manager 1
      low phase of ``clk``, 0 to 15 cycles after
      the sample entered
====  ==========================================  ============================================

The slot probe is one context word for all 16 PEs: a ``STORE`` of B at the
address in C, with B from the A-ward link, ``preload`` and ``raise`` set
and an empty output set. At each release every PE stores its preload zero
once, at an address that an own-register configuration loaded for that
slot, and raises the cluster event. PE 0 of cluster 0 also stores each
stream sample and raises again, and two events release the next slot. The
six routes of steps 4 to 6 never store. With ``test_mode`` low in step 6,
a slot still holding its route leaves the marker that the DMA wrote
before, so every PE of every cluster shows, slot by slot, that the probe
written into slot 0 under ``test_mode`` replaced what slots 2 to 7 held.
The specification gives no rule for the word a slot takes when the PEs
are written different words under ``test_mode``, so the phase writes the
same word into every PE and writes no own-register value then. The model
refuses both, and a test-mode write that would change the active slot.

In step 1 the DMA write was taken at the second edge after ``rst_n`` rose,
against the fifth with ``test_mode`` low. In step 7 a pulse that spans no
rising edge has no effect with ``test_mode`` low (interface, section 3),
so the sample would leave the array. The SRAM chip selects, which the
core reset clears at an edge, see no such pulse, and no SRAM write is in
flight at any of them. ``test_mode`` stays high for 20 cycles after each
pulse, so that the ring domain's copy of the core reset has passed its
synchronizer before it falls.

Each check was seen to fail with the DUT's ``test_mode`` pin tied low
(steps 1, 2, 6 and 7), in runs of the bench not kept.

3. Mutants
==========

Both levels ran ``signoff run ... --only lock,design,bench,coverage,mutants``
(``-j 6``) on the bench of 8ca7e5a and on that of 1d74996. The RTL and the
draw are the same. The table gives every survivor of the first run.

==========  ====================================================  =========  ==================
Mutant      Where                                                 Before     After
==========  ====================================================  =========  ==================
top 97      ``u_cluster3.pe[2]``, ``stage_valid`` never reset     survived   survived
            (``cgra_pe.v:419``)
cluster 6   PE 0, buffer B entry 1 takes the link data at every   survived   survived
            pop (``cgra_operand_fifo.v:63``)
cluster 10  PE 1, slot 7 clock gate, test enable stuck at 0       survived   caught, ``reconfig``
            (``cgra_clock_gate.v:12``)
cluster 26  PE 2, ``fwdset != 0`` stuck at 1 in ``copy_on_fire``  survived   survived
            (``cgra_pe.v:359``)
cluster 97  port arbiter, ``response_valid`` never reset          survived   caught, ``reconfig``
            (``cgra_port_arbiter.v:129``)
==========  ====================================================  =========  ==================

Mutant 10 left the markers of PE 1 in every cluster at slot 7 (DMA reads
of 0x03BE and 0x0BBE). Mutant 97 kept a response valid through the pulse
at one phase of step 7, and its packet reached ``stream_out`` after the
next release. The table gives the totals against the bars.

=======  =======  ======  =====  ===
Level    Draw     Before  After  Bar
=======  =======  ======  =====  ===
top      all      30/30   30/30  26
top      control  19/20   19/20  14
cluster  all      27/30   28/30  26
cluster  control  19/20   20/20  14
=======  =======  ======  =====  ===

At each level one control mutant was proved equivalent, and at the top one
mutant was set aside by rule and redrawn, in both runs. The cluster's
report after the change ends:

::

   PASS  mutants      2 of 2 items passed, 126 s
           note: survivor 6 (all): rtl/cgra_operand_fifo.v:63: ...
           note: survivor 26 (all): rtl/cgra_pe.v:359: ...

Coverage did not move: 99.77% of lines and 99.76% of branches at the top,
and 100% of both in the cluster.

4. Survivors left
=================

Each survivor was traced again with every output counted in every cycle,
valid or not, and with the test-mode pulse of step 7 in reach.

- Top 97. A pulse between two edges under ``test_mode`` now leaves
  ``stage_valid`` set, but it clears the stage's directions and its data,
  C and accumulator flags, and ``PE_ENABLE`` returns to 1, so the stale
  valid drains at the next edge with nothing written. A held reset drains
  it at its first edge. No output changes in any cycle.
- Cluster 6. Entry 1 takes wrong data only when it is about to be empty,
  so the wrong value reaches the head of buffer B only when B is empty. A
  PE uses that head only when B holds a packet, apart from the data of a
  ``LOAD`` request, which the bank drops. ``test_mode`` does not change
  this.
- Cluster 26. With an empty forward set the forward permission register
  is loaded with 1 at every edge of the PE's clock, at a release too, so
  the mutant's extra term never holds a firing. The register is 0 only
  before the first edge after a reset, when no context is active, also
  after a pulse under ``test_mode``.

5. Figures and what was not run
===============================

The figures are unchanged: 16.0 MAC per cycle, 1.0 per PE, bank read
latency 8, release latency 2, release skew 0, neighbor latency 1, and
``bench_cycles`` 1744 from the workload. ``reconfig`` takes 14,283 cycles
against 1,516, and the twelve runs about 5.6 s of simulation against
4.3 s.

``signoff run ... --only gatesim`` passed 24 of 24 items at each level,
every run on the synthesized and the final netlist from three random
starts and from all ones, ``reconfig`` included. ``scripts/sim_netlist_bench.sh``
passed on the final netlists with its runs (``latency``, ``workload``) in
the four-state simulator, and with ``reconfig`` added in the four-state
simulator and in Verilator from random starts, ``scan_en`` held at 0.
``signoff run signoff/inola_cgra.toml --only lock,design,bench`` passed.

Not run: ``make signoff``, the flow (no RTL, constraint or layout
changed), the scan shift and four-state reset scripts and CI. The phase
does not shift scan chains, disable a PE under ``test_mode``, or write an
own-register value or different context words under ``test_mode``.
