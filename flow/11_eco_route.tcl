# ----------------------------------------------------------------------
# 11_eco_route.tcl  Repair, incremental route and fill of the patch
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

read_db $eco_dir/10_eco_place.odb
set block [ord::get_db_block]

set ::clock_tree_built 1
read_sdc $sdc_file
set_propagated_clock [all_clocks]
set_layer_parasitics
set_wire_rc -clock -layer M5
set_routing_layers -signal $signal_layers -clock $clock_layers

# Repair keeps to LVT, with the kit's delay cells for hold, as the route
# stage does.
set_dont_use [concat $dont_use_cells *_ASAP7_75t_SL]
unset_dont_use [get_lib_cells */HB*_ASAP7_75t_L]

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

# Cells of the base layout stay where they are and keep their masters.
# Repair may add buffers and resize the patch's own cells.
set eco_cells {}
foreach inst [$block getInsts] {
  if {[string match eco_* [$inst getName]]} {
    lappend eco_cells $inst
  }
}
proc freeze_base {block} {
  set status {}
  foreach inst [$block getInsts] {
    if {![string match eco_* [$inst getName]]} {
      dict set status $inst [$inst getPlacementStatus]
      if {![$inst isFixed]} {
        $inst setPlacementStatus LOCKED
      }
    }
  }
  return $status
}
proc release_base {status} {
  dict for {inst placement} $status {
    $inst setPlacementStatus $placement
  }
}
foreach inst [$block getInsts] {
  if {![string match eco_* [$inst getName]]} {
    $inst setDoNotTouch 1
  }
}

# ----------------------------------------------------------------------
# Route of the touched nets
# ----------------------------------------------------------------------

# The patch stage lists each net whose pins changed. Their old wires go,
# and the incremental global route and the router take them afresh.
set eco_nets {}
set file [open $eco_dir/10_eco_nets.txt]
foreach name [lsort -unique [split [string trim [read $file]] \n]] {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    error "eco: no net $name"
  }
  lappend eco_nets $net
}
close $file
puts "eco nets: [llength $eco_nets]"

proc reroute {nets report} {
  global_route -start_incremental
  foreach net $nets {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  global_route -end_incremental
  detailed_route -output_drc $report -droute_end_iter 64 -verbose 1
}

set drc_report $eco_dir/11_eco_route_drc.rpt
reroute $eco_nets $drc_report

set rc_rules $platform_dir/rcx_patterns.rules
extract_parasitics -ext_model_file $rc_rules {*}[extraction_options timing]
report_corners "eco route"

# ----------------------------------------------------------------------
# Repair of the changed paths on extracted wires
# ----------------------------------------------------------------------

# Every base cell is dont_touch, so repair can only size the patch's cells
# and buffer nets. Slew and capacitance are repaired in both modes, as in
# the route stage, and setup keeps the route stage's margin.
global_route -start_incremental
unset_case_analysis [get_ports {scan_en scan_mode}]
repair_design
set_case_analysis 0 [get_ports {scan_en scan_mode}]
repair_timing -setup -setup_margin $setup_margin
# Hold is repaired only where the patch left a miss, so that the base
# layout's paths keep their cells.
if {[sta::worst_slack -min] < 0} {
  repair_timing -hold -hold_margin 2
}
set status [freeze_base $block]
detailed_placement
release_base $status
global_route -end_incremental
check_placement -verbose
detailed_route -output_drc $drc_report -droute_end_iter 64 -verbose 1

extract_parasitics -ext_model_file $rc_rules {*}[extraction_options timing]
report_corners "eco repaired"

# Setup paths that stay short are sped up by swapping their cells to the
# SLVT twin of the same size. The cell keeps its place and its pins, so
# no wire changes.
proc swap_to_slvt {path_count} {
  set db [ord::get_db]

  # Cells first: a swap rebuilds the timer's paths.
  set names {}
  foreach path_end [find_timing_paths -path_delay max -group_path_count $path_count \
                      -endpoint_path_count 1 -slack_max 0] {
    foreach pin [[$path_end path] pins] {
      set cell [get_cells -quiet -of_objects $pin]
      if {[llength $cell] == 0} {
        continue
      }
      set inst [sta::sta_to_db_inst $cell]
      if {$inst ne "NULL"} {
        dict set names $inst 1
      }
    }
  }

  set swapped {}
  foreach inst [dict keys $names] {
    set name [$inst getName]
    set master [$inst getMaster]
    set master_name [$master getName]
    if {[string match clkbuf* $name] ||
        ![regexp {^(AND|OR|NAND|NOR|INV|BUF|AO|OA|AOI|OAI|XOR|XNOR|MAJ|HB)[0-9A-Za-z]*_ASAP7_75t_L$} $master_name]} {
      continue
    }
    set twin [$db findMaster [regsub {_L$} $master_name _SL]]
    if {$twin eq "NULL" || [$twin getWidth] != [$master getWidth]} {
      continue
    }
    set held [$inst isDoNotTouch]
    $inst setDoNotTouch 0
    $inst swapMaster $twin
    $inst setDoNotTouch $held
    lappend swapped $name
  }
  return $swapped
}

set swaps {}
for {set pass 0} {$pass < 4 && [sta::worst_slack -max] < 0} {incr pass} {
  set swaps [lsort -unique [concat $swaps [swap_to_slvt 200]]]
}
puts "eco threshold swaps: [llength $swaps]"
report_corners "eco swapped"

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

# ----------------------------------------------------------------------
# Fill
# ----------------------------------------------------------------------

foreach inst [$block getInsts] {
  $inst setDoNotTouch 0
}
set fill_masters {}
foreach vt $cell_vts {
  foreach width {10 6 4 2 1} {
    lappend fill_masters DECAPx${width}_ASAP7_75t_$vt
  }
  lappend fill_masters FILLER_ASAP7_75t_$vt FILLERxp5_ASAP7_75t_$vt
}
filler_placement $fill_masters
global_connect
check_placement -verbose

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

# ----------------------------------------------------------------------
# Final views
# ----------------------------------------------------------------------

write_db      $eco_dir/final.odb
write_def     $eco_dir/final.def
write_verilog $eco_dir/final.v
write_verilog -include_pwr_gnd $eco_dir/final_pg.v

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
