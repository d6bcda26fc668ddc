# Scan stitching: 16 chains on clk_core and one on clk_reg, each ordered by location

source [file join [file dirname [info script]] setup.tcl]

read_db $::env(ODB_IN)
read_constraints $::env(SDC)
set_parasitic_estimates

set_routing_layers -signal M2-M7 -clock M4-M7
set_dont_use [get_lib_cells {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_ASAP7*}]

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_x0 [$core xMin]

set chain_clocks {}
for {set chain 0} {$chain < 16} {incr chain} {
  lappend chain_clocks clk_core
}
lappend chain_clocks clk_reg

# clock domain of a register
# Walks from a clock pin back through buffers and clock gates to the port that drives it.
proc clock_source {net} {
  for {set depth 0} {$depth < 64} {incr depth} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq ""} {
      error "clock net [$net getName] has no driver"
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} {
      set net [[$inst findITerm CLK] getNet]
    } elseif {[string match BUF* $master]} {
      set net [[$inst findITerm A] getNet]
    } else {
      error "clock of [$inst getName] ($master) is neither buffered nor gated"
    }
  }
  error "clock net [$net getName] is deeper than 64 stages"
}

# scan registers by domain
# Synchronizer registers stay out of the chains, so that no chain reaches the first stage of a
# crossing. Their scan inputs are tied low. The reset synchronizers' asynchronous-reset stages are
# not scan registers at all.
set registers [dict create clk_core {} clk_reg {}]
set excluded {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} {
    continue
  }
  set name [$inst getName]
  if {[regexp {(^|/)u_(sync|reset)_} $name]} {
    lappend excluded $inst
    continue
  }
  set source [clock_source [[$inst findITerm CLK] getNet]]
  if {![dict exists $registers $source]} {
    error "scan register $name is clocked from $source"
  }
  dict lappend registers $source $inst
}

# serpentine order
# Vertical stripes across the strip, upward in even stripes and downward in odd ones, west to east.
set stripe_width 4.32
proc serpentine {instances} {
  set keyed {}
  foreach inst $instances {
    lassign [$inst getLocation] x y
    set stripe [expr {int(($x - $::core_x0) / ($::stripe_width * $::dbu))}]
    set height [expr {$stripe % 2 ? -$y : $y}]
    lappend keyed [list $stripe $height $x $inst]
  }
  set ordered {}
  foreach entry [lsort -integer -index 0 [lsort -integer -index 1 [lsort -integer -index 2 $keyed]]] {
    lappend ordered [lindex $entry 3]
  }
  return $ordered
}

# chains
# Each domain's serpentine is cut into its chains in order, with lengths that differ by one at most.
set chains [dict create]
foreach clock {clk_core clk_reg} {
  set ordered [serpentine [dict get $registers $clock]]
  set indices [lsearch -all $chain_clocks $clock]
  set count [llength $indices]
  set total [llength $ordered]
  for {set number 0} {$number < $count} {incr number} {
    set first [expr {$number * $total / $count}]
    set last [expr {($number + 1) * $total / $count - 1}]
    dict set chains [lindex $indices $number] [lrange $ordered $first $last]
  }
}

# tie cells for the registers left out
set tie_master [$db findMaster TIELOx1_ASAP7_75t_L]
foreach inst $excluded {
  set index [lsearch $excluded $inst]
  set tie [odb::dbInst_create $block $tie_master scan_tie_$index]
  $tie setLocation {*}[$inst getLocation]
  $tie setPlacementStatus PLACED
  set net [odb::dbNet_create $block scan_low_$index]
  [$tie findITerm L] connect $net
  [$inst findITerm SE] connect $net
  [$inst findITerm SI] connect $net
}

# scan_out ports
# The RTL ties every scan_out low, and the tie cells are removed with their nets' drivers.
proc free_output_port {port} {
  set net [[$::block findBTerm $port] getNet]
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    $iterm disconnect
    if {[string match TIE* [[$inst getMaster] getName]]} {
      odb::dbInst_destroy $inst
    } else {
      error "scan port $port was driven by [$inst getName]"
    }
  }
  return $net
}

# stitching
set buffer_master [$db findMaster BUFx2_ASAP7_75t_L]
proc add_buffer {name location input output} {
  set inst [odb::dbInst_create $::block $::buffer_master $name]
  $inst setLocation {*}$location
  $inst setPlacementStatus PLACED
  [$inst findITerm A] connect $input
  [$inst findITerm Y] connect $output
}

# scan_en enters through its port buffer, whose output also reaches every clock gate.
set scan_enable ""
foreach iterm [[[$block findBTerm scan_en] getNet] getITerms] {
  set scan_enable [[[$iterm getInst] findITerm Y] getNet]
}
if {$scan_enable eq "" || $scan_enable eq "NULL"} {
  error "scan_en has no port buffer"
}
# Each chain reaches its scan_out through an AND with test_mode beside its last register, so that
# scan_out stays low in the functional mode as it was before stitching, and its long wire to the port
# stays still there. A buffer at the port's pin drives the port.
set test_mode_loads [[[$block findBTerm test_mode] getNet] getITerms]
if {[llength $test_mode_loads] != 1} {
  error "test_mode has no single port buffer"
}
set test_mode [[[[lindex $test_mode_loads 0] getInst] findITerm Y] getNet]
set gate_master [$db findMaster AND2x2_ASAP7_75t_L]
set link_count 0
dict for {index members} $chains {
  if {[llength $members] == 0} {
    error "chain $index is empty"
  }
  set in_port [$block findBTerm "scan_in\[$index\]"]
  set in_net [$in_port getNet]
  if {[llength [$in_net getITerms]] > 0} {
    error "scan_in\[$index\] is already read"
  }
  set pin_box [[lindex [$in_port getBPins] 0] getBBox]
  set previous [odb::dbNet_create $block "scan_in_$index"]
  add_buffer "scan_in_${index}_buffer" [list $core_x0 [$pin_box yMin]] $in_net $previous
  foreach inst $members {
    [$inst findITerm SI] connect $previous
    [$inst findITerm SE] connect $scan_enable
    set previous [[$inst findITerm QN] getNet]
    if {$previous eq "NULL"} {
      set previous [odb::dbNet_create $block "scan_link_[incr link_count]"]
      [$inst findITerm QN] connect $previous
    }
  }
  set out_port [$block findBTerm "scan_out\[$index\]"]
  set out_net [free_output_port "scan_out\[$index\]"]
  set gate [odb::dbInst_create $block $gate_master "scan_out_${index}_gate"]
  $gate setLocation {*}[[lindex $members end] getLocation]
  $gate setPlacementStatus PLACED
  [$gate findITerm A] connect $previous
  [$gate findITerm B] connect $test_mode
  set gated [odb::dbNet_create $block "scan_out_$index"]
  [$gate findITerm Y] connect $gated
  # The port is driven by a buffer of its own at its pin, as every other port is.
  set pin_box [[lindex [$out_port getBPins] 0] getBBox]
  add_buffer "scan_out_${index}_buffer" [list $core_x0 [$pin_box yMin]] $gated $out_net
}

# scan enable tree and port wires
# repair_design leaves nets under case analysis alone, so scan_en and test_mode are released while it
# buffers the enable to every scan register and test_mode to the scan_out gates.
estimate_parasitics -placement
unset_case_analysis [get_ports {scan_en test_mode}]
repair_design
set_case_analysis 0 [get_ports {scan_en test_mode}]
global_connect
detailed_placement
optimize_mirroring
check_placement -verbose

# chain report
set report [open $reports_dir/scan_chains.rpt w]
puts $report [format "%-6s %-9s %7s  %-s" chain clock length "first / last register"]
dict for {index members} [lsort -stride 2 -integer -index 0 $chains] {
  puts $report [format "%-6d %-9s %7d  %s / %s" $index [lindex $chain_clocks $index] [llength $members] \
    [[lindex $members 0] getName] [[lindex $members end] getName]]
}
puts $report "left out: [llength $excluded] synchronizer registers"
foreach inst $excluded {
  puts $report "  [$inst getName]"
}
close $report
puts "scan stitch: [dict size $chains] chains, [llength $excluded] synchronizer registers left out"

write_db $::env(ODB_OUT)
