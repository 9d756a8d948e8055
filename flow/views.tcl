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

# parasitics and timing model
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $folder/tennantite_vp_$corner.spef

# The timer does not use the extraction until the SPEF is read back. Without it the model is
# written on pin loads alone, with the clock some 140 ps early at SS. The constraints come after
# it, in sign-off's order, so that at_mean_arrival picks the port reference on routed arrivals.
read_spef $folder/tennantite_vp_$corner.spef
read_mode func
set_clock_latency -source 0 [all_clocks]

# scan_en is held at 0 in func, which would leave it without an arc. The model frees it, so that
# the top can time it in its own shift mode.
unset_case_analysis [get_ports scan_en]
puts [format "mean register clock arrival %s: %.1f ps" $corner [mean_clock_arrival core_clk]]
set liberty $folder/tennantite_vp_$corner.lib
write_timing_model -library_name tennantite_vp_$corner -cell_name tennantite_vp $liberty

# The caveat goes into the library's own comment, where every reader of the file sees it.
set caveat "Arcs carry no on-chip variation derates, so the top derates this cell as any other,\
and each output has one clock-to-output table for early and late paths. The SRAM macros\
fakeram_256x128 and fakeram7_256x32 have typical views only, so figures that rest on them are\
estimates at every corner."
set channel [open $liberty]
set text [read $channel]
close $channel
if {![regsub {comment\s*: "";} $text "comment : \"$caveat\";" text]} {
  error "views: no comment attribute in $liberty"
}
set channel [open $liberty w]
puts -nonewline $channel $text
close $channel

# netlists and abstract in the last session, so that their date stands for the whole set
if {$corner eq "FF"} {
  set block [ord::get_db_block]

  # physical-only masters: tap, filler and decap cells, which have no signal pin
  set physical {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set signals 0
    foreach mterm [$master getMTerms] {
      if {[$mterm getSigType] ni {POWER GROUND}} { incr signals }
    }
    if {$signals == 0} { lappend physical [$master getName] }
  }
  set physical [lsort -unique $physical]
  puts "physical-only cells: $physical"
  write_verilog -remove_cells $physical $folder/tennantite_vp.v

  # The grid leaves VDD and VSS as special nets without ports. Give each a port whose shapes are
  # its M8 and M9 straps, where the chip grid connects, so that the abstract and the
  # power netlist carry the supplies.
  foreach name {VDD VSS} {
    set net [$block findNet $name]
    set bterm [odb::dbBTerm_create $net $name]
    $bterm setIoType INOUT
    $bterm setSigType [$net getSigType]
    set bpin [odb::dbBPin_create $bterm]
    set straps 0
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {[$box isVia] || [[$box getTechLayer] getName] ni {M8 M9}} continue
        odb::dbBox_create $bpin [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax]
        incr straps
      }
    }
    if {$straps == 0} { error "views: $name has no strap on M8 or M9" }
    $bpin setPlacementStatus FIRM
    puts "supply $name: $straps straps on M8 and M9"
  }
  write_verilog -include_pwr_gnd $folder/tennantite_vp_physical.v
  write_abstract_lef -bloat_occupied_layers $folder/tennantite_vp.lef
}
