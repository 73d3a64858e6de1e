# ==========================================================================
# floorplan_targets.tcl : floorplan, pin and scan targets of both levels
# ==========================================================================

# Figures come from the specification, sections 3.2 (cluster ports),
# 5 (floorplan) and 6 (scan), and from the statement of work (layers and
# utilization). Lengths are in um.

# ==========================================================================
# cgra_cluster
# ==========================================================================

dict set targets cgra_cluster {
  die                {452.18 1085.28}
  max_utilization    70.0
  signal_layers      {met1 met4}
  supply_layer       met4
  settings {
    die_width        452.18
    die_height       1085.28
    signal_layers    met1-met4
    strap_layer      met4
  }
  scan_chains        8
  scan_domains       {0 clk 1 clk 2 clk 3 clk 4 clk 5 clk 6 clk 7 ring_clk}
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
  die                {5464.22 1093.44}
  max_utilization    70.0
  signal_layers      {met1 met5}
  supply_layer       met5
  settings {
    die_width        5464.22
    die_height       1093.44
    signal_layers    met1-met5
  }
  scan_chains        8
  scan_domains       {0 clk 1 clk 2 clk 3 clk 4 clk 5 clk 6 clk 7 ring_clk}
  max_channel        20.0
  position_tolerance 2.0
}

# Hardened clusters: lower left x and orientation
dict set targets inola_cgra clusters {
  u_cluster0 {20.0    R0}
  u_cluster1 {492.18  R0}
  u_cluster2 {4519.86 MY}
  u_cluster3 {4992.04 MY}
}

# SRAM columns: lower left x, north instance, south instance
dict set targets inola_cgra sram_columns {
  {964.36  u_sram_bank0    u_sram_bank1}
  {1667.46 u_sram_bank2    u_sram_bank3}
  {2390.56 u_sram_context0 u_sram_context1}
  {3113.66 u_sram_bank4    u_sram_bank5}
  {3816.76 u_sram_bank6    u_sram_bank7}
}

# Pin groups: edge and the x range they must lie in
dict set targets inola_cgra pin_groups {
  {north_or_south 2332.11 3132.11 {dma_* clk rst_n}}
  {north          0.0     20.0    {ring_in_* ring_out_* ring_clk ring_rst_n
                                   scan_in* scan_out* scan_en test_mode}}
  {south          0.0     20.0    {stream_in_*}}
  {south          5444.22 5464.22 {stream_out_*}}
}
