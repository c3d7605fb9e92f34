# ----------------------------------------------------------------------
# 10_eco_place.tcl  Functional patch into the routed block
# ----------------------------------------------------------------------

source [file dirname [info script]]/settings.tcl
source $::env(ROUTER_HOOKS)

set base_odb   $::env(ECO_BASE)
set patch_file $::env(ECO_PATCH)
set eco_dir    $::env(ECO_FLOW_DIR)

set_thread_count $threads
read_libraries
read_db $base_odb

set block [ord::get_db_block]
set db    [ord::get_db]

# ----------------------------------------------------------------------
# Fill out
# ----------------------------------------------------------------------

# The patch's cells go into the gaps that fill and decap held.
remove_fillers

# ----------------------------------------------------------------------
# Patch
# ----------------------------------------------------------------------

# Each line of the patch is one edit: a new net, a new cell, one pin of a
# new cell, an input of the block moved to another net, or a dead cell.
set new_cells {}
set touched_nets {}
set removed 0
set file [open $patch_file]
foreach line [split [read $file] \n] {
  if {$line eq "" || [string index $line 0] eq "#"} {
    continue
  }
  set words [lrange $line 0 end]
  switch -- [lindex $words 0] {
    net {
      odb::dbNet_create $block [lindex $words 1]
    }
    cell {
      lassign $words - name master_name origin
      set master [$db findMaster $master_name]
      if {$master eq "NULL"} {
        error "eco: no master $master_name"
      }
      lappend new_cells [odb::dbInst_create $block $master $name]
    }
    pin {
      lassign $words - name pin net_name
      set net [$block findNet $net_name]
      if {$net eq "NULL"} {
        error "eco: no net $net_name for $name/$pin"
      }
      [[$block findInst $name] findITerm $pin] connect $net
      lappend touched_nets $net
    }
    rewire {
      lassign $words - name pin net_name
      set inst [$block findInst $name]
      set net  [$block findNet $net_name]
      if {$inst eq "NULL" || $net eq "NULL"} {
        error "eco: cannot rewire $name/$pin to $net_name"
      }
      set iterm [$inst findITerm $pin]
      lappend touched_nets [$iterm getNet] $net
      $iterm disconnect
      $iterm connect $net
    }
    remove {
      set inst [$block findInst [lindex $words 1]]
      if {$inst eq "NULL"} {
        error "eco: no cell [lindex $words 1] to remove"
      }
      foreach iterm [$inst getITerms] {
        if {[$iterm getNet] ne "NULL"} {
          lappend touched_nets [$iterm getNet]
        }
      }
      odb::dbInst_destroy $inst
      incr removed
    }
    default {
      error "eco: cannot read '$line'"
    }
  }
}
close $file

# Nets that the sweep left with no pins go, with their wires.
set dropped 0
set kept_nets {}
foreach net [lsort -unique $touched_nets] {
  if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
    odb::dbNet_destroy $net
    incr dropped
  } else {
    lappend kept_nets $net
  }
}
puts "eco cells added: [llength $new_cells]"
puts "eco cells removed: $removed"
puts "eco nets dropped: $dropped"
global_connect

# ----------------------------------------------------------------------
# Placement of the new cells
# ----------------------------------------------------------------------

# Each new cell starts at the centre of the placed cells that it connects
# to. A cell that only reaches other new cells waits for them, so chains
# settle in a few passes.
proc pin_centre {inst placed} {
  set sum_x 0
  set sum_y 0
  set count 0
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
      continue
    }
    foreach other [$net getITerms] {
      set owner [$other getInst]
      if {$owner eq $inst || ![dict exists $placed [$owner getName]]} {
        continue
      }
      lassign [$owner getLocation] x y
      incr sum_x $x
      incr sum_y $y
      incr count
    }
  }
  if {$count == 0} {
    return {}
  }
  return [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
}

set placed [dict create]
foreach inst [$block getInsts] {
  if {[lsearch -exact $new_cells $inst] < 0} {
    dict set placed [$inst getName] 1
  }
}
set waiting $new_cells
for {set pass 0} {$pass < 20 && [llength $waiting] > 0} {incr pass} {
  set next {}
  foreach inst $waiting {
    set centre [pin_centre $inst $placed]
    if {$centre eq ""} {
      lappend next $inst
      continue
    }
    $inst setLocation {*}$centre
    $inst setPlacementStatus PLACED
    dict set placed [$inst getName] 1
  }
  set waiting $next
}
if {[llength $waiting] > 0} {
  error "eco: [llength $waiting] new cells reach no placed cell"
}

# Every other cell is locked, so that only the new cells move.
proc lock_others {block new_cells} {
  set status {}
  foreach inst [$block getInsts] {
    if {[lsearch -exact $new_cells $inst] < 0} {
      dict set status $inst [$inst getPlacementStatus]
      if {![$inst isFixed]} {
        $inst setPlacementStatus LOCKED
      }
    }
  }
  return $status
}

proc unlock_others {status} {
  dict for {inst placement} $status {
    $inst setPlacementStatus $placement
  }
}

set status [lock_others $block $new_cells]
detailed_placement
unlock_others $status
check_placement -verbose

foreach inst $new_cells {
  lassign [$inst getLocation] x y
  puts "eco cell [$inst getName] [[$inst getMaster] getName] at [expr {$x / 1000.0}] [expr {$y / 1000.0}]"
}

# The nets whose wires no longer fit their pins are listed for the route
# stage, which clears and routes them again.
set file [open $eco_dir/10_eco_nets.txt w]
foreach net $kept_nets {
  if {[$net getSigType] eq "SIGNAL"} {
    puts $file [$net getName]
  }
}
foreach inst $new_cells {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
      puts $file [$net getName]
    }
  }
}
close $file

write_db  $eco_dir/10_eco_place.odb
write_def $eco_dir/10_eco_place.def
