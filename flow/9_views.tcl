# ----------------------------------------------------------------------
# 9_views.tcl  Hand-off abstract and timing view of one corner
# ----------------------------------------------------------------------

source [file dirname [info script]]/settings.tcl

# One corner a session: with several corners loaded, the fast view would
# take the slow clock-to-output delays and hide hold misses at the top.
set lib_corner [env_or VIEW_CORNER SS]
set view_dir   [env_or VIEW_DIR $results_dir/views]
file mkdir $view_dir

set_thread_count $threads
read_libraries
read_db $results_dir/final.odb
# The SDC's driving cell on the inputs would be counted into every arc of
# the view, the clock port's too, so the view reads a copy without it.
set view_sdc $view_dir/view_[string tolower $lib_corner].sdc
set source [open $sdc_file]
set target [open $view_sdc w]
foreach line [split [read $source] "\n"] {
  if {![string match "set_driving_cell *" $line]} {
    puts $target $line
  }
}
close $source
close $target

read_sdc $view_sdc
set_propagated_clock [all_clocks]
read_spef $results_dir/final.spef

# ----------------------------------------------------------------------
# Timing view
# ----------------------------------------------------------------------

set corner_name [string tolower $lib_corner]
write_timing_model -library_name ${design}_${corner_name} -cell_name $design \
  $view_dir/${design}_${corner_name}.lib

report_checks -path_delay max -format end -group_path_count 3
report_checks -path_delay min -format end -group_path_count 3

# ----------------------------------------------------------------------
# Abstract, written once with the slow view
# ----------------------------------------------------------------------

if {$lib_corner eq "SS"} {
  write_abstract_lef -bloat_occupied_layers $view_dir/$design.lef
}
