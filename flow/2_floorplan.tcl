# ----------------------------------------------------------------------
# 2_floorplan.tcl  Outline, rows, macro and pin placement
# ----------------------------------------------------------------------

source [file dirname [info script]]/settings.tcl

set_thread_count $threads
read_libraries
read_verilog $netlist_file
link_design $design

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

proc um {value} {
  return [expr {$value / double($::dbu)}]
}

proc snap_up {value step} {
  return [expr {int(ceil(double($value) / $step - 1e-9)) * $step}]
}

proc snap_down {value step} {
  return [expr {int(floor(double($value) / $step + 1e-9)) * $step}]
}

# ----------------------------------------------------------------------
# Core size from the netlist
# ----------------------------------------------------------------------

# Flops are counted at their scan twins' area, since placement swaps
# them before any cell is placed.
proc scan_twin {master_name} {
  if {[regexp {^DFF([HL])QNx([123])_(ASAP7_75t_[A-Z]+)$} $master_name -> edge drive suffix]} {
    return SDF${edge}x${drive}_$suffix
  }
  if {[regexp {^DFF([HL])Qx4_(ASAP7_75t_[A-Z]+)$} $master_name -> edge suffix]} {
    return SDF${edge}x4_$suffix
  }
  return ""
}

set cell_area  0.0
set macro_area 0.0
set flop_count 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    continue
  }
  set twin [scan_twin [$master getName]]
  if {$twin ne ""} {
    set twin_master [[ord::get_db] findMaster $twin]
    set area [expr {[um [$twin_master getWidth]] * [um [$twin_master getHeight]]}]
    incr flop_count
  }
  set cell_area [expr {$cell_area + $area}]
}

foreach lib [[ord::get_db] getLibs] {
  if {[set site [$lib findSite $site_name]] ne "NULL"} {
    break
  }
}
set site_w     [$site getWidth]
set row_h      [$site getHeight]

# Core and die both keep the aspect ratio, so the margin at the ends is
# that ratio times the margin along the long edges.
# The outline is fixed (settings.tcl); without a fixed size it follows the
# netlist's area at the target utilization.
if {[info exists core_size]} {
  set core_w   [expr {round([lindex $core_size 0] * $dbu)}]
  set core_h   [expr {round([lindex $core_size 1] * $dbu)}]
  if {$core_w % $site_w != 0 || $core_h % (2 * $row_h) != 0} {
    error "fixed core size $core_size is not on the site and row-pair grid"
  }
} else {
  set core_um2 [expr {($cell_area + $macro_area) / ($target_util / 100.0)}]
  set core_h   [snap_up [expr {sqrt($core_um2 / $aspect) * $dbu}] [expr {2 * $row_h}]]
  set core_w   [snap_up [expr {$aspect * $core_h}] $site_w]
}
set margin_y   [snap_up [expr {$core_margin * $dbu}] $row_h]
set margin_x   [snap_up [expr {$aspect * $margin_y}] $site_w]
set die_w      [expr {$core_w + 2 * $margin_x}]
set die_h      [expr {$core_h + 2 * $margin_y}]

puts [format "cells %.0f um2 (%d flops at scan area), macros %.0f um2" $cell_area $flop_count $macro_area]
puts [format "core %.3f x %.3f um, die %.3f x %.3f um, utilization %.1f%%" \
  [um $core_w] [um $core_h] [um $die_w] [um $die_h] \
  [expr {100.0 * ($cell_area + $macro_area) / ([um $core_w] * [um $core_h])}]]

initialize_floorplan -site $site_name \
  -die_area  [list 0 0 [um $die_w] [um $die_h]] \
  -core_area [list [um $margin_x] [um $margin_y] [um [expr {$margin_x + $core_w}]] [um [expr {$margin_y + $core_h}]]]
source $platform_dir/openRoad/make_tracks.tcl

# ----------------------------------------------------------------------
# Slices along the long axis
# ----------------------------------------------------------------------

# West to east: AHB slice, pairs 0-1 and 2-3, central slice, pairs 4-5
# and 6-7. The width left beside the rings is shared between the four
# pair columns and the central slice as the plan shares it. A column
# never gets so narrow that the row pieces between a ring and the
# two-port macros drop below the tap limit.
set rings    [macros_by_bank $ring_master]
set states   [macros_by_bank $state_master]
set timers   [macros_by_bank $timer_master]
if {[llength $rings] != 8 || [llength $states] != 8 || [llength $timers] != 8} {
  error "expected 8 macros of each kind, found [llength $rings] [llength $states] [llength $timers]"
}

set ring_w   [[[lindex $rings 0] getMaster] getWidth]
set ring_h   [[[lindex $rings 0] getMaster] getHeight]
set rf_w     [expr {max([[[lindex $states 0] getMaster] getWidth], [[[lindex $timers 0] getMaster] getWidth])}]
set state_h  [[[lindex $states 0] getMaster] getHeight]
set timer_h  [[[lindex $timers 0] getMaster] getHeight]
set halo     [expr {round($macro_halo * $dbu)}]
set y_step   [expr {round($macro_y_step * $dbu)}]

set ahb_w    [snap_up [expr {$ahb_slice * $dbu}] $site_w]
set free_w   [expr {$core_w - $ahb_w - 8 * $ring_w}]
set column_w [expr {$free_w * $column_plan / (4 * $column_plan + $centre_plan)}]
set column_w [snap_up [expr {max($column_w, 2 * $rf_w + 2 * (2 * $halo + $min_row_piece * $dbu))}] $site_w]
set pair_w   [snap_up [expr {2 * $ring_w + $column_w}] $site_w]
set centre_w [expr {$core_w - $ahb_w - 4 * $pair_w}]
if {$centre_w < 4 * $min_row_piece * $dbu} {
  error "central slice only [um $centre_w] um wide"
}

set core_x   $margin_x
set core_y   $margin_y
set pair_x   {}
set x        [expr {$core_x + $ahb_w}]
foreach pair {0 1 2 3} {
  if {$pair == 2} {
    set centre_x $x
    set x [expr {$x + $centre_w}]
  }
  lappend pair_x $x
  set x [expr {$x + $pair_w}]
}

puts [format "slices: AHB %.2f, pair %.2f (column %.2f), centre %.2f um" \
  [um $ahb_w] [um $pair_w] [um $column_w] [um $centre_w]]

# ----------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------

# Pins of all three macros lie on their west edge (M4). The west ring of
# each pair is mirrored, so both rings face the column, and the two-port
# macros stand back to back in the column with their pins facing the
# ring of their own bank.
set ring_y  [snap_down [expr {$core_y + ($core_h - $ring_h + $y_step) / 2}] $y_step]

# Logic sits on both sides of a back-to-back stack, and above the macros
# only M6 runs across. A channel of rows between the timer and the state
# macro gives that traffic M2 and M4 too, with 4 um of rows between the
# halos.
set stack_gap [snap_up [expr {(2 * $macro_halo + 4.0) * $dbu}] $y_step]
set stack_h [expr {[snap_up $timer_h $y_step] + $stack_gap + $state_h}]
set timer_y [snap_down [expr {$core_y + ($core_h - $stack_h + $y_step) / 2}] $y_step]
set state_y [expr {$timer_y + [snap_up $timer_h $y_step] + $stack_gap}]

proc put_macro {inst x y orient} {
  place_macro -macro_name [$inst getName] -location [list [um $x] [um $y]] \
    -orientation $orient -exact
  $inst setPlacementStatus FIRM
}

# Macros that stand back to back are kept apart by the 72 nm that wide
# M4 needs, rounded up to sites. Snapped flush to the site grid they
# would be 10 to 14 nm apart, and their M1 to M4 obstructions would break
# the metal spacing rules.
set macro_gap [snap_up [expr {0.072 * $dbu}] $site_w]
set slot 0
foreach ring $rings {
  set x0 [lindex $pair_x [expr {$slot / 2}]]
  if {$slot % 2 == 0} {
    put_macro $ring $x0 $ring_y MY
  } else {
    put_macro $ring [snap_down [expr {$x0 + $pair_w - $ring_w - $macro_gap}] $site_w] $ring_y R0
  }
  incr slot
}

foreach column [list $states $timers] y [list $state_y $timer_y] {
  set slot 0
  foreach rf $column {
    set mid [snap_down [expr {[lindex $pair_x [expr {$slot / 2}]] + $ring_w + $column_w / 2}] $site_w]
    if {$slot % 2 == 0} {
      put_macro $rf [snap_down [expr {$mid - [[$rf getMaster] getWidth] - $macro_gap}] $site_w] $y R0
    } else {
      put_macro $rf $mid $y MY
    }
    incr slot
  }
}

foreach inst [concat $rings $states $timers] {
  set box [$inst getBBox]
  puts [format "macro %-44s %-3s %8.3f %8.3f" [$inst getName] [$inst getOrient] \
    [um [$box xMin]] [um [$box yMin]]]
}

# Rows stop a halo short of every macro.
cut_rows -halo_width_x $macro_halo -halo_width_y $macro_halo

# The supply bars of the state macro end 24 nm behind its M4 pins. A via
# dropped onto a pin from M5 reaches the bar with its M4 enclosure, and a
# routed trial did so at half of those pins. A V4 blockage over the pin
# column of every macro leaves the router the planar way in alone, along
# M4 from outside the macro.
set pin_column [expr {round(0.1 * $dbu)}]
set via_layer  [[[ord::get_db] getTech] findLayer V4]
foreach inst [concat $rings $states $timers] {
  set box [$inst getBBox]
  if {[$inst getOrient] eq "R0"} {
    set x1 [$box xMin]
    set x2 [expr {$x1 + $pin_column}]
  } else {
    set x2 [$box xMax]
    set x1 [expr {$x2 - $pin_column}]
  }
  odb::dbObstruction_create $block $via_layer $x1 [$box yMin] $x2 [$box yMax]
}

# ----------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------

set die_top   [um $die_h]
set centre_lo [um $centre_x]
set centre_hi [um [expr {$centre_x + $centre_w}]]
set mid_x     [um [expr {$die_w / 2}]]

place_pin -pin_name clk   -layer $pin_layer_ver -location [list $mid_x $die_top] -force_to_die_boundary
place_pin -pin_name rst_n -layer $pin_layer_ver -location [list [expr {$mid_x + 1.0}] $die_top] -force_to_die_boundary

set_io_pin_constraint -region top:$centre_lo-$centre_hi \
  -pin_names [get_ports {req_* hdr_*}]
set_io_pin_constraint -region bottom:$centre_lo-$centre_hi \
  -pin_names [get_ports {ack_* cpl_*}]
set_io_pin_constraint -region left:* \
  -pin_names [get_ports {ahb_* hclk hresetn}]

# Scan pins go in the north channel's stretch of the east edge, since
# the last ring stands against that edge and blocks M4 below M5.
set channel_lo [um [expr {$ring_y + $ring_h + $halo}]]
set_io_pin_constraint -region right:$channel_lo-[um [expr {$core_y + $core_h}]] \
  -pin_names [get_ports {scan_*}]

place_pins -hor_layers $pin_layer_hor -ver_layers $pin_layer_ver -min_distance 2 -min_distance_in_tracks

# ----------------------------------------------------------------------
# Routing layers
# ----------------------------------------------------------------------

set_routing_layers -signal $signal_layers -clock $clock_layers

save_stage 2_floorplan
