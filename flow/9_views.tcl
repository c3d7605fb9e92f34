# ----------------------------------------------------------------------
# 9_views.tcl  Timing view of the finished block at one corner
# ----------------------------------------------------------------------

source [file dirname [info script]]/settings.tcl

# One corner a session, so that no view can take another corner's delays
# and hide a hold miss at the top.
set lib_corner  [string toupper [env_or VIEW_CORNER SS]]
set corner_name [string tolower $lib_corner]
set view_dir    [env_or VIEW_DIR $results_dir/views]

set_thread_count $threads
read_libraries
read_db $results_dir/final.odb
read_spef $results_dir/final.spef

# Port delays as numbers at this corner, so that the flat block and its
# view are timed alike, and no driving cell.
read_sdc $view_dir/view_func_$corner_name.sdc
set_propagated_clock [all_clocks]

# ----------------------------------------------------------------------
# Timing view
# ----------------------------------------------------------------------

write_timing_model -library_name ${design}_$corner_name -cell_name $design \
  $view_dir/${design}_$corner_name.lib

# ----------------------------------------------------------------------
# Port slack of the flat block
# ----------------------------------------------------------------------

# The view is checked against these on the same constraints.
set table [open $view_dir/ports_$corner_name.tsv w]
puts $table "# port\tdirection\tsetup_ps\thold_ps"
foreach port [lsort [get_ports *]] {
  puts $table [join [list [get_full_name $port] [get_property $port direction] \
    [get_property $port slack_max] [get_property $port slack_min]] "\t"]
}
close $table

report_worst_slack -max
report_worst_slack -min
