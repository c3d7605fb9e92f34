# ----------------------------------------------------------------------
# synth.tcl  Synthesis of the block to ASAP7 gates
# ----------------------------------------------------------------------
# Run by tools.mk as: gatesyn tools/synth.tcl RTL_FILES..
# Settings come from the environment (SYNTH_*), set by tools.mk.

proc setting {name {default ""}} {
    if {[info exists ::env($name)] && $::env($name) ne ""} { return $::env($name) }
    if {$default eq ""} { error "synth.tcl: $name is not set" }
    return $default
}

set top      [setting SYNTH_TOP courser_rtx]
set out      [setting SYNTH_OUT]
set platform [setting PLATFORM_DIR]
file mkdir $out

set_thread_count [setting SYNTH_THREADS 8]

# ======================================================================
# Libraries
# ======================================================================

# The list from tools.mk: LVT first, since it sets the units and gives the
# flops and clock buffers, then SLVT, then the macros' views in ns and pF.
foreach lib [setting LIBERTY] {
    read_liberty $lib
}

set macros {fakeregfile_128x64 fakeregfile_64x64 fakeram7_256x256}

read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef
read_lef $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef
foreach macro $macros {
    read_lef $platform/lef/$macro.lef
}
flow_source $platform/setRC.tcl

# ======================================================================
# Cells
# ======================================================================

# The platform's own bars, and scan flops, which scan insertion adds later.
set barred {*x1p*_ASAP7* *xp*_ASAP7* SDF*}

# Every flop must have a scan twin: DFFHQx4 and DFFLQx4 have none.
lappend barred DFFHQx4_* DFFLQx4_*

# Sequential cells stay LVT.
lappend barred DFF*_SL DHL*_SL DLL*_SL ICG*_SL

# Inferred clock gates are plain ICGs.
lappend barred ICGx*DC_*

set_dont_use $barred

set_tie_cells -high {TIEHIx1_ASAP7_75t_L H} -low {TIELOx1_ASAP7_75t_L L}
set_port_buffer BUFx2_ASAP7_75t_L

# SLVT counts as leakier than its default share, to keep it under a
# quarter of the cells.
set_layout_estimate -figures [list leak_price [setting SYNTH_LEAK_PRICE 0.04]]

# ======================================================================
# Design
# ======================================================================

set read_options {}
foreach parameter [setting SYNTH_PARAMETERS " "] {
    lappend read_options -parameter $parameter
}
foreach folder [setting SYNTH_INCLUDES " "] {
    lappend read_options -include $folder
}
read_rtl -top $top -no_guesses {*}$read_options {*}$argv

# Registers keep their names and are neither joined nor dropped when
# constant, so the netlist pairs register by register with the RTL.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity -keep_macros -rebuild [setting SYNTH_REBUILD none]

# Fine clock gates from register enables. Their test enable is tied low
# here and is wired to scan_en when scan is inserted.
# A gate's clock pin loads the tree above it like four or five register
# clock pins, so a gate serves up to SYNTH_GATE_BITS registers and the
# tree builder puts the buffers behind it, where they are quiet while the
# gate is closed.
if {[setting SYNTH_CLOCK_GATING 1]} {
    set_clock_gating -max_bits [setting SYNTH_GATE_BITS 64]
}

read_sdc -read_dir [setting SYNTH_SDC_DIR] [setting SYNTH_SDC]

# ======================================================================
# Synthesis
# ======================================================================

synthesize -effort [setting SYNTH_EFFORT medium] -stages $out/hints
write_hints $out/hints

write_netlist $out/$top.v
write_register_record $out/$top.registers.tsv

# ======================================================================
# Reports
# ======================================================================

report_results          > $out/results.txt
report_design_area      > $out/area.txt
report_cell_usage -flat > $out/cell_usage.txt
report_estimate         > $out/estimate.txt
report_checks -path_count 20 -format end > $out/timing_ends.txt
report_checks -path_count 5             > $out/timing_paths.txt
report_check_types                      > $out/electrical.txt

# Cell count by kind and by threshold
set kinds {flop 0 clock_gate 0 latch 0 buffer 0 inverter 0 tie 0 macro 0 logic 0}
set thresholds {LVT 0 SLVT 0}
set area {LVT 0.0 SLVT 0.0 macro 0.0}
foreach cell [get_cells *] {
    set name [get_property $cell ref_name]
    switch -glob $name {
        DFF* - SDF*   { set kind flop }
        ICG*          { set kind clock_gate }
        DHL* - DLL*   { set kind latch }
        BUF* - HB*    { set kind buffer }
        INV*          { set kind inverter }
        TIE*          { set kind tie }
        fake*         { set kind macro }
        default       { set kind logic }
    }
    dict incr kinds $kind
    if {$kind eq "macro"} {
        dict set area macro [expr {[dict get $area macro] + [get_property $cell area]}]
        continue
    }
    set vt [expr {[string match *_SL $name] ? "SLVT" : "LVT"}]
    dict incr thresholds $vt
    dict set area $vt [expr {[dict get $area $vt] + [get_property $cell area]}]
}
set cells [expr {[dict get $thresholds LVT] + [dict get $thresholds SLVT]}]

set report [open $out/cell_counts.txt w]
puts $report [format "%-12s %8s" kind cells]
dict for {kind count} $kinds {
    puts $report [format "%-12s %8d" $kind $count]
}
puts $report [format "%-12s %8d" "standard" $cells]
puts $report ""
puts $report [format "%-12s %8s %12s %7s" threshold cells area_um2 share]
foreach vt {LVT SLVT} {
    set count [dict get $thresholds $vt]
    puts $report [format "%-12s %8d %12.2f %6.1f%%" $vt $count [dict get $area $vt] \
        [expr {$cells ? 100.0 * $count / $cells : 0.0}]]
}
puts $report [format "%-12s %8d %12.2f" macro [dict get $kinds macro] [dict get $area macro]]
close $report
