# ==========================================================================
# top_bad_settings.tcl : array settings that miss their targets
# ==========================================================================

set die_width        5128.0
set die_height       1160.0
set signal_layers    met1-met4
