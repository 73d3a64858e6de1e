.. ===========================================================================
.. 2026-12-21-outline.rst : outline derived from the measured cluster area
.. ===========================================================================

==============================================
Outline derived from the measured cluster area
==============================================

The first synthesis gave the cluster 0.291 mm2 of cells with scan against
the 0.254 mm2 of the plan, so the planned 368 x 1150 um cluster was 71.4%
full at the floorplan against the 60% asked. The outline is derived here
again from the measured area, with the memory region, the margins and the
channels kept as planned.

1. Fixed parts
==============

Five SRAM columns of 683.1 um with gaps of 20, 40, 40 and 20 um make a
memory region 3535.5 um wide. Margins of 20 um at both short edges and four
plain channels of 20 um (between the clusters of each pair and between each
pair and the memory region) add 120 um, so the die is 4 Wc + 3655.5 um wide
for a cluster width Wc.

The grid sets the rest. A cluster row is 2.72 um and a site 0.46 um. The
cluster keeps its core margins of 2.72 um (south and north) and 1.38 um
(west and east). The top's core starts 2.72 um above the die's south edge,
its north margin is also 2.72 um, and each cluster stands at y = 4.76 um, a
multiple of the met3 pitch, so that its pins stay on the top's tracks. A
top core of N rows therefore holds a cluster of N - 1 rows of height with a
core of N - 3 rows, and the die is 2.72 (N + 2) um high. The SRAM rows take
833.08 um of the top's core, and the band between them is the rest.

2. Derivation
=============

The cluster's core must hold its cells with scan at 60%, which asks for
485,078 um2. For each N the narrowest cluster core of whole sites that holds
that area is taken, and N is the largest for which the die stays at
5.98 mm2 or less. N = 401 gives 5.986 mm2, so N = 400.

The table gives the figures of the derivation.

==========================================  ==================  ==================
Figure                                      Planned             Derived
==========================================  ==================  ==================
Cluster cells with scan, measured           0.254 mm2 (est.)    291,047 um2
Cluster area at 60%                         0.423 mm2 outline   485,078 um2 core
Cluster core (rows x sites)                 420 x 794           397 x 977
Cluster core size                           365.24 x 1142.4 um  449.42 x 1079.84 um
Cluster core area, utilization with scan    417,250 um2, 69.8%  485,302 um2, 60.0%
Cluster outline                             368 x 1150 um       452.18 x 1085.28 um
Top core rows                               424                 400
Die                                         5128 x 1160 um      5464.22 x 1093.44 um
Die area                                    5.948 mm2           5.975 mm2
Aspect ratio                                4.42 : 1            5.00 : 1
Band between the SRAM rows                  320.2 um            254.92 um
==========================================  ==================  ==================

The band is 65 um lower than planned and the die 336 um longer, because
the clusters grow by 0.068 mm2 each and the die must stay under 6 mm2.

3. Positions
============

The table gives the new x positions in um. Every channel and margin is now
exactly 20 um, including the one beside column 5 (20.9 um before).

=====================  =========  =========
Region                 x from     x to
=====================  =========  =========
west margin            0          20.00
``u_cluster0``         20.00      472.18
channel                472.18     492.18
``u_cluster1``         492.18     944.36
channel                944.36     964.36
column 1               964.36     1647.46
gap                    1647.46    1667.46
column 2               1667.46    2350.56
gap                    2350.56    2390.56
column 3               2390.56    3073.66
gap                    3073.66    3113.66
column 4               3113.66    3796.76
gap                    3796.76    3816.76
column 5               3816.76    4499.86
channel                4499.86    4519.86
``u_cluster2``         4519.86    4972.04
channel                4972.04    4992.04
``u_cluster3``         4992.04    5444.22
east margin            5444.22    5464.22
=====================  =========  =========

Column 3 stays centred on the die (x = 2732.11), so the DMA pins must lie
within 2332.11 to 3132.11 um. In y the south SRAMs span 2.72 to 419.26 um,
the band 419.26 to 674.18 um and the north SRAMs 674.18 to 1090.72 um. The
clusters span 4.76 to 1090.04 um. The top's met5 straps now end on the
short edges at 40 power and 40 ground points, from y = 16.32 to 1090.72 um.

4. Cluster pins
===============

The middle pin group of side B has 248 rows and must lie level with the
band. At the former pitch of 1.36 um it would span 337 um against a band
of 255 um. The rows now step by one and two met3 tracks in turn (1.02 um
on average) and span 251.6 um, from 415.8 to 667.4 um in the cluster,
within 2 um of the band's ends. Every row still lies on a track. At a pitch
of one track (168 um) the lanes that cross the cluster at these rows left
7 to 12 tracks of global route overflow on the horizontal layers, and 2
with the wider steps. The row link groups stay centred on their PE rows, a
quarter of the cluster's height from each end (271.3 and 814.0 um).

5. Result
=========

The cluster was placed at the new outline with the unchanged netlist
(``make place LEVEL=cgra_cluster``, 8 threads, 13 s for the placement).

=====================================  ==========  ==========
Figure                                 368 x 1150  452 x 1085
=====================================  ==========  ==========
Cells with scan, of the core           69.8%       60.0%
Cells and taps, floorplan              71.4%       61.6%
Cells and taps, placed                 73.7%       63.5%
Worst setup slack, placed, ss          +0.010 ns   +0.004 ns
=====================================  ==========  ==========

Not done here: the top's gap blockages, channel row cuts, local straps and
DMA pin positions follow the new SRAM and cluster positions in the top's own
settings, and the top was not placed on the new outline in this run.
