.. ===========================================================================
.. 2026-12-23-bench-test-mode-pulse.rst : bench of test_mode pulses before a release
.. ===========================================================================

==============================================
Bench of test_mode pulses before a release
==============================================

1. Cause
========

The revision for power (architecture plan, section 10.3) clocks idle
register groups through gates of their own and drops their hold selects.
Its review found that such a gate with ``test_mode`` as test enable loads
its registers in every cycle while ``test_mode`` is high. The manager writes
the own-register words h0 to h15, ``test_mode`` is pulsed for one cycle
before the release, and every PE's shadow register takes the last word on
its cluster's configuration bus, so that all taps of a cluster are equal.
The gates therefore take ``scan_en``. The locked bench stays as released,
so the pulse is covered by a bench of its own of the same top,
``tb/inola_cgra_test_mode_tb.sv``, registered as an extra bench of the top's
sign-off.

2. Bench
========

The bench loads a 16-tap FIR with distinct taps (shifts 0 to 3) into the
context SRAMs by DMA: a configuration of own-register values (5) and one of
contexts (21), each ending its program. ``model/gen_test_mode_fir.py``
writes ``tests/test_mode/fir16.hex`` with the SRAM image, 160 samples and
the outputs of the direct convolution. A ring write to ``START`` loads the
own-register words, and a second one loads the taps, which are released at
once because no slot is active. ``scan_en`` stays low throughout.

``test_mode`` opens the context slot gates, whose gate is their only write
enable, so a slot may take any word while it is high. A pulse therefore
comes only while no slot is active and before any context of the run is
written, or while the FIR runs with no release to follow, since the
running context is held in a register of its own. Both resets are high
for many cycles at every pulse.

The table gives the four runs.

==========================  =================================================  ======================================
Run                         Pulse                                              Checked
==========================  =================================================  ======================================
``pulse=after``             one cycle, once the manager reports the own        160 outputs, four DMA reads held with
                            values pending and its program ended               ``dma_rsp_ready`` low, two samples
                                                                               held at ``stream_in``
``pulse=after,cycles=6``    as above, six cycles                               as above
``pulse=sweep``             one cycle, 24 to 90 cycles after the ``START``     32 outputs in each of 34 trials, a
                            packet left ``ring_in``, in steps of 2             core reset before each
``pulse=running``           one cycle after samples 20, 37, 61, 90 and 113     160 outputs
                            of a stream at one sample per cycle
==========================  =================================================  ======================================

Every run then checks the output count, that nothing follows the last
output, ``MGR_STATE`` (program ended, nothing pending), one release, the
sample counts of both stream ports, no bank wait, ``CLUSTER_STATE`` of every
cluster (parity 1, slot 0 active, four PEs enabled) and the SRAM image read
back by DMA. On the released RTL the own-register words reach the PEs 41
to 56 cycles after the ``START`` packet left ``ring_in`` (seen in a scratch
copy of the RTL with a print, not kept), so the sweep has pulses before,
during and after them.

3. Results
==========

On the released RTL (commit c967d2b) all four runs pass, also from all
ones and from random starts. They take 1.2 s of simulation together. The
``pulse=after`` run prints:

::

   pulse=after, test_mode high for 1 cycles, clk period 9.259 ns
   test_mode high for 1 cycles at cycle 330, 2 samples held at stream_in
   160 FIR outputs checked against the convolution
   2224 cycles
   BENCH PASS

The others end with these lines:

::

   34 trials with the pulse 24 to 90 cycles after the START write, 32 outputs each
   18231 cycles
   BENCH PASS

   test_mode high for 1 cycles after samples 20, 37, 61, 90 and 113
   160 FIR outputs checked against the convolution
   2200 cycles
   BENCH PASS

The bench was shown to fail in two ways.

- A scratch copy of the released RTL with the shadow register gated and
  ``test_mode`` as test enable failed ``pulse=after`` at its first output
  (``FIR output 0 is d602, the convolution gives 5060``) and ``pulse=sweep``
  from the trials whose pulse comes at 41 cycles or later. With the same
  gate tested by a constant 0 every run passed.
- ``scripts/sim_bad_test_enable.sh`` on a copy of the RTL of 497e51f, whose
  register gates take ``scan_en``, moved 25 gates in 13 files to
  ``test_mode``. All four runs passed on the RTL as it stands and all four
  failed on the copy:

::

   bad pulse=after: BENCH FAIL: 20 errors in pulse=after
       ERROR at cycle 341: DMA read of 12af gave 00000000, expected 22012072
   bad pulse=sweep: BENCH FAIL: 20 errors in pulse=sweep
       ERROR at cycle 3264: own values loaded: node 4 register 10 reads 0001, expected 0022 under mask 003f
   bad pulse=running: BENCH FAIL: 6 errors in pulse=running
       ERROR at cycle 2401: the FIR stopped after 24 samples
   PASS bad/test_enable: 4 of 4 runs fail with the register gates on test_mode

In the same ``pulse=after`` log every output after the DMA errors was wrong
in the way of the review's case, starting ``FIR output 0 is d602``. On the
released RTL the script stops at once: it finds no gate that takes
``scan_en``, so it has nothing to show.

4. Sign-off
===========

``signoff run signoff/inola_cgra.toml --only design,bench,coverage`` passed,
and so did ``--only design,mutants`` (``-j 4``). The ``bench`` check runs
only the bench of the design description, as before (16 items), and the
extra bench runs under ``coverage`` and ``mutants``, where all four runs
passed. The figures did not move:

==================  ===============  ===============
Figure              Before           With the bench
==================  ===============  ===============
Lines               99.77%           99.77%
Branches            99.76%           99.76%
Mutants, all        30 of 30         30 of 30
Mutants, control    19 of 20         19 of 20
==================  ===============  ===============

The two unreached lines of the manager and survivor 97 stay. The mutant
check took 411 s.

``signoff run ... --only gatesim`` runs only the design's bench on the
netlists (24 items, none of the extra bench). ``scripts/sim_netlist_bench.sh``
therefore now takes a run of an extra bench by its sign-off name and, with
no names, runs ``latency``, ``workload`` and every extra run. ``make
signoff`` calls it that way, and so does CI now. On the final netlists of
release 1.3 (the layouts of ee35c25) the four pulse runs passed in the
four-state simulator beside ``latency`` and ``workload``, 14 s for the six:

::

   bench/pulse=sweep: 4 s
   PASS bench/pulse=sweep: BENCH PASS on the netlist
   bench/pulse=running: 2 s
   PASS bench/pulse=running: BENCH PASS on the netlist
   netlist bench: 12 passed, 0 failed, 0 open

All four also passed in Verilator from a random start (seed 1), which takes
about 7 minutes to build the netlist bench.

5. Runs after the merge
=======================

- ``scripts/sim_bad_test_enable.sh`` on main's RTL after the merge
  (e438ca4, whose RTL is that of c577740, the RTL of release 1.4): it
  rewrote the register gates' test enable to ``test_mode`` and all four
  runs failed on the rewritten copy, the first on ``pulse=after``
  (``DMA read of 12ad gave 00000000, expected 22101332``), while all four
  passed on the RTL as it stands: ``PASS bad/test_enable: 4 of 4 runs fail
  with the register gates on test_mode``. It is now a CI step, beside the
  other checks on bad inputs.
- The pulse runs on the final netlists of the gated layouts: in the
  netlist bench of ``make signoff`` at 823685f, with the latency and workload
  runs (run record of the register gates, section 6).
- The accumulator is not reached: the FIR does not use it, and a pulse is
  never given under a ``MAC``. Its gate takes ``scan_en`` like the others;
  this is left open.
