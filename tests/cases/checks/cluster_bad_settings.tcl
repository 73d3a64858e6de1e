# ==========================================================================
# cluster_bad_settings.tcl : cluster settings that miss their targets
# ==========================================================================

set die_width        40.0
set die_height       40.0
set signal_layers    met1-met5
set strap_layer      met5
