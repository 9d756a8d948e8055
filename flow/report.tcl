source [file join [file dirname [info script]] settings.tcl]
set stage $::env(STAGE)
set mode $::env(MODE)
open_stage $pnr/$stage.odb
set ::clock_tree_built [expr {![string match 3_* $stage]}]

# The constraints are read once the parasitics are there, as sign-off reads them after its SPEF:
# at_mean_arrival chooses the port paths' reference register from the arrivals it sees.
if {[string match 5_* $stage] || [string match 6_* $stage]} {
  # the timer sees an extraction only through a SPEF file
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules
  set spef $reports/${stage}_$mode.spef
  write_spef $spef
  read_spef $spef
  file delete $spef
  read_mode $mode
} else {
  estimate_parasitics -placement
  read_mode $mode
  estimate_parasitics -placement
}
timing_report ${stage}_$mode
