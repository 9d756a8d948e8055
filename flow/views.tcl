source [file join [file dirname [info script]] settings.tcl]
set corner $::env(CORNER)
set folder $pnr/views
file mkdir $folder
open_stage $pnr/6_final.odb [list $corner]

# The views take no driving cell, because the timing model would count the clock port's
# driver into every arc.
rename set_driving_cell ""
proc set_driving_cell {args} {}
set ::clock_tree_built 1
read_mode func
set_clock_latency -source 0 [all_clocks]

extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $folder/tennantite_vp_$corner.spef
write_timing_model -library_name tennantite_vp_$corner -cell_name tennantite_vp $folder/tennantite_vp_$corner.lib

# the abstract in the last session, so that its date stands for the whole set
if {$corner eq "FF"} {
  write_abstract_lef -bloat_occupied_layers $folder/tennantite_vp.lef
}
