# ----------------------------------------------------------------------
# view_ports.tcl  Liberty view's port timing against the flat block
# ----------------------------------------------------------------------

proc setting {name {default ""}} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  if {$default eq ""} {
    fail "$name is not set"
  }
  return $default
}

proc fail {message} {
  say "PORT CHECK FAIL: $message"
  exit 1
}

# Lines of the result go to the report as well, when one is named.
proc say {line} {
  puts $line
  if {[info exists ::env(CHECK_REPORT)] && $::env(CHECK_REPORT) ne ""} {
    set channel [open $::env(CHECK_REPORT) a]
    puts $channel $line
    close $channel
  }
}

set design   courser_rtx
set liberty  [setting CHECK_LIB]
set table    [setting CHECK_TABLE]
set sdc      [setting CHECK_SDC]
set lefs     [setting CHECK_LEFS]
set work_dir [setting CHECK_DIR]
set ports    [setting CHECK_PORTS {req_valid req_data[100] hdr_ready ack_valid ack_data[40] cpl_ready
  ahb_hsel ahb_hwdata[7] req_ready hdr_valid hdr_data[100] ack_ready cpl_valid cpl_data[10]
  ahb_hreadyout ahb_hrdata[7]}]

# Largest difference in ps between the view's slack and the flat
# block's, setup and hold alike. Both are timed at the port's own slew
# and load, so only the tables' interpolation and the derating of an
# output arc as a whole, rather than cell by cell, can part them.
set tolerance 2.0

foreach file [list $liberty $table $sdc {*}$lefs] {
  if {![file exists $file]} {
    fail "missing $file"
  }
}
file mkdir $work_dir

# ======================================================================
# Flat slack
# ======================================================================

set flat [dict create]
set channel [open $table]
while {[gets $channel line] >= 0} {
  if {[string match "#*" $line]} {
    continue
  }
  set fields [split $line "\t"]
  if {[llength $fields] != 4} {
    fail "unread line in $table: $line"
  }
  lassign $fields port direction setup hold
  dict set flat $port [dict create direction $direction setup $setup hold $hold]
}
close $channel

# ======================================================================
# The view as a cell of a wrapper
# ======================================================================

# Bits of one bus become one port of the wrapper. Supply pins stay out.
set widths [dict create]
set directions [dict create]
dict for {port fields} $flat {
  if {[dict get $fields direction] ni {input output}} {
    continue
  }
  if {[regexp {^(\w+)\[(\d+)\]$} $port -> bus bit]} {
    set name $bus
    set width [expr {$bit + 1}]
  } else {
    set name $port
    set width 0
  }
  if {![dict exists $widths $name] || [dict get $widths $name] < $width} {
    dict set widths $name $width
  }
  dict set directions $name [dict get $fields direction]
}

set wrapper $work_dir/${design}_view_top.v
set channel [open $wrapper w]
puts $channel "module ${design}_view_top ([join [dict keys $widths] {, }]);"
set connections {}
dict for {name width} $widths {
  set range [expr {$width ? "\[[expr {$width - 1}]:0\] " : ""}]
  puts $channel "  [dict get $directions $name] $range$name;"
  lappend connections ".$name\($name\)"
}
puts $channel "  $design u_block ([join $connections {, }]);"
puts $channel "endmodule"
close $channel

foreach lef $lefs {
  read_lef $lef
}
read_liberty $liberty
read_verilog $wrapper
if {[catch {link_design ${design}_view_top} message]} {
  fail "link: $message"
}

# The view's setup and hold arcs carry the block's on-chip derates, and
# its clock-to-output arcs take the global ones as any cell of the top
# would. Derates that name the block's macros match nothing here.
set filtered $work_dir/[file rootname [file tail $sdc]]_top.sdc
set source [open $sdc]
set target [open $filtered w]
foreach line [split [read $source] "\n"] {
  if {!([string match "set_timing_derate *" $line] && [string match "*get_lib_cells*" $line])} {
    puts $target $line
  }
}
close $source
close $target
read_sdc $filtered
set_propagated_clock [all_clocks]

# ======================================================================
# Comparison
# ======================================================================

proc number {value} {
  if {![string is double -strict $value] || abs($value) > 1e20} {
    return ""
  }
  return $value
}

proc cell {value} {
  if {[string is double -strict $value]} {
    return [format %.2f $value]
  }
  return $value
}

set layout "%-16s %-4s %10s %10s %7s   %10s %10s %7s"
say [format $layout port dir flat_setup view_setup diff flat_hold view_hold diff]
set failures 0
set largest 0.0
set compared 0
foreach port $ports {
  if {![dict exists $flat $port]} {
    fail "$port is not in $table"
  }
  set object [get_ports -quiet $port]
  if {[llength $object] != 1} {
    fail "$port is not a port of the view"
  }
  set row [list $port [string range [dict get $flat $port direction] 0 2]]
  set verdicts {}
  foreach check {setup hold} property {slack_max slack_min} {
    set flat_slack [number [dict get $flat $port $check]]
    set view_slack [number [get_property $object $property]]
    if {$flat_slack eq "" || $view_slack eq ""} {
      lappend row [dict get $flat $port $check] [get_property $object $property] "--"
      lappend verdicts "$check not timed on both sides"
      continue
    }
    set difference [expr {$view_slack - $flat_slack}]
    lappend row $flat_slack $view_slack $difference
    set largest [expr {max($largest, abs($difference))}]
    incr compared
    if {abs($difference) > $tolerance} {
      lappend verdicts [format "%s off by %.2f ps" $check $difference]
    }
  }
  say [format $layout {*}[lmap value $row {cell $value}]]
  foreach verdict $verdicts {
    say "  $port: $verdict"
    incr failures
  }
}

if {$failures} {
  say [format "PORT CHECK FAIL: %d of %d port paths untimed or beyond %.1f ps, largest difference %.2f ps" \
    $failures [expr {2 * [llength $ports]}] $tolerance $largest]
  exit 1
}
say [format "PORT CHECK PASS: %d port paths within %.1f ps, largest difference %.2f ps" \
  $compared $tolerance $largest]
