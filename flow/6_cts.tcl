# ----------------------------------------------------------------------
# 6_cts.tcl  Coarse gates at the root, clock tree, timing repair
# ----------------------------------------------------------------------

source [file dirname [info script]]/settings.tcl
source $::env(ROUTER_HOOKS)

# ----------------------------------------------------------------------
# Corners
# ----------------------------------------------------------------------

# Setup is repaired and judged at the slow corner, hold at both. The
# macros have one typical view, which serves both corners and takes the
# SDC's wider derate.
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

set cts_input [env_or CTS_INPUT 4_place]
read_db $results_dir/$cts_input.odb
read_sdc $sdc_file
set_layer_parasitics

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# ----------------------------------------------------------------------
# Cell choice
# ----------------------------------------------------------------------

proc slvt_share {} {
  set cells 0
  set slvt  0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master getType] ne "CORE"} {
      continue
    }
    incr cells
    if {[string match *_ASAP7_75t_SL [$master getName]]} {
      incr slvt
    }
  }
  return [expr {100.0 * $slvt / $cells}]
}

# Placement kept to LVT. The tree may take SLVT buffers, and the SLVT
# share left after it decides what timing repair may use.
unset_dont_use *_ASAP7_75t_SL
set_dont_use $dont_use_cells

# ----------------------------------------------------------------------
# SRAM clock pins
# ----------------------------------------------------------------------

# Every SRAM port takes its clock from a gate of its own, whose output
# drives the SRAM's 25 fF clock pin alone. The gates are sized up to drive
# that pin, so that the tree builder adds no buffer behind them. The pins
# stay on their gates during the tree: taken off, as for SRAMs on a
# shared tree, each gate was balanced as a register and its SRAM clocked
# about 70 ps late.
set sram_gate_master [[ord::get_db] findMaster ICGx5_ASAP7_75t_L]
set sram_gates 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      continue
    }
    foreach driver [$net getITerms] {
      set gate [$driver getInst]
      if {[$driver isOutputSignal] && [string match ICG* [[$gate getMaster] getName]]} {
        $gate swapMaster $sram_gate_master
        incr sram_gates
      }
    }
  }
}
puts "SRAM clock gates: $sram_gates sized to [$sram_gate_master getName]"

# ----------------------------------------------------------------------
# Port buffers
# ----------------------------------------------------------------------

# Every port that switches must meet a buffer or an inverter rather than
# logic, and synthesis left a few on gates. Those get a buffer beside
# their pin, which timing repair may not take away again. A port that
# already meets buffers keeps them the same way, since setup repair
# removes buffers and once joined a reset port straight to a gate. The
# clocks are left to the tree, and scan_en and scan_mode are constant in
# both modes.
set port_buffer_master BUFx4_ASAP7_75t_L
set port_buffers {}
set kept_buffers {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  set net  [$bterm getNet]
  if {$net eq "NULL" || [$net getSigType] in {POWER GROUND} || $name in {clk hclk scan_en scan_mode}} {
    continue
  }
  set bare 0
  set buffers {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {([$bterm getIoType] eq "INPUT") != [$iterm isInputSignal]} {
      continue
    }
    if {[regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} {
      lappend buffers [$inst getName]
    } else {
      set bare 1
    }
  }
  if {!$bare} {
    lappend kept_buffers {*}$buffers
    continue
  }
  set box [$bterm getBBox]
  set location [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
  if {[$bterm getIoType] eq "INPUT"} {
    set buffer [insert_buffer -buffer_cell $port_buffer_master -net [get_nets -of_objects [get_ports $name]] \
      -location $location -buffer_name port_buffer -net_name port_buffer]
  } else {
    set buffer [insert_buffer -buffer_cell $port_buffer_master -load_pins [get_ports $name] \
      -location $location -buffer_name port_buffer -net_name port_buffer]
  }
  lappend port_buffers $buffer
}
if {[llength $port_buffers] > 0} {
  set_dont_touch $port_buffers
}
foreach name $kept_buffers {
  [$block findInst $name] setDoNotTouch 1
}
puts "port buffers: [llength $port_buffers] added, [llength $kept_buffers] kept"

# ----------------------------------------------------------------------
# Coarse clock gates beside the root
# ----------------------------------------------------------------------

# The placement stage fixed the coarse gates under the clk pin.
foreach inst [$block getInsts] {
  if {[string match ICGx* [[$inst getMaster] getName]] &&
      [regexp {^(u_gate_|g_bank_gate|g_pair_gate)} [$inst getName]]} {
    set box [$inst getBBox]
    puts [format "coarse gate %-40s %8.3f %8.3f %s" [$inst getName] \
      [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] [$inst getPlacementStatus]]
  }
}

# ----------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------

# Clock wires are estimated on M5, whose resistance is well under the
# kit's mean clock wire value.
set_wire_rc -clock -layer M5

# The tree is built of SLVT buffers. Against LVT they took 90 ps off the
# insertion delay, which every enable into a coarse gate at the root
# gains, and cost under 2% of the cells in SLVT share. BUFx16f is left
# out, because the tree meets its skew and slew without it and draws
# less power.
set clock_buffers {}
foreach drive {4 6f 8 12f} {
  lappend clock_buffers BUFx${drive}_ASAP7_75t_SL
}

# The root buffer also heads every branch that is built behind a clock
# gate, most of them behind fine gates of 14 to 16 registers. With
# BUFx16f there, about 580 of them were the largest buffer of the tree.
set clock_root_buffer BUFx6f_ASAP7_75t_SL

# Leaves take up to 24 sinks, which took about one buffer in seven out
# of the bank branches. Larger clusters needed larger leaf buffers and
# drew more power.
set cts_cluster_size 24

# The port registers must stay within 40 ps of the mean arrival, so the
# tree's skew is bounded there. The slew aim is at the slow corner, where
# 70 ps gives about 45 ps at the typical one against its 60 ps limit.
set cts_max_skew 40
set cts_max_slew 70
clock_tree_synthesis -buf_list $clock_buffers -root_buf $clock_root_buffer \
  -sink_clustering_enable -sink_clustering_size $cts_cluster_size \
  {*}[clock_tree_options $cts_max_skew $cts_max_slew]
report_cts -out_file $results_dir/6_cts_tree.rpt

set_propagated_clock [all_clocks]
estimate_parasitics -placement

set report $results_dir/6_cts_clock.rpt
report_clock_skew > $report
report_clock_skew -hold >> $report
report_clock_latency >> $report
report_check_types -max_slew -violators >> $report
report_clock_skew
report_clock_latency

# ----------------------------------------------------------------------
# Threshold choice for repair
# ----------------------------------------------------------------------

# SLVT stays barred while the share is near the limit, so that repair
# can never carry it past 25%.
set slvt_limit    25.0
set slvt_headroom 4.0
set slvt_before   [slvt_share]
if {$slvt_before < $slvt_limit - $slvt_headroom} {
  set_dont_use $dont_use_cells
  puts [format "SLVT share %.1f%%: repair may use SLVT" $slvt_before]
} else {
  set_dont_use [concat $dont_use_cells *_ASAP7_75t_SL]
  puts [format "SLVT share %.1f%%: repair kept to LVT" $slvt_before]
}

# ----------------------------------------------------------------------
# Constraints again
# ----------------------------------------------------------------------

# Port budgets count from the mean arrival of the built tree.
set ::clock_tree_built 1
read_sdc $sdc_file
set_propagated_clock [all_clocks]
estimate_parasitics -placement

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

# Placement's clock model against the built tree, as the median lead of
# each group of gates over the registers' median arrival. The figures go
# into the next revision of the model; they stop nothing.
proc median {values} {
  set values [lsort -real $values]
  return [lindex $values [expr {[llength $values] / 2}]]
}
set register_median [median [lmap pin [all_registers -clock clk -clock_pins] {
  get_property $pin arrival_max_rise
}]]
set modelled [dict create]
foreach {pattern lead} $place_gate_lead {
  set pins [get_pins -quiet $pattern]
  foreach pin $pins {
    dict set modelled [get_full_name $pin] 1
  }
  set tree [median [lmap pin $pins {expr {$register_median - [get_property $pin arrival_max_rise]}}]]
  puts [format "clock model %-52s lead %4.0f ps, tree %6.1f ps%s" $pattern $lead $tree \
    [expr {abs($tree - $lead) > 30 ? ", off by more than 30 ps" : ""}]]
}
set fine_leads {}
foreach pin [get_pins -of_objects [get_cells -hierarchical -filter "ref_name =~ ICG*" *]] {
  set name [get_full_name $pin]
  if {[string match */CLK $name] && ![dict exists $modelled $name] &&
      [get_full_name [get_property $pin clocks]] eq "clk"} {
    lappend fine_leads [expr {$register_median - [get_property $pin arrival_max_rise]}]
  }
}
puts [format "clock model %-52s lead %4.0f ps, tree %6.1f ps" "other gates" $place_fine_gate_lead [median $fine_leads]]

report_corners "before repair"

# ----------------------------------------------------------------------
# Timing repair
# ----------------------------------------------------------------------

# Hold takes the kit's delay cells, which the placement's list of barred
# cells holds back. Against buffers alone they took a quarter off the
# hold cells. The margin covers the change from estimated to routed
# wires and comes on top of the constraints' hold uncertainty.
set hold_margin 5
repair_timing -setup -setup_margin $setup_margin
unset_dont_use [get_lib_cells */HB*_ASAP7_75t_L]
repair_timing -hold -hold_margin $hold_margin

# Both resets reach the clear pins of their synchronizers through buffers
# alone. The functional constraints cut hold from the reset ports, but
# shift mode times them as inputs, and the removal check at the core
# synchronizer missed by 37 ps at SS. A delay cell ahead of those clear
# pins keeps it, and costs the ports' one-period bound little.
proc clear_pins {net} {
  set found {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[[$iterm getMTerm] getName] in {RESETN SETN}} {
      lappend found "[$inst getName]/[[$iterm getMTerm] getName]"
    } elseif {[regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} {
      lappend found {*}[clear_pins [[$inst getFirstOutput] getNet]]
    }
  }
  return $found
}

set reset_delays {}
foreach port {rst_n hresetn} {
  set by_net [dict create]
  foreach pin [clear_pins [[$block findBTerm $port] getNet]] {
    dict lappend by_net [get_full_name [get_nets -of_objects [get_pins $pin]]] $pin
  }
  dict for {net pins} $by_net {
    lappend reset_delays [insert_buffer -buffer_cell HB4xp67_ASAP7_75t_L -load_pins [get_pins $pins] \
      -buffer_name reset_delay -net_name reset_delay]
  }
}
if {[llength $reset_delays] > 0} {
  set_dont_touch $reset_delays
}
puts "reset delays: [llength $reset_delays] ahead of synchronizer clear pins"

detailed_placement
check_placement -verbose
estimate_parasitics -placement

# ----------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------

report_corners "after repair"

set report $results_dir/6_cts_timing.rpt
file delete -force $report
foreach corner {slow fast} {
  report_checks -scenes $corner -path_delay max -group_path_count 5 -format full_clock_expanded >> $report
  report_checks -scenes $corner -path_delay min -group_path_count 5 -format full_clock_expanded >> $report
}
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
report_clock_skew >> $report
report_design_area >> $report
report_design_area

set slvt_after [slvt_share]
puts [format "threshold mix: SLVT %.1f%% (%.1f%% before repair)" $slvt_after $slvt_before]
if {$slvt_after > $slvt_limit} {
  error [format "SLVT share %.1f%% is over the %.0f%% limit" $slvt_after $slvt_limit]
}

save_stage 6_cts
