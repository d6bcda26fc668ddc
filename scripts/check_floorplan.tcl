# Holds the placed koel_dbf to its floorplan and scan targets (run in openroad)

set failures {}
proc fail {message} {
  lappend ::failures $message
  puts "FAIL: $message"
}

proc read_report {path} {
  if {![file exists $path]} {
    puts "FAIL: report $path is missing"
    exit 1
  }
  set values {}
  set file [open $path]
  foreach line [split [read $file] "\n"] {
    if {[regexp {^(\w+) (\S+)$} $line -> key value]} {
      dict set values $key $value
    }
  }
  close $file
  return $values
}

proc report_value {values key path} {
  if {![dict exists $values $key]} {
    puts "FAIL: $path has no $key"
    exit 1
  }
  return [dict get $values $key]
}

set floorplan [read_report $::env(FLOORPLAN_REPORT)]
set scan [read_report $::env(SCAN_REPORT)]
if {![file exists $::env(ODB_IN)]} {
  puts "FAIL: database $::env(ODB_IN) is missing"
  exit 1
}
read_db $::env(ODB_IN)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
proc um {value} { return [expr {double($value) / $::dbu}] }

# outline and starting utilization
set core [$block getCoreArea]
set die [$block getDieArea]
set core_width [um [$core dx]]
set core_height [um [$core dy]]
set reported_width [report_value $floorplan core_width_um $::env(FLOORPLAN_REPORT)]
set reported_height [report_value $floorplan core_height_um $::env(FLOORPLAN_REPORT)]
if {abs($core_width - $reported_width) > 0.001 || abs($core_height - $reported_height) > 0.001} {
  fail "core is $core_width x $core_height um, the floorplan report says $reported_width x $reported_height"
}
# The outline was frozen with the RTL, so a later netlist must fit it rather than move it.
set frozen_die {298.080 79.920}
set frozen_core {2.160 2.160 295.920 77.760}
set die_size [list [format %.3f [um [$die dx]]] [format %.3f [um [$die dy]]]]
set core_box [lmap value [list [$core xMin] [$core yMin] [$core xMax] [$core yMax]] {format %.3f [um $value]}]
if {$die_size ne $frozen_die || $core_box ne $frozen_core} {
  fail "frozen outline changed: die $die_size, core $core_box, frozen die $frozen_die, core $frozen_core"
}
set logic_area [report_value $floorplan logic_area_um2 $::env(FLOORPLAN_REPORT)]
set macro_area [report_value $floorplan macro_area_um2 $::env(FLOORPLAN_REPORT)]
set utilization [expr {100.0 * ($logic_area + $macro_area) / ($core_width * $core_height)}]
if {$utilization < 44.0 || $utilization > 48.0} {
  fail [format "starting utilization is %.1f%%, outside 44 to 48%%" $utilization]
}
set aspect [expr {$core_width / $core_height}]
if {$aspect < 3.5 || $aspect > 4.5} {
  fail [format "core aspect ratio is %.2f, not about 4:1" $aspect]
}

# placed cell area against the core
set placed_area 0.0
set unplaced 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set placed_area [expr {$placed_area + [um [$master getWidth]] * [um [$master getHeight]]}]
  if {![$inst isPlaced]} {
    incr unplaced
  }
}
if {$unplaced > 0} {
  fail "$unplaced instances are not placed"
}

# weight macros
set lane_width [expr {$core_width / 8}]
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "sram_1w1r_64x64"} {
    lappend macros $inst
  }
}
if {[llength $macros] != 8} {
  fail "found [llength $macros] sram_1w1r_64x64 macros, expected 8"
}
set lanes {}
set halo_min 1e9
foreach inst $macros {
  set name [$inst getName]
  if {![regexp {lane[^0-9]*([0-7])} $name -> lane]} {
    fail "macro $name has no lane index"
    continue
  }
  lappend lanes $lane
  set box [$inst getBBox]
  set column_x0 [expr {[um [$core xMin]] + $lane * $lane_width}]
  set column_x1 [expr {$column_x0 + $lane_width}]
  set x0 [um [$box xMin]]
  set x1 [um [$box xMax]]
  if {$x0 < $column_x0 - 0.001 || $x1 > $column_x1 + 0.001} {
    fail "macro $name ($x0 to $x1 um) is outside lane $lane's eighth ($column_x0 to $column_x1 um)"
  }
  if {[$box yMax] != [$core yMax]} {
    fail "macro $name is not flush with the north core edge"
  }
  if {[$box getDY] <= [$box getDX]} {
    fail "macro $name is turned: its long edge is not vertical"
  }
  if {[$inst getPlacementStatus] ni {FIRM LOCKED}} {
    fail "macro $name is not fixed"
  }

  # The pin edge must face the wider part of the column, where the lane's logic is.
  set pin_x 0.0
  set pins 0
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {SIGNAL CLOCK}} {
      set pin_x [expr {$pin_x + [um [[$iterm getBBox] xCenter]]}]
      incr pins
    }
  }
  set pin_x [expr {$pin_x / $pins}]
  set east_room [expr {$column_x1 - $x1}]
  set west_room [expr {$x0 - $column_x0}]
  if {$pin_x > ($x0 + $x1) / 2} {
    set faces east
    set facing_ok [expr {$east_room > $west_room}]
  } else {
    set faces west
    set facing_ok [expr {$west_room > $east_room}]
  }
  if {!$facing_ok} {
    fail "macro $name has its pins on the $faces edge, away from its lane's logic"
  }

  # keep-out: an instance halo, and no row or standard cell inside it
  set halo [$inst getHalo]
  if {$halo eq "NULL"} {
    fail "macro $name has no halo"
    continue
  }
  set halo_min [expr {min($halo_min, [um [$halo xMin]], [um [$halo yMin]], [um [$halo xMax]])}]
  set keepout_x0 [expr {[$box xMin] - [$halo xMin]}]
  set keepout_y0 [expr {[$box yMin] - [$halo yMin]}]
  set keepout_x1 [expr {[$box xMax] + [$halo xMax]}]
  set keepout_y1 [expr {[$box yMax] + [$halo yMax]}]
  foreach row [$block getRows] {
    set row_box [$row getBBox]
    if {[$row_box xMin] < $keepout_x1 && $keepout_x0 < [$row_box xMax] && [$row_box yMin] < $keepout_y1 && $keepout_y0 < [$row_box yMax]} {
      fail "row [$row getName] runs into the keep-out of $name"
      break
    }
  }
}
if {[lsort -integer $lanes] ne {0 1 2 3 4 5 6 7}} {
  fail "macro lanes are [lsort -integer $lanes], not 0 to 7"
}
if {$halo_min < 1.0} {
  fail "a macro keep-out is only $halo_min um wide"
}

# pins by side
proc pin_side {bterm} {
  set box [[lindex [$bterm getBPins] 0] getBBox]
  set die [$::block getDieArea]
  if {[$box yMin] == [$die yMin]} { return south }
  if {[$box yMax] == [$die yMax]} { return north }
  if {[$box xMin] == [$die xMin]} { return west }
  if {[$box xMax] == [$die xMax]} { return east }
  return none
}
set middle [expr {([$core xMin] + [$core xMax]) / 2.0}]
set previous_x -1
for {set bit 0} {$bit < 160} {incr bit} {
  set bterm [$block findBTerm "sa_data\[$bit\]"]
  if {$bterm eq "NULL"} {
    fail "port sa_data\[$bit\] is missing"
    continue
  }
  set lane [expr {$bit / 20}]
  set x [um [[[lindex [$bterm getBPins] 0] getBBox] xCenter]]
  set column_x0 [expr {[um [$core xMin]] + $lane * $lane_width}]
  if {[pin_side $bterm] ne "south" || $x < $column_x0 || $x > $column_x0 + $lane_width} {
    fail "sa_data\[$bit\] is not on the south edge in lane $lane's eighth"
  }
  if {$x <= $previous_x} {
    fail "sa_data\[$bit\] is not east of sa_data\[[expr {$bit - 1}]\]"
  }
  set previous_x $x
}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  set side [pin_side $bterm]
  set x [[[lindex [$bterm getBPins] 0] getBBox] xCenter]
  if {[string match sa_data* $name]} {
    continue
  } elseif {$name in {sa_valid sa_pilot}} {
    if {$side ne "south" || abs($x - $middle) > 0.05 * [$core dx]} {
      fail "$name is not in the middle of the south edge"
    }
  } elseif {[string match bm_* $name]} {
    if {$side ne "north" || abs($x - $middle) > [$core dx] / 6.0} {
      fail "$name is not in the middle third of the north edge"
    }
  } elseif {[regexp {^(reg_|clk_|rst_|scan_|test_mode)} $name]} {
    if {$side ne "west"} {
      fail "$name is on the $side edge, not the west edge"
    }
  } elseif {$name ni {VDD VSS}} {
    fail "port $name has no side rule"
  }
}

# routing layers
set tech [ord::get_db_tech]
set min_layer [$block getMinRoutingLayer]
set max_layer [$block getMaxRoutingLayer]
set m2 [[$tech findLayer M2] getRoutingLevel]
set m7 [[$tech findLayer M7] getRoutingLevel]
if {$min_layer != $m2 || $max_layer != $m7} {
  fail "signal routing layers are levels $min_layer to $max_layer, not M2 to M7"
}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      if {[[$box getTechLayer] getRoutingLevel] > $m7} {
        fail "port [$bterm getName] has a pin above M7"
      }
    }
  }
}

# scan flops
set scan_flops 0
set plain_flops {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match SDF* $master]} {
    incr scan_flops
  } elseif {[regexp {^(DFF|DHL|DLL)} $master]} {
    if {!([string match DFFASRHQN* $master] && [regexp -nocase {rst|reset} [$inst getName]])} {
      lappend plain_flops "[$inst getName] ($master)"
    }
  }
}
if {[llength $plain_flops] > 0} {
  fail "[llength $plain_flops] flops have no scan, first [lindex $plain_flops 0]"
}
set swapped [report_value $scan swapped_flops $::env(SCAN_REPORT)]
if {$scan_flops == 0 || $scan_flops != $swapped} {
  fail "$scan_flops scan flops in the layout, $swapped swapped"
}

puts [format "core %.2f x %.2f um, starting utilization %.1f%%, placed cells and macros %.1f%% of the core" \
  $core_width $core_height $utilization [expr {100.0 * $placed_area / ($core_width * $core_height)}]]
puts "[llength $macros] macros, keep-out at least $halo_min um, $scan_flops scan flops"
if {[llength $failures] > 0} {
  puts "check_floorplan: [llength $failures] failures"
  exit 1
}
puts "check_floorplan: pass"
