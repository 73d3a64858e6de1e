# ==========================================================================
# floorplan_targets.tcl : floorplan, pin and scan targets of both levels
# ==========================================================================

# Figures come from the specification, sections 3.2 (cluster ports),
# 5 (floorplan) and 6 (scan), from the outline derived at four PEs, and
# from the statement of work (layers and utilization). Lengths are in um.

# ==========================================================================
# cgra_cluster
# ==========================================================================

dict set targets cgra_cluster {
  die                {281.52 1188.64}
  max_utilization    70.0
  signal_layers      {met1 met4}
  supply_layer       met4
  settings {
    die_width        281.52
    die_height       1188.64
    signal_layers    met1-met4
    strap_layer      met4
  }
  scan_chains        6
  scan_domains       {0 clk 1 clk 2 clk 3 clk 4 clk 5 ring_clk}
}

# Each chain, as cluster passes, stage flops, latches and whether it holds
# flops of its own: every chain of the cluster ends on its lockup latch.
dict set targets cgra_cluster scan_elements {
  0 {0 0 1 some}
  1 {0 0 1 some}
  2 {0 0 1 some}
  3 {0 0 1 some}
  4 {0 0 1 some}
  5 {0 0 1 some}
}

# The middle group on side B lies level with the band of the top, which
# spans 414.50 to 772.78 um above the cluster's lower edge.
dict set targets cgra_cluster band {414.50 772.78}
dict set targets cgra_cluster band_pins {
  ring_node_* lane_* scan_* bank_* cfg_* event_* clk ring_clk rst_n ring_rst_n
  core_rst_ring_n ring_rst_core_n test_mode cluster_id*
}

# Pin sides: A is the west edge and B the east edge
dict set targets cgra_cluster sides {
  west {a0_* a1_* ring_node_in_* scan_in* lane_req_in_* lane_credit_out
        lane_rsp_out_* lane_cfg_out_* lane_event_in_* lane_ring_out_*
        lane_scan_out*}
  east {b0_* b1_* clk ring_clk rst_n ring_rst_n core_rst_ring_n
        ring_rst_core_n scan_en test_mode cluster_id* bank_req_* bank_rsp_*
        cfg_* event_* ring_node_out_* scan_out* lane_req_out_*
        lane_credit_in lane_rsp_in_* lane_cfg_in_* lane_event_out_*
        lane_ring_in_* lane_scan_in*}
}

# Each west pin lies level with its partner on the east edge, so that two
# abutting clusters connect straight across their channel. A % stands for
# the rest of the name, which both share.
dict set targets cgra_cluster level_pairs {
  {a0_in_%        b0_out_%}
  {a0_out_%       b0_in_%}
  {a0_ev_in_%     b0_ev_out_%}
  {a0_ev_out_%    b0_ev_in_%}
  {a1_in_%        b1_out_%}
  {a1_out_%       b1_in_%}
  {a1_ev_in_%     b1_ev_out_%}
  {a1_ev_out_%    b1_ev_in_%}
  {lane_req_in_%  bank_req_%}
  {lane_credit_out bank_req_credit}
  {lane_rsp_out_% bank_rsp_%}
  {lane_cfg_out_% cfg_%}
  {lane_event_in_% event_%}
  {ring_node_in_% ring_node_out_%}
  {lane_ring_out_% lane_ring_in_%}
  {scan_in%       scan_out%}
  {lane_scan_out% lane_scan_in%}
}

# ==========================================================================
# inola_cgra
# ==========================================================================

dict set targets inola_cgra {
  die                {4781.58 1196.80}
  max_utilization    70.0
  signal_layers      {met1 met5}
  supply_layer       met5
  settings {
    die_width        4781.58
    die_height       1196.80
    signal_layers    met1-met5
  }
  scan_chains        8
  scan_domains       {0 clk 1 clk 2 clk 3 clk 4 clk 5 ring_clk 6 clk 7 ring_clk}
  max_channel        20.0
  position_tolerance 2.0
}

# Chains 0 to 5 pass each cluster twice, once on its chain and once in its
# lane; each clk chain among them holds one stage flop and one re-entry
# latch. Chains 6 and 7 hold the top's own flops alone.
dict set targets inola_cgra scan_elements {
  0 {8 1 1 none}
  1 {8 1 1 none}
  2 {8 1 1 none}
  3 {8 1 1 none}
  4 {8 1 1 none}
  5 {8 0 0 none}
  6 {0 0 0 some}
  7 {0 0 0 some}
}

# Stage flops at the band's west end, between u_cluster1 and 50 um into
# the memory region, and re-entry latches in the east margin
dict set targets inola_cgra scan_places {
  {stage 603.04 673.04}
  {latch 4761.58 4781.58}
}

# Hardened clusters: lower left x and orientation
dict set targets inola_cgra clusters {
  u_cluster0 {20.0    R0}
  u_cluster1 {321.52  R0}
  u_cluster2 {4178.54 MY}
  u_cluster3 {4480.06 MY}
}

# SRAM columns: lower left x, north instance, south instance
dict set targets inola_cgra sram_columns {
  {623.04  u_sram_bank0    u_sram_bank1}
  {1326.14 u_sram_bank2    u_sram_bank3}
  {2049.24 u_sram_context0 u_sram_context1}
  {2772.34 u_sram_bank4    u_sram_bank5}
  {3475.44 u_sram_bank6    u_sram_bank7}
}

# Pin groups: edge and the x range they must lie in
dict set targets inola_cgra pin_groups {
  {north_or_south 1990.79 2790.79 {dma_* clk rst_n}}
  {north          0.0     20.0    {ring_in_* ring_out_* ring_clk ring_rst_n
                                   scan_in* scan_out* scan_en test_mode}}
  {south          0.0     20.0    {stream_in_*}}
  {south          4761.58 4781.58 {stream_out_*}}
}
