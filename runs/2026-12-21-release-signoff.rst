.. ===========================================================================
.. 2026-12-21-release-signoff.rst : make signoff at four PEs from nothing
.. ===========================================================================

===========================================
Sign-off of both levels at four PEs
===========================================

1. Run
======

``make signoff THREADS=8 SIGNOFF_JOBS=12 SIGNOFF_RECORD=1`` ran once from
a clean checkout of commit d614389. It rebuilt both levels from nothing to
GDS (the cluster in 111 s, its views in 53 s, the top in 362 s), extracted
both, signed off the cluster and then the top with their figures written
to ``runs/signoff.csv``, and ran the project's own checks. The top's final
DEF was byte for byte that of the last closure run, built from the same
scripts with 8 threads in another folder, and the cluster's that of a
build with 4 threads.

The table gives the summary that the run printed.

==========================  =======  ======  ===============================================
Step                        Result   Time    Last line
==========================  =======  ======  ===============================================
flow cgra_cluster           passed   111 s
abstract cgra_cluster       passed   53 s
flow inola_cgra             passed   362 s
extraction                  passed   22 s
sign-off cgra_cluster       passed   785 s   SIGNOFF PASS cgra_cluster: 26 passed
sign-off inola_cgra         passed   1641 s  SIGNOFF OPEN inola_cgra: 27 passed; open:
                                             antenna, electrical
flat timing                 passed   53 s    bus slack: passed
scan shift                  passed   4 s     scan shift: 2 passed, 0 failed
four-state reset            passed   2 s     four-state reset: 4 passed, 0 failed
netlist bench               passed   3 s     netlist bench: 8 passed, 0 failed
equivalence cgra_cluster    passed   16 s    equal to the RTL in 15 s
equivalence inola_cgra      passed   9 s     equal to the RTL in 8 s
floorplan cgra_cluster      passed   4 s     20 passed, 0 failed
floorplan inola_cgra        FAILED   7 s     23 passed, 1 failed
cluster utilization         passed   4 s     2 passed, 0 failed
==========================  =======  ======  ===============================================

2. The floorplan failure
========================

The top's floorplan check reads the placed layout, in which 128 supply
pins of the reset trunk repeaters, added after the last connection of the
supply pins, were on no net (``supply/pins``). The final layout connects
them, and sign-off's grid check passed. Commit b3d69e2 connects them before
the placed layout is written. Built again from that commit with 8 threads,
the top's final DEF is byte for byte the same as this run's, and the
floorplan check passes (24 of 24), so the sign-off figures of this run
stand for that commit.

3. Results
==========

The cluster passes every check. The top passes 27 checks and is open on
two, each listed in ``signoff/pending``:

- ``electrical``: 2 pins over the 0.5 ns slew limit at ss, a repair
  buffer's input on a long net of the band at 0.5055 ns and the address pin
  ``u_sram_context0.u_macro/addr0[4]`` at 0.5004 ns. None at tt or ff.
- ``antenna``: 2 met4 wires into SRAM data pins, ``u_sram_bank5`` din0[14]
  (ratio 1233 against 400) and ``u_sram_context1`` din0[26] (1695), which
  the flow's own antenna check passes.

The table gives the main figures of both runs.

=====================================  ==================  ==================
Figure                                 cgra_cluster        inola_cgra
=====================================  ==================  ==================
Setup slack at ss, func                +0.141 ns           0.000 ns (latches)
Setup slack at ss, shift               \-                  +1.322 ns
Hold slack at ff                       +0.124 ns           +0.124 ns
Clock skew, port skew                  \-                  0.465, 0.173 ns
Static IR drop, worst rail             0.013%              0.970%
Power of the workload at tt            20.3 mW             194.8 mW
Power in the clusters and SRAMs        \-                  171.3 mW
Cell area                              216,530 um2         249,548 um2
Die area                               0.335 mm2           5.723 mm2
Synthesized cells                      20,091              11,233
Mutants caught, all and control        27/30, 19/20        30/30, 19/20
Line and branch coverage               100%, 100%          99.8%, 99.8%
DRC, LVS                               pass                pass
=====================================  ==================  ==================

The top's figures rest on the cluster's timing views and on the SRAM's
typical-only view, and the power and IR figures of the top on the SRAM's
typical view as well, so they are estimates. The workload is the 16-tap
FIR at one sample per cycle. Sign-off's IR analysis of the top takes each
SRAM at the 6 mW of the statement of work. The 171.3 mW of the macro group
holds the four cluster copies at 81.3 mW, the ten SRAMs' Liberty power
from the typical view at about 30 mW and their allowance of 60 mW.

The row and the sentence above first gave the 171.3 mW as the power of
the ten SRAMs, about 17 mW each. Their wording was corrected after the
power breakdown of release 1.3 (run record of the power breakdown) showed
that the sign-off's macro group also holds the four clusters. The figures
of the run are unchanged.

4. Not run
==========

The release bars (``--release``) were not applied in this run. The top's
two open items would fail them by definition.
