source [file join [file dirname [info script]] settings.tcl]
set source $pnr/5_eco.odb
set target $pnr
set database $pnr/6_final.odb
open_stage $source
set ::clock_tree_built 1

# A Verilog module holds cells and wires in one name space, so a cell and a net of one name make
# a netlist that no reader takes (R12: the new clock leaves). The stage stops on any such name.
proc shared_names {block} {
  set nets {}
  foreach net [$block getNets] { dict set nets [$net getName] 1 }
  set shared {}
  foreach inst [$block getInsts] {
    if {[dict exists $nets [$inst getName]]} { lappend shared [$inst getName] }
  }
  return $shared
}
set shared [shared_names [ord::get_db_block]]
if {[llength $shared]} {
  error "final: [llength $shared] cells share their name with a net: [lrange $shared 0 9]"
}
puts "final: no cell shares its name with a net"

# database and DEF before extraction, which drops the router's patches
write_db $database.next
write_def $target/final.def
write_verilog $target/final.v
write_verilog -include_pwr_gnd $target/final_pg.v

# the timer sees an extraction only through a SPEF file
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $target/6_final.spef
read_spef $target/6_final.spef
# constraints after parasitics, in sign-off's order, so that at_mean_arrival sees routed arrivals
read_mode func
timing_report 6_final_timing
report_clock_skew -digits 1
foreach corner {SS FF} {
  puts [format "mean register clock arrival %s: %.1f ps" $corner [mean_clock_arrival core_clk $corner]]
}
report_power -corner SS
threshold_share
report_design_area
write_sdc -no_timestamp $target/final.sdc

save_image -resolution 0.1 $reports/6_final.png
file rename -force $database.next $database
