.. ===========================================================================
.. 2026-12-23-register-gates.rst : clock gates on idle register groups
.. ===========================================================================

============================================
Clock gates on idle register groups
============================================

1. Finding
==========

The power breakdown of release 1.3 (run record of the power breakdown)
ranked the register groups of 8 bits or more by the clock power of their
flops, about 4.3 uW a flop at tt whether or not it loads. In the cluster
they held 8.69 mW of clock power, 7.55 mW of it in cycles in which they do
not load; at the top 8.96 mW, 6.10 mW of it idle. The groups that load in
few cycles of the workload were, in the cluster, buffer A's entries, the
data segments' head and skid entries, the active context and its flags,
the response buffer, the accumulator, the own register C and its shadow,
and the bank request; at the top, the crossbar's and the DMA's queue
entries, the bank access and output registers, the DMA's response
entries, the manager's slot table and its context ports' output
registers, the response stations' data and the band stations'
configuration word. Stage 1 (``stage_value``, ``stage_addend``), buffer B
and the stream buffers load in most cycles that the FIR takes a sample,
and stay as they are.

2. Change
=========

The specification's sections 4.8 and 6 give every gate with its
registers, enable and test enable. In short:

- Each group is clocked through a ``cgra_clock_gate`` of its own (84 new
  gates in the cluster, 60 at the top, besides the ten SRAM gates of the
  run record of the SRAM clock gates), and takes ``scan_en`` as test
  enable, so that a pulse of ``test_mode`` loads none of them (finding
  DR-21 of the design review record).
- Inside a PE the gates take the ungated clock, so that none stands in
  series with the PE gate (DR-23). Each enable implies the PE gate's
  enable, or the group keeps its hold select.
- Every enable is formed from registers or a few gates after them. Where
  the exact load condition follows the firing decision, a link's valid or
  the band, which arrive late, the gate opens on a wider condition formed
  from registers and the hold select stays: the bank request, the response
  and buffer A entries, the data segments, the snapshot registers and the
  DMA's read data. Elsewhere the hold select is gone.
- The gates of registers with an asynchronous reset also open while the
  reset is low (c577740), see section 4.

3. Runs
=======

=========  ==========  ==================================================
Commit     Level       Result
=========  ==========  ==================================================
f17ebb2    cluster     After the tree, buffer A's entry gates missed their
                       setup by 0.254 ns, 0.141 ns after repair: their
                       enable took the link's valid, which comes from a
                       neighbour or a pin late in the cycle. The route
                       ended at -0.067 ns at ss on an output port path.
2629a14    cluster     Buffer A's gates open while A is ready on a link
                       that feeds it, from registers alone. Route +0.102
                       ns; sign-off passed every check but the record
                       (12.911 mW, setup +0.158 ns, hold +0.103 ns).
497e51f    top         With the top's gates: sign-off passed but for 10
                       pins over the slew limit on one clock hop (0.561
                       ns), which the next layout did not repeat.
c577740    both        Reset-low gates (section 4); see the run record of
                       the SRAM clock gates for the slew at an SRAM gate.
e438ca4    both        Sign-off of both levels passed but for the record;
                       flat timing missed hold at ff by 0.017 ns
                       (section 5).
d064232    both        ``make signoff``: SIGNOFF PASS at both levels and
                       every project step but one passed; the floorplan
                       check found ``scan_cross[3]``'s stage flop at x
                       729.56 um, outside the gap beside ``u_cluster1``
                       (603.04 to 673.04 um), where the legalizer had
                       moved it out of the crowded west end of the band.
e7bdee5    both        The stage flops are set on legal sites in the gap
                       and held there (FIRM), and the legalizer moves the
                       cells around them; the floorplan check passed.
                       The new placement moved the ring clock tree:
                       ``u_cluster0``'s ring registers came 0.27 ns after
                       the top's at ss, and flat timing read shift hold
                       at ff at -0.100 ns from ``scan_in[5]`` into
                       ``u_cluster0``, -0.119 ns at the top (section 5).
823685f    both        The scan inputs' loads are padded for shift hold
                       on the routed wires. ``make signoff``: section 6.
=========  ==========  ==================================================

4. Gates of registers with a reset
==================================

The gate-level run of the top on the layout of 0e0873f (top's sign-off,
``gatesim``) failed ``event_parity`` from random initial state 3: the
ring read of each cluster's RELEASES snapshot gave 72c6, 72c9, 72cc, 72cf,
where the bench waited for 3, 6, 9 and 12. The cluster's release count
counted the releases from its initial value: it had never been reset. In
that run the synchronized reset reaching the cluster starts at 0, so the
asynchronous reset sees no falling edge, and a register then resets only
at a clock edge while its reset is low, which a register behind a closed
gate never sees. The RTL bench, which starts from other values, passed.
The gates of the flags, C, the release count and stamp and the manager's
settings and stamp now open while their reset is low (c577740); the same
gate-level run passed on every later layout.

5. Hold of the stream port registers
====================================

On the route of e438ca4, flat timing of both levels read hold at ff at
-0.017 ns from ``stream_out_ready`` to ``u_stream_out.transfer``, where
the top's sign-off read +0.094 ns. Both count the input delay from the
mean clock arrival of the registers, flat timing over both levels (1.797
ns at ff) and the top over its own registers and its views of the
clusters (1.992 ns); the clusters' gated registers moved the first 0.195
ns earlier. The flow now pads, on the global route, every register that a
stream input reaches with less than 0.3 ns of hold slack in the top's own
timing with a clkdlybuf4s25_1 in front of its data pin (d064232): 36
registers on that route, ``u_stream_out.transfer`` among them at +0.286
ns. Flat hold at ff went to +0.019 ns in both modes.

The layout of e7bdee5 then read shift hold at ff at -0.119 ns at
``u_cluster0/scan_in[5]`` in the top's timing, where the ring chain enters
the cluster over two buffers against a cluster clock pin that the tree
reaches late. The flow's repair of the shift mode had never seen these
paths: it reads the shift constraints over the functional ones, whose
false paths from the scan inputs stay. The route stage now takes those
false paths off, reads the shift hold of every load of a scan input on
the extracted wires at ff, and puts a clkdlybuf4s50_1 in front of each
load under 0.1 ns, routing the changed nets again (823685f). On that
route it padded ``u_cluster0/scan_in[5]`` alone, at -0.170 ns on the
flow's extraction; the sign-off's constraints and parasitics then read
+0.169 ns there. The repair of the shift mode on the global route is left
as it is.

6. Sign-off at 823685f
======================

``make signoff`` from a clean clone of 823685f with only ``PATH`` and
``HOME`` set. The figures come from that run unless a row says otherwise.

=====================================  ==================  ==================
Figure                                 1.3 (ee35c25)       1.4 (823685f)
=====================================  ==================  ==================
Cluster, power of the workload         20.321 mW           12.704 mW
Cluster, setup at ss                   +0.141 ns           +0.120 ns
Cluster, hold at ff                    +0.124 ns           +0.104 ns
Cluster, clock slew                    \-                  109.6 ps
Cluster, cell area                     0.217 mm2           0.216 mm2
Top, power of the workload (estimate)  195.461 mW          123.657 mW
Top, setup at ss, func                 0.000 ns (latches)  0.000 ns (latches)
Top, setup at ss, shift                +1.172 ns           +1.142 ns
Top, hold at ff                        +0.077 ns           +0.096 ns
Top, clock slew                        136.4 ps            112.2 ps
Top, static IR drop (estimate)         0.976%              0.622%
Flat, func setup at ss, hold at ff     0.000, +0.052 ns    0.000, +0.098 ns
Flat, shift setup at ss, hold at ff    +1.179, +0.052 ns   +0.030, +0.095 ns
Mutants, cluster, all and control      28/30, 20/20        28/30, 20/20
Mutants, top, all and control          30/30, 19/20        28/30, 19/20
=====================================  ==================  ==================

Flat shift setup at ss fell from +1.179 to +0.030 ns. The path is the
ring reset's maximum delay of one core period, from ``ring_rst_n``
through the reset bypass of the test mode to ``u_cluster3``'s ring node
handshake, which the placements of this release lengthened; it was not
traded for power, and no slack is below 0 at any corner in either mode.
The top lost two mutants to survivors whose reasons the release note
gives.

Worst paths, from the sign-off reports:

- Cluster, setup at ss: ``b0_in_valid`` to ``pe[1].u_pe.u_buffer_b.
  entry[0].word[15]``, +0.120 ns, a link input into buffer B, which is not
  gated. The gates' own enables keep at least +0.536 ns at ss
  (``u_context_gate``, then ``u_own_gate`` +0.677 ns and the release
  gate +0.966 ns; buffer A's entry gates +3.405 ns), read with the
  sign-off's constraints and parasitics in a session of their own.
- Cluster, hold at ff: ``ring_rst_n`` to ``u_ring_node.out_valid_reg``,
  +0.104 ns.
- Top, setup at ss: the five scan re-entry latches, which borrow from
  their open phase as in release 1.3 (0.000 ns, ``scan_cross[2].u_stage.
  u_flop`` to ``scan_cross[2].u_lockup.u_latch``); shift setup at ss
  +1.142 ns, ``rst_n`` to ``u_stream_in.u_buffer.second_valid``.
- Top, hold at ff: ``u_manager.settings_event_count[4]`` to
  ``u_manager.slot[4].event_count[4]``, +0.096 ns, a slot table entry
  behind its new gate; the same in shift. ``u_cluster0/scan_in[5]``, padded
  by the flow, reads +0.169 ns of shift hold at ff on the same layout in
  a session of the sign-off's constraints and parasitics.

7. Power
========

The tables are generated by ``scripts/power_breakdown.py`` from the
instance tables of the sign-off of ee35c25 (release 1.3) and of ``make
signoff`` at 823685f; the cluster's activity is that of ``u_cluster0``,
and the SRAMs' figures rest on their typical-only view and are estimates.

Lines from the cluster's instance table at 823685f: buffer A of PE 0,
whose fill stays at 4 on the workload, so that entry 4 opens only for the
pushes and entry 5 never, and the context gate.

.. code-block:: text

   pe[0].u_pe.u_buffer_a.entry[0].word[0]$_DFFE_PP_	sky130_fd_sc_hd__sdfxtp_1	4.287721367290942e-6	2.9446781013575674e-7	8.845542354141145e-12	4.582198016578332e-6
   pe[0].u_pe.u_buffer_a.entry[4].word[0]$_DFFE_PP_	sky130_fd_sc_hd__sdfxtp_1	1.315910708399315e-6	0.0	8.468439491315927e-12	1.3159191212253063e-6
   pe[0].u_pe.u_buffer_a.entry[5].word[0]$_DFFE_PP_	sky130_fd_sc_hd__sdfxtp_1	0.0	0.0	8.453999653101896e-12	8.453999653101896e-12
   pe[0].u_pe.u_buffer_a.entry[5].gated.u_gate.u_cell	sky130_fd_sc_hd__sdlclkp_1	2.916719722634298e-6	0.0	1.4205000023470582e-11	2.9167338198021753e-6
   pe[0].u_pe.u_context_gate.u_cell	sky130_fd_sc_hd__sdlclkp_1	2.9286236440384528e-6	2.552497058161407e-8	1.4161661426870253e-11	2.9541627100115875e-6

.. Generated by scripts/power_breakdown.py from build/ (sign-off of ee35c25) signoff/cgra_cluster/power/instances.tsv, build/ (sign-off of ee35c25) signoff/cgra_cluster/activity/activity.tcl, build/ (sign-off of ee35c25) signoff/cgra_cluster/report.json, signoff/cgra_cluster.limits.toml (before) and build/ (make signoff at 823685f) signoff/cgra_cluster/power/instances.tsv, build/ (make signoff at 823685f) signoff/cgra_cluster/activity/activity.tcl, build/ (make signoff at 823685f) signoff/cgra_cluster/report.json, signoff/cgra_cluster.limits.toml (after)

Power of cgra_cluster by part, before and after (mW):

================================  ======  ======  ======
Part                              Before  After   Change
================================  ======  ======  ======
Registers (flops and latches)     11.378   5.156  -6.222
Clock tree buffers and inverters   5.958   4.148  -1.810
Clock gates                        0.134   0.458  +0.324
Logic, buffers and repeaters       2.851   2.942  +0.091
Fill, tap, antenna and tie cells   0.000   0.000  +0.000
Total                             20.321  12.704  -7.617
================================  ======  ======  ======

Registers by unit, before and after (mW):

==============  ============  ======  ===========  =====  ======
Unit            Flops before  Before  Flops after  After  Change
==============  ============  ======  ===========  =====  ======
pe[3]                    799   2.613          803  1.283  -1.330
pe[0]                    799   2.611          803  1.256  -1.355
pe[1]                    799   2.567          803  1.193  -1.375
pe[2]                    799   2.558          803  1.131  -1.428
u_control                 96   0.468           96  0.140  -0.327
u_ring_node              100   0.295          100  0.089  -0.206
u_port_arbiter            57   0.251           57  0.049  -0.202
(top level)                6   0.015            6  0.015  +0.000
==============  ============  ======  ===========  =====  ======

Register groups of 8 bits or more, before and after (mW):

========================================  ============  ======  ===========  =====  ======
Group                                     Flops before  Before  Flops after  After  Change
========================================  ============  ======  ===========  =====  ======
pe[*].u_pe.u_buffer_a.entry[*].word                384   1.787          384  0.642  -1.145
pe[*].u_pe.direction[*].u_data.head_data           192   0.975          192  0.464  -0.511
pe[*].u_pe.direction[*].u_data.skid_data           192   0.824          192  0.169  -0.655
pe[*].u_pe.stage_value                             124   0.670          124  0.682  +0.012
pe[*].u_pe.u_buffer_b.entry[*].word                128   0.595          128  0.593  -0.003
pe[*].u_pe.flags                                   108   0.551          120  0.006  -0.545
pe[*].u_pe.u_response.entry[*].word                128   0.549          128  0.000  -0.549
pe[*].u_pe.accumulator                             124   0.533          124  0.009  -0.524
pe[*].u_pe.context_word                            116   0.498          116  0.005  -0.493
pe[*].u_pe.own_value                                64   0.326           64  0.003  -0.323
pe[*].u_pe.stage_addend                             64   0.315           64  0.316  +0.001
pe[*].u_pe.shadow                                   64   0.275           64  0.000  -0.274
pe[*].u_pe.request_data                             64   0.275           64  0.000  -0.275
pe[*].u_pe.request_addr                             52   0.223           52  0.000  -0.223
u_ring_node.u_handshake.snapshot_reg                48   0.206           48  0.000  -0.206
u_control.input_data                                31   0.134           31  0.003  -0.131
u_control.cycle_count                               16   0.093           16  0.091  -0.002
u_control.release_count                             16   0.082           16  0.001  -0.081
u_control.release_stamp                             16   0.082           16  0.002  -0.080
u_port_arbiter.port_data                            16   0.069           16  0.000  -0.069
u_port_arbiter.response_data                        16   0.069           16  0.000  -0.069
u_port_arbiter.port_addr                            13   0.056           13  0.000  -0.056
u_ring_node.out_data_reg                             8   0.010            8  0.010  +0.000
u_ring_node.read_low                                 8   0.009            8  0.009  +0.000
u_ring_node.packet_address                           8   0.009            8  0.009  +0.000
pe[*].u_pe.u_contexts.slot[*].word                 992   0.002          992  0.002  +0.000
========================================  ============  ======  ===========  =====  ======

.. Generated by scripts/power_breakdown.py from build/ (sign-off of ee35c25) signoff/inola_cgra/power/instances.tsv, build/ (sign-off of ee35c25) signoff/inola_cgra/activity/activity.tcl, build/ (sign-off of ee35c25) signoff/inola_cgra/report.json, build/ (sign-off of ee35c25) signoff/cgra_cluster/report.json, signoff/inola_cgra.limits.toml (before) and build/ (make signoff at 823685f) signoff/inola_cgra/power/instances.tsv, build/ (make signoff at 823685f) signoff/inola_cgra/activity/activity.tcl, build/ (make signoff at 823685f) signoff/inola_cgra/report.json, build/ (make signoff at 823685f) signoff/cgra_cluster/report.json, signoff/inola_cgra.limits.toml (after)

Power of inola_cgra by part, before and after (mW):

============================================  =======  =======  =======
Part                                          Before   After    Change
============================================  =======  =======  =======
cgra_cluster copies at their own run           81.286   50.816  -30.469
u_sram_bank*.u_macro, Liberty view             24.001    0.154  -23.847
u_sram_context*.u_macro, Liberty view           6.001    0.190   -5.811
sky130_sram_2kbyte_1rw1r_32x512_8, allowance   60.000   60.000   +0.000
Registers (flops and latches)                  11.713    3.799   -7.914
Clock tree buffers and inverters               11.142    7.118   -4.024
Clock gates                                     0.030    0.291   +0.261
Logic, buffers and repeaters                    1.288    1.290   +0.001
Fill, tap, antenna and tie cells                0.000    0.000   +0.000
Total                                         195.461  123.657  -71.804
============================================  =======  =======  =======

Registers by unit, before and after (mW):

==============  ============  ======  ===========  =====  ======
Unit            Flops before  Before  Flops after  After  Change
==============  ============  ======  ===========  =====  ======
u_crossbar               729   3.188          737  1.048  -2.141
u_manager                558   2.162          558  0.758  -1.404
u_dma                    396   1.721          397  0.365  -1.356
u_node_manager           117   0.364          117  0.090  -0.274
u_bank6                  124   0.346          124  0.079  -0.266
u_bank4                  124   0.346          124  0.079  -0.266
u_bank1                  124   0.346          124  0.079  -0.266
u_bank5                  124   0.346          124  0.079  -0.266
u_bank7                  124   0.346          124  0.079  -0.266
u_bank2                  124   0.345          124  0.079  -0.266
u_bank0                  124   0.345          124  0.079  -0.266
u_bank3                  124   0.345          124  0.079  -0.266
u_stream_in               58   0.295           58  0.295  +0.000
u_stream_out              58   0.293           58  0.293  +0.000
u_node_memory             91   0.281           91  0.075  -0.206
u_station_west            47   0.208           47  0.039  -0.169
u_station_east            47   0.208           47  0.039  -0.169
u_node_system             59   0.143           59  0.075  -0.069
u_reset                   10   0.029           10  0.029  +0.000
u_ring_out                10   0.012           10  0.012  +0.000
u_ring_in                 10   0.011           10  0.011  +0.000
scan_cross[3]              2   0.007            2  0.007  +0.000
scan_cross[0]              2   0.007            2  0.007  +0.000
scan_cross[1]              2   0.007            2  0.007  +0.000
scan_cross[2]              2   0.007            2  0.007  +0.000
scan_cross[4]              2   0.007            2  0.007  +0.000
==============  ============  ======  ===========  =====  ======

Register groups of 8 bits or more, before and after (mW):

============================================  ============  ======  ===========  =====  ======
Group                                         Flops before  Before  Flops after  After  Change
============================================  ============  ======  ===========  =====  ======
u_crossbar.gen_port[*].u_queue.entry[*]                592   2.542            0  0.000  -2.542
u_bank*.out_data                                       256   1.099          256  0.000  -1.099
u_dma.u_request.entry[*]                               212   0.912            0  0.000  -0.912
u_crossbar.gen_port[*].u_queue.entry[*].word             0   0.000          592  0.635  +0.635
u_bank*.access_store                                   128   0.549          128  0.000  -0.549
u_dma.response[*]                                      128   0.549            0  0.000  -0.549
u_manager.slot_event_count[*]                          128   0.549            0  0.000  -0.549
u_manager.u_context*.out_data                           64   0.276           64  0.003  -0.273
u_crossbar.gen_port[*].u_station.rsp_data               64   0.275           64  0.000  -0.275
u_node_manager.u_handshake.snapshot_reg                 64   0.275           64  0.000  -0.274
u_dma.u_request.entry[*].word                            0   0.000          212  0.237  +0.237
u_node_memory.u_handshake.snapshot_reg                  48   0.206           48  0.000  -0.206
u_station_west.out_cfg_data                             32   0.138           32  0.003  -0.135
u_manager.cfg_data                                      32   0.138           32  0.003  -0.135
u_station_east.out_cfg_data                             32   0.138           32  0.003  -0.135
u_dma.rsp_rdata                                         32   0.137           32  0.001  -0.136
u_manager.u_cycle.value                                 16   0.096           16  0.095  -0.002
u_stream_in.u_accepted.value                            16   0.085           16  0.085  +0.000
u_stream_out.u_delivered.value                          16   0.085           16  0.085  +0.000
u_crossbar.u_bank_waits.value                           16   0.081           16  0.082  +0.000
u_manager.u_events_counted.value                        16   0.081           16  0.082  +0.000
u_manager.u_releases.value                              16   0.081           16  0.082  +0.000
u_manager.u_events_left.value                           16   0.081           16  0.082  +0.000
u_manager.release_stamp                                 16   0.081           16  0.002  -0.080
u_manager.settings_event_count                          16   0.081           16  0.001  -0.081
u_stream_in.u_buffer.out_data                           16   0.080           16  0.079  +0.000
u_stream_in.u_buffer.second_data                        16   0.079           16  0.079  +0.000
u_stream_out.u_buffer.second_data                       16   0.079           16  0.078  +0.000
u_stream_out.u_buffer.out_data                          16   0.078           16  0.078  +0.000
u_node_system.u_handshake.snapshot_reg                  16   0.069           16  0.000  -0.069
u_manager.slot_out_row                                   8   0.034            0  0.000  -0.034
u_manager.slot_in_row                                    8   0.034            0  0.000  -0.034
u_node_system.out_data_reg                               8   0.010            8  0.010  +0.000
u_node_memory.out_data_reg                               8   0.010            8  0.010  +0.000
u_node_manager.out_data_reg                              8   0.010            8  0.010  +0.000
u_ring_out.out_data                                      8   0.009            8  0.009  +0.000
u_ring_in.out_data                                       8   0.009            8  0.009  +0.000
u_node_memory.packet_address                             8   0.009            8  0.009  +0.000
u_node_memory.read_low                                   8   0.009            8  0.009  +0.000
u_node_manager.packet_address                            8   0.009            8  0.009  +0.000
u_node_system.read_low                                   8   0.009            8  0.009  +0.000
u_node_manager.read_low                                  8   0.009            8  0.009  +0.000
u_node_system.packet_address                             8   0.009            8  0.009  +0.000
u_manager.u_context*.u_input.sram_din                   64   0.008           64  0.008  +0.000
u_manager.u_context*.u_input.sram_addr                  18   0.003           18  0.002  +0.000
u_manager.slot[*].event_count                            0   0.000          128  0.000  +0.000
u_bank*.u_input.sram_din                               256   0.000          256  0.000  +0.000
u_dma.response[*].word                                   0   0.000          128  0.000  +0.000
u_bank*.u_input.sram_addr                               72   0.000           72  0.000  +0.000
============================================  ============  ======  ===========  =====  ======

8. Open
=======

- Entries 1 and up of buffer A still load in every cycle that the FIR
  takes a sample while the fill level stands above them, since the buffer
  shifts its entries toward the head; a buffer with a read pointer would
  load one entry a push, at the price of a select in front of the
  multiplier. Not tried.
- The data segments' skid entries open with the head full and a push
  possible, which holds on the links that the FIR uses; they load there
  only under backpressure.
- The bench that pulses ``test_mode`` does not reach the accumulator's
  gate, since the FIR uses multiply-add rather than MAC; its test enable
  is ``scan_en`` like the others, read in the RTL and in the table of
  section 6 of the specification.
