# ----------------------------------------------------------------------
# 4_place.tcl  Scan flop swap, global and detailed placement
# ----------------------------------------------------------------------

source [file dirname [info script]]/settings.tcl

open_stage 3_pdn
read_sdc $sdc_file
set_layer_parasitics

# Placement repair stays in LVT. Synthesis spends most of the SLVT share
# of the specification, and what is left is kept for timing repair after
# the clock tree.
set_dont_use [concat $dont_use_cells *_ASAP7_75t_SL]

set block [ord::get_db_block]
set db    [ord::get_db]

# ----------------------------------------------------------------------
# Scan flop swap
# ----------------------------------------------------------------------

# Each plain flop becomes its SDFH or SDFL twin, with SE on scan_en.
# Until the chains are stitched by location, SI is tied to the flop's own
# QN: that needs no tie tree, and no functional path ends on SI. The x4
# flops have Q where their twins have QN, so an inverter restores the
# polarity. Flops with an asynchronous clear have no twin: they are the
# reset synchronizers, which stay out of the chains.
set scan_enable [[$block findBTerm scan_en] getNet]
set swapped  0
set inverted 0
set gates    0
set plain    {}

foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]

  # Clock gates that synthesis inferred have their test enable tied low.
  if {[string match ICG* $master_name]} {
    set test_enable [$inst findITerm SE]
    if {[$test_enable getNet] ne $scan_enable} {
      $test_enable disconnect
      $test_enable connect $scan_enable
      incr gates
    }
    continue
  }

  if {[regexp {^DFF([HL])QNx([123])_(ASAP7_75t_[A-Z]+)$} $master_name -> edge drive suffix]} {
    set output QN
  } elseif {[regexp {^DFF([HL])Qx(4)_(ASAP7_75t_[A-Z]+)$} $master_name -> edge drive suffix]} {
    set output Q
  } else {
    if {[string match DFF* $master_name]} {
      lappend plain [$inst getName]
    }
    continue
  }

  set name   [$inst getName]
  set clock  [[$inst findITerm CLK] getNet]
  set data   [[$inst findITerm D] getNet]
  set result [[$inst findITerm $output] getNet]
  $inst rename ${name}_plain
  set scan [odb::dbInst_create $block [$db findMaster SDF${edge}x${drive}_$suffix] $name]
  odb::dbInst_destroy $inst

  [$scan findITerm CLK] connect $clock
  [$scan findITerm D]   connect $data
  [$scan findITerm SE]  connect $scan_enable
  if {$output eq "QN"} {
    set inverse $result
  } else {
    set inverse [odb::dbNet_create $block ${name}_qn]
    set inverter [odb::dbInst_create $block [$db findMaster INVx3_$suffix] ${name}_q]
    [$inverter findITerm A] connect $inverse
    [$inverter findITerm Y] connect $result
    incr inverted
  }
  [$scan findITerm QN] connect $inverse
  [$scan findITerm SI] connect $inverse
  incr swapped
}

# Tie cells left without a load
set ties 0
foreach inst [$block getInsts] {
  if {![string match TIE* [[$inst getMaster] getName]]} {
    continue
  }
  set output [$inst getFirstOutput]
  set net [$output getNet]
  if {$net eq "NULL" || [llength [$net getITerms]] + [llength [$net getBTerms]] == 1} {
    odb::dbInst_destroy $inst
    if {$net ne "NULL"} {
      odb::dbNet_destroy $net
    }
    incr ties
  }
}
global_connect

puts "scan swap: $swapped flops ($inverted with an output inverter), $gates clock gates on scan_en, $ties idle ties removed"
foreach name $plain {
  puts "  not scanned: $name"
}

# ----------------------------------------------------------------------
# Clock model
# ----------------------------------------------------------------------

# Clock arrivals that the tree will give (settings.tcl), relative to the
# registers', which stay at 0 so that the port budgets hold as the
# constraints give them. An ideal latency on a gate's pin would pass on to
# the registers behind it, so every register and macro clock pin of clk
# gets its own.
set modelled_pins [dict create]
foreach {pattern lead} $place_gate_lead {
  set pins [get_pins -quiet $pattern]
  if {[llength $pins] == 0} {
    error "no clock gate pin matches $pattern"
  }
  set_clock_latency [expr {-$lead}] $pins
  foreach pin $pins {
    dict set modelled_pins [get_full_name $pin] 1
  }
}
set fine_pins {}
foreach pin [get_pins -of_objects [get_cells -hierarchical -filter "ref_name =~ ICG*" *]] {
  set name [get_full_name $pin]
  if {[string match */CLK $name] && ![dict exists $modelled_pins $name] &&
      [get_full_name [get_property $pin clocks]] eq "clk"} {
    lappend fine_pins $pin
  }
}
set_clock_latency [expr {-$place_fine_gate_lead}] $fine_pins
set register_pins [all_registers -clock clk -clock_pins]
set_clock_latency 0 $register_pins
puts "clock model: [dict size $modelled_pins] gates by name and [llength $fine_pins] fine gates, [llength $register_pins] register and macro clock pins"

# ----------------------------------------------------------------------
# Coarse clock gates beside the root
# ----------------------------------------------------------------------

# The coarse gates stand in a block under the clk pin, in the central
# slice, so that every gated branch starts at the root. They are fixed
# there before global placement, so that their enable logic is placed and
# repaired against the wires that it keeps. The gates inside the SRAM
# wrappers and those that synthesis inferred are placed with the logic.
set dbu       [$block getDbUnitsPerMicron]
set clock_pin [$block findBTerm clk]
set pin_box   [$clock_pin getBBox]
set pin_x     [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
set core      [$block getCoreArea]

set coarse_gates {}
foreach inst [$block getInsts] {
  if {[string match ICGx* [[$inst getMaster] getName]] &&
      [regexp {^(u_gate_|g_bank_gate|g_pair_gate)} [$inst getName]]} {
    lappend coarse_gates $inst
  }
}
set coarse_gates [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $coarse_gates]
if {[llength $coarse_gates] == 0} {
  error "no coarse clock gates found"
}

# Rows by their lower edge, for the orientation
set rows_at [dict create]
foreach row [$block getRows] {
  dict lappend rows_at [[$row getBBox] yMin] $row
}

set gates_per_row 6
set gate_pitch    [expr {round(1.5 * $dbu)}]
set site          [[lindex [$block getRows] 0] getSite]
set site_width    [$site getWidth]
set row_height    [$site getHeight]
set gate_top      [expr {[$core yMax] - 2 * $row_height}]
set index 0
foreach inst $coarse_gates {
  set column [expr {$index % $gates_per_row}]
  set y [expr {$gate_top - ($index / $gates_per_row + 1) * $row_height}]
  set row ""
  foreach candidate [dict get $rows_at $y] {
    set box [$candidate getBBox]
    if {[$box xMin] <= $pin_x && $pin_x < [$box xMax]} {
      set row $candidate
    }
  }
  if {$row eq ""} {
    error "no row under the clk pin at y [expr {$y / double($dbu)}]"
  }
  set row_x [[$row getBBox] xMin]
  set x [expr {$pin_x + ($column - $gates_per_row / 2) * $gate_pitch}]
  set x [expr {$row_x + (($x - $row_x) / $site_width) * $site_width}]
  $inst setOrient [$row getOrient]
  $inst setLocation $x $y
  $inst setPlacementStatus FIRM
  puts [format "coarse gate %-40s %8.3f %8.3f" [$inst getName] \
    [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
  incr index
}

# ----------------------------------------------------------------------
# Global placement
# ----------------------------------------------------------------------

set_routing_layers -signal $signal_layers -clock $clock_layers
global_placement -timing_driven -routability_driven -density $place_density

# ----------------------------------------------------------------------
# Spare cells
# ----------------------------------------------------------------------

source [file dirname [info script]]/spares.tcl

# ----------------------------------------------------------------------
# Repair and legalization
# ----------------------------------------------------------------------

estimate_parasitics -placement
repair_design

# Setup repair on the placed wires, in LVT. The placer spreads a bank's
# event select over both channels and into the neighbouring column in
# some draws, and without repair here the stage's slack showed those wires
# raw, 300 ps worse from one netlist to the next, and said nothing about
# the routed design.
repair_timing -setup

detailed_placement
improve_placement
check_placement -verbose

# ----------------------------------------------------------------------
# Timing at the slow corner
# ----------------------------------------------------------------------

# On-chip variation each way
set_timing_derate -early [expr {1.0 - $timing_derate}]
set_timing_derate -late  [expr {1.0 + $timing_derate}]
estimate_parasitics -placement

set report $results_dir/4_place_timing.rpt
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded > $report
report_checks -path_delay min -group_path_count 5 >> $report
report_worst_slack -max >> $report
report_worst_slack -min >> $report
report_tns >> $report
report_wns >> $report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
report_design_area >> $report
report_worst_slack -max
report_worst_slack -min
report_tns
report_wns
report_design_area

# Threshold mix
set flavours [dict create]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] eq "CORE" && [regexp {_ASAP7_75t_([A-Z]+)$} [$master getName] -> flavour]} {
    dict incr flavours $flavour
  }
}
set cells [tcl::mathop::+ {*}[dict values $flavours]]
puts [format "threshold mix: %s, SLVT %.1f%%" $flavours \
  [expr {100.0 * ([dict exists $flavours SL] ? [dict get $flavours SL] : 0) / $cells}]]

save_stage 4_place

# ----------------------------------------------------------------------
# Routability estimate
# ----------------------------------------------------------------------

# A trial global route after the checkpoint is written, for its
# congestion table only.
global_route -allow_congestion -verbose \
  -congestion_report_file $results_dir/4_place_congestion.rpt
