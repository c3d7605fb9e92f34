# ----------------------------------------------------------------------
# 7_route.tcl  Global route, timing repair and detailed route
# ----------------------------------------------------------------------

source [file dirname [info script]]/settings.tcl
source $::env(ROUTER_HOOKS)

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

read_db $results_dir/6_cts.odb

# Port budgets count from the mean arrival of the built tree.
set ::clock_tree_built 1
read_sdc $sdc_file
set_propagated_clock [all_clocks]
set_layer_parasitics
set_wire_rc -clock -layer M5

# Repair keeps to LVT from here on, so the SLVT share that the tree
# stage held under its limit cannot grow.
set_dont_use [concat $dont_use_cells *_ASAP7_75t_SL]

# Hold repair takes the kit's delay cells, as in the tree stage.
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

# ----------------------------------------------------------------------
# Global route
# ----------------------------------------------------------------------

# Signals stay on M2 to M7, since M8 and M9 carry the supply alone. The
# route stops here with an error if any overflow is left, so detailed
# routing starts only from a clean global route.
set_routing_layers -signal $signal_layers -clock $clock_layers
global_route -verbose -congestion_report_file $results_dir/7_route_congestion.rpt \
  -guide_file $results_dir/7_route.guide

estimate_parasitics -global_routing
report_corners "global route"

# ----------------------------------------------------------------------
# Repair on global routes
# ----------------------------------------------------------------------

# The hold margin is the tree stage's. Extracted wires leave less to
# allow for, so the last repair keeps 2 ps.
set hold_margin 5
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement
global_route -end_incremental

check_placement -verbose
estimate_parasitics -global_routing
report_corners "after repair"

# ----------------------------------------------------------------------
# Detailed route
# ----------------------------------------------------------------------

set_thread_count [env_or ROUTE_THREADS $threads]
set drc_report $results_dir/7_route_drc.rpt
detailed_route -output_drc $drc_report -droute_end_iter 64 -verbose 1

# ----------------------------------------------------------------------
# Timing on extracted wires
# ----------------------------------------------------------------------

# The routed clock nets shift some branch latencies by tens of ps against
# the estimate, which opens hold misses between branches, and port paths
# that take both a hold delay and a port buffer can end a few ps short
# of their setup budget. Both are repaired once more on extracted wires,
# and the touched nets are routed again.
set rc_rules $platform_dir/rcx_patterns.rules
extract_parasitics -ext_model_file $rc_rules {*}[extraction_options timing]
report_corners "detailed route"

# The functional constraints hold scan_en and scan_mode at 0, so no
# repair sees the slew on the scan enable's tree, which sign-off holds to
# the limit in both modes. They are released for one electrical repair
# here and held again before timing repair.
global_route -start_incremental
unset_case_analysis [get_ports {scan_en scan_mode}]
repair_design
set_case_analysis 0 [get_ports {scan_en scan_mode}]
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin 2
detailed_placement
global_route -end_incremental
detailed_route -output_drc $drc_report -droute_end_iter 64 -verbose 1

# ECO on the routed wires. The hold buffers' routing can take a path
# back under the margin, and the final extraction, which writes the SPEF,
# read one such path 0.24 ps worse. Setup under the margin is resized on
# extracted parasitics, and only the touched nets are routed again.
extract_parasitics -ext_model_file $rc_rules {*}[extraction_options timing]
report_corners "second route"
if {[sta::worst_slack -max] < $setup_margin} {
  global_route -start_incremental
  repair_timing -setup -setup_margin $setup_margin -skip_pin_swap
  detailed_placement
  global_route -end_incremental
  detailed_route -output_drc $drc_report -droute_end_iter 64 -verbose 1
}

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
# Antennas
# ----------------------------------------------------------------------

# The kit's technology LEF has no antenna rules, so this check has
# nothing to hold the wires to. It is run so that a kit with rules
# reports them here.
set antenna_report $results_dir/7_route_antenna.rpt
set antennas [check_antennas -report_file $antenna_report]
puts "antenna violations: $antennas"

# The checkpoint is written ahead of extraction, which drops the
# router's patches.
save_stage 7_route

extract_parasitics -ext_model_file $rc_rules {*}[extraction_options timing]
report_corners "hold repaired"
