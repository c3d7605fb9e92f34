# ----------------------------------------------------------------------
# ir_place.tcl  Static IR drop of the placed design from its bumps
# ----------------------------------------------------------------------

source [file dirname [info script]]/settings.tcl

# Sign-off judges the drop at the typical corner, so its views are read.
set lib_corner TT
set supply     0.70

open_stage 4_place
set block [ord::get_db_block]

# ----------------------------------------------------------------------
# Instance power at the estimated full load
# ----------------------------------------------------------------------

# The full-load estimate for the standard cells is spread by cell area.
# Library power would not serve before the clock tree is built: each
# clock gate then drives its whole branch and takes that branch's power.
# Each macro takes its own figure for full-rate access.
set cells {}
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[dict exists $macro_ir_mw [$master getName]]} {
    set_pdnsim_inst_power -inst [$inst getName] \
      -power [expr {[dict get $macro_ir_mw [$master getName]] * 1e-3}]
    continue
  }
  if {[$master getType] ne "CORE"} {
    continue
  }
  set area [expr {double([$master getWidth]) * [$master getHeight]}]
  lappend cells [list [$inst getName] $area]
  set cell_area [expr {$cell_area + $area}]
}

set density [expr {$full_load_mw * 1e-3 / $cell_area}]
foreach entry $cells {
  lassign $entry name area
  set_pdnsim_inst_power -inst $name -power [expr {$area * $density}]
}

set macro_total 0.0
dict for {master power} $macro_ir_mw {
  set macro_total [expr {$macro_total + $power * [llength [macros_of $master]]}]
}
puts [format "IR load: %.1f mW (%.1f mW over %d cells, %.1f mW macros)" \
  [expr {$full_load_mw + $macro_total}] $full_load_mw [llength $cells] $macro_total]

# ----------------------------------------------------------------------
# Sources from the bump map
# ----------------------------------------------------------------------

set bumps [open $results_dir/bumps.csv]
gets $bumps
foreach net {VDD VSS} {
  set vsrc($net) [open $results_dir/ir_$net.vsrc w]
}
while {[gets $bumps line] >= 0} {
  lassign [split $line ,] net layer x y pad
  set volts [expr {$net eq "VDD" ? $supply : 0.0}]
  puts $vsrc($net) "$x, $y, $pad, $volts"
}
close $bumps
foreach net {VDD VSS} {
  close $vsrc($net)
}

# ----------------------------------------------------------------------
# Analysis
# ----------------------------------------------------------------------

set_pdnsim_net_voltage -net VDD -voltage $supply
set_pdnsim_net_voltage -net VSS -voltage 0.0

set report [open $results_dir/ir_place.rpt w]
set worst_pct 0.0
foreach net {VDD VSS} {
  analyze_power_grid -net $net -vsrc $results_dir/ir_$net.vsrc \
    -voltage_file $results_dir/ir_$net.csv

  set voltages [open $results_dir/ir_$net.csv]
  gets $voltages
  set drop 0.0
  while {[gets $voltages line] >= 0} {
    set volts [lindex [split $line ,] end]
    set here [expr {$net eq "VDD" ? $supply - $volts : $volts}]
    set drop [expr {max($drop, $here)}]
  }
  close $voltages

  set pct [expr {100.0 * $drop / $supply}]
  set worst_pct [expr {max($worst_pct, $pct)}]
  set line [format "%-4s worst drop %6.2f mV  %5.2f %%  limit %.2f %%  %s" $net \
    [expr {$drop * 1e3}] $pct $ir_limit_pct [expr {$pct <= $ir_limit_pct ? "met" : "MISSED"}]]
  puts $line
  puts $report $line
}
close $report

if {$worst_pct > $ir_limit_pct} {
  puts "IR drop over the limit"
  exit 1
}
