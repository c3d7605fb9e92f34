# ----------------------------------------------------------------------
# 10_eco_spares.tcl  Metal-only patch on spare cells
# ----------------------------------------------------------------------

source [file dirname [info script]]/settings.tcl
source $::env(ROUTER_HOOKS)

set base_odb   $::env(ECO_BASE)
set patch_file $::env(ECO_SPARE_PATCH)
set eco_dir    $::env(ECO_FLOW_DIR)

set_thread_count $threads
read_libraries
read_db $base_odb

set block [ord::get_db_block]

# Places and masters of every cell, to show that none changes
set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [$inst getLocation] [$inst getOrient] [[$inst getMaster] getName]]
}

proc find_inst {block name} {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    error "eco: no cell $name"
  }
  return $inst
}

proc find_net {block name} {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    error "eco: no net $name"
  }
  return $net
}

# Tie nets, spares and dropped cells carry dont_touch, which holds their
# connections, so each edit clears it on the cell and the net that it
# changes and the tie nets get it back at the end.
proc move_pin {inst pin net} {
  global touched
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} {
    error "eco: [$inst getName] has no pin $pin"
  }
  set old [$iterm getNet]
  if {$old ne "NULL"} {
    $old setDoNotTouch 0
    lappend touched $old
    $iterm disconnect
  }
  if {$net ne "NULL"} {
    $net setDoNotTouch 0
    $iterm connect $net
    lappend touched $net
  }
}

# ----------------------------------------------------------------------
# Spare patch
# ----------------------------------------------------------------------

set touched {}
set used {}
set dropped {}
set tie_nets {}
set file [open $patch_file]
foreach line [split [read $file] \n] {
  if {$line eq "" || [string index $line 0] eq "#"} {
    continue
  }
  set words [lrange $line 0 end]
  switch -- [lindex $words 0] {
    net {
      if {[$block findNet [lindex $words 1]] ne "NULL"} {
        error "eco: net [lindex $words 1] exists already"
      }
      odb::dbNet_create $block [lindex $words 1]
    }
    use {
      set spare [find_inst $block [lindex $words 1]]
      if {![regexp {^(spare_[0-9]+)_} [$spare getName] - island]} {
        error "eco: [$spare getName] is not a spare cell"
      }
      foreach iterm [$spare getITerms] {
        set net [$iterm getNet]
        if {[$iterm isOutputSignal] && $net ne "NULL"} {
          error "eco: spare [$spare getName] is in use already"
        }
        if {[$iterm isInputSignal] && ($net eq "NULL" || [$net getName] ne "${island}_low")} {
          error "eco: spare [$spare getName] has an input off its tie"
        }
      }
      $spare setDoNotTouch 0
      lappend used $spare
      lappend tie_nets ${island}_low
    }
    connect {
      lassign $words - name pin net_name
      move_pin [find_inst $block $name] $pin [find_net $block $net_name]
    }
    rewire {
      lassign $words - name pin net_name
      set inst [find_inst $block $name]
      $inst setDoNotTouch 0
      move_pin $inst $pin [find_net $block $net_name]
    }
    drop {
      set inst [find_inst $block [lindex $words 1]]
      $inst setDoNotTouch 0
      foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
          move_pin $inst [[$iterm getMTerm] getName] NULL
        }
      }
      lappend dropped $inst
    }
    tie {
      lassign $words - name pin net_name
      move_pin [find_inst $block $name] $pin [find_net $block $net_name]
      lappend tie_nets $net_name
    }
    default {
      error "eco: cannot read '$line'"
    }
  }
}
close $file

foreach name [lsort -unique $tie_nets] {
  [find_net $block $name] setDoNotTouch 1
}

# Nets left with no pins go, with their wires.
set removed_nets 0
set routed_nets {}
foreach net [lsort -unique $touched] {
  if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
    odb::dbNet_destroy $net
    incr removed_nets
  } elseif {[$net getSigType] eq "SIGNAL"} {
    lappend routed_nets [$net getName]
  }
}

# ----------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------

# No cell moved, turned or changed master.
set changed 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $before $name]} {
    error "eco: cell $name was added"
  }
  if {[dict get $before $name] ne [list [$inst getLocation] [$inst getOrient] [[$inst getMaster] getName]]} {
    incr changed
    puts "eco: cell $name moved or changed master"
  }
}
if {$changed || [llength [$block getInsts]] != [dict size $before]} {
  error "eco: $changed cells changed and [expr {[dict size $before] - [llength [$block getInsts]]}] removed"
}

# Every used spare and every dropped cell has each input on a net, and
# every dropped cell's inputs are tied.
set open_inputs 0
foreach inst [concat $used $dropped] {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] eq "NULL"} {
      puts "eco: open input [$inst getName]/[[$iterm getMTerm] getName]"
      incr open_inputs
    }
  }
}
foreach inst $dropped {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {[$iterm isInputSignal] && $net ne "NULL" && ![string match spare_*_low [$net getName]]} {
      puts "eco: dropped cell [$inst getName] still reads [$net getName]"
      incr open_inputs
    }
  }
}
if {$open_inputs} {
  error "eco: $open_inputs inputs open or left on live nets"
}

puts "eco spares used: [llength $used]"
puts "eco cells dropped: [llength $dropped]"
puts "eco nets removed: $removed_nets"
puts "eco nets to route: [llength $routed_nets]"
puts "eco cells moved or resized: $changed"

set file [open $eco_dir/10_eco_nets.txt w]
puts $file [join [lsort -unique $routed_nets] \n]
close $file

write_db  $eco_dir/10_eco_spares.odb
write_def $eco_dir/10_eco_spares.def
