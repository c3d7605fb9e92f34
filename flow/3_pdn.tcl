# ----------------------------------------------------------------------
# 3_pdn.tcl  Tap cells, power grid and bump map
# ----------------------------------------------------------------------

source [file dirname [info script]]/settings.tcl

open_stage 2_floorplan
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# ----------------------------------------------------------------------
# Taps
# ----------------------------------------------------------------------

tapcell -distance $tap_distance -tapcell_master $tap_master -endcap_master $tap_master \
  -halo_width_x $macro_halo -halo_width_y $macro_halo

# ----------------------------------------------------------------------
# Supply nets
# ----------------------------------------------------------------------

add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# ----------------------------------------------------------------------
# Core grid
# ----------------------------------------------------------------------

# M2 doubles the M1 rails, as in the kit's own grid, and lands the vias
# up to M5. The M5 and M7 pitches were halved from the kit's after the
# first IR run on a placement. M8 and M9 carry nothing but supply, so
# they are laid as dense meshes of wide straps.
define_pdn_grid -name core -voltage_domains CORE -pins M9

add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12  -spacing 0.072 -pitch 2.7  -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4  -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.128 -pitch 5.4  -offset 1.0
add_pdn_stripe -grid core -layer M8 -width 1.6   -spacing 1.0   -pitch 5.2  -offset 0.8
add_pdn_stripe -grid core -layer M9 -width 1.6   -spacing 1.0   -pitch 5.2  -offset 0.8

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# Default via arrays from M6 to M7 and from M8 to M9 break the kit's
# cut spacing rules.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# ----------------------------------------------------------------------
# Macro grids
# ----------------------------------------------------------------------

# The supply pins of every macro are M4 bars across its full width, so
# M5 straps over the macro pick them up and meet the core's M6.
#
# Every signal pin of a macro lies on one edge, on M4 at a 0.144 um
# pitch, and its wire turns up to M5 and M6 on either side of that edge.
# M5 straps within a halo of the edge, the core's beside the macro or the
# macro's own over it, leave the router too little room there, and a
# routed trial kept over a thousand violations at those edges. So each
# macro grid takes a halo on its pin side, which keeps the core straps out
# of that strip (the halo can reach no further than the row ends), and its
# own straps start a halo inside the pin edge.
proc pin_side {master} {
  set width [$master getWidth]
  set sides [dict create]
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] in {POWER GROUND}} {
      continue
    }
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        if {[$box xMin] == 0} {
          dict set sides west 1
        } elseif {[$box xMax] == $width} {
          dict set sides east 1
        } else {
          dict set sides inside 1
        }
      }
    }
  }
  if {[dict keys $sides] ni {west east}} {
    error "signal pins of [$master getName] are not all on its west or east edge"
  }
  return [dict keys $sides]
}

# Macro straps: VDD and VSS at 0.192 um centres, repeated every 2.7 um.
# The offset places the first strap's centre from the macro's west edge.
set strap_width   0.12
set strap_spacing 0.072
set strap_pitch   2.7
set strap_span    [expr {2 * $strap_width + $strap_spacing}]

set mirrored [dict create west east east west]
foreach master_name $macro_masters {
  set master [[ord::get_db] findMaster $master_name]
  set width  [expr {[$master getWidth] / double($dbu)}]
  set side   [pin_side $master]
  foreach orient {R0 MY} {
    if {$orient eq "MY"} {
      set side [dict get $mirrored $side]
    }
    if {$side eq "west"} {
      set halo   [list $macro_halo 0 0 0]
      set offset [expr {$macro_halo + $strap_width / 2}]
    } else {
      set halo   [list 0 0 $macro_halo 0]
      set offset [expr {$strap_width / 2 + fmod($width - $macro_halo - $strap_span, $strap_pitch)}]
    }
    set grid macros_${master_name}_$orient
    define_pdn_grid -name $grid -voltage_domains CORE -macro -cells $master_name -orient $orient -halo $halo
    add_pdn_stripe -grid $grid -layer M5 -width $strap_width -spacing $strap_spacing \
      -pitch $strap_pitch -offset [format %.3f $offset]
    add_pdn_connect -grid $grid -layers {M4 M5}
    add_pdn_connect -grid $grid -layers {M5 M6}
    puts [format "macro grid %s: pins %s, straps from %.3f um" $grid $side $offset]
  }
}

pdngen

# ----------------------------------------------------------------------
# Bumps
# ----------------------------------------------------------------------

# Three bump rows cross the core: one at its middle and one a pitch to
# either side. VDD and VSS alternate along rows and columns. Each bump
# is written once with its pad, and again as feed points on the M9
# straps of its net under the pad.
set core      [$block getCoreArea]
set core_lx   [expr {[$core xMin] / double($dbu)}]
set core_ly   [expr {[$core yMin] / double($dbu)}]
set core_w    [expr {[$core dx] / double($dbu)}]
set core_h    [expr {[$core dy] / double($dbu)}]

set columns   [expr {int(floor(($core_w - 2 * $bump_edge_inset) / $bump_pitch)) + 1}]
set x_first   [expr {$core_lx + ($core_w - ($columns - 1) * $bump_pitch) / 2.0}]
set y_mid     [expr {$core_ly + $core_h / 2.0}]
set rows      [list [expr {$y_mid - $bump_pitch}] $y_mid [expr {$y_mid + $bump_pitch}]]

proc m9_straps {net_name} {
  set xs {}
  foreach swire [[[ord::get_db_block] findNet $net_name] getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [[$box getTechLayer] getName] ne "M9"} {
        continue
      }
      lappend xs [list [$box xMin] [$box xMax]]
    }
  }
  return [lsort -unique -integer -index 0 $xs]
}
set straps(VDD) [m9_straps VDD]
set straps(VSS) [m9_straps VSS]

set bump_list [open $results_dir/bumps.csv w]
puts $bump_list "net,layer,x,y,pad"
set points(VDD) {}
set points(VSS) {}
set half [expr {$bump_pad / 2.0}]
for {set row 0} {$row < 3} {incr row} {
  set y [lindex $rows $row]
  for {set column 0} {$column < $columns} {incr column} {
    set x [expr {$x_first + $column * $bump_pitch}]
    set net [expr {($row + $column) % 2 ? "VSS" : "VDD"}]
    puts $bump_list [format "%s,M9,%.3f,%.3f,%.1f" $net $x $y $bump_pad]
    foreach strap $straps($net) {
      set centre [expr {([lindex $strap 0] + [lindex $strap 1]) / 2.0 / $dbu}]
      if {abs($centre - $x) <= $half} {
        lappend points($net) [format {["M9", %.3f, %.3f]} $centre $y]
      }
    }
  }
}
close $bump_list

set sources [open $results_dir/bumps.toml w]
puts $sources "# Bump feed points of the grid, written by flow/3_pdn.tcl"
puts $sources "\[power\]"
foreach net {VDD VSS} {
  puts $sources "sources.$net = \[\n  [join $points($net) ",\n  "]\n\]"
}
close $sources
puts "bumps: $columns columns x 3 rows, [llength $points(VDD)] VDD and [llength $points(VSS)] VSS feed points"

# ----------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------

set_layer_parasitics
check_power_grid -net VDD
check_power_grid -net VSS

save_stage 3_pdn
