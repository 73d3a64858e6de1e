.. ===========================================================================
.. runs.rst : table of implementation runs
.. ===========================================================================

==========
Runs
==========

Each row is one run of the flow at full size. Slack is the worst setup
(WNS) and its total (TNS) at ss_100C_1v60, and hold at ff_n40C_1v95, in ns.
Figures before the clock tree use ideal clocks, and figures of the top rest
on the cluster's views and on the SRAM's typical-only view, so they are
estimates. A dash marks a figure that the stage does not give. The record
named in the last column gives the paths, the diagnosis and the fix.

.. list-table::
   :header-rows: 1
   :widths: 10 9 9 10 8 8 7 9 6 9 15

   * - Run
     - Commit
     - Level
     - Stage reached
     - WNS
     - TNS
     - Hold
     - Overflow
     - DRC
     - Area mm2
     - Record
   * - 1
     - e8da89e
     - both
     - synthesis
     - \-
     - \-
     - \-
     - \-
     - \-
     - 0.254 (cluster, no scan)
     - 2026-12-21-first-synthesis
   * - 2
     - e8b0090
     - cgra_cluster
     - placement
     - +0.010
     - 0
     - \-
     - \-
     - \-
     - 0.300
     - 2026-12-21-first-placement
   * - 2
     - e8b0090
     - inola_cgra
     - trial global route
     - +0.225
     - 0
     - \-
     - 2,842
     - \-
     - 0.237 (cells)
     - 2026-12-21-first-placement
   * - 3
     - cca5409
     - flat, both levels
     - placement and global route
     - -0.266
     - -0.266
     - +0.078
     - \-
     - \-
     - \-
     - doc/bus_plan_slack.rst
   * - 4
     - 9053e47
     - cgra_cluster
     - placement, derived outline
     - +0.004
     - 0
     - \-
     - \-
     - \-
     - 0.300
     - 2026-12-21-outline
   * - 5
     - 6dbbce7
     - cgra_cluster
     - GDS and sign-off
     - +0.018 (sign-off +0.082)
     - 0
     - +0.130 (sign-off +0.120)
     - 1 track, cleared by the route
     - 0
     - 0.309
     - 2026-12-21-cluster-route
   * - 4
     - 6dbbce7
     - cgra_cluster
     - final, GDS, sign-off
     - +0.082
     - 0
     - +0.120
     - 1 track
     - 0
     - 0.309 (cells)
     - 2026-12-21-cluster-route; SIGNOFF PASS on the RTL of ddabeef
   * - 5
     - 8de085b
     - inola_cgra
     - final, GDS
     - +0.067
     - 0
     - +0.119
     - 71 tracks
     - 0
     - 0.259 (cells)
     - 2026-12-21-top-route
   * - 6
     - 0830167
     - both, clean clone
     - final, GDS
     - 0.000 (top)
     - 0
     - +0.086 (top)
     - \-
     - 0
     - \-
     - CI rebuild; 3 antenna violations at the top; flat -0.284
   * - 7
     - bba9721
     - inola_cgra
     - final, GDS, sign-off
     - +0.090
     - 0
     - +0.095
     - 121 tracks, cleared by the route
     - 0
     - 0.270 (cells)
     - 2026-12-21-top-route; SIGNOFF FAIL: shift mode slack, ring clock pin skew, cluster lane slews, stitched scan lanes in equivalence
   * - 8
     - 16bb75d
     - flat, both levels
     - final, extracted
     - 0.000 (latches; flops +0.031)
     - 0
     - +0.095
     - \-
     - \-
     - \-
     - 2026-12-21-flat-timing; shift setup -0.572 at ss
   * - 9
     - 278a696
     - cgra_cluster
     - final, GDS, sign-off
     - +0.102 (flow +0.032)
     - 0
     - +0.101 (flow +0.113)
     - 1 track
     - 0
     - 0.315 (cells)
     - 2026-12-21-cluster-route, section 5; SIGNOFF PASS; port drivers for the top's loads
   * - 10
     - 677c6ef
     - inola_cgra
     - final, GDS, sign-off
     - 0.000
     - 0
     - +0.118
     - 83 tracks, cleared by the route
     - 0
     - 0.270 (cells)
     - 2026-12-21-top-route, section 4; SIGNOFF FAIL: slack and clocks pass; cluster lane slews and stitched scan lanes open; levels and the cluster's LVS want a cluster run in the same build folder
   * - 11
     - 280c68b
     - cgra_cluster
     - final, GDS, sign-off
     - +0.104 (flow -0.028)
     - 0
     - +0.100 (flow +0.125)
     - \-
     - 0
     - 0.316 (cells)
     - 2026-12-21-final-signoff; SIGNOFF PASS; repeated byte for byte by a clean build of 81c7960
   * - 11
     - 280c68b
     - inola_cgra
     - final, GDS, sign-off
     - 0.000
     - 0
     - +0.086 (flow +0.066)
     - 573 tracks, cleared by the route
     - 0
     - 0.268 (cells)
     - 2026-12-21-final-signoff; SIGNOFF OPEN: slack, clocks, DRC, LVS and antennas pass; electrical (113 slew pins) and the stitched scan lanes (tool) open
   * - 12
     - cabf4f6
     - both, four PEs
     - synthesis
     - -1.700 (cluster), -0.043 (top)
     - \-
     - \-
     - \-
     - \-
     - 0.198 (cluster, with scan)
     - 2026-12-21-four-pe-synthesis
   * - 13
     - cc9003f
     - cgra_cluster
     - route, abstract; four PEs, derived outline
     - -0.414
     - -11.365
     - +0.090
     - 1 track
     - 0
     - 0.213 (cells)
     - 2026-12-21-outline-four-pes; setup misses on side-B ready inputs and multiplier registers
   * - 13
     - cc9003f
     - inola_cgra
     - trial global route; four PEs, derived outline
     - 0.000 (latches; flops +0.332)
     - 0
     - \-
     - 67 tracks (trial), 39 in gaps, 7 at the north-west corner
     - \-
     - 0.232 (cells)
     - 2026-12-21-outline-four-pes; 5.723 mm2, 4.0 : 1
   * - 14
     - 4f3d33d
     - cgra_cluster
     - final, link budgets shared out again
     - +0.115 (sign-off +0.137)
     - 0
     - +0.106 (sign-off +0.108)
     - 2 tracks
     - 0
     - 0.220 (cells)
     - 2026-12-21-cluster-budgets; slack, electrical and clocks pass in sign-off
   * - 14
     - c8fed89
     - inola_cgra
     - final, on the cluster of run 13
     - 0.000 (flow)
     - 0
     - +0.091 (flow)
     - 2,031 tracks, cleared by the route
     - 0
     - \-
     - sign-off slack, electrical, clocks: 232 slew pins at ss (166 antenna diodes on long nets), the cluster's minimum period -0.267 ns from run 13's view
   * - 15
     - ae90948
     - inola_cgra, six PEs
     - final, repeater reach and reset trunks
     - 0.000 (flow)
     - 0
     - +0.095 (flow)
     - 26 tracks
     - 0
     - 0.268 (cells)
     - 2026-12-21-top-slew-reset; sign-off slew 86 pins at ss, 41 at tt; flat shift +0.386
   * - 16
     - 513a94d
     - inola_cgra
     - final, four PEs, calibrated wires
     - 0.000 (latches; sign-off)
     - 0
     - +0.095 (sign-off)
     - 33 tracks, cleared by the route
     - 0
     - \-
     - 2026-12-21-top-slew-reset, section 5; slew 64 pins at ss, 6 at tt; 12 antenna nets; flat shift +0.938
   * - 17
     - b24b0a2
     - inola_cgra
     - final, clock sizing, antenna receivers
     - 0.000 (latches)
     - 0
     - +0.123 (sign-off)
     - 32 tracks, cleared by the route
     - 0
     - \-
     - 2026-12-21-top-slew-reset, section 6; slew 135 pins at ss (scan enable tree), 0 at tt; antennas 0
   * - 18
     - 16436af
     - inola_cgra
     - final, scan enable tree split
     - 0.000 (latches)
     - 0
     - +0.124 (sign-off)
     - \-
     - 0
     - \-
     - 2026-12-21-top-slew-reset, section 6; slew 2 pins at ss, 0 at tt; antennas 2 nets (SRAM data pins)
   * - 19
     - d614389
     - both, make signoff from a clean checkout
     - final, GDS, sign-off, flat timing
     - +0.141 (cluster), 0.000 (top, latches)
     - 0
     - +0.124 (cluster), +0.124 (top)
     - \-
     - 0
     - 0.217 (cluster), 0.250 (top cells)
     - 2026-12-21-release-signoff; cluster SIGNOFF PASS; top SIGNOFF OPEN on 2 slew pins and 2 antenna nets; flat timing met in both modes (2026-12-21-flat-timing-four-pes)
   * - 20
     - working tree on 3601d8a
     - inola_cgra
     - final, quick sign-off
     - 0.000 (latches)
     - 0
     - +0.099 (sign-off)
     - 8
     - 0
     - \-
     - 2026-12-22-antennas-slew-layers, run 1: SRAM input receivers, buses by chain ends; slew 121 pins at ss, 12 at tt; antennas 0
   * - 21
     - working tree on 3601d8a
     - inola_cgra
     - final, quick sign-off
     - 0.000 (latches)
     - 0
     - +0.085 (sign-off)
     - 4
     - 0
     - \-
     - 2026-12-22-antennas-slew-layers, run 2: buses traced through two gates; slew 160 pins at ss, 1 at tt; 36 nets routed far over their span
   * - 22
     - working tree on 3601d8a
     - inola_cgra
     - route
     - 0.000 (latches)
     - 0
     - +0.098 (flow, ff)
     - 3
     - 0
     - \-
     - 2026-12-22-antennas-slew-layers, run 3: met5 over clusters, one routed repair round; 206 pins over the slew limit in the flow
   * - 23
     - working tree on 3601d8a
     - inola_cgra
     - final, quick sign-off
     - 0.000 (latches)
     - 0
     - +0.088 (sign-off)
     - 2
     - 0
     - \-
     - 2026-12-22-antennas-slew-layers, run 4: DMA, ring, scan met3-met5; slew 29 pins at ss, 0 at tt; antennas 0
   * - 24
     - working tree on 3601d8a
     - inola_cgra
     - final, quick sign-off
     - 0.000 (latches)
     - 0
     - +0.071 (sign-off)
     - 22
     - 0
     - \-
     - 2026-12-22-antennas-slew-layers, run 5: clock root at its pin, slew repair as an ECO; slew 26 pins at ss; antennas 0
   * - 25
     - working tree on 3601d8a
     - inola_cgra
     - final, quick sign-off
     - 0.000 (latches)
     - 0
     - +0.085 (sign-off)
     - 8
     - 0
     - \-
     - 2026-12-22-antennas-slew-layers, run 6: cluster output guards at the route, held ports let go; slew 4 pins at ss; antennas 0
   * - 26
     - working tree on 3601d8a
     - inola_cgra
     - final, quick sign-off
     - 0.000 (latches)
     - 0
     - +0.085 (sign-off)
     - 8
     - 0
     - \-
     - 2026-12-22-antennas-slew-layers, run 7: two rounds against 0.45 ns; slew 5 pins at ss; antennas 0
   * - 27
     - working tree on 3601d8a
     - inola_cgra
     - final, quick sign-off
     - 0.000 (latches)
     - 0
     - +0.106 (sign-off)
     - 21
     - 0
     - \-
     - 2026-12-22-antennas-slew-layers, run 8: every bus met3-met4, met5 over clusters; slew 9 pins at ss; antennas 0
   * - 28
     - 86bf79c
     - inola_cgra
     - final, quick sign-off
     - 0.000 (latches)
     - 0
     - +0.095 (sign-off)
     - 27
     - 0
     - \-
     - 2026-12-22-antennas-slew-layers, run 9: ring and scan met2-met4; slew 0 pins; antennas 1 net (band link into u_cluster1)
   * - 29
     - 58413bc
     - both, make signoff from a clean checkout
     - final, GDS, sign-off, flat timing
     - +0.141 (cluster), 0.000 (top, latches)
     - 0
     - +0.124 (cluster), +0.095 (top)
     - 27 (top)
     - 0
     - 0.217 (cluster), 0.254 (top cells)
     - 2026-12-22-antennas-slew-layers, section 5; cluster SIGNOFF PASS, also under --release; top SIGNOFF OPEN on 1 antenna net (band link into u_cluster1); slew 0 pins; flat shift setup -0.106 ns at ss
   * - 30
     - fca6eb5
     - inola_cgra
     - final, quick sign-off, flat timing
     - 0.000 (latches)
     - 0
     - +0.110 (sign-off), +0.034 (flat)
     - 0
     - 0
     - \-
     - 2026-12-22-ring-reset-band-link, section 4: ring reset trunks from the port and to each cluster, band link receivers; antennas 0; flat shift setup +1.161 ns at ss
   * - 31
     - 33d9b1e
     - both, make signoff
     - final, GDS, sign-off, flat timing
     - +0.141 (cluster), 0.000 (top, latches)
     - 0
     - +0.124 (cluster), +0.110 (top)
     - 0
     - 0
     - 0.217 (cluster), 0.256 (top cells)
     - 2026-12-22-ring-reset-band-link, section 5; cluster SIGNOFF PASS; top SIGNOFF FAIL on clocks alone (4 clock pins at 169.4 ps against 150 ps at tt), antennas 0; flat timing met in both modes
   * - 32
     - 262577e
     - inola_cgra
     - final, quick sign-off, flat timing
     - +0.052
     - 0
     - +0.075 (sign-off), +0.039 (flat)
     - 0
     - 0
     - \-
     - 2026-12-22-leaf-clock-slew, section 4: leaf clock nets on a load table for 0.12 ns at tt; clock pins over 150 ps at tt 4 to 0 (worst 134.2 ps); scan re-entry latches no longer borrow
   * - 33
     - 71a62c6
     - both, make signoff
     - final, GDS, sign-off, flat timing
     - +0.141 (cluster), +0.052 (top)
     - 0
     - +0.124 (cluster), +0.075 (top)
     - 0
     - 0
     - 0.217 (cluster), 0.260 (top cells)
     - 2026-12-22-leaf-clock-slew, section 5; SIGNOFF PASS at both levels; every project step of make signoff passed; flat timing met in both modes
   * - 34
     - 8ca125f
     - inola_cgra
     - final, quick sign-off, flat timing
     - 0.000 (latches)
     - 0
     - +0.077 (sign-off), +0.052 (flat)
     - 0
     - 0
     - \-
     - 2026-12-23-cluster-clock-pins, section 4: cluster clock pins on the leaf table, two pin buffers for u_cluster0; u_cluster0/ring_clk 164.6 to 104.9 ps at tt, every cluster clock pin within 120 ps; scan re-entry latches borrow again
   * - 35
     - ee35c25
     - both, make signoff
     - final, GDS, sign-off, flat timing
     - +0.141 (cluster), 0.000 (top, latches)
     - 0
     - +0.124 (cluster), +0.077 (top)
     - 0
     - 0
     - 0.217 (cluster), 0.256 (top cells)
     - 2026-12-23-cluster-clock-pins, section 5; SIGNOFF PASS at both levels, also under --release; every project step of make signoff passed
   * - 36
     - 3657313, on the sign-off of ee35c25
     - both
     - analysis
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - 2026-12-23-power-breakdown; power of run 35 by part; top 195.5 mW from clusters 81.3, SRAM Liberty 30.0 (estimate), SRAM allowance 60.0 and own cells 24.2; cluster registers 11.4 of 20.3 mW; idle register clock 7.55 mW (cluster) and 6.10 mW (top) in groups of 8 bits or more
   * - 37
     - 2629a14
     - cgra_cluster
     - final, sign-off
     - +0.158
     - 0
     - +0.103
     - 0
     - 0
     - 0.220
     - 2026-12-23-register-gates, section 3: the cluster's register gates; buffer A's gates open from registers after its link-valid enable missed setup by 0.141 ns at f17ebb2; 12.911 mW; every check but the record passed
   * - 38
     - 0e0873f
     - inola_cgra
     - final, sign-off
     - 0.000 (latches)
     - 0
     - -0.028
     - 0
     - 0
     - \-
     - 2026-12-23-register-gates, section 4: the SRAM clock gates alone; 3 pins over the slew limit, a reset synchronizer 0.028 ns short of hold at ff, and event_parity failing at gate level from random state 3 (reset-low gates)
   * - 39
     - 497e51f
     - inola_cgra
     - final, sign-off
     - 0.000 (latches)
     - 0
     - \-
     - 0
     - 0
     - \-
     - 2026-12-23-register-gates, section 3: the top's register gates; 10 pins of one clock hop at 0.561 ns of slew; every other check passed
   * - 40
     - c577740
     - both
     - final
     - 0.000 (latches)
     - 0
     - \-
     - 0
     - 0
     - \-
     - 2026-12-23-sram-clock-gates, section 2: an SRAM gate hung on the leaf's input net drew 24 diodes and 0.52 ns of slew at ss
   * - 41
     - e438ca4
     - both
     - final, sign-off, flat timing
     - +0.120 (cluster), 0.000 (top, latches)
     - 0
     - +0.104 (cluster), -0.017 (flat)
     - 0
     - 0
     - \-
     - 2026-12-23-register-gates, section 5: both levels passed every check but the record; flat hold at ff missed by 0.017 ns at stream_out_ready
   * - 42
     - d064232
     - both, make signoff
     - final, GDS, sign-off, flat timing
     - +0.120 (cluster), 0.000 (top, latches)
     - 0
     - +0.104 (cluster), +0.076 (top), +0.019 (flat)
     - 0
     - 0
     - 0.216 (cluster), 0.245 (top cells)
     - 2026-12-23-register-gates, section 6: SIGNOFF PASS at both levels, 12.704 and 123.9 mW; the floorplan check found scan_cross[3]'s stage flop 64 um east of its place
   * - 43
     - e7bdee5
     - inola_cgra
     - final, flat timing
     - 0.000 (latches)
     - 0
     - -0.100 (flat, shift)
     - 0
     - 0
     - \-
     - 2026-12-23-register-gates, section 5: stage flops held in the gap beside u_cluster1, floorplan check passed; the new placement moved the ring clock tree, and shift hold at ff at scan_in[5] into u_cluster0 read -0.119 ns at the top and -0.100 ns flat
   * - 44
     - 823685f
     - both, make signoff
     - final, GDS, sign-off, flat timing
     - +0.120 (cluster), 0.000 (top, latches)
     - 0
     - +0.104 (cluster), +0.096 (top), +0.095 (flat)
     - 0
     - 0
     - 0.216 (cluster), 0.244 (top cells)
     - 2026-12-23-register-gates, section 6: SIGNOFF PASS at both levels, also under --release; every project step of make signoff passed; 12.704 and 123.657 mW (estimate); release 1.4
   * - 45
     - 50e00bc
     - cgra_cluster, ECO
     - ECO, GDS, sign-off
     - +0.116 (cluster)
     - 0
     - +0.103 (cluster)
     - 0
     - 0
     - 0.217 (cluster)
     - 2026-12-23-eco-keep, section 3: the first whole ECO, 69 cells added and none moved; sign-off failed electrical only, slot_active of pe[1] at 137.8 fF and 1.775 ns of slew at ss from the two clear cells
   * - 46
     - c5e88d6
     - both, ECO
     - ECO, GDS, sign-off, flat timing
     - +0.117 (cluster), 0.000 (top, latches)
     - 0
     - +0.101 (cluster), +0.096 (top), +0.098 (flat)
     - 0
     - 0
     - 0.217 (cluster), 0.244 (top cells)
     - 2026-12-23-eco-keep, section 4: a buffer on slot_active for the clear cells; SIGNOFF PASS at both ECO'd levels, recorded in runs/signoff.csv at 41b12f5; 73 cells added, none moved, removed or resized; every project check with --eco passed
   * - 47
     - 41b12f5
     - both, frozen and ECO, make signoff
     - final, GDS, ECO, sign-off, flat timing
     - +0.120 (cluster), +0.117 (ECO'd cluster), 0.000 (top, latches)
     - 0
     - +0.104 (cluster), +0.101 (ECO'd cluster), +0.096 (top), +0.098 (flat, ECO)
     - 0
     - 0
     - 0.217 (ECO'd cluster), 0.244 (top cells)
     - 2026-12-23-eco-keep, section 4: clean clone, SIGNOFF PASS at all four configurations with the recorded figures, every project step passed, frozen and with --eco; release 1.5
   * - 48
     - a41eeec
     - cluster
     - final, GDS
     - -0.063
     - -0.063
     - +0.111
     - 0
     - 0
     - 0.215
     - 2026-12-24-manager-reset-copies, section 4: keep and the mends in the RTL; b1_ev_out_valid and b1_out_valid from u_control.enable_reg[3] on a late leaf, repair stopped at -0.039 ns at the tree
   * - 49
     - 7765c59
     - cluster
     - final, GDS, sign-off
     - +0.158 (sign-off)
     - 0
     - +0.113 (sign-off)
     - 0
     - 0
     - 0.215
     - 2026-12-24-manager-reset-copies, section 4: the register tapped from the net ahead of its leaf; SIGNOFF FAIL on clock slew, 156.66 ps at tt on its pin
   * - 50
     - 0f4581e
     - cluster
     - final, GDS, quick sign-off
     - +0.162 (sign-off)
     - 0
     - +0.103 (sign-off)
     - 0
     - 0
     - \-
     - 2026-12-24-manager-reset-copies, section 4: that net's driver sized up; port skew 0.306 ns against 0.3
   * - 51
     - c3cdff9
     - cluster
     - final, GDS, quick sign-off
     - +0.160 (sign-off)
     - 0
     - +0.093 (sign-off)
     - 0
     - 0
     - 0.216
     - 2026-12-24-manager-reset-copies, section 4: a clkbuf_2 of its own from the net ahead of its leaf; clocks, slack and electrical passed
   * - 52
     - f13e290
     - top
     - placement
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - 2026-12-24-manager-reset-copies, section 4: the reset trunk to u_cluster3's core_rst_ring_n began at a buffer in the north-east corner, 801 um from the pin against a reach of 710 um
   * - 53
     - c931d94
     - both
     - final, GDS, sign-off
     - +0.160 (cluster), 0.000 (top, latches)
     - 0
     - +0.093 (cluster), +0.091 (top)
     - 0
     - 0
     - 0.216 (cluster), 0.243 (top cells)
     - 2026-12-24-manager-reset-copies, section 4: the sample stages held with the core reset's cells; both levels failed only the comparison with the record, and the top the cluster's verdict
   * - 54
     - b0a146e
     - both, make signoff
     - final, GDS, sign-off, flat timing
     - +0.160 (cluster), 0.000 (top, latches)
     - 0
     - +0.093 (cluster), +0.091 (top), +0.085 (flat)
     - 0
     - 0
     - 0.216 (cluster), 0.243 (top cells)
     - 2026-12-24-manager-reset-copies, section 5: clean clone, SIGNOFF PASS at both levels, recorded in runs/signoff.csv, every project step passed; release 1.6
