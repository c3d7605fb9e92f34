# ----------------------------------------------------------------------
# clock_tree.tcl  Clock insertion delay, skew and slew at the registers
# ----------------------------------------------------------------------

proc setting {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

proc fail {message} {
  puts "CLOCK TREE FAIL: $message"
  exit 1
}

set def      [setting CLOCK_DEF build/flow/final.def]
set spef     [setting CLOCK_SPEF build/flow/final.spef]
set sdc      [setting CLOCK_SDC constraints/func.sdc]
set platform [setting PLATFORM_DIR $::env(FLOW_HOME)/platforms/asap7]
set out      [setting CLOCK_OUT build/checks/clock_tree.tsv]

# Limits at the typical corner
set slew_limit [setting CLOCK_SLEW_LIMIT 60.0]
set port_limit [setting CLOCK_PORT_LIMIT 40.0]

foreach file [list $def $spef $sdc] {
  if {![file exists $file]} {
    fail "missing $file"
  }
}
file mkdir [file dirname $out]

# ======================================================================
# Libraries, typical corner
# ======================================================================

set macros {fakeregfile_128x64 fakeregfile_64x64 fakeram7_256x256}

read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef
read_lef $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef
foreach macro $macros {
  read_lef $platform/lef/$macro.lef
}

set lib_dir $platform/lib/NLDM
foreach vt {LVT SLVT} {
  foreach group {SEQ INVBUF SIMPLE AO OA} {
    set found [glob -nocomplain $lib_dir/asap7sc7p5t_${group}_${vt}_TT_nldm_2*.lib*]
    if {[llength $found] != 1} {
      fail "no single TT library for $group $vt"
    }
    read_liberty [lindex $found 0]
  }
}
foreach macro $macros {
  read_liberty $lib_dir/$macro.lib
}

# ======================================================================
# Design with its routed wires
# ======================================================================

# The constraints propagate the clocks once the tree is built.
read_def $def
set ::clock_tree_built 1
read_sdc $sdc
read_spef $spef

# Parasitics of another layout load with warnings only, so every driver
# with a load must have taken its wires from this file. Outputs that drive
# nothing have no wire.
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set annotation [sta::redirect_string_end]
if {![regexp {Found (\d+) unannotated drivers} $annotation]} {
  fail "no annotation report for $spef"
}
set unannotated 0
foreach line [lrange [split $annotation "\n"] 1 end] {
  set name [string trim $line]
  if {$name eq "" || [string match "Found *" $name]} {
    continue
  }
  set pin [get_pins -quiet $name]
  if {[llength $pin] > 0} {
    set net [get_nets -quiet -of_objects $pin]
  } elseif {[llength [get_ports -quiet $name]] > 0} {
    set net [get_nets -quiet $name]
  } else {
    fail "unannotated driver $name not in the design"
  }
  if {[llength $net] == 0} {
    continue
  }
  set loads [get_pins -quiet -of_objects $net -filter "direction == input"]
  if {[llength $loads] > 0 || [llength [get_ports -quiet -of_objects $net]] > 0} {
    incr unannotated
  }
}
if {$unannotated > 0} {
  fail "$unannotated loaded drivers without parasitics from $spef"
}

# ======================================================================
# Registers on port paths
# ======================================================================

# Data ports only: the clocks, resets and scan controls have budgets of
# their own.
set skipped {clk hclk rst_n hresetn scan_en scan_mode}
set data_inputs {}
foreach port [all_inputs] {
  if {[lsearch -exact $skipped [get_name $port]] < 0} {
    lappend data_inputs $port
  }
}

set port_pins [dict create]
foreach pin [sta::get_fanout -from $data_inputs -endpoints_only -flat] {
  dict set port_pins [get_full_name [get_cells -of_objects $pin]] 1
}
foreach pin [sta::get_fanin -to [all_outputs] -startpoints_only -flat] {
  if {[get_property $pin is_port]} {
    continue
  }
  dict set port_pins [get_full_name [get_cells -of_objects $pin]] 1
}

# ======================================================================
# Arrival and slew at every register clock pin
# ======================================================================

set table [open $out w]
puts $table "clock\tregister\tarrival_ps\tslew_ps\tport"
set faults 0

foreach clock {clk hclk} {
  set pins [all_registers -clock $clock -edge_triggered -clock_pins]
  if {[llength $pins] == 0} {
    fail "no register on $clock"
  }

  set arrivals {}
  set worst_slew 0.0
  set worst_slew_pin ""
  set port_arrivals {}
  foreach pin $pins {
    set cell [get_full_name [get_cells -of_objects $pin]]
    set arrival [get_property $pin arrival_max_rise]
    set slew    [get_property $pin slew_max]
    if {![string is double -strict $arrival] || ![string is double -strict $slew]} {
      fail "no arrival or slew at [get_full_name $pin]"
    }
    if {$slew > $worst_slew} {
      set worst_slew $slew
      set worst_slew_pin [get_full_name $pin]
    }

    # The macros' port clocks pass gates of their own, so only their slew
    # counts.
    if {[string match fake* [get_property [get_cells $cell] ref_name]]} {
      continue
    }
    set is_port [dict exists $port_pins $cell]
    lappend arrivals $arrival
    if {$is_port} {
      lappend port_arrivals [list $cell $arrival]
    }
    puts $table [format "%s\t%s\t%.2f\t%.2f\t%d" $clock $cell $arrival $slew $is_port]
  }

  set count [llength $arrivals]
  set low   [tcl::mathfunc::min {*}$arrivals]
  set high  [tcl::mathfunc::max {*}$arrivals]
  set mean  [expr {[tcl::mathop::+ {*}$arrivals] / double($count)}]
  puts [format "%-5s %6d registers  insertion %.1f to %.1f ps, mean %.1f, skew %.1f ps" \
    $clock $count $low $high $mean [expr {$high - $low}]]
  puts [format "%-5s largest slew at a register %.1f ps (limit %.1f) at %s" \
    $clock $worst_slew $slew_limit $worst_slew_pin]
  if {$worst_slew > $slew_limit} {
    puts "  fault: slew $worst_slew ps at $worst_slew_pin"
    incr faults
  }

  # Every port register lies within the limit of the clock's mean arrival.
  if {[llength $port_arrivals] == 0} {
    fail "no register on a port path of $clock"
  }
  set spread 0.0
  set far_cell ""
  foreach item $port_arrivals {
    lassign $item cell arrival
    set offset [expr {abs($arrival - $mean)}]
    if {$offset > $spread} {
      set spread $offset
      set far_cell $cell
    }
  }
  puts [format "%-5s %6d port registers, farthest %.1f ps from the mean (limit %.1f) at %s" \
    $clock [llength $port_arrivals] $spread $port_limit $far_cell]
  if {$spread > $port_limit} {
    puts "  fault: port register $far_cell $spread ps from the mean"
    incr faults
  }
}
close $table

if {$faults > 0} {
  fail "$faults limit(s) missed; see $out"
}
puts "CLOCK TREE PASS"
