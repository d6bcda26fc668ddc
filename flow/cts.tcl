# Clock trees: clk_core and clk_reg, macro clock pins on the register trees, then timing repair

source [file join [file dirname [info script]] setup.tcl]

# OpenSTA holds one set of constraints a session, so the stage runs in three: the trees with the
# functional repair, hold repair in the shift mode, and the functional reports.
set phase [expr {[info exists ::env(CTS_PHASE)] ? $::env(CTS_PHASE) : "tree"}]
set script [file normalize [info script]]
proc run_phase {phase} {
  exec env CTS_PHASE=$phase ODB_IN=$::env(ODB_OUT) openroad -no_init -threads $::env(THREADS) -exit \
    $::script >@ stdout 2>@ stderr
}

read_db $::env(ODB_IN)
set_parasitic_estimates

set_routing_layers -signal M2-M7 -clock M4-M7
set_dont_use [get_lib_cells {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_ASAP7*}]

proc slack_summary {file mode} {
  foreach scene {ss ff} {
    set corner [sta::find_scene $scene]
    puts $file [format "%s %s setup_wns_ps %.1f setup_tns_ps %.1f hold_worst_ps %.1f" $mode $scene \
      [sta::time_sta_ui [sta::worst_slack_scene $corner max]] \
      [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $corner max]] \
      [sta::time_sta_ui [sta::worst_slack_scene $corner min]]]
  }
}

# shift mode
# Hold only. OpenSTA passes no clock through a clock gate whose SE is held at 1, so the gated
# registers are untimed here. Their shift paths were repaired in the tree phase, with scan_en free.
if {$phase eq "shift"} {
  set ::clock_tree_built 1
  read_constraints $::env(SHIFT_SDC)
  estimate_parasitics -placement
  set summary [open $reports_dir/cts_summary.rpt a]
  slack_summary $summary shift_before
  repair_timing -hold -hold_margin 10
  detailed_placement
  check_placement -verbose
  estimate_parasitics -placement
  slack_summary $summary shift
  close $summary
  utl::redirectFileBegin $reports_dir/cts_shift_timing.rpt
  foreach scene {ss ff} {
    report_checks -scenes $scene -path_delay min -group_path_count 5 -format full_clock_expanded \
      -fields {slew cap fanout} -digits 1
  }
  utl::redirectFileEnd
  write_db $::env(ODB_OUT)
  run_phase check
  exit
}

# functional reports
if {$phase eq "check"} {
  set ::clock_tree_built 1
  read_constraints $::env(SDC)
  estimate_parasitics -placement
  utl::redirectFileBegin $reports_dir/cts_timing.rpt
  foreach scene {ss ff} {
    report_checks -scenes $scene -path_delay max -group_path_count 5 -format full_clock_expanded \
      -fields {slew cap fanout} -digits 1
    report_checks -scenes $scene -path_delay min -group_path_count 5 -format full_clock_expanded \
      -fields {slew cap fanout} -digits 1
  }
  report_check_types -max_slew -max_capacitance -max_fanout -violators
  utl::redirectFileEnd
  set summary [open $reports_dir/cts_summary.rpt a]
  slack_summary $summary func
  close $summary
  exit
}

read_constraints $::env(SDC)

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set clock_ports {clk_core clk_reg}

# macro clock pins
# The tree builder would give the SRAMs a macro tree of their own, clocked well ahead of the
# registers. Their clock pins are taken off and joined to the register trees once those are built.
set macro_pins [dict create]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach pin {clk0 clk1} {
    set iterm [$inst findITerm $pin]
    set net [$iterm getNet]
    if {$net eq "NULL" || [llength [$net getBTerms]] != 1} {
      error "[$inst getName]/$pin is not on a clock port"
    }
    dict lappend macro_pins [[lindex [$net getBTerms] 0] getName] $iterm
    $iterm disconnect
  }
}

# SRAM write clocks
# The eight clk0 pins span the strip's north edge, far from the register side. They get a branch of
# their own, a buffer beside the clk_reg port whose net the tree builder then buffers separately.
set tree_buffers {BUFx12_ASAP7_75t_SL BUFx8_ASAP7_75t_SL}
set reg_port [$block findBTerm clk_reg]
set pin_box [[lindex [$reg_port getBPins] 0] getBBox]
set sram_clock [odb::dbNet_create $block clk_reg_sram]
set sram_driver [odb::dbInst_create $block [$db findMaster [lindex $tree_buffers 0]] clkbuf_sram_clk_reg]
$sram_driver setLocation [[$block getCoreArea] xMin] [$pin_box yMin]
$sram_driver setPlacementStatus PLACED
[$sram_driver findITerm A] connect [$reg_port getNet]
[$sram_driver findITerm Y] connect $sram_clock
foreach iterm [dict get $macro_pins clk_reg] {
  $iterm connect $sram_clock
}

# trees
clock_tree_synthesis -root_buf [lindex $tree_buffers 0] -buf_list $tree_buffers -sink_clustering_enable

# The builder's latency balancing strings delay buffers ahead of the clock gates, and on this
# block it overshot by up to 90 ps. They are removed, and the branches are balanced below from
# measured arrivals instead.
proc remove_buffer {inst} {
  set input [[$inst findITerm A] getNet]
  set output [[$inst findITerm Y] getNet]
  foreach iterm [$output getITerms] {
    if {[$iterm getInst] ne $inst} {
      $iterm disconnect
      $iterm connect $input
    }
  }
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $output
}
set removed 0
foreach inst [$block getInsts] {
  if {[string match *delaybuf_* [$inst getName]]} {
    remove_buffer $inst
    incr removed
  }
}
puts "cts: removed $removed delay buffers of the tree builder"

# clock paths
# The instances from a register's clock pin back to the port, nearest first.
proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  error "clock net [$net getName] has no driver"
}
proc clock_path {iterm} {
  set path {}
  set net [$iterm getNet]
  while {[llength [$net getBTerms]] == 0} {
    set inst [driver_of $net]
    lappend path $inst
    if {[llength $path] > 64} {
      error "clock path of [[$iterm getInst] getName] does not end at a port"
    }
    set input [expr {[string match ICG* [[$inst getMaster] getName]] ? "CLK" : "A"}]
    set net [[$inst findITerm $input] getNet]
  }
  return [list [[lindex [$net getBTerms] 0] getName] $path]
}
proc is_gated {path} {
  foreach inst $path {
    if {[string match ICG* [[$inst getMaster] getName]]} {
      return 1
    }
  }
  return 0
}
proc distance {inst iterm} {
  lassign [$inst getLocation] x y
  set box [$iterm getBBox]
  return [expr {abs($x - [$box xCenter]) + abs($y - [$box yCenter])}]
}

# far registers
# The tree builder can give one leaf buffer registers far apart. A clk_reg leaf spanned 150 um and gave
# 148 ps of clock slew at TT (run r09). Registers over 40 um from their leaf buffer get a leaf of their
# own, fed from the nearest buffer of the same tree and behind the same clock gate, with a repeater
# halfway when that buffer is over 60 um away.
proc tree_context {inst} {
  set gate none
  set net [[$inst findITerm A] getNet]
  while {[llength [$net getBTerms]] == 0} {
    set driver [driver_of $net]
    set master [[$driver getMaster] getName]
    if {[string match ICG* $master]} {
      if {$gate eq "none"} {
        set gate [$driver getName]
      }
      set net [[$driver findITerm CLK] getNet]
    } else {
      set net [[$driver findITerm A] getNet]
    }
  }
  return [list [[lindex [$net getBTerms] 0] getName] $gate]
}
proc place_buffer {name location input output} {
  set inst [odb::dbInst_create $::block [$::db findMaster BUFx8_ASAP7_75t_SL] $name]
  $inst setLocation {*}[lmap value $location {expr {round($value)}}]
  $inst setPlacementStatus PLACED
  [$inst findITerm A] connect $input
  [$inst findITerm Y] connect $output
}
set tree {}
foreach inst [$block getInsts] {
  if {[string match clkbuf_* [$inst getName]] && [string match BUF* [[$inst getMaster] getName]]} {
    lappend tree [list $inst [tree_context $inst]]
  }
}
set far_limit [expr {40 * $dbu}]
set group_limit [expr {30 * $dbu}]
set repeat_limit [expr {60 * $dbu}]
set far_count 0
set far_leaves 0
foreach entry $tree {
  lassign $entry leaf context
  lassign [$leaf getLocation] leaf_x leaf_y
  set far {}
  foreach iterm [[[$leaf findITerm Y] getNet] getITerms] {
    set inst [$iterm getInst]
    if {[regexp {^(SDFH|DFF)} [[$inst getMaster] getName]]
        && abs([[$iterm getBBox] xCenter] - $leaf_x) + abs([[$iterm getBBox] yCenter] - $leaf_y) > $far_limit} {
      lappend far [list [[$iterm getBBox] xCenter] [[$iterm getBBox] yCenter] $iterm]
    }
  }
  while {[llength $far] > 0} {
    set far [lsort -integer -index 0 $far]
    lassign [lindex $far 0] first_x first_y
    set group {}
    set rest {}
    foreach sink $far {
      lassign $sink x y
      if {abs($x - $first_x) + abs($y - $first_y) <= $group_limit} {
        lappend group $sink
      } else {
        lappend rest $sink
      }
    }
    set far $rest
    set centre_x [expr {[tcl::mathop::+ {*}[lmap sink $group {lindex $sink 0}]] / [llength $group]}]
    set centre_y [expr {[tcl::mathop::+ {*}[lmap sink $group {lindex $sink 1}]] / [llength $group]}]
    set source ""
    foreach candidate $tree {
      lassign $candidate inst candidate_context
      if {$candidate_context ne $context} {
        continue
      }
      lassign [$inst getLocation] x y
      set reach [expr {abs($x - $centre_x) + abs($y - $centre_y)}]
      if {$source eq "" || $reach < $best} {
        set source $inst
        set best $reach
      }
    }
    set input [[$source findITerm Y] getNet]
    if {$best > $repeat_limit} {
      lassign [$source getLocation] x y
      set middle [odb::dbNet_create $block clkfar_net_${far_leaves}_repeat]
      place_buffer clkfar_${far_leaves}_repeat [list [expr {($x + $centre_x) / 2.0}] [expr {($y + $centre_y) / 2.0}]] \
        $input $middle
      set input $middle
    }
    set output [odb::dbNet_create $block clkfar_net_$far_leaves]
    foreach sink $group {
      set iterm [lindex $sink 2]
      $iterm disconnect
      $iterm connect $output
    }
    place_buffer clkfar_$far_leaves [list $centre_x $centre_y] $input $output
    incr far_leaves
    incr far_count [llength $group]
  }
}
puts "cts: $far_count far registers moved to $far_leaves leaves of their own"

# registers by clock, with their leaf buffers and branches
# A branch is the nearest clock gate on the way to the port, or the top buffer of an ungated path.
set registers [dict create]
foreach inst [$block getInsts] {
  set clock_pin [$inst findITerm CLK]
  if {![regexp {^(SDFH|DFF)} [[$inst getMaster] getName]] || [$clock_pin getNet] eq "NULL"} {
    continue
  }
  lassign [clock_path $clock_pin] port path
  set branch [lindex $path end]
  foreach driver $path {
    if {[string match ICG* [[$driver getMaster] getName]]} {
      set branch $driver
      break
    }
  }
  dict lappend registers $port [list $inst [lindex $path 0] $branch [is_gated $path]]
}

# SRAM read clocks: each clk1 joins the nearest ungated leaf net of the clk_core tree.
set leaves {}
foreach entry [dict get $registers clk_core] {
  lassign $entry inst leaf branch gated
  if {!$gated && $leaf ni $leaves} {
    lappend leaves $leaf
  }
}
foreach iterm [dict get $macro_pins clk_core] {
  set nearest ""
  foreach leaf $leaves {
    if {$nearest eq "" || [distance $leaf $iterm] < [distance $nearest $iterm]} {
      set nearest $leaf
    }
  }
  $iterm connect [[$nearest findITerm Y] getNet]
}


# branch balancing
# Every branch (a clock gate, or the top of the ungated tree) is padded at its input to the latest
# branch's mean arrival at the slow corner, and then every leaf buffer that is still early. The
# pads are SLVT buffers, whose slow-to-fast delay ratio is close to the tree's.
set pad_cells {BUFx2_ASAP7_75t_SL 19.0 BUFx4f_ASAP7_75t_SL 14.0}
set pad_tolerance 6.0
set pad_count 0
proc clock_arrival {inst} {
  return [get_property [get_pins [$inst getName]/CLK] arrival_max_rise]
}
proc input_pin {inst} {
  set pin [expr {[string match ICG* [[$inst getMaster] getName]] ? "CLK" : "A"}]
  return [get_pins [$inst getName]/$pin]
}
proc pad {inst delay} {
  lassign $::pad_cells long long_delay short short_delay
  set best {0 0}
  set best_error $delay
  for {set longs 0} {$longs * $long_delay < $delay + $long_delay} {incr longs} {
    for {set shorts 0} {$shorts < 3} {incr shorts} {
      set error [expr {abs($delay - $longs * $long_delay - $shorts * $short_delay)}]
      if {$error < $best_error - 1.0} {
        set best [list $longs $shorts]
        set best_error $error
      }
    }
  }
  lassign [$inst getLocation] x y
  set location [list [expr {double($x) / $::dbu}] [expr {double($y) / $::dbu}]]
  set cells [concat [lrepeat [lindex $best 0] $long] [lrepeat [lindex $best 1] $short]]
  # The nets are named apart from the buffers: with equal names, read_spef took a net's nodes in
  # coupling entries for pins of the buffer and dropped those capacitances.
  foreach cell $cells {
    insert_buffer -load_pins [input_pin $inst] -buffer_cell $cell -location $location \
      -buffer_name clkpad_$::pad_count -net_name clkpad_net_$::pad_count
    incr ::pad_count
  }
}
proc mean_arrivals {entries key} {
  set times [dict create]
  foreach entry $entries {
    dict lappend times [lindex $entry $key] [clock_arrival [lindex $entry 0]]
  }
  return [dict map {group values} $times { expr {[tcl::mathop::+ {*}$values] / [llength $values]} }]
}
proc balance {clock target} {
  set entries [dict get $::registers $clock]
  dict for {branch arrival} [mean_arrivals $entries 2] {
    if {$target - $arrival > $::pad_tolerance} {
      pad $branch [expr {$target - $arrival}]
    }
  }
  estimate_parasitics -placement
  dict for {leaf arrival} [mean_arrivals $entries 1] {
    if {$target - $arrival > $::pad_tolerance} {
      pad $leaf [expr {$target - $arrival}]
    }
  }
  estimate_parasitics -placement
}

estimate_parasitics -placement
set ::clock_tree_built 1
read_constraints $::env(SDC)
# Both clocks get one target, so that the paths between them that the shift mode times (the reset
# bypass) see equal latency.
set target 0.0
foreach clock $clock_ports {
  set target [tcl::mathfunc::max $target {*}[dict values [mean_arrivals [dict get $registers $clock] 2]]]
}
foreach clock $clock_ports {
  balance $clock $target
}
puts [format "cts: both clocks balanced to %.1f ps at the slow corner" $target]
puts "cts: $pad_count pad buffers"
detailed_placement

# macro and clock reports before repair
estimate_parasitics -placement
utl::redirectFileBegin $reports_dir/cts_clock.rpt
foreach scene {ss ff} {
  report_clock_latency -scenes $scene
  report_clock_skew -scenes $scene
}
utl::redirectFileEnd

# timing repair
# scan_en is released, so that the shift paths from QN to SI get hold repair with the functional
# ones. The enable itself is held constant in every mode, so its own paths are left untimed.
unset_case_analysis [get_ports scan_en]
set_false_path -from [get_ports scan_en]
repair_timing -setup -setup_margin 10
repair_timing -hold -hold_margin 10
detailed_placement
optimize_mirroring
check_placement -verbose
set_case_analysis 0 [get_ports scan_en]

# clock summary
estimate_parasitics -placement
set summary [open $reports_dir/cts_summary.rpt w]
foreach clock $clock_ports {
  set times {}
  foreach entry [dict get $registers $clock] {
    lappend times [clock_arrival [lindex $entry 0]]
  }
  puts $summary [format "%s registers %d arrival_ss_ps min %.1f mean %.1f max %.1f" $clock [llength $times] \
    [tcl::mathfunc::min {*}$times] [expr {[tcl::mathop::+ {*}$times] / [llength $times]}] \
    [tcl::mathfunc::max {*}$times]]
}
puts $summary "pad_buffers $pad_count"
slack_summary $summary tree
close $summary

write_db $::env(ODB_OUT)
run_phase shift
