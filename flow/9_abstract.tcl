# ----------------------------------------------------------------------
# 9_abstract.tcl  LEF abstract of the finished block
# ----------------------------------------------------------------------

source [file dirname [info script]]/settings.tcl

set view_dir [env_or VIEW_DIR $results_dir/views]
file mkdir $view_dir

read_lefs
read_db $results_dir/final.odb
set block [ord::get_db_block]

# The grid stage pins the supply on M9 only. The M8 mesh is offered as
# pins too, so that the top can join the block on either layer.
foreach name {VDD VSS} {
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} {
    error "$name has no block pin"
  }
  set added 0
  foreach swire [[$bterm getNet] getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [[$box getTechLayer] getName] ne "M8"} {
        continue
      }
      set bpin [odb::dbBPin_create $bterm]
      odb::dbBox_create $bpin [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax]
      $bpin setPlacementStatus FIRM
      incr added
    }
  }
  if {$added == 0} {
    error "$name has no M8 strap"
  }
  puts "$name: $added pins added on M8"
}

# Every routing layer is blocked over the whole outline, since signals
# use M1 to M7 throughout and M8 and M9 carry the supply mesh.
write_abstract_lef -bloat_occupied_layers $view_dir/$design.lef
