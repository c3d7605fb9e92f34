# ----------------------------------------------------------------------
# power.tcl  Standard-cell power of the three workloads
# ----------------------------------------------------------------------

proc setting {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

proc fail {message} {
  puts "POWER FAIL: $message"
  exit 1
}

set netlist  [setting POWER_NETLIST build/synth/courser_rtx.v]
set def      [setting POWER_DEF ""]
set spef     [setting POWER_SPEF ""]
set sdc      [setting POWER_SDC constraints/func.sdc]
set platform [setting PLATFORM_DIR $::env(FLOW_HOME)/platforms/asap7]
set out_dir  [setting POWER_OUT build/power]
# With POWER_INSTANCES=1 each workload's power is also written per
# instance, for the breakdown by unit and kind (tests/power_breakdown.py).
set instances [setting POWER_INSTANCES 0]
# A subset of the workloads gives figures only and no verdict.
set workloads [setting POWER_WORKLOADS "full quarter idle"]
set tables [dict create \
  full    [setting POWER_FULL    build/power/workload.act] \
  quarter [setting POWER_QUARTER build/power/quarter.act] \
  idle    [setting POWER_IDLE    build/power/idle.act]]

set idle_limit    15.0
set quarter_limit 40.0
set mapped_least  95.0

if {$def ne ""} {
  set netlist $def
}
foreach file [list $netlist $sdc {*}[dict values $tables]] {
  if {![file exists $file]} {
    fail "missing $file"
  }
}
if {$spef ne "" && ![file exists $spef]} {
  fail "missing parasitics $spef"
}
file mkdir $out_dir

# ======================================================================
# Libraries, typical corner
# ======================================================================

set macros {fakeregfile_128x64 fakeregfile_64x64 fakeram7_256x256}

# The router reads a technology before a netlist; the timer alone does not.
if {[llength [info commands read_lef]]} {
  read_lef $platform/lef/asap7_tech_1x_201209.lef
  read_lef $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef
  read_lef $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef
  foreach macro $macros {
    read_lef $platform/lef/$macro.lef
  }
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
# Design
# ======================================================================

# A placed design gives wire estimates where no parasitics are given.
if {$def ne ""} {
  read_def $def
} else {
  read_verilog $netlist
  if {[catch {link_design courser_rtx} message]} {
    fail "link: $message"
  }
}
read_sdc $sdc
if {$spef ne ""} {
  read_spef $spef
  set wires "parasitics from [file tail $spef]"
} elseif {$def ne ""} {
  source $platform/setRC.tcl
  estimate_parasitics -placement
  set wires "wires estimated from placement"
} else {
  set wires "no wire load (pin capacitance only)"
}

set registers [llength [all_registers -edge_triggered -cells]]
if {$registers == 0} {
  fail "no register in $netlist"
}

# ======================================================================
# Workloads
# ======================================================================

# Rates in the tables are toggles per ns. The timer takes them per its
# own time unit.
set per_ns_to_user [expr {[sta::time_ui_sta 1.0] * 1e9}]

proc annotate {table} {
  set flops 0
  set inputs 0
  set gates 0
  set missing 0
  set file [open $table]
  while {[gets $file line] >= 0} {
    if {[string match "#*" $line]} {
      continue
    }
    lassign [split $line "\t"] kind name rate duty
    set density [expr {$rate * $::per_ns_to_user}]
    if {$kind eq "pin"} {
      set pin [get_pins -quiet $name]
      if {[llength $pin] != 1} {
        incr missing
        continue
      }
      set_power_activity -pins $pin -density $density -duty $duty
      incr flops
    } elseif {$kind eq "gate"} {
      set pin [get_pins -quiet $name]
      if {[llength $pin] != 1} {
        close $file
        fail "clock gate enable $name of $table not in the netlist"
      }
      set_power_activity -pins $pin -density $density -duty $duty
      incr gates
    } elseif {$kind eq "port"} {
      set port [get_ports -quiet $name]
      if {[llength $port] != 1} {
        incr missing
        continue
      }
      set_power_activity -input_ports $port -density $density -duty $duty
      incr inputs
    } else {
      close $file
      fail "unread line in $table: $line"
    }
  }
  close $file
  if {$gates == 0} {
    fail "no clock gate enable in $table"
  }
  return [list $flops $inputs $gates $missing]
}

# A tie cell holds its output, which the timer would otherwise give its
# default activity, and so would every spare cell's inputs and clock.
proc hold_ties {} {
  set held 0
  foreach cell [get_cells -quiet -filter "ref_name =~ TIE*" *] {
    set duty [expr {[string match TIEHI* [get_property $cell ref_name]] ? 1 : 0}]
    foreach pin [get_pins -quiet -of_objects $cell -filter "direction == output"] {
      set_power_activity -pins $pin -density 0 -duty $duty
      incr held
    }
  }
  return $held
}

# Group totals in mW from the timer's report
proc group_power {report} {
  set result {}
  foreach line [split $report "\n"] {
    set words [regexp -all -inline {\S+} $line]
    if {[llength $words] == 6 && [lindex $words 0] in {Sequential Combinational Clock Macro Pad Total}} {
      dict set result [lindex $words 0] [expr {[lindex $words 4] * 1e3}]
    }
  }
  return $result
}

set results {}
foreach workload $workloads {
  if {![dict exists $tables $workload]} {
    fail "unknown workload $workload"
  }
  set table [dict get $tables $workload]
  lassign [annotate $table] flops inputs gates missing
  set ties [hold_ties]
  set mapped [expr {100.0 * $flops / $registers}]
  puts [format "%-8s %d of %d registers annotated (%.1f%%), %d inputs, %d gate enables, %d tie outputs held, %d names not in the netlist" \
    $workload $flops $registers $mapped $inputs $gates $ties $missing]
  if {$mapped < $mapped_least} {
    fail [format "%s: only %.1f%% of the registers annotated from %s" $workload $mapped $table]
  }

  set report_file $out_dir/power_$workload.rpt
  report_power -digits 6 > $report_file
  set channel [open $report_file]
  set report [read $channel]
  close $channel

  if {$instances} {
    report_power -instances [get_cells *] -digits 7 > $out_dir/instances_$workload.rpt
  }

  set groups [group_power $report]
  foreach group {Sequential Combinational Clock Macro Total} {
    if {![dict exists $groups $group]} {
      fail "$workload: no $group row in the power report"
    }
  }
  dict set groups Cells [expr {[dict get $groups Total] - [dict get $groups Macro]}]
  dict set results $workload $groups
}

# ======================================================================
# Summary
# ======================================================================

puts ""
puts "Netlist $netlist, typical corner, $wires."
puts "Register activity from the RTL run, carried onto flops and the RTL's clock"
puts "gate enables by name; the timer propagates it through logic without"
puts "glitches. Clocks are ideal, so no clock tree is counted until a netlist"
puts "with one is given."
puts ""
puts [format "%-8s %10s %10s %10s %10s %10s %8s" \
  workload sequential combin clock cells_mW macro_mW of_full]
if {$workloads ne "full quarter idle"} {
  foreach workload $workloads {
    set groups [dict get $results $workload]
    puts [format "%-8s %10.3f %10.3f %10.3f %10.3f %10.3f" $workload \
      [dict get $groups Sequential] [dict get $groups Combinational] [dict get $groups Clock] \
      [dict get $groups Cells] [dict get $groups Macro]]
  }
  puts "POWER PARTIAL: only $workloads, so no ratio was judged"
  exit 1
}
set full_cells [dict get $results full Cells]
if {$full_cells <= 0} {
  fail "full-load power is not positive"
}
foreach workload {full quarter idle} {
  set groups [dict get $results $workload]
  puts [format "%-8s %10.3f %10.3f %10.3f %10.3f %10.3f %7.1f%%" $workload \
    [dict get $groups Sequential] [dict get $groups Combinational] [dict get $groups Clock] \
    [dict get $groups Cells] [dict get $groups Macro] \
    [expr {100.0 * [dict get $groups Cells] / $full_cells}]]
}

set failures {}
foreach {workload limit} [list idle $idle_limit quarter $quarter_limit] {
  set share [expr {100.0 * [dict get $results $workload Cells] / $full_cells}]
  if {$share > $limit} {
    lappend failures [format "%s at %.1f%% of full load, limit %.0f%%" $workload $share $limit]
  }
}
foreach failure $failures {
  puts "POWER FAIL: $failure"
}
if {[llength $failures]} {
  exit 1
}
puts "POWER PASS"
