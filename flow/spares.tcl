# ----------------------------------------------------------------------
# spares.tcl  Spare cell islands, placed after global placement
# ----------------------------------------------------------------------

# Sourced by the placement stage between global placement and repair.
# Islands stand on a diamond lattice whose pitch follows from the reach
# of a spare, so every placeable spot of the core has one island within
# that Manhattan distance. A lattice point that falls on a macro moves to
# the nearest free row, and any spot that the moved points leave out of
# reach gets an island of its own.

set block [ord::get_db_block]
set db    [ord::get_db]
set dbu   [$block getDbUnitsPerMicron]

# ----------------------------------------------------------------------
# Free spots of the core
# ----------------------------------------------------------------------

set row_h   [expr {[[[lindex [$block getRows] 0] getSite] getHeight] / double($dbu)}]
set row_ys  {}
set spots   {}
foreach row [$block getRows] {
  set box [$row getBBox]
  set y   [expr {[$box yMin] / double($dbu)}]
  set row_index [expr {round($y / $row_h)}]
  if {$row_index % $spare_sample_rows != 0} {
    continue
  }
  set x_lo [expr {[$box xMin] / double($dbu)}]
  set x_hi [expr {[$box xMax] / double($dbu)}]
  for {set x [expr {$x_lo + 1.0}]} {$x < $x_hi - 1.0} {set x [expr {$x + $spare_sample_step}]} {
    lappend spots [list $x $y]
  }
}

proc manhattan {a b} {
  return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

proc nearest_spot {point spots} {
  set best ""
  set best_distance 1e9
  foreach spot $spots {
    set distance [manhattan $point $spot]
    if {$distance < $best_distance} {
      set best $spot
      set best_distance $distance
    }
  }
  return [list $best $best_distance]
}

# ----------------------------------------------------------------------
# Island sites
# ----------------------------------------------------------------------

# An island's cells spread over a few microns, and legalization moves
# them a little more, so the lattice covers a smaller radius than the
# reach.
set radius [expr {$spare_reach - $spare_island_allowance}]
set core   [$block getCoreArea]
set core_x0 [expr {[$core xMin] / double($dbu)}]
set core_y0 [expr {[$core yMin] / double($dbu)}]
set core_x1 [expr {[$core xMax] / double($dbu)}]
set core_y1 [expr {[$core yMax] / double($dbu)}]

set sites {}
set lattice_row 0
for {set y $core_y0} {$y < $core_y1 + $radius} {set y [expr {$y + $radius}]} {
  set x_start [expr {$core_x0 + ($lattice_row % 2) * $radius}]
  for {set x $x_start} {$x < $core_x1 + $radius} {set x [expr {$x + 2 * $radius}]} {
    lassign [nearest_spot [list $x $y] $spots] spot distance
    if {$spot ne "" && $distance <= $radius && $spot ni $sites} {
      lappend sites $spot
    }
  }
  incr lattice_row
}
set lattice_sites [llength $sites]

# Spots out of reach of every site, in row order
foreach spot $spots {
  set covered 0
  foreach site $sites {
    if {[manhattan $spot $site] <= $radius} {
      set covered 1
      break
    }
  }
  if {!$covered} {
    lappend sites $spot
  }
}

# Sites whose spots all have another site in reach, dropped in order
set needed {}
foreach site $sites {
  set others [concat $needed [lrange $sites [expr {[lsearch -exact $sites $site] + 1}] end]]
  set alone 0
  foreach spot $spots {
    if {[manhattan $spot $site] > $radius} {
      continue
    }
    set alone 1
    foreach other $others {
      if {[manhattan $spot $other] <= $radius} {
        set alone 0
        break
      }
    }
    if {$alone} {
      break
    }
  }
  if {$alone} {
    lappend needed $site
  }
}
set dropped [expr {[llength $sites] - [llength $needed]}]
set sites $needed

# ----------------------------------------------------------------------
# Islands
# ----------------------------------------------------------------------

# Every input of an island is tied low by the island's own TIELO. The
# TIEHI stands with its output open, for a patch that needs a constant
# one. Outputs stay open.
proc spare_inputs {master} {
  set inputs {}
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] in {SIGNAL CLOCK} && [$mterm getIoType] eq "INPUT"} {
      lappend inputs [$mterm getName]
    }
  }
  return $inputs
}

set spare_cells 0
set spare_area  0.0
set island 0
foreach site [lsort -real -index 1 [lsort -real -index 0 $sites]] {
  set name [format "%s%03d" $spare_prefix $island]
  lassign $site x y

  set tie_low  [odb::dbInst_create $block [$db findMaster $spare_tie_low]  ${name}_tielo]
  set tie_high [odb::dbInst_create $block [$db findMaster $spare_tie_high] ${name}_tiehi]
  set low_net  [odb::dbNet_create $block ${name}_low]
  [$tie_low getFirstOutput] connect $low_net
  set members [list $tie_low $tie_high]

  foreach {kind count} $spare_mix {
    set master [$db findMaster $kind]
    for {set index 0} {$index < $count} {incr index} {
      set cell_name [format "%s_%s_%d" $name [lindex [split $kind _] 0] $index]
      set inst [odb::dbInst_create $block $master $cell_name]
      foreach pin [spare_inputs $master] {
        [$inst findITerm $pin] connect $low_net
      }
      lappend members $inst
    }
  }

  # Two rows from the site, left to right
  set left  [list $x $x]
  set level 0
  foreach inst $members {
    set width [expr {[[$inst getMaster] getWidth] / double($dbu)}]
    set cell_x [lindex $left $level]
    $inst setLocation [expr {round($cell_x * $dbu)}] [expr {round(($y + $level * $row_h) * $dbu)}]
    $inst setPlacementStatus PLACED
    lset left $level [expr {$cell_x + $width}]
    set level [expr {1 - $level}]
    set spare_area [expr {$spare_area + $width * $row_h}]
    incr spare_cells
    # A spare flop keeps no dont_touch, since the clock tree builder
    # stops on one.
    if {![string match SDF* [[$inst getMaster] getName]]} {
      $inst setDoNotTouch 1
    }
  }
  $low_net setDoNotTouch 1
  incr island
}
global_connect

puts [format "spare islands: %d (%d lattice sites, %d added for spots out of reach, %d dropped as covered), %d cells, %.1f um2, reach %.1f um" \
  $island $lattice_sites [expr {$island + $dropped - $lattice_sites}] $dropped $spare_cells $spare_area $spare_reach]
