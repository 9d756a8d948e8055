source [file join [file dirname [info script]] settings.tcl]
# the ECO's detailed route runs on eight threads, as the routing stage does
set_thread_count 8
open_stage $pnr/5_route.odb
set ::clock_tree_built 1
read_repair_mode

# Closure ECO on the routed database: the slew, setup and hold misses that extraction shows
# after detailed routing are repaired on extracted parasitics, and only the nets whose pins
# changed are routed again.
foreach corner {SS FF} { read_spef -corner $corner $pnr/5_route.spef }
timing_report 5_eco_before

set block [ord::get_db_block]
proc cell_state {inst} {
  return [list [$inst getLocation] [$inst getOrient] [[$inst getMaster] getName]]
}
proc is_fill {inst} { return [string match FILLER* [[$inst getMaster] getName]] }
set before {}
foreach inst [$block getInsts] {
  if {[is_fill $inst]} continue
  dict set before [$inst getName] [cell_state $inst]
}
# pin count of each signal net, so that a net that lost or gained a pin is routed again
set net_pins {}
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  dict set net_pins [$net getName] [$net getITermCount]
}

# A clock leaf that the extraction session found near the clock slew limit is split: the
# sinks farther from the driver than the middle distance get a clock buffer of their own at
# their centre.
proc split_clock_leaf {net} {
  set block [ord::get_db_block]
  set micron [$block getDbUnitsPerMicron]
  lassign [[$net getFirstOutput] getAvgXY] found driver_x driver_y
  set sinks {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    lassign [$iterm getAvgXY] found x y
    lappend sinks [list [expr {abs($x - $driver_x) + abs($y - $driver_y)}] $x $y [string map {\\ {}} [$iterm getName /]]]
  }
  if {[llength $sinks] < 2} { error "clock leaf [$net getName] has [llength $sinks] sink" }
  set far [lrange [lsort -integer -index 0 $sinks] [expr {[llength $sinks] / 2}] end]
  set x 0.0
  set y 0.0
  set pins {}
  foreach sink $far {
    set x [expr {$x + [lindex $sink 1]}]
    set y [expr {$y + [lindex $sink 2]}]
    lappend pins [lindex $sink 3]
  }
  set location [list [expr {$x / [llength $far] / $micron}] [expr {$y / [llength $far] / $micron}]]
  set name [$net getName]
  insert_buffer -buffer_cell [lindex $::clock_buffers 0] -load_pins [get_pins $pins] -location $location \
    -buffer_name ${name}_split -net_name ${name}_split
  puts [format "eco: clock leaf %s split, %d of %d sinks on a buffer at %.1f %.1f" $name [llength $far] [llength $sinks] {*}$location]
}
remove_fillers
set_routing_layers -signal M2-M7 -clock M4-M7
global_route -start_incremental
set slow [open $pnr/5_route_slow_clock_leaves.txt]
foreach name [split [string trim [read $slow]] "\n"] {
  if {$name eq ""} continue
  set net [$block findNet $name]
  if {$net eq "NULL"} { error "clock leaf $name not in the database" }
  split_clock_leaf $net
}
close $slow
repair_design -slew_margin 10 -cap_margin 10
repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN) -repair_tns 100
repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN)

# Cells that the repair left as they were stay where they are, so that only new and resized
# cells move in legalisation.
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [dict get $before $name] eq [cell_state $inst] && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked { $inst setPlacementStatus PLACED }

# Wires of every net on a new, moved or resized cell are routed again, and those of the cells
# beside them: a cell whose neighbour changed gets its pin access worked out again, and with
# its old wires in place the router can find no access point for a pin (DRT-1231).
set micron [$block getDbUnitsPerMicron]
set reach_x [expr {round(1.0 * $micron)}]
set reach_y [expr {round(0.3 * $micron)}]
set changed_boxes {}
set changed 0
foreach inst [$block getInsts] {
  if {[is_fill $inst]} continue
  set name [$inst getName]
  if {[dict exists $before $name] && [dict get $before $name] eq [cell_state $inst]} continue
  incr changed
  set box [$inst getBBox]
  lappend changed_boxes [list [expr {[$box xMin] - $reach_x}] [expr {[$box yMin] - $reach_y}] \
    [expr {[$box xMax] + $reach_x}] [expr {[$box yMax] + $reach_y}]]
}
# changed cells by row band, so that each cell is compared with the few changed ones near it
set band [expr {round(2.0 * $micron)}]
set by_band {}
foreach box $changed_boxes {
  for {set b [expr {[lindex $box 1] / $band}]} {$b <= [lindex $box 3] / $band} {incr b} { dict lappend by_band $b $box }
}
set touched {}
set neighbours 0
foreach inst [$block getInsts] {
  if {[is_fill $inst] || [[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  set near 0
  for {set b [expr {[$box yMin] / $band}]} {$b <= [$box yMax] / $band && !$near} {incr b} {
    if {![dict exists $by_band $b]} continue
    foreach other [dict get $by_band $b] {
      if {[$box xMax] >= [lindex $other 0] && [$box xMin] <= [lindex $other 2] && [$box yMax] >= [lindex $other 1] && [$box yMin] <= [lindex $other 3]} {
        set near 1
        break
      }
    }
  }
  if {!$near} continue
  incr neighbours
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} { dict set touched [$net getName] $net }
  }
}
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  set name [$net getName]
  if {![dict exists $net_pins $name] || [dict get $net_pins $name] != [$net getITermCount]} { dict set touched $name $net }
}
set removed 0
dict for {name state} $before {
  if {[$block findInst $name] eq "NULL"} { incr removed }
}
dict for {name net} $touched {
  if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
}
puts "eco: $changed cells new, moved or resized, $removed removed, $neighbours cells with their neighbours, [dict size $touched] nets routed again"
global_route -end_incremental -congestion_report_file $reports/5_eco_congestion.rpt

detailed_route -output_drc $reports/5_eco_route_drc.rpt -verbose 1
check_antennas -report_file $reports/5_eco_antennas.rpt
filler_placement $fill_cells
global_connect
check_placement -verbose

report_design_area
threshold_share
# timing after the ECO is reported on a new extraction by the mode reports
write_db $pnr/5_eco.odb
