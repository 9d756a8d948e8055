set database [expr {[info exists ::env(GUARD_DB)] ? $::env(GUARD_DB) : "build/pnr/3_place.odb"}]
set sdc [expr {[info exists ::env(GUARD_SDC)] ? $::env(GUARD_SDC) : "constraints/func.sdc"}]
set release [expr {[info exists ::env(GUARD_RELEASE)] ? $::env(GUARD_RELEASE) : "build/release"}]
set failures {}

proc fail {message} {
    lappend ::failures $message
    puts "FAIL $message"
}

foreach path [list $database $sdc] {
    if {![file exists $path]} {
        puts "FLOW GUARD FAIL: $path is missing"
        exit 1
    }
}

# slow corner views of every flavour and of the released macros
set libraries [glob -nocomplain $::env(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_*_{RVT,LVT,SLVT}_SS_nldm_2*.lib*]
set macro_libraries [glob -nocomplain $release/lib/*.lib]
if {[llength $libraries] == 0 || [llength $macro_libraries] == 0} {
    puts "FLOW GUARD FAIL: slow corner Liberty or the release's macro Liberty not found"
    exit 1
}
suppress_message STA 1212
foreach library [concat $libraries $macro_libraries] { read_liberty $library }
read_db $database
set block [ord::get_db_block]

# constraints as the flow reads them after the tree
set ::clock_tree_built 1
if {[catch {tee -variable sdc_messages -quiet [list source $sdc]} error]} {
    fail "reading $sdc stopped: $error"
    set sdc_messages ""
}
foreach line [split $sdc_messages "\n"] {
    if {[regexp {WARNING|ERROR|Warning|Error} $line]} {
        fail "constraint does not apply: [string trim $line]"
    }
}

# every endpoint constrained
# an endpoint or input without a clocked check passes only when a set_max_delay bounds it, as for the
# asynchronous reset
proc bounded {direction object} {
    return [expr {[llength [find_timing_paths $direction $object -path_delay max]] > 0}]
}

tee -variable setup_report -quiet {check_setup -verbose}
set section ""
set unconstrained 0
foreach line [split $setup_report "\n"] {
    if {[string trim $line] eq ""} continue
    if {[regexp {^Warning: There (?:is|are) (\d+) (.*)\.$} $line -> count what]} {
        set section $what
        if {![regexp {input port|unconstrained endpoint} $what]} {
            fail "check_setup: $count $what"
        }
        continue
    }
    if {![regexp {^\s+(\S+)$} $line -> name] || $section eq ""} {
        fail "check_setup line not understood: $line"
        continue
    }
    if {[string match "*input port*" $section]} {
        set port [get_ports -quiet $name]
        if {$port eq "" || ![bounded -from $port]} {
            fail "input $name has no input delay and no bound"
            incr unconstrained
        }
    } elseif {[string match "*unconstrained endpoint*" $section]} {
        set pin [get_pins -quiet $name]
        if {$pin eq ""} { set pin [get_ports -quiet $name] }
        if {$pin eq "" || ![bounded -to $pin]} {
            fail "endpoint $name is unconstrained"
            incr unconstrained
        }
    } else {
        fail "check_setup: $section: $name"
    }
}
puts "unconstrained endpoints and inputs: $unconstrained"

# macros legal
set grid [[ord::get_db_tech] getManufacturingGrid]
set core [$block getCoreArea]
set macros {}
foreach instance [$block getInsts] {
    if {[[$instance getMaster] isBlock]} { lappend macros $instance }
}
foreach macro $macros {
    set name [$macro getName]
    set box [$macro getBBox]
    if {![$macro isPlaced]} {
        fail "macro $name is not placed"
        continue
    }
    if {[$macro getPlacementStatus] ni {FIRM LOCKED COVER}} {
        fail "macro $name is [$macro getPlacementStatus], not fixed"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        fail "macro $name lies outside the core"
    }
    lassign [$macro getOrigin] x y
    if {$x % $grid != 0 || $y % $grid != 0} {
        fail "macro $name is off the manufacturing grid"
    }
}
for {set i 0} {$i < [llength $macros]} {incr i} {
    set first [[lindex $macros $i] getBBox]
    for {set j [expr {$i + 1}]} {$j < [llength $macros]} {incr j} {
        set second [[lindex $macros $j] getBBox]
        if {[$first xMin] < [$second xMax] && [$second xMin] < [$first xMax] && [$first yMin] < [$second yMax] && [$second yMin] < [$first yMax]} {
            fail "macros [[lindex $macros $i] getName] and [[lindex $macros $j] getName] overlap"
        }
    }
}
puts "macros: [llength $macros]"

# supplies connected
set open_supplies 0
foreach instance [$block getInsts] {
    foreach terminal [$instance getITerms] {
        set type [[$terminal getMTerm] getSigType]
        if {$type ni {POWER GROUND}} continue
        set net [$terminal getNet]
        if {$net eq "NULL" || [$net getSigType] ne $type} {
            incr open_supplies
            if {$open_supplies <= 20} {
                fail "supply pin [$instance getName]/[[$terminal getMTerm] getName] is not on a $type net"
            }
        }
    }
}
set supply_nets 0
foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND}} continue
    incr supply_nets
    if {[llength [$net getSWires]] == 0} {
        fail "supply net [$net getName] has no grid"
    }
}
if {$supply_nets < 2} {
    fail "the block has $supply_nets supply nets"
}
if {$open_supplies > 20} {
    fail "[expr {$open_supplies - 20}] more supply pins are not connected"
}
puts "unconnected supply pins: $open_supplies"

if {[llength $failures]} {
    puts "FLOW GUARD FAIL: [llength $failures] faults in $database with $sdc"
    exit 1
}
puts "FLOW GUARD PASS: $database with $sdc"
exit 0
