# ----------------------------------------------------------------------
# floorplan_check.tcl  Placed design held to the floorplan rules
# ----------------------------------------------------------------------

set root [file normalize [file dirname [info script]]/..]
source $root/flow/settings.tcl

read_lefs
read_def [env_or CHECK_DEF $results_dir/4_place.def]

set block [ord::get_db_block]
set tech  [[ord::get_db] getTech]
set dbu   [$block getDbUnitsPerMicron]
set die   [$block getDieArea]
set core  [$block getCoreArea]

proc um {value} {
  return [format %.3f [expr {$value / double($::dbu)}]]
}

proc where {inst} {
  set box [$inst getBBox]
  return "[$inst getName] [$inst getOrient] at ([um [$box xMin]], [um [$box yMin]])"
}

proc blocks {} {
  set found {}
  foreach inst [$::block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      lappend found $inst
    }
  }
  return $found
}

# ----------------------------------------------------------------------
# Utilization
# ----------------------------------------------------------------------

proc check_utilization {} {
  set area 0.0
  foreach inst [$::block getInsts] {
    set master [$inst getMaster]
    set area [expr {$area + double([$master getWidth]) * [$master getHeight]}]
  }
  set core_area [expr {double([$::core dx]) * [$::core dy]}]
  set util [expr {100.0 * $area / $core_area}]
  puts [format "  utilization %.1f%% (target %.1f%% within %.1f)" $util $::target_util $::util_tolerance]
  if {abs($util - $::target_util) > $::util_tolerance} {
    return [list [format "utilization %.1f%%" $util]]
  }
  return {}
}

# ----------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------

proc check_macro_count {} {
  set faults {}
  foreach master $::macro_masters {
    set count [llength [macros_of $master]]
    if {$count != 8} {
      lappend faults "$count instances of $master, 8 planned"
    }
  }
  return $faults
}

proc check_macro_orientation {} {
  set faults {}
  foreach inst [blocks] {
    if {[$inst getOrient] ni {R0 MY}} {
      lappend faults [where $inst]
    }
  }
  return $faults
}

# Rows are flush with a macro only if its edges fall on the site and row
# pitch counted from the core's corner.
proc check_macro_grid {} {
  set faults {}
  set grid  [$::tech getManufacturingGrid]
  set row   [lindex [$::block getRows] 0]
  set site  [$row getSite]
  set step_x [$site getWidth]
  set step_y [$site getHeight]
  foreach inst [blocks] {
    set box [$inst getBBox]
    set x [$box xMin]
    set y [$box yMin]
    if {$x % $grid || $y % $grid} {
      lappend faults "[where $inst] is off the manufacturing grid"
    } elseif {($x - [$::core xMin]) % $step_x || ($y - [$::core yMin]) % $step_y} {
      lappend faults "[where $inst] is off the site and row grid"
    }
  }
  return $faults
}

proc check_macro_inside {} {
  set faults {}
  foreach inst [blocks] {
    set box [$inst getBBox]
    if {[$box xMin] < [$::core xMin] || [$box yMin] < [$::core yMin] ||
        [$box xMax] > [$::core xMax] || [$box yMax] > [$::core yMax]} {
      lappend faults "[where $inst] leaves the core"
    }
  }
  return $faults
}

proc check_macro_halo {} {
  set faults {}
  set halo [expr {round($::macro_halo * $::dbu)}]

  # Zones are filed under every 20 um column that they touch.
  set bin [expr {20 * $::dbu}]
  foreach inst [blocks] {
    set box [$inst getBBox]
    set zone [list $inst [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    set first [expr {([$box xMin] - $halo) / $bin}]
    set last  [expr {([$box xMax] + $halo) / $bin}]
    for {set column $first} {$column <= $last} {incr column} {
      lappend zones($column) $zone
    }
  }

  # Cells keep the halo clear, and macros may abut but never overlap.
  foreach inst [$::block getInsts] {
    set box [$inst getBBox]
    lassign [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] x0 y0 x1 y1
    set margin [expr {[[$inst getMaster] isBlock] ? 0 : $halo}]
    set seen {}
    for {set column [expr {$x0 / $bin}]} {$column <= $x1 / $bin} {incr column} {
      if {![info exists zones($column)]} {
        continue
      }
      foreach zone $zones($column) {
        lassign $zone macro lx ly ux uy
        if {$x0 < $ux + $margin && $x1 > $lx - $margin && $y0 < $uy + $margin && $y1 > $ly - $margin
            && $macro ne $inst && $macro ni $seen} {
          lappend seen $macro
          lappend faults "[$inst getName] within the halo of [$macro getName]"
        }
      }
    }
  }
  return $faults
}

# ----------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------

proc pin_box {port} {
  foreach pin [$port getBPins] {
    foreach box [$pin getBoxes] {
      return $box
    }
  }
  return ""
}

proc pin_side {box} {
  if {[$box xMin] <= [$::die xMin]} { return west }
  if {[$box xMax] >= [$::die xMax]} { return east }
  if {[$box yMin] <= [$::die yMin]} { return south }
  if {[$box yMax] >= [$::die yMax]} { return north }
  return inside
}

# The central slice is the gap between the middle two rings.
proc central_slice {} {
  set edges {}
  foreach ring [macros_of $::ring_master] {
    set box [$ring getBBox]
    lappend edges [list [$box xMin] [$box xMax]]
  }
  set edges [lsort -integer -index 0 $edges]
  set middle [expr {[llength $edges] / 2}]
  return [list [lindex $edges [expr {$middle - 1}] 1] [lindex $edges $middle 0]]
}

proc check_pins {} {
  set faults {}
  lassign [central_slice] centre_lo centre_hi
  set mid_x   [expr {([$::die xMin] + [$::die xMax]) / 2}]
  set clk_box [pin_box [$::block findBTerm clk]]
  set clk_x   [expr {([$clk_box xMin] + [$clk_box xMax]) / 2}]

  # Port, side, and the stretch of that edge in database units
  set rules [list \
    clk            north [expr {$mid_x - 2 * $::dbu}] [expr {$mid_x + 2 * $::dbu}] \
    rst_n          north [expr {$clk_x - 5 * $::dbu}] [expr {$clk_x + 5 * $::dbu}] \
    {req_* hdr_*}  north $centre_lo $centre_hi \
    {ack_* cpl_*}  south $centre_lo $centre_hi \
    {ahb_* hclk hresetn} west {} {} \
    {scan_*}       east  {} {} ]

  foreach port [$::block getBTerms] {
    set name [$port getName]
    if {[[$port getNet] getSigType] in {POWER GROUND}} {
      continue
    }
    set box [pin_box $port]
    if {$box eq ""} {
      lappend faults "$name has no pin"
      continue
    }
    set side [pin_side $box]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set planned ""
    foreach {patterns edge lo hi} $rules {
      foreach pattern $patterns {
        if {[string match $pattern $name]} {
          set planned $edge
          break
        }
      }
      if {$planned ne ""} {
        break
      }
    }
    if {$planned eq ""} {
      lappend faults "$name has no planned side"
    } elseif {$side ne $planned} {
      lappend faults "$name on the $side edge, planned $planned"
    } elseif {$lo ne "" && ($x < $lo || $x > $hi)} {
      lappend faults "$name at x [um $x], planned within [um $lo] to [um $hi]"
    }
  }
  return $faults
}

# ----------------------------------------------------------------------
# Routing layers
# ----------------------------------------------------------------------

# The top signal layer is the specification's, read from the locked
# limits. Supply pins and meshes may go higher.
proc check_layers {} {
  set faults {}
  set limits [open $::root/signoff/$::design.limits.toml]
  set text [read $limits]
  close $limits
  if {![regexp {top_layer\s*=\s*"([^"]+)"} $text -> top]} {
    return [list "no top_layer in the limits"]
  }
  set top_level [[$::tech findLayer $top] getRoutingLevel]

  foreach {kind range} [list signal $::signal_layers clock $::clock_layers] {
    set highest [lindex [split $range -] end]
    if {[[$::tech findLayer $highest] getRoutingLevel] > $top_level} {
      lappend faults "$kind routing reaches $highest, above $top"
    }
  }

  foreach port [$::block getBTerms] {
    if {[[$port getNet] getSigType] in {POWER GROUND}} {
      continue
    }
    set box [pin_box $port]
    if {$box ne "" && [[$box getTechLayer] getRoutingLevel] > $top_level} {
      lappend faults "[$port getName] pin on [[$box getTechLayer] getName], above $top"
    }
  }
  return $faults
}

# ----------------------------------------------------------------------
# Run
# ----------------------------------------------------------------------

set checks {
  utilization       check_utilization
  macro_count       check_macro_count
  macro_orientation check_macro_orientation
  macro_grid        check_macro_grid
  macro_inside      check_macro_inside
  macro_halo        check_macro_halo
  pins              check_pins
  routing_layers    check_layers
}

set passed 0
set failed 0
foreach {name command} $checks {
  set faults [$command]
  if {[llength $faults] == 0} {
    puts "PASS $name"
    incr passed
  } else {
    puts "FAIL $name: [llength $faults]"
    foreach fault [lrange $faults 0 9] {
      puts "  $fault"
    }
    incr failed
  }
}

# A ring turned R180 in memory must be caught, or the orientation rule
# proves nothing about this database.
set ring [lindex [macros_of $ring_master] 0]
set orient [$ring getOrient]
set status [$ring getPlacementStatus]
$ring setPlacementStatus PLACED
$ring setOrient R180
set caught [expr {[llength [check_macro_orientation]] == 1}]
$ring setOrient $orient
$ring setPlacementStatus $status
if {$caught} {
  puts "PASS bad_input: [$ring getName] turned R180 is refused"
  incr passed
} else {
  puts "FAIL bad_input: [$ring getName] turned R180 passes"
  incr failed
}

puts "floorplan_check: $passed passed, $failed failed"
if {$failed} {
  exit 1
}
