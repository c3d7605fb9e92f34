# ----------------------------------------------------------------------
# 5_scan.tcl  Scan chains stitched by placed location
# ----------------------------------------------------------------------

source [file dirname [info script]]/settings.tcl

open_stage 4_place

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# ----------------------------------------------------------------------
# Chain plan
# ----------------------------------------------------------------------

# Chains 0 to 14 take the clk flops, and chain 15 takes every hclk flop.
set chain_clocks [dict create clk 15 hclk 1]
set chain_count  16

# ----------------------------------------------------------------------
# Clock root of every scan flop
# ----------------------------------------------------------------------

# A net is followed back through buffers, inverters and clock gates to
# the input port that drives it. The result is the port and whether the
# path inverts, or nothing where other logic drives the net.
proc source_port {net} {
  global source_of
  if {[info exists source_of($net)]} {
    return $source_of($net)
  }
  set start $net
  set inverted 0
  set found {}
  while {$net ne "NULL"} {
    set port ""
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        set port [$bterm getName]
      }
    }
    if {$port ne ""} {
      set found [list $port $inverted]
      break
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      break
    }
    set master [[$driver getMaster] getName]
    if {[string match ICG* $master]} {
      set net [[$driver findITerm CLK] getNet]
      continue
    }
    set inputs {}
    foreach iterm [$driver getITerms] {
      if {[$iterm isInputSignal]} {
        lappend inputs $iterm
      }
    }
    if {[llength $inputs] != 1 || ![regexp {^(BUF|INV|CKINV|HB)} $master]} {
      break
    }
    if {[regexp {INV} $master]} {
      set inverted [expr {!$inverted}]
    }
    set net [[lindex $inputs 0] getNet]
  }
  set source_of($start) $found
  return $found
}

# Clock gates met on the way from a clock net back to its port, the
# nearest first. The path holds only buffers, inverters and gates, as
# clock_root has found.
proc clock_gates {net} {
  global gates_of
  if {[info exists gates_of($net)]} {
    return $gates_of($net)
  }
  set start $net
  set gates {}
  while {$net ne "NULL" && [llength [$net getBTerms]] == 0} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      break
    }
    if {[string match ICG* [[$driver getMaster] getName]]} {
      lappend gates [$driver getName]
      set net [[$driver findITerm CLK] getNet]
    } else {
      set net [[$driver findITerm A] getNet]
    }
  }
  set gates_of($start) $gates
  return $gates
}

proc clock_root {net} {
  set found [source_port $net]
  if {$found eq ""} {
    error "clock net [$net getName] is not driven from a port through buffers and clock gates"
  }
  return $found
}

# Net on a pin, made if the pin is open
proc pin_net {inst pin} {
  set iterm [$inst findITerm $pin]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $::block "[$inst getName]_$pin"]
    $iterm connect $net
  }
  return $net
}

proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Scan flops by clock root
set flops_of [dict create clk {} hclk {}]
set root_of  [dict create]
set falling  {}
set foreign  {}
set scanned  0

# Spare flops stay out of the chains until an ECO puts one to use.
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![regexp {^SDF([HL])x} $master -> edge] || [string match ${spare_prefix}* [$inst getName]]} {
    continue
  }
  incr scanned
  lassign [clock_root [[$inst findITerm CLK] getNet]] root inverted
  if {($edge eq "L") != $inverted} {
    lappend falling [$inst getName]
  }
  if {![dict exists $flops_of $root]} {
    lappend foreign "[$inst getName] on $root"
    continue
  }
  dict lappend flops_of $root $inst
  dict set root_of $inst $root
}

# Every chain shifts on the rising edge, so a flop of the other edge
# would need its own chain or a lockup latch.
if {[llength $falling] > 0} {
  error "[llength $falling] scan flops clocked on the falling edge, such as [lindex $falling 0]"
}
if {[llength $foreign] > 0} {
  error "[llength $foreign] scan flops on neither clock, such as [lindex $foreign 0]"
}

# ----------------------------------------------------------------------
# Synchronizers
# ----------------------------------------------------------------------

# A synchronizer is a scope that holds a first and a second flop. Its
# first stage is followed in the chain by its own second stage, so that
# stage feeds nothing but the next flop and never ends a chain.
set stages_of [dict create]
foreach inst [dict keys $root_of] {
  if {[regexp {^(.*)[./](first|second)(\$|$)} [$inst getName] -> scope stage]} {
    dict set stages_of $scope $stage $inst
  }
}
set first_stage [dict create]
set second_of   [dict create]
dict for {scope stages} $stages_of {
  if {[dict exists $stages first] && [dict exists $stages second]} {
    set first  [dict get $stages first]
    set second [dict get $stages second]
    dict set first_stage $first $scope
    if {[dict get $root_of $first] eq [dict get $root_of $second]} {
      dict set second_of $first $second
    }
  }
}

# Chain items: a lone flop, or a synchronizer's two stages in order. Each
# item also names its branch, the gate nearest the root, and its gate, the
# one nearest the flop. Flops behind no gate are on the free branch.
set items_of [dict create clk {} hclk {}]
set seconds  [dict values $second_of]
dict for {root flops} $flops_of {
  foreach inst $flops {
    if {$inst in $seconds} {
      continue
    }
    set members [list $inst]
    if {[dict exists $second_of $inst]} {
      lappend members [dict get $second_of $inst]
    }
    set gates [clock_gates [[$inst findITerm CLK] getNet]]
    if {[llength $gates] == 0} {
      set gates free
    }
    dict lappend items_of $root [list $members {*}[centre $inst] [lindex $gates end] [lindex $gates 0]]
  }
}

# ----------------------------------------------------------------------
# Chain order
# ----------------------------------------------------------------------

proc pin_centre {port} {
  set box [[$::block findBTerm $port] getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc centroid {items} {
  set x 0.0
  set y 0.0
  foreach item $items {
    set x [expr {$x + [lindex $item 1]}]
    set y [expr {$y + [lindex $item 2]}]
  }
  return [list [expr {round($x / [llength $items])}] [expr {round($y / [llength $items])}]]
}

# Index of the item nearest a point, by Manhattan distance
proc nearest {items x y} {
  set best  0
  set least inf
  set index 0
  foreach item $items {
    set distance [expr {abs([lindex $item 1] - $x) + abs([lindex $item 2] - $y)}]
    if {$distance < $least} {
      set least $distance
      set best  $index
    }
    incr index
  }
  return $best
}

# A shift path between two clock gates shares little of the tree, so the
# skew and the derates on the rest of it must be paid for in hold delay.
# Flops are therefore taken gate by gate. The walk goes on to the gate
# whose flops' centre lies nearest, and through its flops from each one
# to the nearest left, because a gate's flops lie scattered among others.
# The result is the flops in order and the place where the walk ends.
proc branch_order {items x y} {
  set by_gate [dict create]
  foreach item $items {
    dict lappend by_gate [lindex $item 4] $item
  }
  set groups {}
  dict for {gate members} $by_gate {
    lappend groups [list $members {*}[centroid $members]]
  }

  set order {}
  while {[llength $groups] > 0} {
    set index   [nearest $groups $x $y]
    set members [lindex $groups $index 0]
    set groups  [lreplace $groups $index $index]
    while {[llength $members] > 0} {
      set next    [nearest $members $x $y]
      set item    [lindex $members $next]
      set members [lreplace $members $next $next]
      lappend order {*}[lindex $item 0]
      lassign $item - x y
    }
  }
  return [list $order $x $y]
}

# Branches follow one another from west to east, and the whole sequence
# is cut into chains of equal length, so that a chain changes branch at
# a few places only. A cut never follows a synchronizer's first stage.
proc cut_equal {flops parts} {
  global first_stage
  set total [llength $flops]
  set result {}
  set start 0
  for {set part 1} {$part <= $parts} {incr part} {
    set end [expr {$part * $total / $parts - 1}]
    while {$end < $total - 1 && [dict exists $first_stage [lindex $flops $end]]} {
      incr end
    }
    lappend result [lrange $flops $start $end]
    set start [expr {$end + 1}]
  }
  return $result
}

# The scan ports are timed in functional mode with the edge budgets, so
# each clk chain starts and ends at a flop beside its own pins on the
# east edge. These flops are set aside first. The way from them to the
# rest of the chain is then a path between flops, which has the period.
set clk_items  [dict get $items_of clk]
set port_flops [dict create]
set passed     {}
for {set index 0} {$index < [dict get $chain_clocks clk]} {incr index} {
  foreach port [list scan_in\[$index\] scan_out\[$index\]] {
    lassign [pin_centre $port] x y
    while {1} {
      set next [nearest $clk_items $x $y]
      set item [lindex $clk_items $next]
      set clk_items [lreplace $clk_items $next $next]
      set flop [lindex $item 0 0]
      if {[llength [lindex $item 0]] == 1 && ![dict exists $first_stage $flop]} {
        break
      }
      lappend passed $item
    }
    dict set port_flops $port $flop
  }
}
lappend clk_items {*}$passed

set branches [dict create]
foreach item $clk_items {
  dict lappend branches [lindex $item 3] $item
}
set keyed {}
dict for {branch items} $branches {
  lappend keyed [list [lindex [centroid $items] 0] $items]
}
set sequence {}
lassign [list [[$block getDieArea] xMin] [[$block getDieArea] yMax]] x y
foreach entry [lsort -integer -index 0 $keyed] {
  lassign [branch_order [lindex $entry 1] $x $y] order x y
  lappend sequence {*}$order
}

set chains {}
set index 0
foreach order [cut_equal $sequence [dict get $chain_clocks clk]] {
  set head [dict get $port_flops scan_in\[$index\]]
  set tail [dict get $port_flops scan_out\[$index\]]
  lappend chains [list clk [list $head {*}$order $tail]]
  incr index
}
lappend chains [list hclk [lindex [branch_order [dict get $items_of hclk] $x $y] 0]]
puts "scan branches: [dict size $branches] on clk"

if {[llength $chains] != $chain_count} {
  error "planned $chain_count chains, built [llength $chains]"
}

# ----------------------------------------------------------------------
# Stitch
# ----------------------------------------------------------------------

# Each flop's SI takes the previous flop's QN. SDFH has QN alone, so the
# data invert at every flop, and a chain of odd length delivers the
# complement of what it was given.
proc drive_port {port net} {
  set bterm   [$::block findBTerm $port]
  set old_net [$bterm getNet]
  if {$old_net eq "NULL"} {
    $bterm connect $net
    return
  }
  set driver  ""
  foreach iterm [$old_net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver $iterm
    }
  }
  # The port buffer that synthesis placed is kept and fed from the chain.
  if {$driver ne "" && [string match BUF* [[[$driver getInst] getMaster] getName]]} {
    set input [[$driver getInst] findITerm A]
    set tie_net [$input getNet]
    $input disconnect
    $input connect $net
  } else {
    set tie_net $old_net
    $bterm disconnect
    $bterm connect $net
    if {$driver ne ""} {
      $driver disconnect
    }
  }
  drop_idle_tie $tie_net
}

# The tie that held scan_out low is removed once nothing reads it.
proc drop_idle_tie {net} {
  if {$net eq "NULL"} {
    return
  }
  set loads 0
  set ties  {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      lappend ties [$iterm getInst]
    } else {
      incr loads
    }
  }
  if {$loads + [llength [$net getBTerms]] > 0} {
    return
  }
  foreach tie $ties {
    if {[string match TIE* [[$tie getMaster] getName]]} {
      odb::dbInst_destroy $tie
    }
  }
  odb::dbNet_destroy $net
}

proc distance {from to} {
  return [expr {abs([lindex $from 0] - [lindex $to 0]) + abs([lindex $from 1] - [lindex $to 1])}]
}

# Hops of this length or more are recorded for the load check below.
set long_hop  5.0
set long_hops {}

# The chain list names each flop as the Verilog netlist does.
set report [open $results_dir/5_scan_chains.tsv w]
puts $report "chain\tclock\tposition\tflop"
set wires {}
set index 0
foreach chain $chains {
  lassign $chain clock order
  set previous [[$block findBTerm scan_in\[$index\]] getNet]
  set here     [pin_centre scan_in\[$index\]]
  set wire     0
  set position 0
  set driver   ""
  foreach inst $order {
    set scan_input [$inst findITerm SI]
    $scan_input disconnect
    $scan_input connect $previous
    set previous [pin_net $inst QN]
    set spot [centre $inst]
    set hop  [distance $here $spot]
    if {$driver ne "" && $hop >= $long_hop * $dbu} {
      lappend long_hops [list $driver $inst]
    }
    set wire   [expr {$wire + $hop}]
    set here   $spot
    set driver $inst
    puts $report "$index\t$clock\t$position\t[string map {\\ {}} [$inst getName]]"
    incr position
  }
  drive_port scan_out\[$index\] $previous
  lappend wires [expr {($wire + [distance $here [pin_centre scan_out\[$index\]]]) / double($dbu)}]
  incr index
}
close $report

# ----------------------------------------------------------------------
# Checks from the pins
# ----------------------------------------------------------------------

proc port_source {port} {
  set net [[$::block findBTerm $port] getNet]
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set inst [$iterm getInst]
      if {[string match BUF* [[$inst getMaster] getName]]} {
        return [[$inst findITerm A] getNet]
      }
    }
  }
  return $net
}

set faults {}

# Every scan flop and clock gate takes scan_en on SE.
foreach inst [$block getInsts] {
  if {![regexp {^(SDF|ICG)} [[$inst getMaster] getName]] || [string match ${spare_prefix}* [$inst getName]]} {
    continue
  }
  if {[source_port [[$inst findITerm SE] getNet]] ne {scan_en 0}} {
    lappend faults "[$inst getName] has SE off scan_en"
  }
}

# Each chain is walked from scan_in to scan_out along SI and QN. Hops
# from one clock gate or branch to another are counted on the way.
set visited 0
set lengths {}
set gate_hops   0
set branch_hops 0
for {set index 0} {$index < $chain_count} {incr index} {
  set net  [[$block findBTerm scan_in\[$index\]] getNet]
  set tail [port_source scan_out\[$index\]]
  set roots {}
  set length 0
  set last ""
  set last_gates ""
  while {$net ne $tail} {
    set next {}
    foreach iterm [$net getITerms] {
      if {[[$iterm getMTerm] getName] eq "SI" && [string match SDF* [[[$iterm getInst] getMaster] getName]]} {
        lappend next [$iterm getInst]
      }
    }
    if {[llength $next] != 1} {
      lappend faults "chain $index: net [$net getName] feeds [llength $next] scan inputs"
      break
    }
    set last [lindex $next 0]
    if {$length > $scanned} {
      lappend faults "chain $index: does not reach scan_out"
      break
    }
    dict set roots [lindex [clock_root [[$last findITerm CLK] getNet]] 0] 1
    set gates [clock_gates [[$last findITerm CLK] getNet]]
    if {$length > 0 && [lindex $gates 0] ne [lindex $last_gates 0]} {
      incr gate_hops
    }
    if {$length > 0 && [lindex $gates end] ne [lindex $last_gates end]} {
      incr branch_hops
    }
    set last_gates $gates
    set net [[$last findITerm QN] getNet]
    incr length
  }
  if {[dict size $roots] != 1} {
    lappend faults "chain $index: clocks [dict keys $roots]"
  }
  if {$last ne "" && [dict exists $first_stage $last]} {
    lappend faults "chain $index ends on the synchronizer [dict get $first_stage $last]"
  }
  lappend lengths $length
  incr visited $length
  puts [format "scan chain %2d  %-4s  %5d flops  %-9s  %6.0f um" $index [dict keys $roots] $length \
    [expr {$length % 2 ? "inverting" : "in phase"}] [lindex $wires $index]]
}
if {$visited != $scanned} {
  lappend faults "chains hold $visited of $scanned scan flops"
}
foreach fault [lrange $faults 0 19] {
  puts "scan fault: $fault"
}
if {[llength $faults] > 0} {
  error "[llength $faults] scan faults"
}

set clk_lengths [lrange $lengths 0 end-1]
puts [format "scan chains: %d flops, clk chains %d to %d, hclk chain %d, %d synchronizer first stages" \
  $scanned [tcl::mathfunc::min {*}$clk_lengths] [tcl::mathfunc::max {*}$clk_lengths] \
  [lindex $lengths end] [dict size $first_stage]]
set wire_total 0.0
foreach wire $wires {
  set wire_total [expr {$wire_total + $wire}]
}
puts [format "scan wire: %.0f um from pin to pin, neighbours by Manhattan distance" $wire_total]
puts "scan crossings: $gate_hops between clock gates, $branch_hops between branches"

# ----------------------------------------------------------------------
# Scan loads on failing paths
# ----------------------------------------------------------------------

read_sdc $sdc_file
set_layer_parasitics
set_dont_use $dont_use_cells
estimate_parasitics -placement

# A long hop that starts at a flop whose output misses setup would slow
# that path, so its SI load is moved behind a buffer beside the flop.
set isolated 0
foreach hop $long_hops {
  lassign $hop driver load
  if {[get_property [get_pins [$driver getName]/QN] slack_max] >= 0} {
    continue
  }
  lassign [centre $driver] x y
  insert_buffer -buffer_cell BUFx2_ASAP7_75t_L -load_pins [get_pins [$load getName]/SI] \
    -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
    -buffer_name scan_hop -net_name scan_hop
  incr isolated
}
puts "scan hops: [llength $long_hops] of $long_hop um or more, $isolated behind a buffer"

# ----------------------------------------------------------------------
# Repair and legalization
# ----------------------------------------------------------------------

# Chain nets that break a slew or load limit, such as the hclk chain's
# long way to its pins, are buffered before the cells are legalized.
# scan_en and scan_mode are held constant by the functional constraints,
# and repair leaves a constant net alone. They are released for this
# repair, so that the scan enable's tree to every scan flop and clock gate
# keeps the slew limit, which sign-off holds it to in both modes.
unset_case_analysis [get_ports {scan_en scan_mode}]
estimate_parasitics -placement
repair_design

detailed_placement
check_placement -verbose

set_timing_derate -early [expr {1.0 - $timing_derate}]
set_timing_derate -late  [expr {1.0 + $timing_derate}]
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
report_tns
report_check_types -max_slew -max_capacitance -max_fanout
report_design_area

save_stage 5_scan
write_verilog $results_dir/5_scan.v
