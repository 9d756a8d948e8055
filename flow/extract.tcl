source [file join [file dirname [info script]] settings.tcl]
# Parasitics of a routed stage, written in a session of their own: extraction drops the
# router's patches from the database in memory, so the session that changes the design reads
# them from this file. The extraction rules have one corner, which serves every corner alike.
set stage $::env(STAGE)
open_stage $pnr/$stage.odb [list TT]
set ::clock_tree_built 1
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $pnr/$stage.spef
# the timer reads the written file, as the ECO session will, and the constraints after it
read_spef $pnr/$stage.spef
read_mode func

# Clock leaves whose slowest register clock pin is near the clock slew limit, which stands at
# TT (60 ps): the ECO lists them (it makes no clock net).
set limit 57.0
set block [ord::get_db_block]
set slow [open $pnr/${stage}_slow_clock_leaves.txt w]
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} continue
  set driver [$net getFirstOutput]
  if {$driver eq "NULL" || ![string match BUFx* [[[$driver getInst] getMaster] getName]]} continue
  set worst 0.0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    set master [[$iterm getInst] getMaster]
    if {[$master isBlock] || ![$master isSequential] || [string match ICG* [$master getName]]} continue
    set worst [expr {max($worst, [get_property [get_pins [string map {\\ {}} [$iterm getName /]]] slew_max])}]
  }
  if {$worst > $limit} {
    puts $slow [$net getName]
    puts [format "clock leaf %s: sink slew %.1f ps at TT" [$net getName] $worst]
  }
}
close $slow
