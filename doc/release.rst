.. ===========================================================================
.. release.rst : Inola-CGRA releases 1.6 down to 1.0
.. ===========================================================================

=====================
Inola-CGRA releases
=====================

Release 1.6
===========

1.6.1 Content
-------------

Release 1.6 mends three faults of the top's RTL and lays out both levels
again from one RTL, which also holds the ``keep`` bit of release 1.5
(run record of the manager's rule and the reset copies):

- The configuration manager loads a configuration of own-register values
  over pending own values when no loaded slot waits (specification,
  section 4.3). Two such configurations in a row had hung it.
- Each cross-domain reset copy is sampled again by two stages without a
  clear on the clock that reads it, so every ring node and handshake sees
  the other domain's reset change only at a rising edge of its own clock
  (specification, section 4.7). The other domain sees a reset from the
  second edge after it takes effect to the fourth after it ends, and a host
  waits for ``STATUS`` bit 0 to clear after a core reset before it writes
  to the core (interface, sections 3 and 5.3).
- ``keep`` stands in the RTL and the model, and the ECO of release 1.5 is
  no longer part of the build. Its files stay in the tree and run at
  commit f0780ad.
- The manager bench (``tb/inola_cgra_manager_tb.sv``, six runs) and the
  keep bench are extra benches of the top beside the ``test_mode`` pulse
  bench, and ``scripts/sim_reset_copies.sh`` checks the reset copies at
  all seven ring nodes. Each was seen to fail on the RTL before its
  change.
- The interface and the specification also state eleven behaviours that
  the RTL already had: a read of ``SNAP``, a write to a core address that
  a node lacks, a disabled PE, no release while own values load,
  ``EVENTS`` at its count, snapshots under both resets, ``MADD`` and a
  pending write of C, the links that leave the array, forwarding when A
  is not a link, ``BANK_WAITS`` and ``MGR_STATE`` bits 10:6.

The release is commit 1764b9d. The outline, pins, layers, power pins, port
budgets and the locked bench and its cases are those of release 1.4. ``make signoff`` on a clean clone
of commit b0a146e, in a shell with only ``PATH`` and ``HOME`` set, gave
SIGNOFF PASS at ``cgra_cluster`` and at ``inola_cgra``, and every project
step passed. ``signoff run --release`` then gave SIGNOFF PASS at both levels on the same layouts. The release bars leave the extra benches out; the project's netlist bench ran every run of them on the final netlists in the same ``make signoff``, 29 runs in all passing.
CI on a clean clone of ed870ba passed its 24 steps in 1110 s.

1.6.2 Figures and runs
----------------------

The table gives the figures of that ``make signoff`` and of ``make views``
on the same layouts, with those of release 1.4 (823685f) beside them.

=====================================  ==============================================
Figure                                 Value
=====================================  ==============================================
Cluster, setup at ss, hold at ff       +0.160, +0.093 ns (+0.120, +0.104 at 1.4)
Top, setup at ss (func), hold at ff    0.000 (latches), +0.091 ns (+0.096 at 1.4)
Top, setup at ss (shift)               +2.639 ns (+1.142 at 1.4)
Flat timing, func and shift            setup 0.000 and +0.882 ns at ss, hold
                                       +0.085 and +0.085 ns at ff
Power of the workload                  cluster 12.27 mW, top 122.4 mW, an estimate
                                       (12.70 and 123.7 mW at 1.4)
Clock slew, worst corner               cluster 129.3 ps, top 122.1 ps
Static IR drop                         cluster 0.018%, top 0.624%, an estimate
Cluster cells, utilization             19,801 synthesized, 22,339 placed; cells
                                       and taps 67.0% of the core
Scan chains                            cluster 690 to 692 flops on ``clk``, 45 on
                                       ``ring_clk``; the top's longest is chain 6,
                                       3,048 flops
Latencies and throughput               8, 2, 0 and 1 cycles, 16.0 MAC per cycle,
                                       on the final netlists
Mutants, all and control               cluster 28/30 and 20/20, top 28/30 and 19/20,
                                       within the bars; the survivors of 1.4.4
Coverage of the top, lines, branches   99.8%, 99.7%
Views                                  11 checks passed
=====================================  ==============================================

1.6.3 Open items
----------------

No sign-off item is open. These stay open outside sign-off:

=====================================  ==============================================  ==========================================
Item                                   State                                           Reason
=====================================  ==============================================  ==========================================
Extra benches at a release             ``--release`` and the sign-off's gate-level     the locked bench has the most runs a
                                       check leave the keep, manager and               design bench may have; the project's
                                       ``test_mode`` benches out                       netlist bench runs every extra run on
                                                                                       the final netlists
Reset copy check on the netlists       ``scripts/sim_reset_copies.sh`` runs on the     the top's nodes are flattened in its
                                       RTL only                                        netlist; equivalence ties the netlists
                                                                                       to that RTL
Manager timing in the model            the model sets ``MGR_STATE`` bit 5 at an        a snapshot taken while own values load
                                       own-register configuration's first word, the    can differ; no case takes one
                                       RTL one edge after its last
A release at the edge where            the model rejects a release in flight at a      not covered by a run (as at 1.5)
``test_mode`` rises                    one-cycle pulse, and an own-register word
                                       under ``test_mode``
Case search of the keep generator      the ``bypass`` and ``held_release`` cases       a later change of the manager's timing
                                       search for the event count at which the         would need the cases written again
                                       release meets the word, with the RTL's
                                       manager timing
Shift budget of ``scan_out``           the flat timing's budget report finds the       the flat slack is +1.48 ns there, and
                                       flat slack of the shift path through            both levels pass their shift
                                       ``scan_out`` of ``u_cluster2`` 0.33 ns below    constraints
                                       the cluster's own
The items of release 1.4               as in section 1.4.3                             unchanged
=====================================  ==============================================  ==========================================

Release 1.5
===========

1.5.1 Content
-------------

Release 1.5 gives context bit 27, reserved until then, the meaning
``keep``: a release into a context with ``keep`` set leaves the
accumulator as it is, so that a sum runs on across configurations while
the taps change (architecture plan, section 11; specification, sections
2.3 and 2.9). It is made as a functional ECO on release 1.4, whose RTL,
model, bench, scripts and layouts stay as released:

- ``eco/rtl.patch`` and ``eco/model.patch`` change the PE and the
  reference model; ``make eco-src`` applies them to a copy in
  ``build/eco``.
- ``flow/cgra_cluster/eco.tcl`` changes the cluster's routed database as
  make rebuilds it from the frozen sources (``eco/start.sha256``): 73
  cells added, none moved, removed or resized, and the touched nets
  routed again (run record of the keep ECO, against the prediction
  recorded before the ECO ran).
- The top keeps its netlist and layout, since bit 27 already reaches the
  cluster pins there; it is assembled again with the ECO'd cluster's
  stream and views, whose LEF pins equal release 1.4's.
- A keep bench of its own (``eco/tb/inola_cgra_keep_tb.sv``, 11 runs, its
  cases from ``eco/gen_keep_cases.py`` on the patched model).
- ``signoff/cgra_cluster_eco.toml`` and ``signoff/inola_cgra_eco.toml``,
  with the same locked limits as the frozen configurations, a
  ``[frozen]`` table and goals of their own. ``make signoff`` signs off
  the frozen levels, then runs the ECO and signs off the ECO'd levels.

The release is commit f0780ad. Programs with bit 27 at 0 run as in
release 1.4: the locked bench passes
on the patched RTL and on the ECO'd netlists unchanged.

Both ECO'd levels give SIGNOFF PASS in ``make signoff`` at 41b12f5 and
again under the release bars (``signoff run --release`` on each, on the
same layouts). The release bars do not run the keep bench, which is an
extra bench; the project's netlist bench ran it on the ECO'd final
netlists in the same ``make signoff``, all 11 runs passing. ``make
views-eco`` on the same layouts wrote the ECO'd views and passed its 11
checks. CI on a clean clone of 708247f, with bench, coverage and mutants
on the patched RTL only (DR-25), passed its 29 steps in 921 s.

1.5.2 Figures and runs
----------------------

Figures of the ECO'd levels from ``make signoff THREADS=8
SIGNOFF_JOBS=6`` on a clean clone of commit 41b12f5, in a shell with only
``PATH`` and ``HOME`` set, which gave SIGNOFF PASS at the frozen and the
ECO'd configurations of both levels, passed every project step and
repeated the figures recorded in ``runs/signoff.csv`` (run record of the
keep ECO):

=====================================  ==============================================
Figure                                 Value
=====================================  ==============================================
Cells added, moved, removed, resized   73, 0, 0, 0 (cluster); 0 at the top
Cluster, setup at ss, hold at ff       +0.117, +0.101 ns (+0.120, +0.104 at 1.4)
Top, setup at ss (func), hold at ff    0.000 (latches), +0.096 ns, as at 1.4
Flat timing, func and shift            setup 0.000 and +0.029 ns at ss, hold
                                       +0.098 and +0.098 ns at ff
Power of the workload                  cluster 12.71 mW, top 123.7 mW, an
                                       estimate, as at 1.4
Cluster clock slew, worst corner       112.2 ps (109.6 at 1.4)
Latencies and throughput               8, 2, 0 and 1 cycles, 16.0 MAC per cycle,
                                       on the ECO'd netlists
Mutants, all and control               cluster 28/30 and 20/20, top 28/30 and 19/20,
                                       within the bars
=====================================  ==============================================

1.5.3 Open items
----------------

No sign-off item is open. These stay open outside sign-off:

=====================================  ==============================================  ==========================================
Item                                   State                                           Reason
=====================================  ==============================================  ==========================================
The keep bench at a release            ``--release`` and the sign-off's gate-level     the locked bench has the most runs a
                                       check leave the keep bench out                  design bench may have; the keep bench
                                                                                       runs on the ECO'd netlists through the
                                                                                       project's netlist bench (DR-27)
Scan chain 2 of the cluster            717 flops against 683 to 685 on the others      each new flop follows its bit 26
                                                                                       sibling, all of which are on chain 2
A release at the edge where            the model rejects a release in flight at a      not covered by a run; the RTL takes
``test_mode`` rises                    one-cycle pulse, and an own-register word       the slot's word from before the edge
                                       under ``test_mode``                             (specification, section 2.9)
Case search of the keep generator      the ``bypass`` and ``held_release`` cases       a later change of the manager's timing
                                       search for the event count at which the         would need the cases written again
                                       release meets the word, with the RTL's
                                       manager timing
The items of release 1.4               as in section 1.4.3                             unchanged by the ECO
=====================================  ==============================================  ==========================================

Release 1.4
===========

1.4.1 Content
-------------

Release 1.4 cuts the power of the workload at its causes (architecture
plan, section 10): each SRAM's clock is gated behind its wrapper, and the
register groups that load in few cycles are clocked through gates of their
own, at both levels. It changes the RTL of both levels, and the RTL freeze
moves to c577740, with the power report of release 1.3 as its reason (run
record of the power breakdown). Function, ports, latencies, outline and
floorplan are those of release 1.3, and the locked bench and its cases,
unchanged, judge the revised RTL. Its layouts are those that ``make
signoff`` built from a clean checkout of commit 823685f, in a shell with
only ``PATH`` and ``HOME`` set; the later commits add records and
documents and leave the layouts the same. The release is commit f4efa88.
Against 1.3 it adds the following.

- The power of release 1.3 broken down by part, and the documents that
  called the top's 171.3 mW macro group the SRAMs' power corrected (run
  record of the power breakdown).
- A ``cgra_clock_gate`` in front of each SRAM's ``clk0``, opened by the
  registered chip select, with ``test_mode`` as test enable, placed at the
  macro's clock pin as the tree's last stage (run record of the SRAM clock
  gates). The SRAMs' Liberty power fell from 30.0 to 0.344 mW, an
  estimate on their typical-only view.
- 84 register gates in the cluster and 60 at the top, each with ``scan_en``
  as test enable (run record of the register gates). The specification's
  sections 4.8 and 6 list every gate, its enable and what ``test_mode`` and
  ``scan_en`` each open.
- A bench of its own that pulses ``test_mode`` between the own register
  words and their release, on the RTL, on the final netlists and, in CI, on
  RTL whose register gates take ``test_mode``, where it fails (run record
  of the test_mode pulse bench).
- The flow hangs each SRAM gate behind the SRAM's hang buffer, holds the
  scan stage flops in the gap beside ``u_cluster1``, pads the hold of the
  stream port registers and the shift hold of the scan inputs' loads.
- The reading of the top's clock network by stage after the gates (run
  record of the top's clock network); nothing was cut.

Both levels give SIGNOFF PASS in that ``make signoff``, which recorded its
figures in ``runs/signoff.csv``, and again under the release bars
(``signoff run --release`` on each level, on the same layouts). Every
project check of the target passes, and ``signoff/pending`` holds no item.

1.4.2 Figures and runs
----------------------

=====================================  ==============================================
Figure                                 Value and run
=====================================  ==============================================
Power of the workload, cluster         12.7 mW (20.3 at 1.3; goal 17.0 or less),
                                       ``make signoff`` at 823685f
Power of the workload, top             123.7 mW (195.5 at 1.3; goal 160 or
                                       less), an estimate, same run
Cluster, setup at ss, hold at ff       +0.120, +0.104 ns, same run
Top, setup at ss (func, shift), hold   0.000 (latches), +1.142 and +0.096
at ff                                  ns, same run
Flat timing, func and shift            setup 0.000 and 0.030 ns at ss,
                                       hold 0.098 and 0.095 ns at ff, same run
Latencies and throughput on the        8, 2, 0 and 1 cycles, 16.0 MAC per cycle;
routed netlists                        netlist bench of the same run
Mutants, all and control               cluster 28/30, 20/20, top 28/30, 19/20;
                                       same run
Release bars                           ``signoff run --release`` on each level, on
                                       the same layouts
Views and their checks                 ``make views`` on the same layouts
=====================================  ==============================================

The top's figures rest on the cluster's timing views and on the SRAM's
typical-only view, so they are estimates. The top's 123.7 mW holds
the four cluster copies at 50.8 mW, the ten SRAMs' Liberty power at
0.344 mW and their allowance of 60 mW in its macro group, and
12.5 mW of the top's own cells, 7.4 mW of it in the clock
network.

1.4.3 Open items
----------------

No sign-off item is open. These stay open outside sign-off:

=====================================  =============================================  ==========================================
Item                                   Best figure                                    Reason
=====================================  =============================================  ==========================================
Mutant survivors                       cluster 28/30, 20/20 and top                   listed in the sign-off reports with
                                       28/30, 19/20, each level within its bars       their places; no test at the interface
                                                                                      reaches them (section 1.4.4)
One clock pulse at each idle SRAM      two toggles of ``clk0`` in the workload run,   the pulse comes at the first edge,
                                       against 3,888 without the gate                 before the synchronous reset of the
                                                                                      chip select; no RTL change was made
Pulse bench and the accumulator        the FIR uses multiply-add, so no pulse of      the accumulator's gate takes
                                       ``test_mode`` is given under a MAC             ``scan_en`` like the others
Scan re-entry latches borrow           0.000 ns of setup slack at the latches,        the bus plan allows the borrow
                                       the next flop's slack kept
Cluster clock edges from the top       the core clock reaches ``u_cluster3`` up to    flat timing of both levels reads the
                                       37.6 ps slower at ss than the buf_4 that the   top's edges and passes in both modes;
                                       cluster was signed off with (integration       the cluster's sign-off was not run
                                       notes, section 4)                              again under them
Shift model checked at scan ports      every scan port against flat timing at each    as in release 1.3
only                                   corner
=====================================  =============================================  ==========================================

1.4.4 Mutant survivors
----------------------

The sign-off runs of ``make signoff`` at 823685f name these survivors. The
last two at the top are new in release 1.4; the others were traced in
release 1.3 (run record of the bench under test mode).

===========================================  ===============================================
Survivor                                     Why no test at the interface reaches it
===========================================  ===============================================
Top 18: ``taken`` of a crossbar port queue   The flag holds 0 when the first reset comes, as
never reset (``cgra_port_queue.v:70``)       no request is taken before it, and since 1.4 it
                                             only opens the response station's data gate,
                                             whose word is read with its valid bit alone.
Top 24: ``access`` stuck at 1 in a bank's    The SRAM is then selected in every cycle and
chip select (``cgra_sram_port.v:29``)        reads the held address; the write enable and
                                             the output register's gate follow the access
                                             stages, so no port sees it. Only the SRAM's
                                             clock activity and power show it.
Top 98 (control): ``stage_valid`` never      traced in release 1.3 (as 97): a stale valid
reset (``cgra_pe.v:444``)                    drains at the next edge with the stage's
                                             directions and flags cleared, and no output
                                             changes
Cluster 21: buffer B entry 1 takes the       traced in release 1.3 (as 6): the wrong word
pushed word (``cgra_operand_fifo.v:90``)     reaches B's head only when B is empty, when no
                                             firing reads it
Cluster 26: an empty ``fwdset`` taken as     traced in release 1.3: the forward permission
non-empty (``cgra_pe.v:384``)                register is 1 at every edge of the PE's clock
                                             with an empty forward set, so the extra term
                                             never holds a firing
===========================================  ===============================================


Release 1.3
===========

1.3.1 Content
-------------

Release 1.3 keeps the RTL, outline and floorplan of the earlier releases
(RTL frozen at cabf4f6) and completes the hand-off. Its layouts are those
that ``make signoff`` built from a clean checkout of commit ee35c25, in a
shell with only ``PATH`` and ``HOME`` set; the later commits add records
and documents and leave the layouts the same. The release is commit
3657313. Against 1.2 it adds the following.

- A timing model of the top for the shift mode at each corner, with arcs
  for every ``scan_in`` and ``scan_out`` on its own clock, checked against
  flat shift timing of both levels at every scan port (run record of the
  shift timing model). ``make views`` now checks both models at all three
  corners.
- A test-mode phase in the bench's ``reconfig`` run: resets that act at
  once under ``test_mode``, and a context written under ``test_mode`` that
  every slot of every PE then holds (run record of the bench under test
  mode). The cluster's mutants caught rose from 27/30 and 19/20 to 28/30
  and 20/20.
- The clusters' clock pins held to the tree's leaf table as the register
  clock pins are, with a buffer of its own for ``u_cluster0``'s two pins
  (run record of the cluster clock pins). ``u_cluster0/ring_clk`` went
  from 164.6 to 104.9 ps at tt in sign-off.
- The specification's table of timing exceptions generated from the
  sign-off runs of this release (``make exceptions``), and each release
  named by its commit.

Both levels give SIGNOFF PASS in that ``make signoff``, which recorded
its figures in ``runs/signoff.csv``, and again under the release bars
(``signoff run --release`` on each level, on the same layouts). Every
project check of the target passes, and ``signoff/pending`` holds no
item.

1.3.2 Figures and runs
----------------------

The table names the run behind each group of figures.

=====================================  ==============================================
Figures                                Run
=====================================  ==============================================
Sign-off verdicts, slack, IR, power,   ``make signoff SIGNOFF_RECORD=1`` at
endpoints of the exceptions            ee35c25 (``runs/signoff_excerpts.rst``)
Release bars                           ``signoff run --release`` on each level, on
                                       the same layouts
Latencies and throughput on the        netlist bench in the same ``make signoff``
routed netlists
Flat timing across both levels         flat timing in the same ``make signoff``
Views, both timing models and their    ``make views`` on the same layouts
checks, insertion delays, bus layers
Mutants after the test-mode phase      mutant runs of both levels at 1d74996 (run
                                       record of the bench under test mode), and
                                       the same ``make signoff``
=====================================  ==============================================

The top's figures rest on the cluster's timing views and on the SRAM's
typical-only view, so they are estimates.

1.3.3 Open items
----------------

No sign-off item is open. These stay open outside sign-off:

=====================================  =============================================  ==========================================
Item                                   Best figure                                    Attempts and limit
=====================================  =============================================  ==========================================
Three mutant survivors                 28/30 and 20/20 in the cluster, 30/30 and      traced again with every output counted
                                       19/20 at the top, each level within its        in every cycle; no test within the
                                       bars                                           interface reaches them (run record of
                                                                                      the bench under test mode)
Shift model checked at scan ports      every scan port within 0.025 ns of flat        the model's arcs of the functional
only                                   timing at each corner                          ports and resets in shift are not
                                                                                      compared (run record of the shift
                                                                                      timing model)
Scan re-entry latches borrow           0.000 ns of setup slack at the latches in      the core clock's east branch came
                                       sign-off, the next flop's slack kept           0.2 ns earlier with the resized
                                                                                      cluster clock leaves; the bus plan
                                                                                      allows the borrow
=====================================  =============================================  ==========================================

Release 1.2
===========

1.2.1 Content
-------------

Release 1.2 is the first release signed off at both levels. Its RTL,
outline and floorplan are those of releases 1.0 and 1.1 (RTL frozen at
cabf4f6). Its layouts are those that ``make signoff`` built, from a build
folder emptied by the target itself, at commit 71a62c6; the later commits
give two scripts a default kit folder and add records and documents, and
leave the layouts the same (CI rebuilt them from a clean clone of
e92f2ab). The release is commit 8ca7e5a. Against 1.1, the top's flow gives
the ring reset trunks from its port and to each cluster, puts a receiver
beside each input of the band link (run record of the ring reset trunks
and band link receivers), and holds the leaf nets of the clock trees to a
load for 0.12 ns at tt (run record of the leaf clock slew).

Both levels give SIGNOFF PASS in ``make signoff``, and again under the
release bars (``signoff run --release``). Every project check of the
target passes, flat timing across both levels among them, and
``signoff/pending`` holds no item.

1.2.2 Figures and runs
----------------------

=====================================  ==============================================
Figures                                Run
=====================================  ==============================================
Sign-off verdicts, slack, IR, power    ``make signoff`` at 71a62c6 (run record of the
                                       leaf clock slew,
                                       ``runs/signoff_excerpts.rst``)
Release bars                           ``signoff run --release`` on each level, on the
                                       same layouts
Latencies and throughput on the        netlist bench in the same ``make signoff``
routed netlists
Flat timing across both levels         flat timing in the same ``make signoff``
Views, insertion delays, bus layers    ``make views`` on the same layouts
=====================================  ==============================================

The top's figures rest on the cluster's timing views and on the SRAM's
typical-only view, so they are estimates. The power of the workload,
195.5 mW, holds 171.3 mW in the macro group: the four cluster copies at
81.3 mW, the ten SRAMs' Liberty power from that view at about 30 mW and
their allowance of 60 mW. The grid and the static IR drop also take each
SRAM at 6 mW at full activity.

1.2.3 Open items
----------------

No sign-off item is open. These stay open outside sign-off:

=====================================  =============================================  ==========================================
Item                                   Best figure                                    Attempts and limit
=====================================  =============================================  ==========================================
Five mutant survivors                  27/30 and 19/20 in the cluster, 30/30 and      no test within the interface reaches
                                       19/20 at the top, each level within its        them (run record of the bench); both
                                       bars                                           levels meet the mutant bars
No timing model of the shift mode      \-                                             the model covers the functional mode
                                                                                      (integration notes)
Tags of releases 1.0 and 1.1           \-                                             the tags ``v1.0`` and ``v1.1`` are not in
                                                                                      this repository's history; each
                                                                                      release's section names its commits
=====================================  =============================================  ==========================================

Release 1.1
===========

1.1.1 Content
-------------

Release 1.1 is commit ce306bf. Its RTL, outline and floorplan
are those of release 1.0 (RTL frozen at cabf4f6). Its layouts are those
that ``make signoff`` built from a clean checkout of commit 58413bc; the
later commits add pending rows of the project's own checks, records and
documents. Against 1.0, the top's flow drives every switching SRAM input
from a buffer beside its pin, holds every long bus to its layer range,
stands the core clock's root beside its pin, guards the clusters' long
outputs again at the route, and repairs slew on the final wires (run
record of the SRAM antennas, slew and bus layers).

The cluster is signed off, also under the release bars
(``signoff run --release``: SIGNOFF PASS). The top is not signed off: its
sign-off is open on one antenna net, which fails its run under the
release bars (SIGNOFF FAIL, 29 checks passed, failed: antenna), and flat
timing
across both levels misses in shift mode at ss, both listed in section
1.1.3. The release goes on from the best routed layout.

1.1.2 Figures and runs
----------------------

=====================================  ==============================================
Figures                                Run
=====================================  ==============================================
Sign-off verdicts, slack, IR, power    ``make signoff`` at 58413bc (run record of the
                                       SRAM antennas, slew and bus layers,
                                       ``runs/signoff_excerpts.rst``)
Release bars                           ``signoff run --release`` on each level, on the
                                       same layouts
Latencies and throughput on the        netlist bench in the same ``make signoff``
routed netlists
Flat timing across both levels         flat timing in the same ``make signoff``
Layers of the long buses               ``scripts/bus_layers.py`` on the final DEF
                                       (``make views``, bus plan)
=====================================  ==============================================

The top's figures rest on the cluster's timing views and on the SRAM's
typical-only view, so they are estimates. The power of the workload,
194.3 mW, holds 171.3 mW in the macro group: the four cluster copies at
81.3 mW, the ten SRAMs' Liberty power from that view at about 30 mW and
their allowance of 60 mW. The grid and the static IR drop also take each
SRAM at 6 mW at full activity.

1.1.3 Open items
----------------

=====================================  =============================================  ==========================================
Item                                   Best figure                                    Attempts and limit
=====================================  =============================================  ==========================================
Top, antennas (``antenna``)            1 net: the band link's last segment into       diodes and receivers by the flow's check
                                       ``u_cluster1/b1_in_data[12]``, met4 side       (1.0); receivers beside every SRAM input
                                       area ratio 535 against 400                     (1.1), which cleared the SRAM nets; the
                                                                                      band link's pins keep their repeater
                                                                                      plan and have no receiver yet
Flat timing, shift, setup at ss        -0.106 ns, ring reset recovery into            the reset trunks by design (1.0, +0.840
                                       ``u_cluster3``                                 ns); the slew repair on the final wires
                                                                                      of 1.1 times no shift path and lengthened
                                                                                      the ring reset's way to the bypass
Top, not signed off                    SIGNOFF OPEN, 28 checks passed                 the two items above
Five mutant survivors                  27/30 and 19/20 in the cluster, 30/30 and      no test within the interface reaches
                                       19/20 at the top                               them (run record of the bench)
No timing model of the shift mode      \-                                             the model covers the functional mode
                                                                                      (integration notes)
=====================================  =============================================  ==========================================

The 1.0 items of slew at ss, the SRAM antenna nets and the buses' layers
are closed in 1.1: sign-off reads no slew pin over its limit at any corner
and no SRAM net over the antenna rule, and the long nets of every bus lie
on their range (bus plan).

Release 1.0
===========

1.0.1 Content
-------------

Release 1.0 is the four-PE Inola-CGRA: four ``cgra_cluster`` partitions of
four PEs in a 2 x 8 mesh, and the top ``inola_cgra`` with ten 512 x 32
SRAMs, on a 4781.58 x 1196.80 um outline (5.723 mm2, 4.0 : 1) in sky130hd
at 108 MHz. The RTL is frozen at commit cabf4f6. The release is commit
3601d8a. Its layouts are those that ``make signoff`` built from a
clean checkout of commit d614389; the later commits add a supply connection
in the top's placement, which leaves the final layout byte for byte the
same (run record of the release sign-off), and records and documents.

The top is not signed off. Its sign-off is open on two items, listed in
section 3, and the release goes on from the best routed layout, as the
statement of work allows once three different attempts have missed a
target.

1.0.2 Figures and runs
----------------------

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
171.3 mW in the macro group: the four cluster copies at 81.3 mW, the ten
SRAMs' Liberty power from that view at about 30 mW and their allowance of
60 mW. The grid and the static IR drop also take each SRAM at 6 mW at full
activity.

1.0.3 Open items
----------------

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
