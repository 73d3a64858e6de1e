# ==========================================================================
# model_shift_bad.sed : moves scan_out[0] to the rising edge in a model
# ==========================================================================
# scan_out[0] is the last pin of its bus, so its arcs end where the next
# bus begins.
/pin("scan_out\[0\]")/,/bus(/ s/timing_type : falling_edge;/timing_type : rising_edge;/
