# ----------------------------------------------------------------------
# 8_finish.tcl  Fill, final views and routed timing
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

read_db $results_dir/7_route.odb

# ----------------------------------------------------------------------
# Fill
# ----------------------------------------------------------------------

# Every gap in the rows is filled, decap first, so that the wells run
# unbroken to the taps. A gap takes fill of its neighbours' threshold
# flavour, so each flavour is offered.
set fill_masters {}
foreach vt $cell_vts {
  foreach width {10 6 4 2 1} {
    lappend fill_masters DECAPx${width}_ASAP7_75t_$vt
  }
  lappend fill_masters FILLER_ASAP7_75t_$vt FILLERxp5_ASAP7_75t_$vt
}
filler_placement $fill_masters
global_connect
check_placement -verbose

set block [ord::get_db_block]
set fills 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "CORE_SPACER"} {
    incr fills
  }
}
puts "fill cells: $fills"

# Decap cells carry M1 shapes, so the router's checker runs again once
# the fill is in.
set drc_report $results_dir/8_finish_drc.rpt
check_routing $drc_report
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
puts "router violations after fill: $violations"

# ----------------------------------------------------------------------
# Final views
# ----------------------------------------------------------------------

# The database and DEF are written ahead of extraction, which drops the
# router's patches.
write_db      $results_dir/final.odb
write_def     $results_dir/final.def
write_verilog $results_dir/final.v
write_verilog -include_pwr_gnd $results_dir/final_pg.v

# ----------------------------------------------------------------------
# Routed timing
# ----------------------------------------------------------------------

set ::clock_tree_built 1
read_sdc $sdc_file
set_propagated_clock [all_clocks]

# The kit has one set of extraction rules, so both corners share the
# same parasitics.
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules {*}[extraction_options spef]
write_spef $results_dir/final.spef
read_spef $results_dir/final.spef

set report $results_dir/8_finish_timing.rpt
file delete -force $report
foreach corner {slow fast} {
  puts "routed $corner:"
  report_check_types -scenes $corner -max_delay -min_delay -format slack_only
  report_checks -scenes $corner -path_delay max -group_path_count 5 -format full_clock_expanded >> $report
  report_checks -scenes $corner -path_delay min -group_path_count 5 -format full_clock_expanded >> $report
}
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
report_clock_skew >> $report
report_clock_latency >> $report
report_tns
report_wns
report_worst_slack -max
report_worst_slack -min
report_clock_skew
report_clock_latency
report_design_area
