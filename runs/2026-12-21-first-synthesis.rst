.. ===========================================================================
.. 2026-12-21-first-synthesis.rst : first full-size synthesis and the size
.. ===========================================================================

===========================================
First synthesis at full size: cell counts
===========================================

Both levels were synthesized at the slow corner (ss_100C_1v60) with six PEs
in each cluster, on the RTL of commit e8da89e, with registers kept as
written and the cluster as a black box in the top. Cell counts come from
the flow's cell report of each level (``make synth``).

=================  =======  =======  ==========  =====================
Level              Cells    Flops    Buffers     Estimate of the plan
=================  =======  =======  ==========  =====================
cgra_cluster       29,878   5,055    338         23,000 cells
inola_cgra         13,200   2,933    8           20,000 cells
whole array        132,712  23,153                112,000 cells
=================  =======  =======  ==========  =====================

The cluster is 30% over its estimate. Its flops explain most of it: 840 for
each PE against about 575 planned, from buffer A of six entries, the
response buffer, the shadow register, the event links and the registered
active context, all of which the review findings call for.

Decision
========

``PES_PER_CLUSTER`` stays at 6. With five PEs, scaling the cluster by five
sixths, the array would count about 113,000 cells, nearest to the estimate,
but it would reach 20 MAC per cycle
against the 24 of the locked throughput goal, and a cluster of five leaves
one column with a single PE, through which the FIR's samples and partial
sums cannot both pass. Each level stays inside its size bar: 29,878 cells
against 69,000 for the cluster and 13,200 against 60,000 for the top.

The cost is area. With scan the cluster's cells take 0.291 mm2, which is
68.8% of the planned 0.423 mm2 against the 60% asked. The outline is derived
again from the measured area at RTL freeze.
