# Release 1.1 ECO: LANE_ENABLE patched into release 1.0's routed database
#
# PHASE=plan measures the release 1.0 slack of every net that the patch cuts or taps, applies the patch
# in memory and writes the plan, without saving. PHASE=patch applies the same patch, places and
# connects the new cells, and writes the database ready for routing. PHASE=route (started by the patch
# phase, in a session of its own) routes it, removes degenerate wire ends (eco/wire_stubs.tcl) and
# counts the nets whose wires changed. Hold and setup are repaired in the swap stage (eco/setup_swap.tcl).

source [file join [file dirname [info script]] .. flow setup.tcl]
source [file join [file dirname [info script]] wire_stubs.tcl]

set phase $::env(PHASE)
set script [file normalize [info script]]
set db [ord::get_db]

read_db [expr {$phase eq "route" ? $::env(ECO_GRT_ODB) : $::env(ODB_IN)}]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set_routing_layers -signal M2-M7 -clock M4-M7

proc fail {message} {
  puts "lane_enable: FAIL $message"
  exit 1
}

# extracted timing of the database as it stands, both corners
proc read_timing {spef} {
  foreach scene {ss ff} {
    read_spef -corner $scene $spef
  }
  set ::clock_tree_built 1
  read_constraints $::env(SDC)
}

proc peak_memory_gb {} {
  set channel [open /proc/[pid]/status]
  set status [read $channel]
  close $channel
  if {![regexp {VmHWM:\s+(\d+) kB} $status -> kilobytes]} {
    fail "no VmHWM in /proc/[pid]/status"
  }
  return [format %.1f [expr {$kilobytes / 1048576.0}]]
}

# Slew and capacitance are counted with scan_en and test_mode free, so that their trees count too.
proc electrical_violations {} {
  unset_case_analysis [get_ports {scan_en test_mode}]
  set count [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count]}]
  set_case_analysis 0 [get_ports {scan_en test_mode}]
  return $count
}

proc slack_summary {file stage} {
  foreach scene {ss ff} {
    set corner [sta::find_scene $scene]
    puts $file [format "%s %s setup_wns_ps %.1f hold_worst_ps %.1f" $stage $scene \
      [sta::time_sta_ui [sta::worst_slack_scene $corner max]] [sta::time_sta_ui [sta::worst_slack_scene $corner min]]]
  }
}

# routing phase
if {$phase eq "route"} {
  set route $::env(ECO_ROUTE)
  foreach net [$block getNets] {
    if {$route eq "incremental" && [$net getNonDefaultRule] ne "NULL"} {
      $net setNonDefaultRule NULL
    }
    if {$route eq "full" && ![$net isSpecial] && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  # each net's wire before the route, to count the nets that the router changes
  set wires_before {}
  foreach net [$block getNets] {
    set wire [$net getWire]
    if {![$net isSpecial] && $wire ne "NULL"} {
      dict set wires_before [$net getName] [wire_stubs::decode $wire]
    }
  }
  set markers $reports_dir/eco_drc_$route.rpt
  detailed_route -output_drc $markers -drc_report_iter_step 1 -verbose 1
  if {![design_is_routed]} {
    fail "the patch left unrouted nets"
  }
  if {![file exists $markers] || [file size $markers] > 0} {
    fail "the patch route left violations, see [file tail $markers]"
  }
  set stubs [wire_stubs::clean $block]
  set rerouted 0
  foreach net [$block getNets] {
    set wire [$net getWire]
    if {[$net isSpecial] || $wire eq "NULL"} {
      continue
    }
    set name [$net getName]
    if {![dict exists $wires_before $name] || [dict get $wires_before $name] ne [wire_stubs::decode $wire]} {
      incr rerouted
    }
  }
  set summary [open $reports_dir/eco_summary.rpt a]
  puts $summary "wire_end_stubs_removed [llength $stubs] nets"
  foreach entry $stubs {
    puts $summary "wire_end_stub [lindex $entry 0] [lindex $entry 1]"
  }
  puts $summary "nets_rerouted $rerouted"
  close $summary
  check_antennas -report_file $reports_dir/eco_antennas.rpt

  # extract_parasitics drops the router's patches, so the database is written first. Run r16 wrote it
  # after the extraction and lost every patch (16,917 M2 min-area markers in sign-off's routing check).
  write_db $::env(ODB_OUT)
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
  set spef [file rootname $::env(ODB_OUT)].spef
  write_spef $spef
  read_timing $spef
  set summary [open $reports_dir/eco_summary.rpt a]
  puts $summary "routed $route"
  slack_summary $summary routed
  puts $summary "routed slew_and_capacitance_violations [electrical_violations]"
  close $summary

  utl::redirectFileBegin $reports_dir/eco_timing.rpt
  foreach scene {ss ff} {
    report_checks -scenes $scene -path_delay max -group_path_count 5 -format full_clock_expanded -digits 1
    report_checks -scenes $scene -path_delay min -group_path_count 5 -format full_clock_expanded -digits 1
  }
  utl::redirectFileEnd
  set summary [open $reports_dir/eco_summary.rpt a]
  puts $summary "route_peak_memory_gb [peak_memory_gb]"
  close $summary
  exit
}

# release 1.0 timing, read before any change
read_timing $::env(SPEF)

# pins of every net, to find the nets that the patch changes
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

if {$phase eq "patch"} {
  remove_fillers
  global_route -start_incremental
  set before [net_pins]
}
set start_cells [llength [$block getInsts]]

# registers of release 1.0 by their RTL name
set registers [dict create]
foreach inst [$block getInsts] {
  if {[regexp {^(.*)\$_[A-Z0-9_]+_$} [$inst getName] -> base]} {
    dict set registers $base $inst
  }
}

proc register {base} {
  if {![dict exists $::registers $base]} {
    fail "no register $base in the start database"
  }
  return [dict get $::registers $base]
}

proc location {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc pin_net {inst pin} {
  set net [[$inst findITerm $pin] getNet]
  if {$net eq "NULL"} {
    fail "[$inst getName]/$pin is not connected"
  }
  return $net
}

proc net_named {name} {
  set net [$::block findNet $name]
  if {$net eq "NULL"} {
    fail "no net $name in the start database"
  }
  return $net
}

# The new registers take the names that synthesis gave them in the release 1.1 netlist.
# The netlist is hierarchical, each module named after its instance path.
set new_registers [dict create]
set path ""
set channel [open $::env(SYNTH)]
while {[gets $channel line] >= 0} {
  regexp {^module \\[^$ ]+\$koel_dbf\.(\S+) } $line -> path
  if {[regexp {^\s*\S*DFF\S*\s+\\((lane_pending|lane_active|lane_rise|update_lanes|enable_partial|enable_corrected)\S*)\s} \
         $line -> name]} {
    set name $path/$name
    regsub {\$_[A-Z0-9_]+_$} $name {} base
    set name [string map {[ \\[ ] \\]} $name]
    set base [string map {[ \\[ ] \\]} $base]
    dict set new_registers $base $name
  }
}
close $channel
if {[dict size $new_registers] != 48} {
  fail "expected 48 new registers in $::env(SYNTH), found [dict size $new_registers]"
}

# slack of a net in release 1.0: worst setup at SS and hold at FF through its driver
proc net_slack {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set pin [get_pins -of_objects [get_cells [[$iterm getInst] getName]] -filter "name == [[$iterm getMTerm] getName]"]
      set setup [get_property $pin slack_max]
      set hold [get_property $pin slack_min]
      return [list [expr {[string is double -strict $setup] ? $setup : "none"}] \
                [expr {[string is double -strict $hold] ? $hold : "none"}]]
    }
  }
  return {none none}
}

# plan entries: new cell, what it does, the release 1.0 net it cuts or taps, that net's slack
set plan {}
set new_cells {}
set deferred {}
set serial 0

proc new_net {purpose} {
  set name "eco_lane_net_[incr ::serial]"
  return [odb::dbNet_create $::block $name]
}

# A tap is connected once the cell is placed, to the net of the tap's buffer tree nearest to the cell.
proc tap {net} {
  return [list tap $net]
}

proc add_cell {master name connections purpose {cut ""}} {
  set cell [$::db findMaster $master]
  if {$cell eq "NULL"} {
    fail "no cell $master"
  }
  set inst [odb::dbInst_create $::block $cell $name]
  foreach {pin net} $connections {
    if {[llength $net] == 2 && [lindex $net 0] eq "tap"} {
      lappend ::deferred [list $inst $pin [lindex $net 1]]
      continue
    }
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} {
      fail "$master has no pin $pin"
    }
    $iterm connect $net
  }
  lappend ::new_cells $inst
  set slack {"" ""}
  if {$cut ne ""} {
    set slack [dict get $::cut_slack [$cut getName]]
  }
  lappend ::plan [list $name $master $purpose [expr {$cut eq "" ? "" : [$cut getName]}] {*}$slack]
  return $inst
}

proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      if {[$iterm getNet] eq "NULL"} {
        $iterm connect [new_net [$inst getName]]
      }
      return [$iterm getNet]
    }
  }
  fail "[$inst getName] has no output"
}

# Moves the given input pins to a new net, which the returned gate output then drives.
proc cut_loads {iterms net} {
  foreach iterm $iterms {
    $iterm disconnect
    $iterm connect $net
  }
}

# loads of a net and of the buffers below it
proc tree_loads {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] || ![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[string match BUFx* [[$inst getMaster] getName]]} {
      lappend loads {*}[tree_loads [output_net $inst]]
    } else {
      lappend loads $iterm
    }
  }
  return $loads
}

# nets that the patch cuts, with their release 1.0 slack
set cut_slack [dict create]
proc measure {net} {
  dict set ::cut_slack [$net getName] [net_slack $net]
  return $net
}

# taps and cuts
set reset [net_named core_reset]
set accepted [net_named sample_accept]
set running [net_named timer_running]
set block_end [net_named block_end]
set valid [net_named access_valid]
set write [net_named access_write]
set symbol_done_next [pin_net [register {u_block_ctrl/symbol_done}] D]
foreach net [list $reset $accepted $running $block_end $valid $write $symbol_done_next] {
  measure $net
}
for {set bit 0} {$bit < 8} {incr bit} {
  set address($bit) [measure [net_named "access_address\\\[$bit\\\]"]]
  set wdata($bit) [measure [net_named "access_wdata\\\[$bit\\\]"]]
}
for {set bit 0} {$bit < 16} {incr bit} {
  set read_data($bit) [measure [net_named "access_rdata\\\[$bit\\\]"]]
}
for {set lane 1} {$lane < 8} {incr lane} {
  set commit_d($lane) [measure [pin_net [register "u_loop_estimator/commit_load\\\[$lane\\\]"] D]]
  set block_d($lane) [measure [pin_net [register "u_loop_estimator/override_block\\\[$lane\\\]"] D]]
  set update_d($lane) [measure [pin_net [register "u_loop_estimator/override_update\\\[$lane\\\]"] D]]
  set stall($lane) [measure [net_named "stall_event\\\[$lane\\\]"]]
}
set selects [list corrected_valid {beam_phase\[1\]} {beam_phase\[2\]} {beam_phase\[3\]}]
for {set lane 0} {$lane < 8} {incr lane} {
  foreach select $selects {
    set select_n($lane,$select) [measure [pin_net [register "g_lane\\\[$lane\\\].u_lane/$select"] QN]]
  }
}

# new registers
proc new_register {base connections purpose} {
  set name [dict get $::new_registers $base]
  return [add_cell SDFHx1_ASAP7_75t_L $name $connections $purpose]
}

# mask take: at a sample's E2 while the timer is not running, or at a symbol's last sample
set running_n [output_net [add_cell INVx1_ASAP7_75t_L eco_lane_running_n [list A [tap $running]] "take"]]
# The take is decided late, behind the symbol timer's compare, so it is formed in parallel copies
# (and its inverse from the same inputs), each driving one group of last-stage gates. Run r15's first
# route missed setup by 46 ps through one take, its inverter and two more gates.
set done_next [output_net [add_cell BUFx4f_ASAP7_75t_L eco_lane_done_next [list A [tap $symbol_done_next]] "take"]]
foreach copy {mask rise loop} {
  set take_$copy [output_net [add_cell OA21x2_ASAP7_75t_L eco_lane_take_$copy \
    [list A1 $running_n A2 $done_next B [tap $accepted]] "take"]]
}
foreach copy {low high} {
  set take_n_$copy [output_net [add_cell OAI21x1_ASAP7_75t_L eco_lane_take_n_$copy \
    [list A1 $running_n A2 $done_next B [tap $accepted]] "take"]]
}
set block_end_n [output_net [add_cell INVx1_ASAP7_75t_L eco_lane_block_end_n [list A [tap $block_end]] "loop mask load"]]

# address 0x105 and its write
set high_zero [output_net [add_cell NOR3x1_ASAP7_75t_L eco_lane_address_high \
  [list A [tap $address(7)] B [tap $address(6)] C [tap $address(5)]] "address decode"]]
set low_zero [output_net [add_cell NOR3x1_ASAP7_75t_L eco_lane_address_low \
  [list A [tap $address(4)] B [tap $address(3)] C [tap $address(1)]] "address decode"]]
set selected [output_net [add_cell AND4x1_ASAP7_75t_L eco_lane_address \
  [list A $high_zero B $low_zero C [tap $address(2)] D [tap $address(0)]] "address decode"]]
set selected_n [output_net [add_cell INVx1_ASAP7_75t_L eco_lane_address_n [list A $selected] "read data"]]
set access [output_net [add_cell AND2x2_ASAP7_75t_L eco_lane_access [list A [tap $valid] B [tap $write]] "write"]]
set written [output_net [add_cell AND2x2_ASAP7_75t_L eco_lane_write [list A $access B $selected] "write"]]

# the 48 registers, with their data inputs below
for {set bit 0} {$bit < 8} {incr bit} {
  set pending($bit) [new_register "u_core_regs/lane_pending\\\[$bit\\\]" {} "pending mask"]
  set active($bit) [new_register "u_block_ctrl/lane_active\\\[$bit\\\]" {} "active mask"]
  set rise($bit) [new_register "u_block_ctrl/lane_rise\\\[$bit\\\]" {} "rise strobe"]
  set loop_mask($bit) [new_register "u_block_ctrl/update_lanes\\\[$bit\\\]" {} "loop mask"]
  set pending_n($bit) [output_net $pending($bit)]
  set active_n($bit) [output_net $active($bit)]
  set rise_n($bit) [output_net $rise($bit)]
  set loop_mask_n($bit) [output_net $loop_mask($bit)]
}

for {set bit 0} {$bit < 8} {incr bit} {
  # pending: reset to 1, else the write data at 0x105
  set keep [output_net [add_cell NOR2x1_ASAP7_75t_L eco_lane_pending_keep_$bit [list A $written B $pending_n($bit)] "pending mask"]]
  set next [output_net [add_cell AO211x2_ASAP7_75t_L eco_lane_pending_next_$bit \
    [list A1 $written A2 [tap $wdata($bit)] B $keep C [tap $reset]] "pending mask"]]
  [$pending($bit) findITerm D] connect $next

  # active: reset to 1, else the pending mask when taken
  set pending_q [output_net [add_cell INVx1_ASAP7_75t_L eco_lane_pending_q_$bit [list A $pending_n($bit)] "active mask"]]
  set active_q [output_net [add_cell INVx1_ASAP7_75t_L eco_lane_active_q_$bit [list A $active_n($bit)] "active mask"]]
  set take_n [expr {$bit < 4 ? $take_n_low : $take_n_high}]
  set next [output_net [add_cell AO221x1_ASAP7_75t_L eco_lane_active_next_$bit \
    [list A1 $take_mask A2 $pending_q B1 $take_n B2 $active_q C [tap $reset]] "active mask"]]
  [$active($bit) findITerm D] connect $next

  # rise: taken while off
  set rising($bit) [output_net [add_cell AND2x2_ASAP7_75t_L eco_lane_rising_$bit [list A $pending_q B $active_n($bit)] "rise strobe"]]
  set rise_now($bit) [output_net [add_cell AND2x2_ASAP7_75t_L eco_lane_rise_now_$bit [list A $take_rise B $rising($bit)] "rise strobe"]]
  [$rise($bit) findITerm D] connect $rise_now($bit)

  # loop mask: reset to 1, else the active mask at a block end
  set loaded [output_net [add_cell NOR2x1_ASAP7_75t_L eco_lane_loop_take_$bit [list A $block_end_n B $active_n($bit)] "loop mask"]]
  set held [output_net [add_cell NOR2x1_ASAP7_75t_L eco_lane_loop_keep_$bit [list A [tap $block_end] B $loop_mask_n($bit)] "loop mask"]]
  set next [output_net [add_cell OR3x1_ASAP7_75t_L eco_lane_loop_next_$bit [list A [tap $reset] B $loaded C $held] "loop mask"]]
  [$loop_mask($bit) findITerm D] connect $next
}

# read data at 0x105: pending mask in [7:0], active mask in [15:8]
for {set bit 0} {$bit < 16} {incr bit} {
  set source_n [expr {$bit < 8 ? $pending_n($bit) : $active_n([expr {$bit - 8}])}]
  set term [output_net [add_cell NOR2x1_ASAP7_75t_L eco_lane_read_term_$bit [list A $selected_n B $source_n] "read data"]]
  set loads [tree_loads $read_data($bit)]
  set merged [new_net read]
  add_cell OR2x2_ASAP7_75t_L eco_lane_read_$bit [list A $read_data($bit) B $term Y $merged] "read data" $read_data($bit)
  cut_loads $loads $merged
}

# loop: a rise counts as an override, and the latched mask keeps a lane's update
# The take is decided late in the cycle (after the symbol timer's compare), so every other term is
# formed from registers first and the take meets the commit and stall gates last.
for {set lane 1} {$lane < 8} {incr lane} {
  set kept [output_net [add_cell NOR2x1_ASAP7_75t_L eco_lane_kept_$lane [list A $loop_mask_n($lane) B $loop_mask_n(0)] "commit mask"]]
  set quiet [output_net [add_cell AND2x2_ASAP7_75t_L eco_lane_quiet_$lane [list A $rise_n($lane) B $rise_n(0)] "override terms"]]
  set clear [output_net [add_cell AND2x2_ASAP7_75t_L eco_lane_clear_$lane [list A $kept B $quiet] "commit mask"]]
  set could_rise [output_net [add_cell OR2x2_ASAP7_75t_L eco_lane_could_rise_$lane [list A $rising($lane) B $rising(0)] "override terms"]]
  set no_rise [output_net [add_cell NAND2x1_ASAP7_75t_L eco_lane_no_rise_$lane [list A $take_loop B $could_rise] "override terms"]]
  set counted [output_net [add_cell NOR2x1_ASAP7_75t_L eco_lane_counted_$lane [list A $quiet B [tap $reset]] "override terms"]]

  set commit [new_net commit]
  add_cell AND3x1_ASAP7_75t_L eco_lane_commit_$lane [list A $commit_d($lane) B $clear C $no_rise Y $commit] "commit mask" $commit_d($lane)
  [[register "u_loop_estimator/commit_load\\\[$lane\\\]"] findITerm D] connect $commit

  set stall_loads [tree_loads $stall($lane)]
  set stall_kept [new_net stall]
  add_cell AND3x1_ASAP7_75t_L eco_lane_stall_$lane [list A $stall($lane) B $clear C $no_rise Y $stall_kept] "stall mask" $stall($lane)
  cut_loads $stall_loads $stall_kept

  foreach {kind d_net} [list block $block_d($lane) update $update_d($lane)] {
    set next [new_net override]
    add_cell OR2x2_ASAP7_75t_L eco_lane_override_${kind}_$lane [list A $d_net B $counted Y $next] "override terms" $d_net
    [[register "u_loop_estimator/override_$kind\\\[$lane\\\]"] findITerm D] connect $next
  }
}

# lanes: the mask bit travels with the sample and gates the four weight selects
set fixed_anchor [dict create]
for {set lane 0} {$lane < 8} {incr lane} {
  set partial [new_register "g_lane\\\[$lane\\\].u_lane/enable_partial" {} "lane mask at E2"]
  set corrected [new_register "g_lane\\\[$lane\\\].u_lane/enable_corrected" {} "lane mask at E3"]
  set lane_clock($partial) [register "g_lane\\\[$lane\\\].u_lane/partial_sum_i\\\[0\\\]"]
  set lane_clock($corrected) [register "g_lane\\\[$lane\\\].u_lane/corrected_i\\\[0\\\]"]

  # The mask bit crosses the strip to the lane, so it gets a repeater every 80 um, evenly spaced.
  set from [location [register {u_block_ctrl/symbol_done}]]
  set to [location $lane_clock($partial)]
  set length [expr {abs([lindex $to 0] - [lindex $from 0]) + abs([lindex $to 1] - [lindex $from 1])}]
  set repeaters [expr {int($length / (80.0 * $dbu))}]
  set driver [add_cell INVx2_ASAP7_75t_L eco_lane_enable_$lane [list A $active_n($lane)] "lane mask at E2"]
  dict set fixed_anchor [$driver getName] $from
  set on [output_net $driver]
  for {set step 1} {$step <= $repeaters} {incr step} {
    set repeater [add_cell BUFx4f_ASAP7_75t_L eco_lane_enable_${lane}_repeater_$step [list A $on] "lane mask at E2"]
    set share [expr {double($step) / ($repeaters + 1)}]
    dict set fixed_anchor [$repeater getName] [list \
      [expr {[lindex $from 0] + $share * ([lindex $to 0] - [lindex $from 0])}] \
      [expr {[lindex $from 1] + $share * ([lindex $to 1] - [lindex $from 1])}]]
    set on [output_net $repeater]
  }
  [$partial findITerm D] connect $on
  set partial_on [output_net [add_cell INVx1_ASAP7_75t_L eco_lane_enable_partial_$lane [list A [output_net $partial]] "lane mask at E3"]]
  [$corrected findITerm D] connect $partial_on
  set off [output_net $corrected]
  foreach select $selects {
    set net $select_n($lane,$select)
    set loads {}
    foreach iterm [tree_loads $net] {
      set inst [$iterm getInst]
      foreach other [$inst getITerms] {
        set other_net [$other getNet]
        if {$other eq $iterm || ![$other isInputSignal] || $other_net eq "NULL"} {
          continue
        }
        foreach driver [$other_net getITerms] {
          if {[$driver isOutputSignal] && [string match "*active_weights*" [[$driver getInst] getName]]} {
            lappend loads $iterm
          }
        }
      }
    }
    set loads [lsort -unique $loads]
    if {[llength $loads] != 16} {
      fail "lane $lane: $select drives [llength $loads] weight multiplexer pins, not 16"
    }
    set gated [new_net select]
    regsub -all {\W} $select {} tag
    add_cell OR2x2_ASAP7_75t_L eco_lane_select_${lane}_$tag [list A $net B $off Y $gated] "weight select" $net
    cut_loads $loads $gated

    # The select register loses 16 of its loads, so its scan link to the next register gets faster,
    # and it was release 1.0's tightest hold path (10.6 ps at FF). A buffer on the link keeps its delay.
    # Where release 1.0 put a hold buffer on the link, the new buffer goes after it: run r16 left lane
    # 5's corrected_valid link, which runs through such a buffer, at 9.2 ps at FF.
    set links {}
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[[$iterm getMTerm] getName] eq "SI"} {
        lappend links $iterm
      } elseif {[string match hold* [$inst getName]] && [[$iterm getMTerm] getName] eq "A"} {
        set output [$inst findITerm Y]
        set sinks {}
        foreach other [[$output getNet] getITerms] {
          if {$other ne $output} {
            lappend sinks $other
          }
        }
        if {[llength $sinks] == 1 && [[[lindex $sinks 0] getMTerm] getName] eq "SI"} {
          lappend links [lindex $sinks 0]
        }
      }
    }
    if {[llength $links] > 1} {
      fail "lane $lane: $select has [llength $links] scan links"
    }
    if {[llength $links] == 0} {
      puts "lane_enable: lane $lane $select has no scan link to a flip-flop"
    }
    foreach iterm $links {
      set next [$iterm getInst]
      set link [new_net scan]
      set buffer [add_cell BUFx2_ASAP7_75t_L eco_lane_scan_hold_${lane}_$tag [list A [$iterm getNet] Y $link] "scan hold"]
      dict set fixed_anchor [$buffer getName] [location $next]
      $iterm disconnect
      $iterm connect $link
    }
  }
}

# the plan
set added [expr {[llength [$block getInsts]] - $start_cells}]
set channel [open $reports_dir/eco_patch_plan.rpt w]
puts $channel "# LANE_ENABLE patch on [file tail $::env(ODB_IN)]: each inserted gate and the release 1.0 net it cuts"
puts $channel "# Slacks are in ps from that database's extracted parasitics: setup at SS and hold at FF through the net's driver."
puts $channel "# A cut is judged to fit when its setup slack leaves 25 ps, the delay of a two-input gate and its wire at SS."
puts $channel "# A cell with no cut drives only new nets, and reads release 1.0 nets only as added loads (the taps below)."
puts $channel [format "%-30s %-22s %-18s %-40s %8s %8s %s" cell master purpose cut_net setup hold verdict]
set tight 0
foreach entry $plan {
  lassign $entry name master purpose cut setup hold
  if {$cut eq ""} {
    puts $channel [format "%-30s %-22s %-18s %-40s %8s %8s %s" $name $master $purpose "(no cut)" - - -]
    continue
  }
  set verdict [expr {[string is double -strict $setup] && $setup >= 25.0 ? "fits" : "tight"}]
  if {$verdict eq "tight"} {
    incr tight
  }
  puts $channel [format "%-30s %-22s %-18s %-40s %8s %8s %s" $name $master $purpose $cut \
    [format %.1f $setup] [format %.1f $hold] $verdict]
}
puts $channel ""
puts $channel "# nets that the patch only taps (adds loads to)"
dict for {net slack} $cut_slack {
  if {[lsearch -exact -index 3 $plan $net] < 0} {
    puts $channel [format "%-40s %8.1f %8.1f" $net {*}$slack]
  }
}
set registers_added [llength [lsearch -all -index 1 $plan SDFHx1_ASAP7_75t_L]]
puts $channel ""
puts $channel "cells_added $added"
puts $channel "registers_added $registers_added"
puts $channel "gates_added [expr {$added - $registers_added}]"
puts $channel "cuts [llength [lsearch -all -not -index 3 $plan {}]]"
puts $channel "cuts_tight $tight"
puts $channel "taps [expr {[dict size $cut_slack] - [llength [lsearch -all -not -index 3 $plan {}]]}]"
close $channel
puts "lane_enable: $added cells in the patch, $registers_added registers, $tight tight cuts"
if {$phase eq "plan"} {
  exit
}

# placement
# Start cells are locked, so that legalization moves only the new ones. Each new cell starts at the
# mean place of what it connects to: registers of release 1.0 first, then the new cells around it.

set is_new [dict create]
foreach inst $new_cells {
  dict set is_new [$inst getName] 1
}
set anchor [dict create]
for {set bit 0} {$bit < 8} {incr bit} {
  dict set anchor [$pending($bit) getName] [location [register "u_reg_bridge/response\\\[$bit\\\]"]]
  dict set anchor [$active($bit) getName] [location [register {u_block_ctrl/symbol_done}]]
  dict set anchor [$rise($bit) getName] [location [register "u_loop_estimator/override_block\\\[[expr {max($bit, 1)}]\\\]"]]
  dict set anchor [$loop_mask($bit) getName] [location [register "u_loop_estimator/commit_load\\\[[expr {max($bit, 1)}]\\\]"]]
}
foreach {register reference} [array get lane_clock] {
  dict set anchor [$register getName] [location $reference]
}
dict for {name point} $fixed_anchor {
  dict set anchor $name $point
}

set place [dict create]
for {set pass 0} {$pass < 6} {incr pass} {
  foreach inst $new_cells {
    set name [$inst getName]
    if {[dict exists $anchor $name]} {
      dict set place $name [dict get $anchor $name]
      continue
    }
    set points {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net isSpecial] || [llength [$net getITerms]] > 30} {
        continue
      }
      foreach other [$net getITerms] {
        set neighbour [$other getInst]
        set other_name [$neighbour getName]
        if {$other_name eq $name} {
          continue
        }
        if {![dict exists $is_new $other_name]} {
          lappend points [location $neighbour]
        } elseif {[dict exists $place $other_name]} {
          lappend points [dict get $place $other_name]
        }
      }
    }
    foreach deferred_tap $deferred {
      lassign $deferred_tap tap_inst pin root
      if {[$tap_inst getName] eq $name && [llength [$root getITerms]] <= 30} {
        foreach other [$root getITerms] {
          if {[$other isOutputSignal]} {
            lappend points [location [$other getInst]]
          }
        }
      }
    }
    if {[llength $points] > 0} {
      set x 0
      set y 0
      foreach point $points {
        set x [expr {$x + [lindex $point 0]}]
        set y [expr {$y + [lindex $point 1]}]
      }
      dict set place $name [list [expr {$x / [llength $points]}] [expr {$y / [llength $points]}]]
    }
  }
}

set start_status [dict create]
foreach inst [$block getInsts] {
  if {![dict exists $is_new [$inst getName]]} {
    dict set start_status [$inst getName] [$inst getPlacementStatus]
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
    }
  }
}
foreach inst $new_cells {
  set name [$inst getName]
  if {![dict exists $place $name]} {
    fail "no place found for $name"
  }
  lassign [dict get $place $name] x y
  $inst setLocation [expr {int($x)}] [expr {int($y)}]
  $inst setPlacementStatus PLACED
}
global_connect
detailed_placement
check_placement -verbose
dict for {name status} $start_status {
  [$block findInst $name] setPlacementStatus $status
}
set displacement 0.0
foreach inst $new_cells {
  lassign [dict get $place [$inst getName]] x y
  lassign [location $inst] x1 y1
  set displacement [expr {max($displacement, (abs($x1 - $x) + abs($y1 - $y)) / double($dbu))}]
}
puts [format "lane_enable: new cells placed, largest move from the start place %.1f um" $displacement]

# taps: the nearest net of the tapped net's buffer tree
proc buffer_tree {net} {
  set nets [list $net]
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isInputSignal] && [string match BUFx* [[$inst getMaster] getName]]} {
      lappend nets {*}[buffer_tree [output_net $inst]]
    }
  }
  return $nets
}

proc driver_location {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [location [$iterm getInst]]
    }
  }
  foreach bterm [$net getBTerms] {
    set box [$bterm getBBox]
    return [list [$box xMin] [$box yMin]]
  }
  return {}
}

proc nearest_net {nets inst} {
  lassign [location $inst] x y
  set best ""
  set best_distance 1e18
  foreach net $nets {
    set point [driver_location $net]
    if {$point eq ""} {
      continue
    }
    set distance [expr {abs([lindex $point 0] - $x) + abs([lindex $point 1] - $y)}]
    if {$distance < $best_distance} {
      set best $net
      set best_distance $distance
    }
  }
  return $best
}

set trees [dict create]
foreach deferred_tap $deferred {
  lassign $deferred_tap inst pin root
  if {![dict exists $trees [$root getName]]} {
    dict set trees [$root getName] [buffer_tree $root]
  }
  [$inst findITerm $pin] connect [nearest_net [dict get $trees [$root getName]] $inst]
}

# clocks: each new register hangs on the nearest leaf of its reference register's tree
proc clock_root {net} {
  while 1 {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "" || ![regexp {^(BUF|INV|CKINV|HB)} [[$driver getMaster] getName]]} {
      return $net
    }
    foreach iterm [$driver getITerms] {
      if {[$iterm isInputSignal]} {
        set net [$iterm getNet]
      }
    }
  }
}

set leaves [dict create]
foreach inst [$block getInsts] {
  if {[dict exists $is_new [$inst getName]] || ![string match SDFH* [[$inst getMaster] getName]]} {
    continue
  }
  set net [[$inst findITerm CLK] getNet]
  set root [clock_root $net]
  dict set leaves [$root getName] [$net getName] $net
}
proc hang {register reference} {
  set root [clock_root [[$reference findITerm CLK] getNet]]
  set leaf [nearest_net [dict values [dict get $::leaves [$root getName]]] $register]
  [$register findITerm CLK] connect $leaf
  return $leaf
}
set ungated [register "u_block_ctrl/sample_age\\\[1\\\]"]
set clock_report {}
foreach inst $new_cells {
  if {[[$inst getMaster] getName] ne "SDFHx1_ASAP7_75t_L"} {
    continue
  }
  set reference [expr {[info exists lane_clock($inst)] ? $lane_clock($inst) : $ungated}]
  set leaf [hang $inst $reference]
  lappend clock_report "[$inst getName] [$leaf getName]"
}

# scan: each new register goes into the chain after the nearest register of a clk_core chain
proc clock_source {net} {
  while 1 {
    set net [clock_root $net]
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "" || ![string match ICG* [[$driver getMaster] getName]]} {
      return $net
    }
    set net [[$driver findITerm CLK] getNet]
  }
}

set core_clock [[$block findBTerm clk_core] getNet]
set chained {}
foreach inst [$block getInsts] {
  if {[dict exists $is_new [$inst getName]] || ![string match SDFH* [[$inst getMaster] getName]]} {
    continue
  }
  if {[clock_source [[$inst findITerm CLK] getNet]] ne $core_clock} {
    continue
  }
  set next ""
  foreach iterm [[[$inst findITerm QN] getNet] getITerms] {
    if {[[$iterm getMTerm] getName] eq "SI"} {
      set next $iterm
    }
  }
  if {$next ne ""} {
    lappend chained $inst
  }
}
# The predecessor and successor are taken from the new register's own clock leaf where the chain
# allows, because a scan path between two trees can have tens of ps of skew against a bare wire.
proc scan_successor {inst} {
  foreach iterm [tree_loads [[$inst findITerm QN] getNet]] {
    if {[[$iterm getMTerm] getName] eq "SI"} {
      return [$iterm getInst]
    }
  }
  return ""
}

proc chain_entry {inst} {
  set leaf [[$inst findITerm CLK] getNet]
  set next [scan_successor $inst]
  return [list $leaf [[$next findITerm CLK] getNet] [clock_root $leaf] {*}[location $inst]]
}
set chain_info [dict create]
foreach candidate $chained {
  dict set chain_info $candidate [chain_entry $candidate]
}

set scan_report {}
foreach inst $new_cells {
  if {[[$inst getMaster] getName] ne "SDFHx1_ASAP7_75t_L"} {
    continue
  }
  set leaf [[$inst findITerm CLK] getNet]
  set root [clock_root $leaf]
  lassign [location $inst] x y
  set best ""
  foreach rank {0 1 2} {
    set best_distance 1e18
    foreach candidate $chained {
      lassign [dict get $chain_info $candidate] candidate_leaf next_leaf candidate_root cx cy
      if {($rank == 0 && ($candidate_leaf ne $leaf || $next_leaf ne $leaf))
          || ($rank == 1 && $candidate_leaf ne $leaf)
          || ($rank == 2 && $candidate_root ne $root)} {
        continue
      }
      set distance [expr {abs($cx - $x) + abs($cy - $y)}]
      if {$distance < $best_distance} {
        set best $candidate
        set best_distance $distance
      }
    }
    if {$best ne ""} {
      break
    }
  }
  if {$best eq ""} {
    fail "no scan chain register on the clock tree of [$inst getName]"
  }
  set from [[$best findITerm QN] getNet]
  set next ""
  foreach iterm [$from getITerms] {
    if {[[$iterm getMTerm] getName] eq "SI"} {
      set next $iterm
    }
  }
  if {$next eq ""} {
    fail "[$best getName] drives its successor through a buffer"
  }
  [$inst findITerm SI] connect $from
  [$inst findITerm SE] connect [[$best findITerm SE] getNet]
  $next disconnect
  $next connect [output_net $inst]
  lappend chained $inst
  foreach changed_register [list $best $inst] {
    dict set chain_info $changed_register [chain_entry $changed_register]
  }
  lappend scan_report [format "%s after %s, rank %d, %.1f um" [$inst getName] [$best getName] $rank \
    [expr {$best_distance / double($dbu)}]]
}

# chain report in the stitch stage's form, traced from each scan_in port
set channel [open $reports_dir/scan_chains.rpt w]
puts $channel "chain  clock      length  first / last register"
set chain 0
while {[set port [$block findBTerm "scan_in\[$chain\]"]] ne "NULL"} {
  set first ""
  foreach iterm [tree_loads [$port getNet]] {
    if {[[$iterm getMTerm] getName] eq "SI"} {
      set first [$iterm getInst]
    }
  }
  if {$first eq ""} {
    fail "scan_in\[$chain\] reaches no scan input"
  }
  set length 1
  set last $first
  while {[set next [scan_successor $last]] ne ""} {
    incr length
    set last $next
  }
  set clock [[clock_source [[$first findITerm CLK] getNet]] getName]
  puts $channel [format "%-6d %-10s %6d  %s / %s" $chain $clock $length [$first getName] [$last getName]]
  incr chain
}
close $channel
if {$chain != 17} {
  fail "traced $chain scan chains, not 17"
}

set channel [open $reports_dir/eco_connections.rpt w]
puts $channel "# clock leaf of each new register"
puts $channel [join $clock_report \n]
puts $channel "\n# scan position of each new register"
puts $channel [join $scan_report \n]
close $channel

# every input of every new cell is connected
foreach inst $new_cells {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] eq "NULL"} {
      fail "[$inst getName]/[[$iterm getMTerm] getName] is not connected"
    }
  }
}

# nets to reroute: every net whose pins changed, and the nets of cells within 1 um of a new cell,
# whose access points a new cell can cover (DRT-1231 in release 1.0's ECO runs)
set after [net_pins]
set changed {}
foreach net [$block getNets] {
  set name [$net getName]
  if {[$net isSpecial] || ([dict exists $before $name] && [dict get $before $name] eq [dict get $after $name])} {
    continue
  }
  lappend changed $net
}
set pin_changes [llength $changed]
set halo [expr {round(1.0 * $dbu)}]
set boxes {}
foreach inst $new_cells {
  set box [$inst getBBox]
  lappend boxes [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
    [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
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
set changed [lsort -unique $changed]
foreach net $changed {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
global_route -end_incremental -congestion_report_file $reports_dir/congestion_eco.rpt
set summary [open $reports_dir/eco_summary.rpt w]
puts $summary "cells_added [llength $new_cells]"
puts $summary "cells_removed 0"
puts $summary "nets_with_new_pins $pin_changes"
puts $summary "nets_rerouted_planned [llength $changed]"
close $summary
puts "lane_enable: [llength $new_cells] new cells, $pin_changes nets with new pins, [llength $changed] nets to reroute"

# timing at global route
estimate_parasitics -global_routing
set summary [open $reports_dir/eco_summary.rpt a]
slack_summary $summary global_route
puts $summary "global_route slew_and_capacitance_violations [electrical_violations]"
close $summary
utl::redirectFileBegin $reports_dir/eco_grt_timing.rpt
foreach scene {ss ff} {
  report_checks -scenes $scene -path_delay max -group_path_count 5 -format full_clock_expanded -digits 1
  report_checks -scenes $scene -path_delay min -group_path_count 5 -format full_clock_expanded -digits 1
}
utl::redirectFileEnd

# detailed routing in a session of its own, first with the clock rules off, then from the guides
set grt_odb [file rootname $::env(ODB_OUT)]_grt.odb
write_db $grt_odb
set summary [open $reports_dir/eco_summary.rpt a]
puts $summary "patch_peak_memory_gb [peak_memory_gb]"
close $summary
if {[info exists ::env(ECO_STOP)] && $::env(ECO_STOP) eq "grt"} {
  puts "lane_enable: stopped after global routing"
  exit
}
foreach route {incremental full} {
  set log $reports_dir/eco_route_$route.log
  set failed [catch {
    exec env PHASE=route ECO_ROUTE=$route ECO_GRT_ODB=$grt_odb openroad -no_init -threads $::env(THREADS) \
      -exit $script |& tee $log >@ stdout
  }]
  if {!$failed} {
    exit
  }
  puts "lane_enable: the $route route failed, see [file tail $log]"
}
fail "detailed routing of the patch failed in both tries"
