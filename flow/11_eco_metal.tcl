# ----------------------------------------------------------------------
# 11_eco_metal.tcl  Incremental route of a metal-only patch
# ----------------------------------------------------------------------

source [file dirname [info script]]/settings.tcl
source $::env(ROUTER_HOOKS)

set eco_dir $::env(ECO_FLOW_DIR)

# ----------------------------------------------------------------------
# Corners
# ----------------------------------------------------------------------

define_corners slow fast
set_thread_count $threads
read_lefs
foreach corner {slow fast} corner_libs {SS FF} {
  foreach vt $cell_vts {
    foreach lib [lsort [glob $platform_dir/lib/NLDM/asap7sc7p5t_*_${vt}VT_${corner_libs}_nldm_*]] {
      if {![string match *FAKE* $lib]} {
        read_liberty -corner $corner $lib
      }
    }
  }
  foreach master $macro_masters {
    read_liberty -corner $corner $platform_dir/lib/NLDM/$master.lib
  }
}
suppress_message STA 1212

read_db $eco_dir/10_eco_spares.odb
set block [ord::get_db_block]

set ::clock_tree_built 1
read_sdc $sdc_file
set_propagated_clock [all_clocks]
set_layer_parasitics
set_wire_rc -clock -layer M5
set_routing_layers -signal $signal_layers -clock $clock_layers

proc report_corners {stage} {
  foreach corner {slow fast} {
    puts "$stage $corner:"
    report_check_types -scenes $corner -max_delay -min_delay -format slack_only
  }
  report_tns
  report_wns
  report_worst_slack -max
  report_worst_slack -min
}

# Nothing may move or change master, so every cell is held, and each
# cell's own dont_touch (the unused spares and their ties) is put back
# after the route.
set held {}
foreach inst [$block getInsts] {
  if {[$inst isDoNotTouch]} {
    lappend held $inst
  }
  $inst setDoNotTouch 1
}

# ----------------------------------------------------------------------
# Route of the changed nets
# ----------------------------------------------------------------------

# Fill stays in place: the spares and the dropped cells keep their sites,
# and only the wires of nets whose pins changed are taken up.
set eco_nets {}
set file [open $eco_dir/10_eco_nets.txt]
foreach name [lsort -unique [split [string trim [read $file]] \n]] {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    error "eco: no net $name"
  }
  $net setDoNotTouch 0
  lappend eco_nets $net
}
close $file
puts "eco nets: [llength $eco_nets]"

global_route -start_incremental
foreach net $eco_nets {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
global_route -end_incremental

set drc_report $eco_dir/11_eco_metal_drc.rpt
detailed_route -output_drc $drc_report -droute_end_iter 64 -verbose 1

set violations 0
if {[file exists $drc_report]} {
  set file [open $drc_report]
  foreach line [split [read $file] \n] {
    if {[string match "violation type:*" [string trim $line]]} {
      incr violations
    }
  }
  close $file
}
puts "router violations: $violations"

set drc_report $eco_dir/11_eco_finish_drc.rpt
check_routing $drc_report
set violations 0
if {[file exists $drc_report]} {
  set file [open $drc_report]
  foreach line [split [read $file] \n] {
    if {[string match "violation type:*" [string trim $line]]} {
      incr violations
    }
  }
  close $file
}
puts "router violations after fill: $violations"

foreach inst [$block getInsts] {
  $inst setDoNotTouch 0
}
foreach inst $held {
  $inst setDoNotTouch 1
}
foreach net [$block getNets] {
  if {[string match spare_*_low [$net getName]]} {
    $net setDoNotTouch 1
  }
}
puts "eco cells held dont_touch: [llength $held]"

# ----------------------------------------------------------------------
# Final views
# ----------------------------------------------------------------------

write_db      $eco_dir/final.odb
write_def     $eco_dir/final.def
write_verilog $eco_dir/final.v
write_verilog -include_pwr_gnd $eco_dir/final_pg.v

set rc_rules $platform_dir/rcx_patterns.rules
extract_parasitics -ext_model_file $rc_rules {*}[extraction_options spef]
write_spef $eco_dir/final.spef
read_spef $eco_dir/final.spef

set report $eco_dir/11_eco_timing.rpt
file delete -force $report
foreach corner {slow fast} {
  puts "routed $corner:"
  report_check_types -scenes $corner -max_delay -min_delay -format slack_only
  report_checks -scenes $corner -path_delay max -group_path_count 5 -format full_clock_expanded >> $report
  report_checks -scenes $corner -path_delay min -group_path_count 5 -format full_clock_expanded >> $report
}
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
report_tns
report_wns
report_worst_slack -max
report_worst_slack -min
report_design_area
