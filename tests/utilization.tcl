# ----------------------------------------------------------------------
# utilization.tcl  Utilization of a placed design against its target
# ----------------------------------------------------------------------

proc setting {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

proc fail {message} {
  puts "UTILIZATION FAIL: $message"
  exit 1
}

set def_file  [setting UTIL_DEF build/flow/4_place.def]
set platform  [setting PLATFORM_DIR $::env(FLOW_HOME)/platforms/asap7]
set target    [setting UTIL_TARGET 62.0]
set tolerance [setting UTIL_TOLERANCE 3.0]

if {![file exists $def_file]} {
  fail "no placed design $def_file"
}

# ======================================================================
# Layout
# ======================================================================

read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef
read_lef $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef
foreach macro {fakeregfile_128x64 fakeregfile_64x64 fakeram7_256x256} {
  read_lef $platform/lef/$macro.lef
}
if {[catch {read_def $def_file} message]} {
  fail "cannot read $def_file: $message"
}

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set core  [$block getCoreArea]
set core_um2 [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
if {$core_um2 <= 0} {
  fail "no core area in $def_file"
}

# ======================================================================
# Cell area
# ======================================================================

# Fill and decap cells are spacers and do not count; taps and macros do.
set area {cell 0.0 tap 0.0 macro 0.0}
set count {cell 0 tap 0 macro 0 unplaced 0}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set type   [$master getType]
  switch -glob $type {
    CORE_SPACER  { continue }
    CORE_WELLTAP { set kind tap }
    BLOCK*       { set kind macro }
    CORE*        { set kind cell }
    default      { fail "[$inst getName] is of class $type" }
  }
  if {![$inst isPlaced]} {
    dict incr count unplaced
  }
  set um2 [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  dict set area $kind [expr {[dict get $area $kind] + $um2}]
  dict incr count $kind
}

if {[dict get $count unplaced] > 0} {
  fail "[dict get $count unplaced] instances not placed"
}
if {[dict get $count cell] == 0} {
  fail "no standard cell in $def_file"
}

set used [expr {[dict get $area cell] + [dict get $area tap] + [dict get $area macro]}]
set utilization [expr {100.0 * $used / $core_um2}]

puts [format "%-8s %8s %12s" kind count area_um2]
foreach kind {cell tap macro} {
  puts [format "%-8s %8d %12.1f" $kind [dict get $count $kind] [dict get $area $kind]]
}
puts [format "%-8s %8s %12.1f" core "" $core_um2]
puts [format "utilization %.1f%% against %.1f%% within %.1f" $utilization $target $tolerance]

if {abs($utilization - $target) > $tolerance} {
  fail [format "%.1f%% is off the target %.1f%% by more than %.1f" $utilization $target $tolerance]
}
puts [format "UTILIZATION PASS: %.1f%%" $utilization]
