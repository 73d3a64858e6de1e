# ==========================================================================
# spef.tcl : extracted parasitics of a final layout at one corner
# ==========================================================================

set flow_dir [file dirname [file dirname [info script]]]
source $flow_dir/common/setup.tcl
source $flow_dir/common/backend.tcl

set corner $::env(CORNER)

# One corner a session, each with the kit's rules of its own process end
read_kit $corner
read_db [file join $build_dir 6_final.odb]
extract_corner $corner
write_spef [file join $build_dir 6_final_$corner.spef]
