# ----------------------------------------------------------------------
# eco_slack.tcl  Slack through the pins that an ECO changes
# ----------------------------------------------------------------------

source [file dirname [info script]]/settings.tcl

set layout   $::env(SLACK_ODB)
set spef     $::env(SLACK_SPEF)
set pin_file $::env(SLACK_PINS)
set out      $::env(SLACK_OUT)
set corner   [env_or SLACK_CORNER SS]

set_thread_count $threads
read_lefs
foreach vt $cell_vts {
  foreach lib [lsort [glob $platform_dir/lib/NLDM/asap7sc7p5t_*_${vt}VT_${corner}_nldm_*]] {
    if {![string match *FAKE* $lib]} {
      read_liberty $lib
    }
  }
}
foreach master $macro_masters {
  read_liberty $platform_dir/lib/NLDM/$master.lib
}
suppress_message STA 1212

read_db $layout
set ::clock_tree_built 1
read_sdc $sdc_file
set_propagated_clock [all_clocks]
read_spef $spef

# Worst setup and hold path through each pin, at one corner a session
set file [open $pin_file]
set names [lsort -unique [split [string trim [read $file]] \n]]
close $file

set result [open $out w]
puts $result "pin\tsetup_ps\thold_ps\tendpoint"
foreach name $names {
  set pin [get_pins -quiet $name]
  if {[llength $pin] == 0} {
    set pin [get_pins -quiet [string map {[ \[ ] \]} $name]]
  }
  if {[llength $pin] == 0} {
    puts $result "$name\t-\t-\tno such pin"
    continue
  }
  set row [list $name]
  set endpoint "-"
  foreach delay {max min} {
    set ends [find_timing_paths -through $pin -path_delay $delay -group_path_count 1]
    if {[llength $ends] == 0} {
      lappend row "untimed"
      continue
    }
    set path_end [lindex $ends 0]
    lappend row [format "%.1f" [expr {[$path_end slack] * 1e12}]]
    if {$delay eq "max"} {
      set endpoint [get_full_name [$path_end pin]]
    }
  }
  lappend row $endpoint
  puts $result [join $row \t]
}
close $result
puts "slack of [llength $names] pins written to $out"
