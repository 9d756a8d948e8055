set_thread_count 4

set platform $::env(FLOW_HOME)/platforms/asap7
set pnr $::env(PNR_DIR)
set reports $pnr/reports
file mkdir $reports

# cells: rvt first, lvt and slvt for repair
set threshold_flavours {R L SL}
set cell_groups {AO_211120 INVBUF_220122 OA_211120 SIMPLE_211120 SEQ_220123}
set dont_use {*x1p*_ASAP7* *xp*_ASAP7* ICG* DFF* DHL* DLL* SDFL* TIE* FILLER* DECAP* TAPCELL*}
set clock_buffers {BUFx12_ASAP7_75t_R BUFx12f_ASAP7_75t_R}
# Fill goes in after routing, so it takes plain fillers and no decaps, whose metal can break
# spacing to the wires. A filler takes the implant of its neighbours, so each flavour has its own.
set fill_cells {}
foreach flavour $threshold_flavours {
  lappend fill_cells FILLER_ASAP7_75t_$flavour FILLERxp5_ASAP7_75t_$flavour
}

proc cell_liberty {flavour group corner} {
  lassign [split $group _] name date
  set file $::platform/lib/NLDM/asap7sc7p5t_${name}_${flavour}VT_${corner}_nldm_${date}.lib
  if {[file exists $file]} { return $file }
  return $file.gz
}

# typical views of the macros in the design, from the release
proc macro_liberty {} {
  set files {}
  foreach library [[ord::get_db] getLibs] {
    foreach master [$library getMasters] {
      if {![$master isBlock]} continue
      set file $::env(RELEASE_DIR)/lib/[$master getName].lib
      if {![file exists $file]} { error "no liberty for macro [$master getName] in $::env(RELEASE_DIR)/lib" }
      lappend files $file
    }
  }
  return [lsort -unique $files]
}

proc open_stage {database {corners {SS FF}}} {
  read_db $database

  # lvt and slvt footprints for repair, once
  set db [ord::get_db]
  foreach flavour $::threshold_flavours {
    set library asap7sc7p5t_28_${flavour}_1x_220121a
    if {[$db findLib $library] eq "NULL"} { read_lef $::platform/lef/$library.lef }
  }

  define_corners {*}$corners
  foreach corner $corners {
    foreach flavour $::threshold_flavours {
      foreach group $::cell_groups { read_liberty -corner $corner [cell_liberty $flavour $group $corner] }
    }
    foreach file [macro_liberty] { read_liberty -corner $corner $file }
  }

  source $::platform/setRC.tcl
  # Clock wire values from R07's extraction. The routed tree runs 43% of its length on M2 and M3
  # to reach the register pins, and its upper levels keep double spacing. With these values the
  # placement estimate of the mean register clock arrival came within 3 ps of extraction at SS,
  # where M5's values put it 34 ps late (runs/R10_closure.rst).
  set_wire_rc -clock -resistance 2.330E-02 -capacitance 1.300E-01
  set_dont_use $::dont_use
}

proc read_mode {mode} {
  read_sdc $::env(SDC_[string toupper $mode])
}

# Repair runs in func with scan_en left free. The scan enable tree then gets buffered, and the
# shift paths (same clock, same tree) get their hold repair in the same pass.
proc read_repair_mode {} {
  read_mode func
  unset_case_analysis [get_ports scan_en]
  # scan_en is constant in func, and sign-off times its setup in shift against the 5 ns budget of
  # constraints/shift.sdc, so repair at the func period works on its hold alone
  set_false_path -setup -from [get_ports scan_en]
  # fanout limit of the flow alone, so that repair builds trees for scan_en and other wide nets
  set_max_fanout 24 [current_design]
}

proc timing_report {name {paths 20}} {
  set file $::reports/$name.rpt
  report_checks -path_delay max -group_path_count $paths -fields {slew cap fanout} -digits 1 > $file
  report_checks -path_delay min -group_path_count 5 -digits 1 >> $file
  report_check_types -max_slew -max_capacitance -max_fanout -violators >> $file
  foreach command {{report_worst_slack -max -digits 1} {report_worst_slack -min -digits 1} {report_tns -digits 1}} {
    {*}$command
    {*}$command >> $file
  }
}

proc threshold_share {} {
  set counts {R 0 L 0 SL 0}
  set total 0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [string match FILLER* [$master getName]] || [string match DECAP* [$master getName]] || [string match TAPCELL* [$master getName]]} continue
    if {[regexp {_ASAP7_75t_(R|L|SL)$} [$master getName] -> flavour]} {
      dict incr counts $flavour
      incr total
    }
  }
  set line "cells $total"
  dict for {flavour count} $counts { append line [format "  %sVT %.1f%%" $flavour [expr {100.0 * $count / max($total, 1)}]] }
  puts $line
  return $line
}
