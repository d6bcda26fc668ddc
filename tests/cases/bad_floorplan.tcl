# Breaks a placed koel_dbf floorplan on purpose, for the check_floorplan self-test

read_db $::env(ODB_IN)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# the die grows by one lane step
set die [$block getDieArea]
$block setDieArea [odb::new_Rect [$die xMin] [$die yMin] [expr {[$die xMax] + round(0.432 * $dbu)}] [$die yMax]]

# lane 2's macro drops off the north edge, lane 5's turns its pins away from its logic
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "sram_1w1r_64x64"} {
    continue
  }
  regexp {lane[^0-9]*([0-7])} [$inst getName] -> lane
  set box [$inst getBBox]
  if {$lane == 2} {
    $inst setPlacementStatus PLACED
    $inst setLocation [$box xMin] [expr {[$box yMin] - round(10.8 * $dbu)}]
    $inst setPlacementStatus FIRM
  }
  if {$lane == 5} {
    $inst setPlacementStatus PLACED
    $inst setOrient MY
    $inst setLocation [$box xMin] [$box yMin]
    $inst setPlacementStatus FIRM
  }
}

# a subarray pin on the west edge
set bpin [lindex [[$block findBTerm {sa_data[5]}] getBPins] 0]
set box [lindex [$bpin getBoxes] 0]
set layer [$box getTechLayer]
odb::dbBox_destroy $box
odb::dbBox_create $bpin $layer 0 [expr {round(20.0 * $dbu)}] [expr {round(0.192 * $dbu)}] [expr {round(20.024 * $dbu)}]

write_db $::env(ODB_OUT)
