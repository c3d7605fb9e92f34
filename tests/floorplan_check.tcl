# ----------------------------------------------------------------------
# floorplan_check.tcl  Placed design held to the floorplan rules
# ----------------------------------------------------------------------

set root [file normalize [file dirname [info script]]/..]
source $root/flow/settings.tcl

# The database holds the dont_touch marks, which a DEF does not carry.
read_libraries
read_db [env_or CHECK_ODB $results_dir/4_place.odb]

set block [ord::get_db_block]
set tech  [[ord::get_db] getTech]

# A metal-only change lists the spares that it uses. On its layout the
# spares in use must be exactly those, and reach is reported but not held,
# since a change uses islands up.
set spares_used {}
if {[env_or SPARES_USED ""] ne ""} {
  set file [open $::env(SPARES_USED)]
  foreach line [split [read $file] \n] {
    if {[regexp {^use \{([^\}]*)\}} $line -> name]} {
      lappend spares_used $name
    }
  }
  close $file
  if {[llength $spares_used] == 0} {
    puts "FAIL spares_used: no spare in use in $::env(SPARES_USED)"
    exit 1
  }
}
set dbu   [$block getDbUnitsPerMicron]
set db    [ord::get_db]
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

# Fill and decap cells of a finished layout are not counted.
proc check_utilization {} {
  set area 0.0
  foreach inst [$::block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] eq "CORE_SPACER"} {
      continue
    }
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
# Spare cells
# ----------------------------------------------------------------------

# Islands by name, each a dict of kind to its cells
proc spare_islands {} {
  set islands [dict create]
  foreach inst [$::block getInsts] {
    if {[regexp "^${::spare_prefix}(\\d+)_" [$inst getName] -> island]} {
      dict lappend islands $island [$inst getName]
    }
  }
  return $islands
}

proc spare_mix_of {names} {
  set mix [dict create]
  foreach name $names {
    dict incr mix [[[$::block findInst $name] getMaster] getName]
  }
  return $mix
}

proc wanted_mix {} {
  set mix [dict create $::spare_tie_low 1 $::spare_tie_high 1]
  foreach {kind count} $::spare_mix {
    dict incr mix $kind $count
  }
  return $mix
}

# A spare that drives a net has been put to use by a change, and only
# the unused ones are held to the reach and tie rules.
proc spare_in_use {inst} {
  if {[string match TIE* [[$inst getMaster] getName]]} {
    return 0
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      return 1
    }
  }
  return 0
}

proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $::dbu}] \
               [expr {([$box yMin] + [$box yMax]) / 2.0 / $::dbu}]]
}

proc check_spare_islands {} {
  set islands [spare_islands]
  set wanted  [wanted_mix]
  set faults  {}
  if {[dict size $islands] == 0} {
    return [list "no spare islands"]
  }
  set area 0.0
  dict for {island names} $islands {
    set mix [spare_mix_of $names]
    foreach kind [lsort -unique [concat [dict keys $mix] [dict keys $wanted]]] {
      set have [expr {[dict exists $mix $kind] ? [dict get $mix $kind] : 0}]
      set want [expr {[dict exists $wanted $kind] ? [dict get $wanted $kind] : 0}]
      if {$have != $want} {
        lappend faults "island $island holds $have of $kind, not $want"
      }
    }
    foreach name $names {
      set master [[$::block findInst $name] getMaster]
      set area [expr {$area + double([$master getWidth]) * [$master getHeight] / $::dbu / $::dbu}]
    }
  }
  set cell_area 0.0
  foreach inst [$::block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock] && [$master getType] ne "CORE_SPACER"} {
      set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight] / $::dbu / $::dbu}]
    }
  }
  set share [expr {100.0 * $area / $cell_area}]
  set used 0
  dict for {island names} $islands {
    foreach name $names {
      incr used [spare_in_use [$::block findInst $name]]
    }
  }
  puts [format "  spare islands %d, %.1f um2, %.2f%% of the standard-cell area (at most %.1f%%), %d spares in use" \
    [dict size $islands] $area $share $::spare_area_limit $used]
  if {[llength $::spares_used] > 0} {
    set in_use {}
    set by_island [dict create]
    dict for {island names} $islands {
      foreach name $names {
        if {[spare_in_use [$::block findInst $name]]} {
          lappend in_use $name
          dict incr by_island $island
        }
      }
    }
    foreach name $in_use {
      if {$name ni $::spares_used} {
        lappend faults "$name is in use but not in the change's list"
      }
    }
    foreach name $::spares_used {
      if {$name ni $in_use} {
        lappend faults "$name is in the change's list but not in use"
      }
    }
    set listing {}
    foreach island [lsort [dict keys $by_island]] {
      lappend listing "$island:[dict get $by_island $island]"
    }
    puts "  islands used by the change [dict size $by_island]: [join $listing { }]"
  }
  if {$share > $::spare_area_limit} {
    lappend faults [format "spare cells take %.2f%% of the standard-cell area" $share]
  }
  return $faults
}

# Every standard cell outside the islands has a spare of each kind within
# the reach. Most cells have a whole island in reach, which settles them
# at once; the others are measured kind by kind.
proc check_spare_reach {{without ""} {count_used ""}} {
  if {$count_used eq ""} {
    set count_used [expr {[llength $::spares_used] > 0}]
  }
  set islands [spare_islands]
  if {$without ne ""} {
    dict unset islands $without
  }
  set wanted  [wanted_mix]
  set reach   $::spare_reach
  set buckets [dict create]
  set far     [dict create]
  set whole   [dict create]
  dict for {island names} $islands {
    set points {}
    set free {}
    foreach name $names {
      set inst [$::block findInst $name]
      if {$count_used || ![spare_in_use $inst]} {
        lappend points [list [[$inst getMaster] getName] {*}[centre $inst]]
        lappend free $name
      }
    }
    dict set whole $island [expr {[spare_mix_of $free] eq [spare_mix_of $names] &&
                                  [dict size [spare_mix_of $names]] == [dict size $wanted]}]
    lassign [centre [$::block findInst [lindex $names 0]]] x y
    dict lappend buckets "[expr {int(floor($x / $reach))}] [expr {int(floor($y / $reach))}]" [list $island $points]
  }

  set faults  {}
  set checked 0
  set worst   0.0
  foreach inst [$::block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] ne "CORE" || [string match ${::spare_prefix}* [$inst getName]]} {
      continue
    }
    incr checked
    lassign [centre $inst] x y
    set bx [expr {int(floor($x / $reach))}]
    set by [expr {int(floor($y / $reach))}]
    set near {}
    foreach dx {-1 0 1} {
      foreach dy {-1 0 1} {
        set key "[expr {$bx + $dx}] [expr {$by + $dy}]"
        if {[dict exists $buckets $key]} {
          lappend near {*}[dict get $buckets $key]
        }
      }
    }
    set settled 0
    set best [dict create]
    foreach entry $near {
      lassign $entry island points
      set farthest 0.0
      foreach point $points {
        lassign $point kind px py
        set distance [expr {abs($px - $x) + abs($py - $y)}]
        if {$distance > $farthest} {
          set farthest $distance
        }
        if {![dict exists $best $kind] || $distance < [dict get $best $kind]} {
          dict set best $kind $distance
        }
      }
      if {[dict get $whole $island] && $farthest <= $reach} {
        set settled 1
        break
      }
    }
    if {$settled} {
      continue
    }
    foreach kind [dict keys $wanted] {
      set distance [expr {[dict exists $best $kind] ? [dict get $best $kind] : 1e9}]
      if {$distance > $worst && $distance < 1e9} {
        set worst $distance
      }
      if {$distance > $reach} {
        lappend faults [format "%s at (%.1f, %.1f) has no %s within %.1f um" [$inst getName] $x $y $kind $reach]
      }
    }
  }
  if {$without eq ""} {
    puts [format "  spare reach: %d cells, %d spare kinds missing within %.1f um" $checked [llength $faults] $reach]
  }
  return $faults
}

# Each spare input is tied by its own island's tie cells, and the spare
# gates, ties and tie nets are dont_touch. Spare flops are left free for
# the clock tree builder.
proc check_spare_ties {} {
  set faults {}
  dict for {island names} [spare_islands] {
    foreach name $names {
      set inst [$::block findInst $name]
      set master [$inst getMaster]
      if {![string match SDF* [$master getName]] && ![spare_in_use $inst] && ![$inst isDoNotTouch]} {
        lappend faults "$name is not dont_touch"
      }
      if {[string match TIE* [$master getName]]} {
        continue
      }
      # A spare in use reads live nets only: the patch tool makes no
      # constants, so an input left on a tie net is an edit that failed.
      if {[spare_in_use $inst]} {
        foreach iterm [$inst getITerms] {
          set net [$iterm getNet]
          if {[$iterm isInputSignal] && ($net eq "NULL" || [string match "${::spare_prefix}*_low" [$net getName]])} {
            lappend faults "$name is in use with [[$iterm getMTerm] getName] open or tied"
          }
        }
        continue
      }
      foreach iterm [$inst getITerms] {
        if {![$iterm isInputSignal]} {
          if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
            lappend faults "$name/[[$iterm getMTerm] getName] drives a net"
          }
          continue
        }
        set net [$iterm getNet]
        set tie ""
        if {$net ne "NULL"} {
          foreach other [$net getITerms] {
            if {[$other isOutputSignal]} {
              set tie [[$other getInst] getName]
            }
          }
        }
        if {![string match "${::spare_prefix}${island}_tie*" $tie]} {
          lappend faults "$name/[[$iterm getMTerm] getName] is not tied by its island"
        } elseif {![$net isDoNotTouch]} {
          lappend faults "[$net getName] is not dont_touch"
        }
      }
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
  spare_islands     check_spare_islands
  spare_reach       check_spare_reach
  spare_ties        check_spare_ties
}

set passed 0
set failed 0
foreach {name command} $checks {
  set faults [$command]
  if {$name eq "spare_reach" && [llength $spares_used] > 0} {
    # The islands as placed, their used spares counted, are held to the
    # reach; what the change used up is reported.
    set left [check_spare_reach "" 0]
    puts "  after the change, [llength $left] spare kinds are beyond reach of a cell (reported, not held)"
  }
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

# Taking out an island must leave cells out of reach. Islands are tried
# in order until one is missed.
set caught ""
foreach island [lsort [dict keys [spare_islands]]] {
  set busy 0
  foreach name [dict get [spare_islands] $island] {
    incr busy [spare_in_use [$block findInst $name]]
  }
  if {$busy} {
    continue
  }
  set lost [llength [check_spare_reach $island]]
  if {$lost > 0} {
    set caught $island
    break
  }
}
if {$caught ne ""} {
  puts "PASS bad_input: without island $caught, $lost spare kinds are out of reach"
  incr passed
} else {
  puts "FAIL bad_input: no island is missed when taken out"
  incr failed
}

# The other island rules, each on one cell of that island changed in
# memory and put back: a wrong kind, an open input, a dont_touch mark
# taken off, and a spare put to use, which no longer counts for reach.
proc bad_input {name faults} {
  if {[llength $faults] > 0} {
    puts "PASS bad_input: $name is refused ([lindex $faults 0])"
    incr ::passed
  } else {
    puts "FAIL bad_input: $name passes"
    incr ::failed
  }
}

set xor  [$block findInst ${spare_prefix}${caught}_XOR2x1_0]
set nand [$block findInst ${spare_prefix}${caught}_NAND2x1_0]
set low  [$block findNet ${spare_prefix}${caught}_low]
if {$xor eq "NULL" || $nand eq "NULL" || $low eq "NULL"} {
  puts "FAIL bad_input: island $caught has no XOR2x1_0, NAND2x1_0 or tie net"
  incr failed
} else {
  $xor setDoNotTouch 0
  $xor swapMaster [$db findMaster XNOR2x1_ASAP7_75t_L]
  bad_input "an XNOR2 in place of island $caught's XOR2" [check_spare_islands]
  $xor swapMaster [$db findMaster XOR2x1_ASAP7_75t_L]
  $xor setDoNotTouch 1

  set input [$nand findITerm A]
  $nand setDoNotTouch 0
  $low setDoNotTouch 0
  $input disconnect
  $nand setDoNotTouch 1
  $low setDoNotTouch 1
  bad_input "island $caught's NAND2 with input A open" [check_spare_ties]
  $nand setDoNotTouch 0
  $low setDoNotTouch 0
  $input connect $low
  $low setDoNotTouch 1

  bad_input "island $caught's NAND2 without dont_touch" [check_spare_ties]
  $nand setDoNotTouch 1

  # A spare put to use no longer counts for reach: the faults without the
  # used spares must grow by those of that XOR2.
  set before [check_spare_reach "" 0]
  $xor setDoNotTouch 0
  set used [odb::dbNet_create $block spare_check_used]
  [$xor findITerm Y] connect $used
  set added {}
  foreach fault [check_spare_reach "" 0] {
    if {$fault ni $before} {
      lappend added $fault
    }
  }
  bad_input "island $caught's XOR2 in use" $added
  [$xor findITerm Y] disconnect
  odb::dbNet_destroy $used
  $xor setDoNotTouch 1

  if {[llength $spares_used] > 0} {
    set spare [$block findInst [lindex $spares_used 0]]
    set iterm ""
    foreach candidate [$spare getITerms] {
      if {[$candidate isInputSignal]} {
        set iterm $candidate
        break
      }
    }
    regexp "^${spare_prefix}(\\d+)_" [$spare getName] -> spare_island
    set spare_low [$block findNet ${spare_prefix}${spare_island}_low]
    set live [$iterm getNet]
    $spare_low setDoNotTouch 0
    $iterm disconnect
    $iterm connect $spare_low
    $spare_low setDoNotTouch 1
    bad_input "[$spare getName] in use with an input back on its tie" [check_spare_ties]
    $spare_low setDoNotTouch 0
    $iterm disconnect
    $iterm connect $live
    $spare_low setDoNotTouch 1

    $xor setDoNotTouch 0
    set used [odb::dbNet_create $block spare_check_used]
    [$xor findITerm Y] connect $used
    bad_input "island $caught's XOR2 in use, not in the change's list" [check_spare_islands]
    [$xor findITerm Y] disconnect
    odb::dbNet_destroy $used
    $xor setDoNotTouch 1
  }

  set after [concat [check_spare_islands] [check_spare_ties]]
  if {[llength $after] > 0} {
    puts "FAIL bad_input: island $caught not restored: [lindex $after 0]"
    incr failed
  }
}

puts "floorplan_check: $passed passed, $failed failed"
if {$failed} {
  exit 1
}
