# ----------------------------------------------------------------------
# 9_constraints.tcl  Standalone constraints of one mode
# ----------------------------------------------------------------------

source [file dirname [info script]]/settings.tcl

set mode     [env_or VIEW_MODE func]
set view_dir [env_or VIEW_DIR $results_dir/views]
set mode_sdc constraints/$mode.sdc
file mkdir $view_dir

# ----------------------------------------------------------------------
# Corners
# ----------------------------------------------------------------------

set corners [dict create slow SS typical TT fast FF]
define_corners {*}[dict keys $corners]
set_thread_count $threads
read_lefs
dict for {corner corner_libs} $corners {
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

# The parasitics go in ahead of the constraints, so that each clock's
# reference register is chosen on extracted wires, as at sign-off.
read_db $results_dir/final.odb
read_spef $results_dir/final.spef
set ::clock_tree_built 1
read_sdc $mode_sdc
set_propagated_clock [all_clocks]

# ----------------------------------------------------------------------
# Reference registers
# ----------------------------------------------------------------------

# Early and late arrival of the rising edge at a pin, in ps
proc rise_arrival {pin clock corner} {
  with_output_to_variable text [list report_arrival -scene $corner -digits 3 $pin]
  if {![regexp "\\($clock \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)" $text -> early late]} {
    error "no rising arrival of $clock at [get_full_name $pin] in $corner: $text"
  }
  return [list $early $late]
}

proc reference {clock} {
  set words [at_mean_arrival $clock]
  set at [lsearch $words -reference_pin]
  if {$at < 0} {
    error "$clock has no propagated arrival at its registers"
  }
  set pin [lindex $words [expr {$at + 1}]]
  set arrivals [dict create]
  foreach corner [dict keys $::corners] {
    dict set arrivals $corner [rise_arrival $pin $clock $corner]
  }
  return [dict create clock $clock pin [get_full_name $pin] arrivals $arrivals]
}

# A port delay as a number from the clock edge at the port. An input's
# data leave the neighbour at the reference register's late arrival and
# an output's are taken at its early one, as sign-off reads the
# reference pin under the on-chip derates.
proc from_edge {reference kind side value corner} {
  lassign [dict get $reference arrivals $corner] early late
  switch $kind,$side {
    input,max  { return [expr {$value + $late}] }
    input,min  { return [expr {$value + $early}] }
    output,max { return [expr {$value - $early}] }
    output,min { return [expr {$value - $late}] }
  }
}

# ----------------------------------------------------------------------
# Rewrite
# ----------------------------------------------------------------------

set channel [open $mode_sdc]
set lines [split [read -nonewline $channel] "\n"]
close $channel
if {![string match "# ---*" [lindex $lines 0]] || ![string match "# ---*" [lindex $lines 2]]} {
  error "$mode_sdc does not open with its banner"
}

set rule "# [string repeat - 70]"
set standalone [list $rule "# ${design}_$mode.sdc  Standalone $mode mode constraints (ps, fF)" $rule "" \
  "# Written from the $mode mode's constraints on the routed layout, with" \
  "# the reference register of each clock named."]
dict for {corner corner_libs} $corners {
  dict set numeric $corner [list $rule \
    "# view_${mode}_[string tolower $corner_libs].sdc  Port delays as numbers at $corner_libs, no driver" $rule]
}

set objects    [dict create]
set references [dict create]

foreach line [lrange $lines 3 end] {
  # The helper is not needed once the reference registers are named.
  if {[regexp {^\s*source\s} $line]} {
    continue
  }

  if {[regexp {^\s*set\s+(\w+)\s+\[at_mean_arrival\s+(\w+)\]\s*$} $line -> name clock]} {
    set reference [reference $clock]
    dict set references $name $reference
    set spans {}
    dict for {corner corner_libs} $corners {
      lassign [dict get $reference arrivals $corner] early late
      lappend spans [format "%.1f to %.1f ps at %s" $early $late $corner_libs]
    }
    lappend standalone \
      "# Delays on $clock count from the register nearest its mean arrival," \
      "# [dict get $reference pin], whose clock arrives" \
      "# [join [lrange $spans 0 end-1] {, }] and [lindex $spans end]" \
      "# after the edge at the port, early to late."
    continue
  }

  # Object lists are written out where they are used.
  if {[regexp {^\s*set\s+(\w+)\s+(\[.*\])\s*$} $line -> name value]} {
    dict set objects $name $value
    continue
  }
  dict for {name value} $objects {
    set line [regsub -all "\\\$$name\\M" $line [string map {\\ \\\\ & \\&} $value]]
  }

  if {[regexp {^(set_input_delay|set_output_delay)\s+\{\*\}\$(\w+)\s+(?:-(min|max)\s+)?(\S+)\s+(.*)$} \
         $line -> command name side value target]} {
    if {![dict exists $references $name]} {
      error "$mode_sdc: \$$name is not a clock reference: $line"
    }
    set reference [dict get $references $name]
    set clock [dict get $reference clock]
    set pin   [dict get $reference pin]
    set flag  [expr {$side eq "" ? "" : "-$side "}]
    lappend standalone "$command -clock $clock -reference_pin \[get_pins {$pin}\] $flag$value $target"

    set kind  [expr {$command eq "set_input_delay" ? "input" : "output"}]
    set sides [expr {$side eq "" ? {min max} : $side}]
    dict for {corner corner_libs} $corners {
      foreach one $sides {
        dict lappend numeric $corner [format "%-16s -clock %-4s -%s %-7.1f %s" \
          $command $clock $one [from_edge $reference $kind $one $value $corner] $target]
      }
    }
    continue
  }

  if {[regexp {\$|at_mean_arrival|mean_clock_arrival} $line]} {
    error "$mode_sdc: cannot be written without the helper: $line"
  }
  lappend standalone $line

  # The views are written without the driving cell, which some timers
  # count into every arc of a view, the clock port's too.
  if {![string match "set_driving_cell *" $line]} {
    dict for {corner corner_libs} $corners {
      dict lappend numeric $corner $line
    }
  }
}

# ----------------------------------------------------------------------
# Files
# ----------------------------------------------------------------------

proc write_lines {path lines} {
  set channel [open $path w]
  set blank 0
  foreach line $lines {
    if {$line eq "" && $blank} {
      continue
    }
    set blank [expr {$line eq ""}]
    puts $channel $line
  }
  close $channel
  puts "written $path"
}

write_lines $view_dir/${design}_$mode.sdc $standalone
dict for {corner corner_libs} $corners {
  write_lines $view_dir/view_${mode}_[string tolower $corner_libs].sdc [dict get $numeric $corner]
}
dict for {name reference} $references {
  puts "[dict get $reference clock] reference [dict get $reference pin]: [dict get $reference arrivals]"
}
