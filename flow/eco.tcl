source [file join [file dirname [info script]] settings.tcl]
# The ECO's detailed route works over the whole die, as long as the routing stage's, so it
# takes fourteen of the machine's fifteen threads; nothing else runs beside it in make signoff.
set_thread_count 14
open_stage $pnr/5_route.odb
set ::clock_tree_built 1

# Closure ECO on the routed database: the slew, setup and hold misses that extraction shows
# after detailed routing are repaired on extracted parasitics, and only the nets whose pins
# changed are routed again.
foreach corner {SS FF} { read_spef -corner $corner $pnr/5_route.spef }
# The constraints come after the parasitics, in sign-off's order: at_mean_arrival picks the
# port paths' reference register from the arrivals it sees. Read before the SPEF, in R12, it
# picked one 12 ps later than the mean at FF, and the ECO saw +2.2 ps of hold on scan_in[1]
# where sign-off read -9.8. With SS and FF loaded it takes the register nearest the mean at both.
read_repair_mode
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

remove_fillers
set_routing_layers -signal M2-M7 -clock M4-M7
global_route -start_incremental
# The ECO makes no clock net. In R11 it split the clock leaves that extraction put near the
# clock slew limit, and the new nets were timed without wire in this session (EST-0027), so the
# split buffers came out 38 ps later at FF than the repair had seen. Far clock pins are settled
# in the clock-tree stage, which moves a register only beyond 30 um from its leaf buffer. On a
# leaf that extraction still finds near the limit, a register more than 20 um from the buffer
# moves to the nearest leaf of its branch at the same depth whose buffer lies within 20 um (R16:
# u_update/tag_hit[2]_reg, 29 um from its leaf buffer, had 66.1 ps of clock slew at TT, with a
# leaf of its branch 5 um away). Both nets change their pin count, so the ECO routes them again,
# and the moved pin is timed without wire until the next extraction.
proc is_clock_buffer {inst} { return [string match BUFx* [[$inst getMaster] getName]] }
proc register_clock_pin {iterm} {
  if {[$iterm isOutputSignal]} { return 0 }
  set master [[$iterm getInst] getMaster]
  return [expr {[$master isSequential] && ![$master isBlock] && ![string match ICG* [$master getName]]}]
}
# the branch's root net and the number of clock buffers between it and the net
proc clock_branch {net} {
  set depth 0
  while {1} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![is_clock_buffer [$driver getInst]]} { return [list [$net getName] $depth] }
    set net [[[$driver getInst] findITerm A] getNet]
    incr depth
    if {$net eq "NULL" || $depth > 64} { error "eco: clock buffers without a root at [[$driver getInst] getName]" }
  }
}
proc manhattan_um {ax ay bx by} {
  return [expr {(abs($ax - $bx) + abs($ay - $by)) / double([[ord::get_db_block] getDbUnitsPerMicron])}]
}

set leaves {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} continue
  set driver [$net getFirstOutput]
  if {$driver eq "NULL" || ![is_clock_buffer [$driver getInst]]} continue
  set registers 0
  foreach iterm [$net getITerms] { if {[register_clock_pin $iterm]} { incr registers } }
  if {$registers} { dict lappend leaves [clock_branch $net] $net }
}

set leaf_near 20.0
set slow [open $pnr/5_route_slow_clock_leaves.txt]
foreach name [split [string trim [read $slow]] "\n"] {
  if {$name eq ""} continue
  set net [$block findNet $name]
  if {$net eq "NULL"} { error "clock leaf $name not in the database" }
  puts "eco: clock leaf $name is near the TT clock slew limit"
  lassign [[$net getFirstOutput] getAvgXY] found bx by
  set far {}
  foreach iterm [$net getITerms] {
    if {![register_clock_pin $iterm]} continue
    lassign [$iterm getAvgXY] found x y
    set distance [manhattan_um $x $y $bx $by]
    if {$distance > $leaf_near} { lappend far [list $iterm $x $y $distance] }
  }
  foreach entry $far {
    lassign $entry iterm x y distance
    set best ""
    set best_distance $leaf_near
    foreach other [dict get $leaves [clock_branch $net]] {
      if {$other eq $net} continue
      lassign [[$other getFirstOutput] getAvgXY] found ox oy
      set d [manhattan_um $x $y $ox $oy]
      if {$d <= $best_distance} { set best $other; set best_distance $d }
    }
    set pin [string map {\\ {}} [$iterm getName /]]
    if {$best eq ""} {
      puts [format "eco: clock pin %s lies %.1f um from its leaf buffer, with no nearer leaf of its branch" $pin $distance]
      continue
    }
    $iterm disconnect
    $iterm connect $best
    puts [format "eco: clock pin %s moved from %s (%.1f um) to %s (%.1f um)" $pin $name $distance [$best getName] $best_distance]
  }
}
close $slow

# Registers on port paths must clock within 5% of the period (62.5 ps) of the mean register
# arrival at every corner (signoff help timing, clocks). In R14 the head of scan chain 0,
# u_update/decremented_word[505]_reg, sat 64.6 ps after the mean at SS: its leaf buffer
# clkbuf_leaf_18_u_update/u_words_gate/gated_clk hangs at the end of a long wire from its parent,
# and its 13 registers arrive about 110 ps after the parent's output. A late port register gets
# the low-threshold twin of the buffer that drives its clock pin, which has the same footprint
# and pins; on R14's final database that brought the register 23 ps earlier at SS. The bound is
# aimed at with 12.5 ps to spare, for the reroute of the changed cells' nets, at SS and FF (the
# corners loaded here; TT lies between them). An early port register, or one whose clock driver
# is no buffer, is listed and left to sign-off.
set port_skew_target 50.0
# {name instance} of the registers on port paths
proc port_registers {} {
  set registers {}
  foreach inst [all_registers -cells] { dict set registers [get_full_name $inst] 1 }
  set found {}
  foreach port [get_ports -filter "direction == input"] {
    # clk is the clock, and scan_en is held at 0 in func, where the bound applies
    if {[get_name $port] in {clk scan_en}} continue
    foreach pin [get_fanout -from $port -flat -endpoints_only] {
      set cell [get_cells -of_objects $pin]
      set name [get_full_name $cell]
      if {[dict exists $registers $name]} { dict set found $name $cell }
    }
  }
  foreach port [get_ports -filter "direction == output"] {
    foreach pin [get_fanin -to $port -flat -startpoints_only] {
      if {[get_property $pin is_port]} continue
      set cell [get_cells -of_objects $pin]
      set name [get_full_name $cell]
      if {[dict exists $registers $name]} { dict set found $name $cell }
    }
  }
  return $found
}
# {register {corner offset_ps}} for the port registers further than the target from the mean
proc port_skew_outliers {registers target} {
  lassign [::clock_arrival::measure core_clk] name pins means
  if {[dict size $means] == 0} { error "eco: no propagated register clock arrivals" }
  set outliers {}
  set counted 0
  dict for {pin corners} $pins {
    set register [get_full_name [$pin instance]]
    if {![dict exists $registers $register]} continue
    incr counted
    dict for {corner time} $corners {
      set offset [expr {($time - [dict get $means $corner]) * 1e12}]
      if {abs($offset) > $target} { dict set outliers $register $corner $offset }
    }
  }
  if {$counted != [dict size $registers]} { error "eco: $counted of [dict size $registers] port registers have a clock arrival" }
  return $outliers
}
set registers [port_registers]
set outliers [port_skew_outliers $registers $port_skew_target]
puts "eco: [dict size $registers] port registers, [dict size $outliers] more than $port_skew_target ps from the mean"
set swapped {}
dict for {register corners} $outliers {
  puts "eco: port register $register: [dict map {corner offset} $corners {format %+.1f $offset}]"
  set late 0
  dict for {corner offset} $corners { if {$offset > 0} { set late 1 } }
  set inst [sta::sta_to_db_inst [dict get $registers $register]]
  if {$inst eq "NULL"} { error "eco: port register $register not in the database" }
  set driver NULL
  foreach iterm [[[$inst findITerm CLK] getNet] getITerms] {
    if {[$iterm isOutputSignal]} { set driver $iterm }
  }
  set master [expr {$driver eq "NULL" ? "" : [[$driver getInst] getMaster]}]
  if {!$late || $master eq "" || ![regexp {^(BUF\w+_ASAP7_75t_)R$} [$master getName] -> stem]} {
    puts "eco: port register $register left as it is (early, or its clock driver is no RVT buffer)"
    continue
  }
  set faster [[ord::get_db] findMaster ${stem}L]
  if {$faster eq "NULL"} { error "eco: no master ${stem}L" }
  [$driver getInst] swapMaster $faster
  lappend swapped [[$driver getInst] getName]
  puts "eco: clock driver [[$driver getInst] getName] of $register to ${stem}L"
}
if {[llength $swapped]} {
  dict for {register corners} [port_skew_outliers $registers $port_skew_target] {
    puts "eco: port register $register still [dict map {corner offset} $corners {format %+.1f $offset}]"
  }
}

# The ECO reads the parasitics that sign-off reads, so it repairs against the limits themselves,
# with 2% for rounding. Any repair costs a detailed route over the whole die.
repair_design -slew_margin 2 -cap_margin 2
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

# cells new, moved or resized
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
set removed 0
dict for {name state} $before {
  if {[$block findInst $name] eq "NULL"} { incr removed }
}
set regrown {}
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  set name [$net getName]
  if {![dict exists $net_pins $name] || [dict get $net_pins $name] != [$net getITermCount]} { dict set regrown $name $net }
}

# With nothing repaired the routed database is passed on as it was read, fillers included.
if {$changed == 0 && $removed == 0 && [dict size $regrown] == 0} {
  puts "eco: no cell new, moved, resized or removed, routed database passed through"
  file copy -force $pnr/5_route.odb $pnr/5_eco.odb.next
  file rename -force $pnr/5_eco.odb.next $pnr/5_eco.odb
  exit
}

# changed cells by row band, so that each cell is compared with the few changed ones near it
set band [expr {round(2.0 * $micron)}]
set by_band {}
foreach box $changed_boxes {
  for {set b [expr {[lindex $box 1] / $band}]} {$b <= [lindex $box 3] / $band} {incr b} { dict lappend by_band $b $box }
}
proc near_changed {x0 y0 x1 y1} {
  for {set b [expr {$y0 / $::band}]} {$b <= $y1 / $::band} {incr b} {
    if {![dict exists $::by_band $b]} continue
    foreach other [dict get $::by_band $b] {
      if {$x1 >= [lindex $other 0] && $x0 <= [lindex $other 2] && $y1 >= [lindex $other 1] && $y0 <= [lindex $other 3]} { return 1 }
    }
  }
  return 0
}

# Wires of every net on a changed cell or on a cell beside it are routed again, so that the
# router works out pin access there afresh.
set touched $regrown
set neighbours 0
foreach inst [$block getInsts] {
  if {[is_fill $inst] || [[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  if {![near_changed [$box xMin] [$box yMin] [$box xMax] [$box yMax]]} continue
  incr neighbours
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} { dict set touched [$net getName] $net }
  }
}

# The detailed router's workers split wires at gcell lines. Read back from the database, a
# wire split on its own pin ends there, away from every access point, and a worker whose edge
# falls on that line stops with DRT-1231 (R09: u_lookup/l3_tagged_tag[27]_reg/D, split at
# x = 21.090 um). Such nets, and nets whose lower wires pass over a changed cell, are routed
# again as well.
set grid [$block getGCellGrid]
set grid_x [$grid getGridX]
set grid_y [$grid getGridY]
if {[llength $grid_x] < 2 || [llength $grid_y] < 2} { error "eco: no gcell grid in the routed database" }
set origin_x [lindex $grid_x 0]
set step_x [expr {[lindex $grid_x 1] - $origin_x}]
set origin_y [lindex $grid_y 0]
set step_y [expr {[lindex $grid_y 1] - $origin_y}]
proc crosses_line {low high origin step} {
  expr {($high - $origin) / $step > ($low - 1 - $origin) / $step}
}
proc on_line_within {coord low high origin step} {
  expr {$coord >= $low && $coord <= $high && ($coord - $origin) % $step == 0}
}
set lower_layers {M1 M2 M3}
set path [odb::dbWirePath]
set path_shape [odb::dbWirePathShape]
set split_on_pin 0
set passing_over 0
foreach net [$block getNets] {
  if {[$net isSpecial] || [dict exists $touched [$net getName]]} continue
  set wire [$net getWire]
  if {$wire eq "NULL"} continue
  set pins {}
  foreach iterm [$net getITerms] {
    set box [$iterm getBBox]
    set x0 [$box xMin]
    set y0 [$box yMin]
    set x1 [$box xMax]
    set y1 [$box yMax]
    if {![crosses_line $x0 $x1 $origin_x $step_x] && ![crosses_line $y0 $y1 $origin_y $step_y]} continue
    set layers {}
    foreach mpin [[$iterm getMTerm] getMPins] {
      foreach geometry [$mpin getGeometry] { lappend layers [[$geometry getTechLayer] getName] }
    }
    lappend pins [list $x0 $y0 $x1 $y1 $layers]
  }
  foreach bterm [$net getBTerms] {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        set x0 [$box xMin]
        set y0 [$box yMin]
        set x1 [$box xMax]
        set y1 [$box yMax]
        if {![crosses_line $x0 $x1 $origin_x $step_x] && ![crosses_line $y0 $y1 $origin_y $step_y]} continue
        lappend pins [list $x0 $y0 $x1 $y1 [list [[$box getTechLayer] getName]]]
      }
    }
  }
  set reason ""
  set shapes [odb::dbWirePathItr]
  $shapes begin $wire
  while {$reason eq "" && [$shapes getNextPath $path]} {
    while {$reason eq "" && [$shapes getNextShape $path_shape]} {
      set shape [odb::dbWirePathShape_shape_get $path_shape]
      if {[$shape isVia]} continue
      set layer [[$shape getTechLayer] getName]
      set sx0 [$shape xMin]
      set sy0 [$shape yMin]
      set sx1 [$shape xMax]
      set sy1 [$shape yMax]
      if {[lsearch -exact $lower_layers $layer] >= 0 && [near_changed $sx0 $sy0 $sx1 $sy1]} {
        set reason over
        break
      }
      foreach pin $pins {
        lassign $pin x0 y0 x1 y1 layers
        if {[lsearch -exact $layers $layer] < 0 || $sx1 < $x0 || $sx0 > $x1 || $sy1 < $y0 || $sy0 > $y1} continue
        if {[on_line_within $sx0 $x0 $x1 $origin_x $step_x] || [on_line_within $sx1 $x0 $x1 $origin_x $step_x]
            || [on_line_within $sy0 $y0 $y1 $origin_y $step_y] || [on_line_within $sy1 $y0 $y1 $origin_y $step_y]} {
          set reason split
        }
      }
    }
  }
  rename $shapes ""
  if {$reason eq "split"} { incr split_on_pin }
  if {$reason eq "over"} { incr passing_over }
  if {$reason ne ""} { dict set touched [$net getName] $net }
}

dict for {name net} $touched {
  if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
}
puts "eco: $changed cells new, moved or resized, $removed removed, $neighbours cells with their neighbours"
puts "eco: $passing_over nets over changed cells, $split_on_pin nets split on a pin at a gcell line, [dict size $touched] nets routed again"
global_route -end_incremental -congestion_report_file $reports/5_eco_congestion.rpt

# The router keeps every other wire as it is, but in this version its first three passes still
# visit the whole die. A violation left at the end fails the stage, so that no half-routed
# database is written.
detailed_route -output_drc $reports/5_eco_route_drc.rpt -verbose 1
set violations [detailed_route_num_drvs]
if {$violations > 0} { error "eco: $violations routing violations remain, see $reports/5_eco_route_drc.rpt" }
check_antennas -report_file $reports/5_eco_antennas.rpt
if {[file size $reports/5_eco_antennas.rpt] > 0} { error "eco: antenna violations, see $reports/5_eco_antennas.rpt" }
filler_placement $fill_cells
global_connect
check_placement -verbose

report_design_area
threshold_share
# timing after the ECO is reported on a new extraction by the mode reports
write_db $pnr/5_eco.odb.next
file rename -force $pnr/5_eco.odb.next $pnr/5_eco.odb
