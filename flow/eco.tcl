# Timing ECO on the routed database: repair against extracted parasitics, reroute what changed

source [file join [file dirname [info script]] setup.tcl]

read_db $::env(ODB_IN)
set ::clock_tree_built 1
read_constraints $::env(SDC)
set_parasitic_estimates

set_routing_layers -signal M2-M7 -clock M4-M7
set_dont_use [get_lib_cells {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_ASAP7*}]

set block [ord::get_db_block]
set setup_margin [expr {[info exists ::env(ECO_SETUP_MARGIN)] ? $::env(ECO_SETUP_MARGIN) : 0}]
set hold_margin [expr {[info exists ::env(ECO_HOLD_MARGIN)] ? $::env(ECO_HOLD_MARGIN) : 5}]

# The SPEF is the route stage's, written from the same database, because extracting here would drop
# the router's patches from the database that this stage writes.
foreach scene {ss ff} {
  read_spef -corner $scene $::env(SPEF)
}

proc slack_summary {file stage} {
  set shortfall 0.0
  foreach scene {ss ff} {
    set corner [sta::find_scene $scene]
    set setup [sta::time_sta_ui [sta::worst_slack_scene $corner max]]
    set hold [sta::time_sta_ui [sta::worst_slack_scene $corner min]]
    puts $file [format "%s %s setup_wns_ps %.1f setup_tns_ps %.1f hold_worst_ps %.1f" $stage $scene $setup \
      [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $corner max]] $hold]
    set shortfall [expr {max($shortfall, $::setup_margin - $setup, $::hold_margin - $hold)}]
  }
  return $shortfall
}
# Slew and capacitance are counted with scan_en free, so that its own tree is judged too.
proc electrical_violations {} {
  unset_case_analysis [get_ports scan_en]
  set count [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count]}]
  set_case_analysis 0 [get_ports scan_en]
  return $count
}

set summary [open $reports_dir/eco_summary.rpt w]
set shortfall [slack_summary $summary before]
set electrical [electrical_violations]
puts $summary "before slew_and_capacitance_violations $electrical"
close $summary
puts [format "eco: %.1f ps short of the margins, %d slew and capacitance violations" $shortfall $electrical]

# pins of every net, to find the nets that the repair changes
proc net_pins {} {
  set pins [dict create]
  foreach net [$::block getNets] {
    if {[$net isSpecial]} {
      continue
    }
    set names {}
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      lappend names "[$inst getName]/[[$iterm getMTerm] getName] [[$inst getMaster] getName] [$inst getLocation]"
    }
    dict set pins [$net getName] [lsort $names]
  }
  return $pins
}

# repair
# Existing cells are locked, so that legalization moves only the new and resized ones.
remove_fillers
global_route -start_incremental
set before [net_pins]
set locked {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked [$inst getName]
    set start_master([$inst getName]) [[$inst getMaster] getName]
  }
}
unset_case_analysis [get_ports scan_en]
set_false_path -from [get_ports scan_en]
# Extraction gave the scan enable's tree up to 0.34 ns of slew at FF against 0.32 (run r08), past what
# the global-route estimates had shown, so slew is repaired here with a margin.
repair_design -slew_margin 15 -cap_margin 10
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
set_case_analysis 0 [get_ports scan_en]
detailed_placement
# Cells that the repair removed are gone from the list.
foreach name $locked {
  set inst [$block findInst $name]
  if {$inst ne "NULL"} {
    $inst setPlacementStatus PLACED
  }
}

# The wires of every net whose pins changed, were resized or moved are removed, so that the
# detailed router connects them afresh.
set after [net_pins]
set changed {}
foreach net [$block getNets] {
  set name [$net getName]
  if {[$net isSpecial] || ([dict exists $before $name] && [dict get $before $name] eq [dict get $after $name])} {
    continue
  }
  lappend changed $net
}

# A new cell can cover the access point of a neighbour's pin, and the router then stops with DRT-1231
# on a net that was not touched. The nets of every cell within 1 um of a new or resized one are rerouted
# as well.
set halo [expr {round(1.0 * [$block getDbUnitsPerMicron])}]
set boxes {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[$inst getPlacementStatus] eq "PLACED" && (![info exists start_master($name)]
      || $start_master($name) ne [[$inst getMaster] getName])} {
    set box [$inst getBBox]
    lappend boxes [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
      [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
  }
}
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  foreach area $boxes {
    lassign $area x0 y0 x1 y1
    if {[$box xMax] >= $x0 && [$box xMin] <= $x1 && [$box yMax] >= $y0 && [$box yMin] <= $y1} {
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial]} {
          lappend changed $net
        }
      }
      break
    }
  }
}
if {[llength $changed] == 0} {
  puts "eco: the repairs changed nothing, the database is passed on unchanged"
  write_db $::env(ODB_OUT)
  file copy -force $::env(SPEF) [file rootname $::env(ODB_OUT)].spef
  exit
}
set changed [lsort -unique $changed]
foreach net $changed {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts "eco: [llength $boxes] new or resized cells, [llength $changed] nets to reroute"
global_route -end_incremental -congestion_report_file $reports_dir/congestion_eco.rpt

# DRT-1231 has still stopped the router on a pin next to the rerouted area (run r09). The stage then
# passes the routed database on without the ECO, and says so in its summary, so that the later stages
# and sign-off judge what was routed.
if {[catch {detailed_route -output_drc $reports_dir/eco_drc.rpt -verbose 1} message]} {
  puts "eco: detailed routing stopped ($message), the routed database is passed on without the ECO"
  set summary [open $reports_dir/eco_summary.rpt a]
  puts $summary "not_applied detailed routing stopped: $message"
  close $summary
  file copy -force $::env(ODB_IN) $::env(ODB_OUT)
  file copy -force $::env(SPEF) [file rootname $::env(ODB_OUT)].spef
  exit
}
if {![design_is_routed]} {
  error "the ECO left unrouted nets"
}
check_antennas -report_file $reports_dir/eco_antennas.rpt
write_db $::env(ODB_OUT)

# extracted timing after the ECO
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
set spef [file rootname $::env(ODB_OUT)].spef
write_spef $spef
foreach scene {ss ff} {
  read_spef -corner $scene $spef
}
set summary [open $reports_dir/eco_summary.rpt a]
slack_summary $summary after
puts $summary "after slew_and_capacitance_violations [electrical_violations]"
close $summary
utl::redirectFileBegin $reports_dir/eco_timing.rpt
foreach scene {ss ff} {
  report_checks -scenes $scene -path_delay max -group_path_count 5 -format full_clock_expanded \
    -fields {slew cap fanout} -digits 1
  report_checks -scenes $scene -path_delay min -group_path_count 5 -format full_clock_expanded \
    -fields {slew cap fanout} -digits 1
}
utl::redirectFileEnd
