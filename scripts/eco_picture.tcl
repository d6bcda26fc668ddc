# Layout picture of the release 1.1 patch: the new cells highlighted on the routed die
#
#   QT_QPA_PLATFORM=offscreen ODB_IN=build/flow/eco/6_final.odb IMAGE=runs/r15_patch.png openroad -no_init -gui scripts/eco_picture.tcl

foreach name {ODB_IN IMAGE} {
  if {![info exists ::env($name)]} {
    puts "eco_picture: FAIL $name is not set"
    exit 1
  }
}
read_db $::env(ODB_IN)
set block [ord::get_db_block]

# The new registers carry the names of the release 1.1 RTL, the new gates the eco_lane prefix.
set count 0
foreach inst [$block getInsts] {
  if {[regexp {^eco_lane_|lane_pending|lane_active|lane_rise|update_lanes|enable_partial|enable_corrected} [$inst getName]]} {
    gui::highlight_inst [$inst getName] 0
    incr count
  }
}
if {$count == 0} {
  puts "eco_picture: FAIL no cell of the patch found"
  exit 1
}

gui::set_display_controls "*" visible false
gui::set_display_controls "Instances/*" visible true
gui::set_display_controls "Layers/M1" visible true
gui::set_display_controls "Misc/Scale bar" visible true
set die [$block getDieArea]
set area [list [ord::dbu_to_microns [$die xMin]] [ord::dbu_to_microns [$die yMin]] \
  [ord::dbu_to_microns [$die xMax]] [ord::dbu_to_microns [$die yMax]]]
save_image -area $area -width 2400 $::env(IMAGE)
if {![file exists $::env(IMAGE)]} {
  puts "eco_picture: FAIL no picture written"
  exit 1
}
puts "eco_picture: $count cells of the patch highlighted"
exit
