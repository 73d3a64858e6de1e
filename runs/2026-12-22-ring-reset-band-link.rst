.. ===========================================================================
.. 2026-12-22-ring-reset-band-link.rst : ring reset trunks, band link receivers
.. ===========================================================================

==============================================================
Ring reset trunks and receivers at the band link's inputs
==============================================================

1. Failing items
================

The sign-off of both levels at 58413bc (run 29 of the table of runs, run
record of the SRAM antennas, slew and bus layers) left two items open:

- ``antenna`` at the top: the band link's last segment into
  ``u_cluster1/b1_in_data[12]`` (net ``_00514_``), 81.8 um of met4 from the
  repeater in the gap to the partition's met3 pin, side area ratio 535
  against 400. The flow's own check of the final layout listed the same
  net.
- Flat timing in the shift mode at ss, -0.106 ns: recovery from
  ``ring_rst_n`` through the test-mode bypass ``u_reset.u_ring_bypass``
  into the ring node resets of ``u_cluster3``, against the 9.259 ns bound.

2. Diagnosis
============

Antenna. The net is of the class of the SRAM inputs of the earlier
record: sign-off counts no diffusion for a macro's pin across a met4 wire
that reaches the pin through a lower layer. The SRAM inputs and the lane
inputs of the band link clusters had a buffer beside the pin; the band
link's inputs had none, since their nets keep the band link's repeater plan
and are held from the placement's guards.

Ring reset. The path was read from the flat timing report of the layouts
rebuilt from 58413bc on this machine (the same failing path and figure as
the recorded run). ``ring_rst_n`` enters at the north-west corner
(x 10.6 um, y 1196.3 um). The placer had put the ring reset's multiplexer in
the band at x 1737 um, and the repairs took the port's net down the west
margin, over both west clusters and along the band there through 17
buffers, among them buf_2, buf_6 and clkbuf_1 cells of the load and slew
repairs, to reach the multiplexer at 4.28 ns. From the multiplexer, 22
more repair buffers and inverters reached ``u_cluster3``'s pin at the east
edge at 8.53 ns, and the cluster's own input buffers took 1.06 ns more.
The core reset's trunks (``plan_reset_trunks``) reach every cluster from
the middle of the band with buf_16 repeaters at the met4 reach; the ring
reset had no such plan, and nothing held its nets from the repairs.

3. Fixes
========

- The ring reset's synchronizer, third stage and test multiplexer stand in
  a 60 um square at the west end of the band during global placement,
  nearest the port, the ring's port stages in the west margin and the west
  clusters.
- ``plan_port_trunk``: a trunk of buf_16 repeaters from the port's buffer
  down the west margin to the multiplexer's height and east over the west
  clusters to the multiplexer's bypass input, with no repeater over a
  cluster and each stage within the met4 reach of 710 um. It has one
  repeater, with stages of 573 and 626 um.
- ``ring_rst_n`` joins the reset pins that ``plan_reset_trunks`` reaches
  with a trunk of their own from the multiplexer (12 trunks, 48 repeaters).
  Trunk cells and nets are held from the repairs and bounded to met4-met5.
- ``guard_band_link_inputs``: a buf_4 beside each band link input of
  ``u_cluster1`` and ``u_cluster2`` (84 pins), behind the repeater in the
  gap. The band link's segments had 1.0 ns of setup slack or more in the
  flat timing of 58413bc.

4. Run
======

One whole top flow from the floorplan to GDS (8 threads) on the working
tree of fca6eb5, then the quick sign-off ``--only
slack,electrical,antenna`` and ``scripts/flat_timing.sh all``. At the end
of the tree's stage, on placement parasitics in the shift mode, the ring
reset reached the clusters' ``ring_rst_n`` pins at 3.03 ns (``u_cluster0``)
to 4.73 ns (``u_cluster3``), against 8.53 ns for ``u_cluster3`` in the
final layout of 58413bc.

==========================================  ===============  ================
Figure of the top                           58413bc          fca6eb5
==========================================  ===============  ================
Antenna nets, sign-off                      1                0
Antenna nets, the flow's final check        1                0
Slack, sign-off (quick run)                 pass             pass
Electrical, sign-off (quick run)            pass             pass
Pins over 0.45 ns at ss, flow's extraction  0                3
Flat timing, func, setup ss / hold ff       0.000 / +0.105   0.000 / +0.034
Flat timing, shift, setup ss / hold ff      -0.106 / +0.097  +1.161 / +0.034
==========================================  ===============  ================

The 3 pins over the flow's aim of 0.45 ns lie under the 0.5 ns limit in
sign-off's electrical check, which passed every item. Flat hold at ff fell
from about +0.10 to +0.034 ns in both modes; it stays positive, and the
path was not read before the rebuild in section 5 cleared the folder.

5. Result
=========

``make signoff THREADS=8 SIGNOFF_JOBS=6 SIGNOFF_RECORD=1`` at commit
33d9b1e rebuilt both levels (this machine's build folder, emptied by the
target itself). ``cgra_cluster`` gives SIGNOFF PASS, 27 checks passed, as
before (setup +0.141 ns, hold +0.124 ns). ``inola_cgra`` gives SIGNOFF
FAIL, 29 checks passed, failed on ``clocks`` alone: 4 of 3192 clock pins
over the clock slew limit of 150 ps at tt_025C_1v80, worst 169.4 ps at
``u_bank3.u_input.sram_csb$_SDFF_PP1_/CLK``, in both modes. Antenna,
slack, electrical, DRC, LVS, IR drop, equivalence, bench and goals pass.
Every project step of the target passed: flat timing (figures of
section 4, the same layouts), scan shift, four-state reset, netlist
bench, equivalence of both levels, floorplan targets and utilization.
Top figures: setup 0.000 ns (latches), hold +0.110 ns, power 194.1 mW
(estimate), cell area 0.2562 mm2, wire 2.819 m. CI on a clean clone of
33d9b1e passed 18 of 18 steps in 1381 s.

The clock slew miss is new in this layout; the check passed at 58413bc,
and the changes of section 3 are the only ones since. Its tree net was not
read in this session, and the flow reads no clock slew at tt. It
stands in ``signoff/pending``. Not yet done: the cause was not traced to a
tree net; the next step is to read the four pins' nets, and to repair the
clock slew at the tree's stage against the 150 ps limit at every corner.
