# ----------------------------------------------------------------------
# settings.tcl  Layout settings and loaders shared by every stage
# ----------------------------------------------------------------------

proc env_or {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

# ----------------------------------------------------------------------
# Design and files
# ----------------------------------------------------------------------

set design        courser_rtx
set platform_dir  [env_or PLATFORM_DIR $::env(FLOW_HOME)/platforms/asap7]
set results_dir   [env_or RESULTS_DIR build/flow]
set netlist_file  [env_or SYNTH_NETLIST build/synth/courser_rtx.v]
set sdc_file      [env_or SDC_FILE constraints/func.sdc]
set threads       [env_or NUM_CORES 4]

set tech_lef      $platform_dir/lef/asap7_tech_1x_201209.lef
set cell_vts      {L R SL}
set site_name     asap7sc7p5t
set lib_corner    SS

# ----------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------

set ring_master     fakeram7_256x256
set state_master    fakeregfile_128x64
set timer_master    fakeregfile_64x64
set macro_masters   [list $ring_master $state_master $timer_master]

# ----------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------

set target_util       62.0
set util_tolerance    3.0
# The core outline, fixed at the RTL freeze: 62% utilization of the area
# measured on the frozen RTL (19,378 um2 of cells at scan size and 26,464
# um2 of macros), rounded up to whole row pairs and sites at an aspect of
# 5:1. The floorplan check holds later netlists to the target within the
# tolerance above.
set core_size         {610.200 122.040}
set aspect            5.0
set core_margin       0.54
set macro_halo        2.0
set min_row_piece     14.0
set ahb_slice         20.0
set column_plan       50.0
set centre_plan       70.0

# Macro rows sit on a common multiple of the row height and the M4 track
# pitch, so the macros' M4 pins fall on tracks.
set macro_y_step      2.16

# ----------------------------------------------------------------------
# Routing layers and pins
# ----------------------------------------------------------------------

set signal_layers     M2-M7
set clock_layers      M4-M7
set pin_layer_hor     M4
set pin_layer_ver     M5

# ----------------------------------------------------------------------
# Taps and power grid
# ----------------------------------------------------------------------

set tap_master        TAPCELL_ASAP7_75t_L
set tap_distance      25
set bump_pitch        50.0
set bump_edge_inset   3.0
set bump_pad          16.0

# ----------------------------------------------------------------------
# Placement and timing
# ----------------------------------------------------------------------

set place_density     0.70
# Repair keeps to the threshold flavours that synthesis uses.
set dont_use_cells    {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* *_ASAP7_75t_R}
set timing_derate     0.05

# Setup margin that every repair after the tree keeps. Sign-off read the
# slow corner 8 to 14 ps better than the flow's own routed timing (runs
# r17 and r23), and the aim there is the +31.9 ps of release 1.0.
set setup_margin      25

# Clock arrivals for placement, when the clocks are still ideal, as the
# lead of each clock gate's arrival over the registers' median. The coarse
# gates at the root lead by far, and so do the gates of the bank queues
# that the tree puts ahead of their entries' own gates. Every other gate is
# a fine one, close to its registers. Taken from the tree of run r25 at
# the slow corner on placement wires. Without them a gate's enable path
# gets the whole period at placement and loses up to 330 ps once the tree
# is built.
set place_gate_lead {
  g_bank_gate*.u_gate_bank.u_icg/CLK                   310
  g_pair_gate*.u_gate_pair.u_icg/CLK                   230
  u_gate_centre.u_icg/CLK                              230
  u_gate_hdr.u_icg/CLK                                 200
  u_gate_regen.u_icg/CLK                               180
  u_gate_csr.u_icg/CLK                                 160
  u_gate_sweep.u_icg/CLK                               160
  u_gate_cpl.u_icg/CLK                                 160
  u_gate_req.u_icg/CLK                                 70
  u_gate_ack.u_icg/CLK                                 70
  g_bank*.u_bank.u_lane_fifo.u_store_gate.u_icg/CLK    185
  g_bank*.u_bank.u_req_queue.u_store_gate.u_icg/CLK    180
  g_bank*.u_bank.u_park.u_park_gate.u_icg/CLK          180
  g_bank*.u_bank.u_ack_queue.u_store_gate.u_icg/CLK    145
  g_bank*.u_bank.u_cont_queue.u_store_gate.u_icg/CLK   140
  g_bank*.u_bank.u_cpl_fifo.u_store_gate.u_icg/CLK     110
}
set place_fine_gate_lead 80

# ----------------------------------------------------------------------
# Spare cells
# ----------------------------------------------------------------------

# Islands of spare gates for metal-only changes. Every standard cell has
# a spare of each kind within the reach, as a Manhattan distance between
# cell centres. The mix and the reach are derived in the specification.
set spare_prefix           spare_
set spare_reach            30.0
set spare_island_allowance 4.0
set spare_area_limit       1.0
set spare_sample_step      2.0
set spare_sample_rows      8
set spare_tie_low          TIELOx1_ASAP7_75t_L
set spare_tie_high         TIEHIx1_ASAP7_75t_L
set spare_mix {
  INVx2_ASAP7_75t_L   2
  BUFx2_ASAP7_75t_L   1
  NAND2x1_ASAP7_75t_L 2
  NOR2x1_ASAP7_75t_L  2
  AOI21x1_ASAP7_75t_L 1
  OAI21x1_ASAP7_75t_L 1
  AOI22x1_ASAP7_75t_L 1
  OAI22x1_ASAP7_75t_L 1
  XOR2x1_ASAP7_75t_L  1
  SDFHx1_ASAP7_75t_L  1
}

# ----------------------------------------------------------------------
# IR estimate
# ----------------------------------------------------------------------

set full_load_mw      200.0
set macro_ir_mw       [dict create $ring_master 5.0 $state_master 2.0 $timer_master 2.0]
set ir_limit_pct      2.4

# ----------------------------------------------------------------------
# Loaders
# ----------------------------------------------------------------------

proc read_lefs {} {
  global platform_dir tech_lef cell_vts macro_masters
  read_lef $tech_lef
  foreach vt $cell_vts {
    read_lef $platform_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
  }
  foreach master $macro_masters {
    read_lef $platform_dir/lef/$master.lef
  }
}

proc read_libraries {} {
  global platform_dir cell_vts lib_corner macro_masters
  read_lefs

  set lib_dir $platform_dir/lib/NLDM
  foreach vt $cell_vts {
    foreach lib [lsort [glob $lib_dir/asap7sc7p5t_*_${vt}VT_${lib_corner}_nldm_*]] {
      if {[string match *FAKE* $lib]} {
        continue
      }
      read_liberty $lib
    }
  }
  foreach master $macro_masters {
    read_liberty $lib_dir/$master.lib
  }
  suppress_message STA 1212
}

proc open_stage {name} {
  global results_dir threads
  set_thread_count $threads
  read_libraries
  read_db $results_dir/$name.odb
}

proc save_stage {name} {
  global results_dir
  write_db $results_dir/$name.odb
  write_def $results_dir/$name.def
}

# The kit gives M8 and M9 no resistance, which stops grid analysis.
proc set_layer_parasitics {} {
  source $::platform_dir/setRC.tcl
  set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 1.47e-01
  set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 1.47e-01
}

proc macros_of {master} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master} {
      lappend found $inst
    }
  }
  return $found
}

proc bank_of {inst} {
  if {![regexp {bank[^0-9]*([0-9]+)} [$inst getName] -> bank]} {
    error "no bank index in [$inst getName]"
  }
  return [scan $bank %d]
}

# Macros of one master in bank order. With fewer than eight banks each
# bank holds several of each kind, and they take neighbouring places.
proc macros_by_bank {master} {
  set keyed {}
  foreach inst [macros_of $master] {
    lappend keyed [list [bank_of $inst] [$inst getName] $inst]
  }
  set ordered {}
  foreach entry [lsort -index 1 [lsort -integer -index 0 $keyed]] {
    lappend ordered [lindex $entry 2]
  }
  return $ordered
}
