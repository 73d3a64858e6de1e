.. ===========================================================================
.. 2026-12-21-four-pe-synthesis.rst : synthesis at four PEs a cluster
.. ===========================================================================

=========================================
Synthesis at four PEs a cluster
=========================================

1. Run
======

Both levels were synthesized at the slow corner (ss_100C_1v60) on the RTL
of commit cabf4f6, with ``PES_PER_CLUSTER`` at 4, registers kept as written
and the cluster as a black box in the top (``make synth``, 2 threads). The
counts come from the flow's cell report of each level, as in the record of
the first synthesis.

2. Counts
=========

The table compares the counts with those of the first synthesis at six PEs
(commit e8da89e) and with the estimates of the architecture plan.

=================  ==============  ==============  =================
Level              Six PEs         Four PEs        Estimate
=================  ==============  ==============  =================
cgra_cluster       29,878 cells    20,162 cells    23,000 cells
                   5,055 flops     3,449 flops
inola_cgra         13,200 cells    11,247 cells    20,000 cells
                   2,933 flops     3,187 flops
whole array        132,712 cells   91,895 cells    112,000 cells
                   23,153 flops    16,983 flops
=================  ==============  ==============  =================

At four PEs the array is 18% under the estimate of about 112,000 cells, and
at six it was 18.5% over. The top's own logic grew after the first
synthesis with the review fixes, and its last build at six PEs (commit
abecf75) held 11,326 cells and 3,241 flops. Against that build the top now
has 54 flops fewer, with the narrower bank tags and manager counters, and
it holds the five scan stage flops and five lockup latches.

The cluster's cells take 0.1760 mm2, and 0.1976 mm2 with scan, each plain
flop counted at the area of its scan twin (0.291 mm2 at six PEs).

3. Decision
===========

``PES_PER_CLUSTER`` is 4. At six PEs the cluster needs a core of 0.485 mm2
at 60%, and no arrangement of the ten SRAMs gives an outline of about 4 : 1
under 6 mm2 (the derived outline was 5464 x 1093 um, 5.0 : 1). Five PEs
would leave each cluster a column with one PE, through which the FIR's
sample and partial-sum streams cannot both pass, since each direction has
one data link. Four PEs give 16 MAC per cycle, which carries the 16-tap FIR
of the statement of work at one sample per cycle.

The worst slack with ideal clocks is -1.700 ns in the cluster, from
``u_control.enable_reg`` to the output ``b0_out_valid`` against its
budget, the same path as at six PEs (-1.635 ns), which placement and the
clock tree closed then. The top's worst is -0.043 ns, from the DMA
controller to the crossbar queue of port 3.

4. Not checked
==============

The counts are of the synthesized netlists only. Placement, scan insertion
and the derived outline are recorded in the run record of the outline at
four PEs.
