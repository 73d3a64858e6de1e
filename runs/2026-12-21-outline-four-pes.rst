.. ===========================================================================
.. 2026-12-21-outline-four-pes.rst : outline and scan at four PEs
.. ===========================================================================

=========================================
Outline and scan chains at four PEs
=========================================

The cluster was cut from six PEs to four, and its scan chains became
hierarchical: the RTL now wires chains 0 to 5 through the four clusters,
with a stage flop at the west end of the band and a re-entry lockup latch
in the east margin on each ``clk`` chain, and the top's own flops form
chains 6 and 7 between ports of their own. The outline was derived again
from the new cluster's measured area, and both levels were run on it, the
cluster through routing and its abstract, the top through placement and
its trial global route, on the flow of commit cc9003f with 6 threads.
Figures of the top rest on the cluster's abstract and on the SRAM's typical
view, so they are estimates.

1. Derivation
=============

The rule is that of the runs record of the outline derived from the
measured cluster area (section 1), with the row count chosen as below. A row is 2.72 um and a site 0.46 um. A top
core of N rows holds each cluster at y = 4.76 um with a core of N - 3 rows,
so the cluster is (N - 1) x 2.72 um high, 0.68 um below the top core's
upper edge, and the die 2.72 (N + 2) um. The cluster core keeps margins of
2.72 um south and north and 1.38 um west and east, and for each N it takes
the narrowest whole number of sites that holds the cells with scan at 60%.
The die is 4 Wc + 3655.5 um wide. Of the row counts whose die stays under
6 mm2, N is the one whose die comes nearest 4 : 1.

``scripts/derive_outline.tcl`` implements the rule. It reads the cell area
with scan from the cluster's floorplan stage, after every flop is swapped
for its scan twin (``build/cgra_cluster/reports/2_floorplan_cells.txt``,
cells without taps), and prints the figures, the settings of both levels
and the top's met5 feed points. Synthesis plus the swap's growth gives the
same 0.1976 mm2 (``scripts/cluster_utilization.sh``).

The script gave the row counts around the chosen one as follows.

====  =========  =====  =============  ============  ============  ========  =======  ========
N     Core rows  Sites  Cluster w um   Cluster h um  Die w um      Die mm2   Aspect   Band um
====  =========  =====  =============  ============  ============  ========  =======  ========
436   433        608    282.44         1183.20       4785.26       5.7010    4.017    352.84
437   434        607    281.98         1185.92       4783.42       5.7118    4.006    355.56
438   435        606    281.52         1188.64       4781.58       5.7226    3.995    358.28
439   436        604    280.60         1191.36       4777.90       5.7312    3.983    361.00
====  =========  =====  =============  ============  ============  ========  =======  ========

N = 438 comes nearest 4 : 1, at 0.005 below it against 0.006 above for
N = 437. The cluster's 197,606 um2 of cells with scan fill 59.9% of its
329,829 um2 core.

2. Positions
============

The table gives the new x positions in um. Margins and channels stay 20 um
and the gaps 20, 40, 40 and 20 um, so column 3 stays centred on the die
(x = 2390.79) and the DMA pins must lie within 1990.79 to 2790.79 um.

=====================  =========  =========
Region                 x from     x to
=====================  =========  =========
west margin            0          20.00
``u_cluster0``         20.00      301.52
channel                301.52     321.52
``u_cluster1``         321.52     603.04
gap                    603.04     623.04
column 1               623.04     1306.14
column 2               1326.14    2009.24
column 3               2049.24    2732.34
column 4               2772.34    3455.44
column 5               3475.44    4158.54
gap                    4158.54    4178.54
``u_cluster2``         4178.54    4460.06
channel                4460.06    4480.06
``u_cluster3``         4480.06    4761.58
east margin            4761.58    4781.58
=====================  =========  =========

In y the south SRAMs span 2.72 to 419.26 um, the band 419.26 to
777.54 um and the north SRAMs 777.54 to 1194.08 um. The clusters span 4.76
to 1193.40 um. The top's met5 straps end on the short edges at 44 power and
43 ground points, from y = 16.32 to 1185.92 um, as the floorplan's DEF
shows, and the sign-off configuration feeds the grid there.

The cluster's pin groups are now centred by ``pins.tcl``: the row links on
their PE rows, a quarter of the height from each end, and the middle group
on the band, whose centre lies 0.68 um below the cluster's. Its 238 rows
step by two met3 tracks and span 432.48 to 754.80 um in the cluster, inside
the band's 414.50 to 772.78 um. The north-west pin row of 40 pins runs from
x 1.00 to 19.01 um edge to edge, within the 20 um margin.

3. Scan
=======

The cluster stitches chains 0 to 4 on ``clk`` and chain 5 on ``ring_clk``,
each ending on a lockup latch. At the top the stage flops and re-entry
latches keep their cells and are found by what they drive (the scan lane of
``u_cluster2`` and the scan input of ``u_cluster3``). Timing-driven global
placement had buffered their wires for the places it gave them, and in the
first run the wire from ``u_cluster1/scan_out[3]`` to its stage flop kept
13 buffers of 3.3 ns after the flop was moved to the band's west end, which
missed by 0.210 ns at the trial global route. The wires of the stage flops
and latches are now joined straight to the cluster pins before the repairs,
and the path passes. Chains 6 and 7 run east through the south half of the
top's flops and back through the north half, and end on their ports.

The table gives the length of each chain as the flow reported it and the
scan shift simulation shifted it, both clocks together and each alone.

=====  ==========  ================  ================  ==========================
Chain  Clock       Cluster (flops)   Top (cycles)      Top chain holds
=====  ==========  ================  ================  ==========================
0      clk         680               2721              4 clusters, 1 stage flop
1      clk         681               2725              4 clusters, 1 stage flop
2      clk         680               2721              4 clusters, 1 stage flop
3      clk         681               2725              4 clusters, 1 stage flop
4      clk         682               2729              4 clusters, 1 stage flop
5      ring_clk    45                180               4 clusters
6      clk         \-                3037              the top's own flops
7      ring_clk    \-                145               the top's own flops
=====  ==========  ================  ================  ==========================

``scripts/sim_scan_shift.sh`` passed at both levels, on the cluster's final
netlist and the top's placed one. With chain 0's length given one short it
failed, with the output following the input after 680 cycles. The floorplan
check found every chain with its target's cluster passes, stage flops,
latches and own flops, and the ten stage flops and latches in place; on the
bad layouts of ``tests/cases/checks`` its new items (``scan/elements``,
``scan/places``, ``pins/band``) and the north-west row's range failed.

4. Results
==========

The table gives each stage's figures at ss_100C_1v60 (setup) and
ff_n40C_1v95 (hold). Placed slack uses ideal clocks, and the route's uses
the flow's own extraction. At the top the stage flop to re-entry latch
paths borrow from the latch's open phase and read 0.000 ns; the worst flop
path is given beside them.

======================================  ==================  =======================
Figure                                  cgra_cluster        inola_cgra
======================================  ==================  =======================
Synthesized cells, flops                20,162, 3,449       11,247, 3,187
Worst setup, synthesis                  -1.700 ns           -0.043 ns
Cells with scan, floorplan, of core     59.9%               \-
Cells and taps, floorplan               61.6%               \-
Worst setup, placed                     -0.366 ns           0.000 ns (flops +0.472)
Total negative setup, placed            -2.010 ns           0
Worst setup and hold, clock tree        -0.371 ns, +0.101   not run
Worst setup, routed or global route     -0.414 ns           0.000 ns (flops +0.332)
Total negative setup, same              -11.365 ns          0
Worst hold, routed                      +0.090 ns           not run
Global route overflow                   1 track             67 tracks (trial)
Router markers, antennas                0, 0                not run
Cells and taps, placed, of the core     64.7%               17.2% outside macros
======================================  ==================  =======================

The cluster misses setup at placement on its side-B ready inputs
(``b0_out_ready`` to ``pe[1].u_pe.ready_held``, 13 gates behind the 5.9 ns
budget) and after routing also on the multiplier's ``stage_value``
registers. Neither path touches scan or the outline; synthesis already
missed by 1.70 ns on the release counter.

The trial global route of the top, with the placer's reserves, left 67
tracks over on 60 gcell edges. The table lists them by region.

==============================  =======  ======
Region                          Edges    Tracks
==============================  =======  ======
gap between columns 1 and 2     29       32
gap between columns 2 and 3     5        5
gaps between columns 3 to 5     2        2
north-west margin               6        7
band over columns 2 to 4        16       18
SRAM rows, columns 2 and 4      2        3
==============================  =======  ======

The gaps' edges are vertical, on the band link's repeaters, and those of
the north-west margin carry the ring port registers' wires down to
``u_cluster0``. A run with the row links at two rows (5.44 um) in place of
one left 144 tracks, 77 of them in the gap between columns 1 and 2, and was
undone. The six-PE design's trial route left 2,842 tracks before its
stations and reserves were settled, and its route cleared 573.

5. Before and after
===================

The table compares the built six-PE design with this run.

====================================  ======================  ======================
Figure                                Six PEs (built)         Four PEs (this run)
====================================  ======================  ======================
Cluster cells with scan               0.291 mm2               0.198 mm2
Cluster core, utilization with scan   0.485 mm2, 60.0%        0.330 mm2, 59.9%
Top core rows N                       400                     438
Cluster outline                       452.18 x 1085.28 um     281.52 x 1188.64 um
Die                                   5464.22 x 1093.44 um    4781.58 x 1196.80 um
Die area                              5.975 mm2               5.723 mm2
Aspect ratio                          5.0 : 1                 4.0 : 1 (3.995)
Band between the SRAM rows            254.92 um               358.28 um
Middle pin group                      248 rows over 251.6 um  238 rows over 322.3 um
Chains in a cluster, at the top       8, 8                    6, 8
Scan pins rewired after synthesis     16 lane inputs          none
====================================  ======================  ======================

6. Not run
==========

The top's clock tree, route and final stage, the extracted parasitics,
flat timing in both modes, sign-off and equivalence were not run, so the
shift-mode timing of the chains across the band is unchecked. The overflow
in the gaps and the north-west margin was not cleared, and the cluster's
setup misses stand. The specification's floorplan and budget tables still
give the six-PE outline.
