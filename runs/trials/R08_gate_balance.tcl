# Trial of run R08, not part of the flow: sourced into flow/cts.tcl after the macro branch is
# built (after 'estimate_parasitics -placement', with ::clock_delay_index set to 0), it puts
# clock buffers ahead of the clock gates whose registers arrive early. See runs/R08_clock_tree_trials.rst.
# Gated branches
# The tree builder builds each clock gate's branch on its own, so that the branches' mean
# arrivals differ by their depth. Each branch whose registers arrive early gets clock buffers
# ahead of its gate until its mean arrival meets the latest branch's.
proc branch_registers {net} {
  # register clock pins below a net, through the tree's buffers
  set pins {}
  set nets [list $net]
  while {[llength $nets]} {
    set nets [lassign $nets net]
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} continue
      set master [[$iterm getInst] getMaster]
      if {[string match BUFx* [$master getName]]} {
        lappend nets [[[$iterm getInst] findITerm Y] getNet]
      } elseif {[$master isSequential] && ![string match ICG* [$master getName]]} {
        lappend pins [pin_name $iterm]
      }
    }
  }
  return $pins
}
proc mean_arrival {pins} {
  set sum 0.0
  foreach pin $pins { set sum [expr {$sum + [get_property [get_pins $pin] arrival_max_rise]}] }
  return [expr {$sum / [llength $pins]}]
}

set branches {}
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} continue
  set pins [branch_registers [[$inst findITerm GCLK] getNet]]
  if {![llength $pins]} continue
  dict set branches [$inst getName] [list $inst $pins]
}
# One clock buffer ahead of a gate adds about 20 ps at SS; the rounds measure it.
set step_delay 20.0
set target ""
set added_count {}
set previous {}
for {set round 0} {$round < 3} {incr round} {
  estimate_parasitics -placement
  set means {}
  dict for {name entry} $branches { dict set means $name [mean_arrival [lindex $entry 1]] }
  if {$target eq ""} { set target [tcl::mathfunc::max {*}[dict values $means]] }
  # delay that one buffer added in the last round
  set gained 0.0
  set buffers 0
  dict for {name count} $added_count {
    set gained [expr {$gained + [dict get $means $name] - [dict get $previous $name]}]
    incr buffers $count
  }
  if {$buffers} { set step_delay [expr {$gained / $buffers}] }
  set previous $means
  set added_count {}
  set added 0
  dict for {name entry} $branches {
    lassign $entry gate pins
    set count [expr {int(floor(($target - [dict get $means $name]) / $step_delay + 0.4))}]
    if {$round == 0} { puts [format "gated branch %s: %d registers, mean %.1f ps" $name [llength $pins] [dict get $means $name]] }
    if {$count <= 0} continue
    dict set added_count $name $count
    lassign [$gate getLocation] x y
    for {set i 0} {$i < $count} {incr i} {
      set index [incr ::clock_delay_index]
      insert_buffer -buffer_cell [lindex $::clock_buffers 0] -load_pins [get_pins [pin_name [$gate findITerm CLK]]] \
        -location [list [expr {double($x) / $micron}] [expr {double($y) / $micron}]] \
        -buffer_name clock_delay_$index -net_name clock_delay_$index
      incr added
    }
  }
  puts [format "gated branches, round %d: target %.1f ps, means %.1f to %.1f, %.1f ps a buffer, %d buffers added" $round $target \
    [tcl::mathfunc::min {*}[dict values $means]] [tcl::mathfunc::max {*}[dict values $means]] $step_delay $added]
  if {!$added} break
}
