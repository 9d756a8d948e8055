source [file join [file dirname [info script]] settings.tcl]
open_stage $pnr/3_place.odb
read_mode func
set block [ord::get_db_block]

# macro clock pins aside
# The tree builder would put the macros on a tree of their own, clocked well before the
# registers. They come off their gated net here and join it again once the register tree stands.
set macro_nets {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set iterm [$inst findITerm clk]
  set net [$iterm getNet]
  if {$net eq "NULL"} { error "[$inst getName] has no clock" }
  dict lappend macro_nets [$net getName] $iterm
  $iterm disconnect
}
puts "macro clock nets: [dict keys $macro_nets]"

clock_tree_synthesis -buf_list $clock_buffers -root_buf [lindex $clock_buffers end] \
  -sink_clustering_enable -balance_levels -repair_clock_nets -dont_use_dummy_load

# far register clock pins
# The tree builder clusters some registers with others 50 to 140 um away, and the leaf wire then
# runs long on the lower layers: in R11 six leaves ended over the TT clock slew limit after
# routing, and the reset synchroniser's first register hung on a max-length buffer near the
# root, 98.5 ps off the register mean at SS. A register clock pin that lies more than 30 um from
# its leaf buffer, or that hangs on a net of another depth than its branch's leaves, moves to
# the nearest leaf of its own branch (the same clock gate, or the ungated root) whose buffer lies
# within 20 um. Pins that no such leaf reaches get a leaf buffer of their own at their centre,
# driven from the net that drives the nearest leaf buffer of their branch, so that the new leaf
# sits at the same depth as its siblings. Pins stay in their branch, so the scan chains grouped
# by gated clock hold.
set leaf_far 30.0
set leaf_near 20.0
set leaf_cluster 20.0
proc clean_name {name} { return [string map {\\ {}} $name] }
proc is_clock_buffer {inst} { return [string match BUFx* [[$inst getMaster] getName]] }
# the branch's root net (a clock gate's output or the clock port's net) and the number of
# clock buffers between it and the net
proc clock_root {net} {
  set depth 0
  while {1} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![is_clock_buffer [$driver getInst]]} { return [list [$net getName] $depth] }
    set input [[[$driver getInst] findITerm A] getNet]
    if {$input eq "NULL"} { error "clock buffer [[$driver getInst] getName] has no input" }
    set net $input
    incr depth
    if {$depth > 64} { error "clock buffers in a loop at [$net getName]" }
  }
}
proc register_clock_pin {iterm} {
  if {[$iterm isOutputSignal]} { return 0 }
  set master [[$iterm getInst] getMaster]
  return [expr {[$master isSequential] && ![$master isBlock] && ![string match ICG* [$master getName]]}]
}
proc um_distance {ax ay bx by} {
  return [expr {(abs($ax - $bx) + abs($ay - $by)) / double([[ord::get_db_block] getDbUnitsPerMicron])}]
}
# leaf nets (driven by a clock buffer, with register clock pins) by root: net, driver x y, depth
proc clock_leaves {} {
  set leaves {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![is_clock_buffer [$driver getInst]]} continue
    set registers 0
    foreach iterm [$net getITerms] { if {[register_clock_pin $iterm]} { incr registers } }
    if {$registers == 0} continue
    lassign [clock_root $net] root depth
    lassign [$driver getAvgXY] found x y
    dict lappend leaves $root [list $net $x $y $depth]
  }
  return $leaves
}
# the most common leaf depth of a root's leaves
proc leaf_depth {entries} {
  set counts {}
  foreach entry $entries { dict incr counts [lindex $entry 3] }
  set best ""
  dict for {depth count} $counts {
    if {$best eq "" || $count > [dict get $counts $best]} { set best $depth }
  }
  return $best
}
proc far_pin_figures {label} {
  set pins 0
  set far 0
  set worst 0.0
  dict for {root entries} [clock_leaves] {
    foreach entry $entries {
      lassign $entry net dx dy
      foreach iterm [$net getITerms] {
        if {![register_clock_pin $iterm]} continue
        lassign [$iterm getAvgXY] found x y
        set distance [um_distance $x $y $dx $dy]
        incr pins
        if {$distance > $::leaf_far} { incr far }
        set worst [expr {max($worst, $distance)}]
      }
    }
  }
  puts [format "far clock pins %s: %d register clock pins on leaves, %d over %.0f um from their leaf buffer, farthest %.1f um" \
    $label $pins $far $::leaf_far $worst]
}

proc settle_far_clock_pins {} {
  set block [ord::get_db_block]
  set micron [$block getDbUnitsPerMicron]
  set leaves [clock_leaves]
  set moved 0
  set made 0
  dict for {root entries} $leaves {
    set depth [leaf_depth $entries]
    set siblings {}
    foreach entry $entries { if {[lindex $entry 3] == $depth} { lappend siblings $entry } }
    set stranded {}
    foreach entry $entries {
      lassign $entry net dx dy net_depth
      foreach iterm [$net getITerms] {
        if {![register_clock_pin $iterm]} continue
        lassign [$iterm getAvgXY] found x y
        set distance [um_distance $x $y $dx $dy]
        if {$distance <= $::leaf_far && $net_depth == $depth} continue
        set best ""
        set best_distance $::leaf_near
        foreach sibling $siblings {
          lassign $sibling other ox oy
          if {$other eq $net} continue
          set d [um_distance $x $y $ox $oy]
          if {$d <= $best_distance} { set best $other; set best_distance $d }
        }
        set name [clean_name [$iterm getName /]]
        if {$best ne ""} {
          $iterm disconnect
          $iterm connect $best
          incr moved
          puts [format "far clock pin %s: %.1f um from %s (depth %d), to %s at %.1f um" \
            $name $distance [clean_name [$net getName]] $net_depth [clean_name [$best getName]] $best_distance]
        } elseif {$distance > $::leaf_far || $net_depth != $depth} {
          lappend stranded [list $iterm $x $y $name $distance [$net getName] $net_depth]
        }
      }
    }
    # the rest in clusters around the leftmost pin, each on a new leaf buffer
    set stranded [lsort -integer -index 1 $stranded]
    while {[llength $stranded]} {
      lassign [lindex $stranded 0] seed sx sy
      set cluster {}
      set rest {}
      foreach pin $stranded {
        if {[um_distance [lindex $pin 1] [lindex $pin 2] $sx $sy] <= $::leaf_cluster} { lappend cluster $pin } else { lappend rest $pin }
      }
      set stranded $rest
      set cx 0.0
      set cy 0.0
      foreach pin $cluster {
        set cx [expr {$cx + [lindex $pin 1]}]
        set cy [expr {$cy + [lindex $pin 2]}]
      }
      set cx [expr {round($cx / [llength $cluster])}]
      set cy [expr {round($cy / [llength $cluster])}]
      # the nearest sibling leaf buffer's input net drives the new leaf
      set parent ""
      set parent_distance 1e9
      foreach sibling $siblings {
        lassign $sibling other ox oy
        set d [um_distance $cx $cy $ox $oy]
        if {$d < $parent_distance} {
          set parent [[[[$other getFirstOutput] getInst] findITerm A] getNet]
          set parent_distance $d
        }
      }
      if {$parent eq ""} { error "far clock pins of [clean_name $root] have no leaf of their branch" }
      # a buffer and its net take different names, since a Verilog module holds both in one name space
      set name clkleaf_far_$made
      set buffer [odb::dbInst_create $block [[ord::get_db] findMaster [lindex $::clock_buffers 0]] $name]
      set leaf [odb::dbNet_create $block clknet_far_$made]
      $leaf setSigType CLOCK
      [$buffer findITerm A] connect $parent
      [$buffer findITerm Y] connect $leaf
      $buffer setLocation $cx $cy
      $buffer setPlacementStatus PLACED
      foreach pin $cluster {
        lassign $pin iterm x y pin_name distance from from_depth
        $iterm disconnect
        $iterm connect $leaf
        puts [format "far clock pin %s: %.1f um from %s (depth %d), to new leaf %s" $pin_name $distance [clean_name $from] $from_depth $name]
      }
      lappend ::new_leaves $name
      puts [format "new clock leaf %s at %.1f %.1f: %d pins, driven from %s, whose leaf buffer lies %.1f um away" \
        $name [expr {double($cx) / $micron}] [expr {double($cy) / $micron}] [llength $cluster] [clean_name [$parent getName]] $parent_distance]
      incr made
    }
  }
  # a clock buffer left with no sink is removed, and then its driver if that has none left
  set removed 0
  set again 1
  while {$again} {
    set again 0
    foreach inst [$block getInsts] {
      if {![is_clock_buffer $inst]} continue
      set output [[$inst findITerm Y] getNet]
      if {$output eq "NULL" || [$output getSigType] ne "CLOCK"} continue
      if {[$output getITermCount] == 1 && [llength [$output getBTerms]] == 0} {
        odb::dbInst_destroy $inst
        odb::dbNet_destroy $output
        incr removed
        set again 1
      }
    }
  }
  puts "far clock pins: $moved moved to a leaf of their branch, $made new leaves, $removed empty leaf buffers removed"
}

far_pin_figures "after the tree builder"
set new_leaves {}
settle_far_clock_pins
far_pin_figures "after the move"

# macro branch
# Each macro net joins its gate again through a small tree of its own: a buffer beside each
# pair of macros, whose clock pins face one channel, and one buffer with the gate at the centre of the row.
# A single buffer would drive 250 fF of pins across the whole row, over 500 ps at SS.
# flat names hold escaped dividers in the database, which the timer takes plain
proc pin_name {iterm} { return [string map {\\ {}} [$iterm getName /]] }

proc centre {points} {
  set x 0.0
  set y 0.0
  foreach point $points {
    set x [expr {$x + [lindex $point 0]}]
    set y [expr {$y + [lindex $point 1]}]
  }
  return [list [expr {$x / [llength $points]}] [expr {$y / [llength $points]}]]
}

set micron [$block getDbUnitsPerMicron]
set gates {}
dict for {name iterms} $macro_nets {
  set net [$block findNet $name]
  foreach iterm $iterms { $iterm connect $net }
  set gate [[$net getFirstOutput] getInst]
  if {![string match ICG* [[$gate getMaster] getName]]} { error "macro clock net $name is not driven by a clock gate" }
  dict set gates $name $gate

  set pins {}
  foreach iterm $iterms {
    lassign [$iterm getAvgXY] found x y
    lappend pins [list [expr {double($x) / $micron}] [expr {double($y) / $micron}] [pin_name $iterm]]
  }
  set pins [lsort -real -index 0 $pins]
  set groups {}
  set group {}
  foreach pin $pins {
    if {[llength $group] && [lindex $pin 0] - [lindex $group 0 0] > 20} {
      lappend groups $group
      set group {}
    }
    lappend group $pin
  }
  lappend groups $group

  set index 0
  foreach group $groups {
    set names {}
    foreach pin $group { lappend names [lindex $pin 2] }
    insert_buffer -buffer_cell [lindex $clock_buffers 0] -load_pins [get_pins $names] -location [centre $group] \
      -buffer_name ${name}_leaf_$index -net_name ${name}_leaf_$index
    incr index
  }
  # trunk and gate in the channel of the group nearest the middle of the row
  set middle [lindex [centre $pins] 0]
  set channel {}
  foreach group $groups {
    set point [centre $group]
    if {$channel eq "" || abs([lindex $point 0] - $middle) < abs([lindex $channel 0] - $middle)} { set channel $point }
  }
  insert_buffer -buffer_cell [lindex $clock_buffers 0] -net [get_nets $name] -location $channel \
    -buffer_name ${name}_trunk -net_name ${name}_trunk
  $gate setLocation [expr {round([lindex $channel 0] * $micron)}] [expr {round([lindex $channel 1] * $micron)}]
  puts "macro branch $name: [llength $pins] pins in [llength $groups] groups"
}

# The constraints are read once wire parasitics are there, as sign-off reads them after its
# SPEF: at_mean_arrival picks the port paths' reference register from the arrivals it sees, and
# without wires it picked one 12 ps later than the register mean at FF (R12's scan_in[1] hold).
set ::clock_tree_built 1
estimate_parasitics -placement
read_repair_mode
estimate_parasitics -placement

# The gate then hangs on the tree net that makes the macro pins arrive 28 ps (SS) and 36 ps
# (FF) before the mean register arrival in this estimate. Against R07's extraction the estimate
# put the macro pins 22 ps (SS) and about 14 ps (FF) later than the registers, and the ten pins
# spread over 29 ps, so the lead lands near 50 ps at both corners once routed, inside 25 to 75.
# The two corners are aimed at separately, because a branch with more wire keeps more of its
# delay at FF: on one trial the lead came out 18 ps shorter at FF than at SS.
# The early macro clock covers the macros' 50 ps input hold without buffers on their inputs.
set macro_lead {SS 28.0 FF 36.0}

# A pin's arrival is taken as the mean register arrival takes it, midway between early and
# late at one corner. The derated late arrival alone had placed the branch about 25 ps earlier
# than aimed.
proc pin_arrival {name corner} {
  set vertex [lindex [[get_pins $name] vertices] 0]
  return [sta::time_sta_ui [dict get [::clock_arrival::at_vertex $vertex rise 1] core_clk $corner]]
}
proc branch_arrival {iterms corner} {
  sta::worst_slack_cmd max
  set sum 0.0
  foreach iterm $iterms { set sum [expr {$sum + [pin_arrival [pin_name $iterm] $corner]}] }
  return [expr {$sum / [llength $iterms]}]
}

# the worse corner's miss, a late branch counted double: it eats into the macros' hold, an early
# one only into paths that have slack to spare
proc branch_miss {iterms targets} {
  set worst 0.0
  set arrivals {}
  dict for {corner target} $targets {
    set arrival [branch_arrival $iterms $corner]
    dict set arrivals $corner $arrival
    set worst [expr {max($worst, $arrival > $target ? 2 * ($arrival - $target) : $target - $arrival)}]
  }
  return [list $worst $arrivals]
}

# New leaves by arrival. A new leaf hangs from the net that drives its nearest sibling leaf
# buffer, and where that net runs far to reach it (154 um to u_reset_sync/first_reg at the top
# edge on R12's placement) its wire makes the leaf late: that register sat 56.7 ps after the
# register mean at SS in this estimate, against a port skew bound of 62.5 ps. A new leaf more
# than 25 ps from the mean at SS or FF takes its input one clock buffer higher up its branch, as
# long as each step brings it nearer the mean.
proc leaf_deviation {leaf} {
  set iterms {}
  foreach iterm [$leaf getITerms] { if {[register_clock_pin $iterm]} { lappend iterms $iterm } }
  set worst 0.0
  foreach corner {SS FF} {
    set deviation [expr {[branch_arrival $iterms $corner] - [mean_clock_arrival core_clk $corner]}]
    if {abs($deviation) > abs($worst)} { set worst $deviation }
  }
  return $worst
}
foreach name $new_leaves {
  set leaf [[[$block findInst $name] findITerm Y] getNet]
  set input [[$block findInst $name] findITerm A]
  set deviation [leaf_deviation $leaf]
  set level 0
  while {abs($deviation) > 25.0} {
    set parent [$input getNet]
    set driver [$parent getFirstOutput]
    if {$driver eq "NULL" || ![is_clock_buffer [$driver getInst]]} break
    $input disconnect
    $input connect [[[$driver getInst] findITerm A] getNet]
    estimate_parasitics -placement
    set trial [leaf_deviation $leaf]
    if {abs($trial) >= abs($deviation)} {
      $input disconnect
      $input connect $parent
      estimate_parasitics -placement
      break
    }
    set deviation $trial
    incr level
  }
  puts [format "new clock leaf %s: %.1f ps from the register mean at its worse corner, driven from %s (%d levels up)" \
    $name $deviation [clean_name [[$input getNet] getName]] $level]
}

set tree_nets {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} continue
  set driver [$net getFirstOutput]
  if {$driver ne "NULL" && [string match BUFx* [[[$driver getInst] getMaster] getName]]} { lappend tree_nets $net }
}
lappend tree_nets [[$block findBTerm clk] getNet]

dict for {name iterms} $macro_nets {
  set gate [dict get $gates $name]
  # try the tree nets nearest the gate whose arrival suits the branch's own delay
  set gate_clock [$gate findITerm CLK]
  set targets {}
  dict for {corner lead} $macro_lead {
    dict set targets $corner [expr {[mean_clock_arrival core_clk $corner] - $lead}]
  }
  set target [dict get $targets SS]
  set branch_delay [expr {[branch_arrival $iterms SS] - [pin_arrival [pin_name $gate_clock] SS]}]
  lassign [$gate getLocation] gate_x gate_y
  set nearby {}
  foreach candidate $tree_nets {
    set driver [$candidate getFirstOutput]
    if {$driver eq "NULL"} {
      set source_arrival 0.0
      lassign [[$candidate get1stBTerm] getFirstPinLocation] found source_x source_y
    } else {
      set source_arrival [pin_arrival [pin_name $driver] SS]
      lassign [[$driver getInst] getLocation] source_x source_y
    }
    set miss [expr {abs($source_arrival + $branch_delay - $target)}]
    set distance [expr {(abs($source_x - $gate_x) + abs($source_y - $gate_y)) / [$block getDbUnitsPerMicron]}]
    # about 1 ps for every 5 um of M5 between tree net and gate
    lappend nearby [list [expr {$miss + $distance / 5.0}] $candidate]
  }
  puts [format "macro branch %s: targets %.1f ps (SS) and %.1f ps (FF), own delay %.1f ps, %d tree nets" \
    $name $target [dict get $targets FF] $branch_delay [llength $nearby]]

  set best {}
  foreach entry [lrange [lsort -real -index 0 $nearby] 0 11] {
    set candidate [lindex $entry 1]
    $gate_clock disconnect
    $gate_clock connect $candidate
    estimate_parasitics -placement
    lassign [branch_miss $iterms $targets] miss arrivals
    if {$best eq "" || $miss < [lindex $best 0]} { set best [list $miss $candidate $arrivals] }
  }
  lassign $best miss candidate arrivals
  $gate_clock disconnect
  $gate_clock connect $candidate
  estimate_parasitics -placement
  puts [format "macro branch %s on %s: %.1f ps (SS) and %.1f ps (FF)" $name [$candidate getName] \
    [dict get $arrivals SS] [dict get $arrivals FF]]

  # The tree nets near the gate lie up to 30 ps apart in arrival, so a branch more than 20 ps
  # early at SS and 10 ps at FF is trimmed by small buffers ahead of the gate. Each added 34 ps
  # at SS in a trial, so one nearer its target is left as it is.
  set trim 0
  # They are made in the database, as the candidates were tried, since the resizer's own
  # insert_buffer then finds its parasitics out of step (EST-0104).
  set trim_master [[ord::get_db] findMaster BUFx4_ASAP7_75t_R]
  while {[dict get $targets SS] - [dict get $arrivals SS] > 20 && [dict get $targets FF] - [dict get $arrivals FF] > 10 && $trim < 3} {
    set source [$gate_clock getNet]
    set buffer [odb::dbInst_create $block $trim_master ${name}_trim_$trim]
    # the net is named apart from its buffer, since a Verilog module holds both in one name space
    set trimmed [odb::dbNet_create $block ${name}_trimnet_$trim]
    $trimmed setSigType CLOCK
    $gate_clock disconnect
    [$buffer findITerm A] connect $source
    [$buffer findITerm Y] connect $trimmed
    $gate_clock connect $trimmed
    $buffer setLocation $gate_x $gate_y
    $buffer setPlacementStatus PLACED
    estimate_parasitics -placement
    lassign [branch_miss $iterms $targets] miss arrivals
    incr trim
    puts [format "macro branch %s trimmed by %d buffers: %.1f ps (SS) and %.1f ps (FF)" $name $trim \
      [dict get $arrivals SS] [dict get $arrivals FF]]
  }
}

set_placement_padding -global -left 1 -right 1
detailed_placement
estimate_parasitics -placement

# setup at SS, hold at SS and FF
repair_timing -setup -setup_margin $::env(SETUP_MARGIN) -repair_tns 100
repair_timing -hold -hold_margin $::env(HOLD_MARGIN)

detailed_placement
optimize_mirroring
check_placement -verbose
estimate_parasitics -placement

# tree figures
report_clock_skew -digits 1
report_clock_latency -digits 1
foreach corner {SS FF} {
  puts [format "mean register clock arrival %s: %.1f ps" $corner [mean_clock_arrival core_clk $corner]]
}
# the registers farthest from the mean at SS, and the slowest register clock pin in this estimate
set arrivals {}
set slowest {0.0 ""}
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} continue
  foreach iterm [$net getITerms] {
    if {![register_clock_pin $iterm]} continue
    set name [clean_name [$iterm getName /]]
    lappend arrivals [list [pin_arrival $name SS] $name]
    set slew [get_property [get_pins $name] slew_max]
    if {$slew > [lindex $slowest 0]} { set slowest [list $slew $name] }
  }
}
set arrivals [lsort -real -index 0 $arrivals]
set mean [mean_clock_arrival core_clk SS]
foreach entry [concat [lrange $arrivals 0 4] [lrange $arrivals end-4 end]] {
  puts [format "register clock arrival at SS: %s %.1f ps (%+.1f ps from the mean)" [lindex $entry 1] [lindex $entry 0] [expr {[lindex $entry 0] - $mean}]]
}
puts [format "slowest register clock pin: %s %.1f ps" [lindex $slowest 1] [lindex $slowest 0]]
dict for {name iterms} $macro_nets {
  set early 1e9
  set late 0
  foreach iterm $iterms {
    set early [expr {min($early, [get_property [get_pins [pin_name $iterm]] arrival_min_rise])}]
    set late [expr {max($late, [get_property [get_pins [pin_name $iterm]] arrival_max_rise])}]
  }
  puts [format "macro clock pins on %s: %.1f to %.1f ps" $name $early $late]
}

timing_report 4_cts_timing
threshold_share
report_design_area

# supplies of the scan flip-flops and of repair buffers
global_connect
write_db $pnr/4_cts.odb
