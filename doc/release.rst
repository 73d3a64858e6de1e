.. ===========================================================================
.. release.rst : Inola-CGRA release 1.0
.. ===========================================================================

==========================
Inola-CGRA release 1.0
==========================

1. Content
==========

Release 1.0 is the four-PE Inola-CGRA: four ``cgra_cluster`` partitions of
four PEs in a 2 x 8 mesh, and the top ``inola_cgra`` with ten 512 x 32
SRAMs, on a 4781.58 x 1196.80 um outline (5.723 mm2, 4.0 : 1) in sky130hd
at 108 MHz. The RTL is frozen at commit cabf4f6. The release is the commit
tagged ``v1.0``. Its layouts are those that ``make signoff`` built from a
clean checkout of commit d614389; the later commits add a supply connection
in the top's placement, which leaves the final layout byte for byte the
same (run record of the release sign-off), and records and documents.

The top is not signed off. Its sign-off is open on two items, listed in
section 3, and the release goes on from the best routed layout, as the
statement of work allows once three different attempts have missed a
target.

2. Figures and runs
===================

The table names the run behind each group of figures. The README gives
each target against its figure.

=====================================  ==============================================
Figures                                Run
=====================================  ==============================================
Sign-off verdicts, slack, IR, power    ``make signoff`` at d614389 (run record of the
                                       release sign-off, ``runs/signoff_excerpts.rst``)
Latencies and throughput on the        netlist bench in the same run
routed netlists
Flat timing across both levels         flat timing in the same run (run record of the
                                       flat timing at four PEs)
Outline and scan chains                run record of the outline at four PEs
Bench, coverage and mutants            run record of the bench at four PEs
Views and their checks                 ``make views`` on the same layouts
=====================================  ==============================================

The top's figures rest on the cluster's timing views and on the SRAM's
typical-only view, so they are estimates. The power of the workload holds
171.3 mW of the SRAMs from that view, while the grid and the static IR
drop take each SRAM at 6 mW at full activity.

3. Open items
=============

The table lists each open item, its best figure and what limits it.

=====================================  =============================================  ==========================================
Item                                   Best figure                                    Attempts and limit
=====================================  =============================================  ==========================================
Top, slew at ss (``electrical``)       2 pins over 0.5 ns: 0.5055 and 0.5004 ns       repairs with a margin (113 pins),
                                                                                      repeaters by derived reach (64), clock
                                                                                      sizing (135 with the scan enable tree),
                                                                                      the scan enable tree split (2); both
                                                                                      pins read under 0.4 ns in the flow
Top, antennas (``antenna``)            2 met4 wires into SRAM data pins, ratios       diodes, metal bridges before diodes,
                                       1233 and 1695 against 400                      receivers sized by the ratio; the flow's
                                                                                      own antenna check passes both nets
Planned layers of the long buses       most bus wire on met1 and met3                 the flow does not yet hold the buses to
                                                                                      their layers (bus plan)
Five mutant survivors                  27/30 and 19/20 in the cluster, 30/30 and      no test within the interface reaches
                                       19/20 at the top                               them (run record of the bench)
=====================================  =============================================  ==========================================
