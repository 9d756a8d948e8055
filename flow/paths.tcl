source [file join [file dirname [info script]] settings.tcl]
set corner $::env(CORNER)
set mode $::env(MODE)
open_stage $pnr/6_final.odb [list $corner]
set ::clock_tree_built 1
# parasitics before constraints, in sign-off's order, so that at_mean_arrival sees routed arrivals
read_spef $pnr/views/tennantite_vp_$corner.spef
read_mode $mode

# worst paths with their clock arrivals, one corner and one mode a session
set file $reports/6_final_paths_${corner}_$mode.rpt
set out [open $file w]
foreach check {max min} {
  set slack [sta::worst_slack_cmd $check]
  puts $out [format "worst slack %s %s %s: %.1f ps" $check $corner $mode [expr {$slack * 1e12}]]
  puts [format "worst slack %s %s %s: %.1f ps" $check $corner $mode [expr {$slack * 1e12}]]
}
close $out
report_checks -path_delay max -format full_clock_expanded -fields {slew cap fanout} -digits 1 >> $file
report_checks -path_delay min -format full_clock_expanded -fields {slew cap fanout} -digits 1 >> $file
report_checks -path_delay min -group_path_count 10 -format end -digits 1 >> $file

# scan_en has its budget in shift alone
if {$mode eq "shift"} {
  foreach check {max min} {
    report_checks -from [get_ports scan_en] -path_delay $check -format end -digits 1 >> $file
    report_checks -from [get_ports scan_en] -path_delay $check -format end -digits 1
  }
}

set hold_buffers 0
foreach inst [[ord::get_db_block] getInsts] {
  if {[string match hold* [$inst getName]]} { incr hold_buffers }
}
puts "hold buffers $hold_buffers"
