# Stand-alone SDC of one mode and corner, and the port slacks that it must keep
#
# STEP=write reads the project's SDC after the parasitics, as sign-off does, writes the SDC with the
# reference registers that at_mean_arrival picked, and the port slacks. STEP=read times the database
# with the written SDC alone, and STEP=compare sets the two lists of slacks side by side.

proc fail {message} {
  puts "handoff_sdc: FAIL $message"
  exit 1
}

proc need {name} {
  if {![info exists ::env($name)]} {
    fail "$name is not set"
  }
  return $::env($name)
}

proc need_file {file} {
  if {![file exists $file]} {
    fail "missing $file"
  }
  return $file
}

set project_dir [file normalize [file join [file dirname [info script]] ..]]
set platform_dir $::env(FLOW_HOME)/platforms/asap7
set step [need STEP]
set clock_ports {clk_core clk_reg}

# slack comparison
if {$step eq "compare"} {
  proc read_slacks {file} {
    set slacks {}
    set channel [open [need_file $file]]
    foreach line [split [read $channel] \n] {
      if {[string trim $line] eq ""} {
        continue
      }
      if {[catch {lassign $line port side slack ends}] || [llength $line] != 4
          || !([string is double -strict $slack] || $slack eq "none") || ![string is integer -strict $ends]} {
        fail "cannot parse \"$line\" in $file"
      }
      dict set slacks [list $port $side] [list $slack $ends]
    }
    close $channel
    if {[dict size $slacks] == 0} {
      fail "no slacks in $file"
    }
    return $slacks
  }

  set lines {}
  lappend lines [format "%-6s %-6s %-6s %6s %13s %13s %9s  %s" mode corner check ports project_ps standalone_ps diff_ps result]
  set failures 0
  foreach pair [need PAIRS] {
    lassign [split $pair :] mode corner project standalone
    set reference [read_slacks $project]
    set own [read_slacks $standalone]
    if {[lsort [dict keys $reference]] ne [lsort [dict keys $own]]} {
      fail "$standalone does not list the ports and checks of $project"
    }
    foreach side {setup hold} {
      set count 0
      set worst ""
      set largest 0.0
      set result pass
      dict for {key value} $reference {
        lassign $key port check
        if {$check ne $side} {
          continue
        }
        lassign $value slack ends
        lassign [dict get $own $key] own_slack own_ends
        if {$slack eq "none" || $own_slack eq "none"} {
          if {$slack ne $own_slack || $ends != $own_ends} {
            puts "handoff_sdc: FAIL $mode $corner $side of $port: $slack with the project's SDC, $own_slack alone"
            set result FAIL
          }
          continue
        }
        incr count
        set difference [expr {$own_slack - $slack}]
        if {$ends != $own_ends || abs($difference) > 0.01} {
          puts [format "handoff_sdc: FAIL %s %s %s slack of %s: %.3f ps with the project's SDC, %.3f ps alone (%d and %d paths)" \
            $mode $corner $side $port $slack $own_slack $ends $own_ends]
          set result FAIL
        }
        if {$worst eq "" || $slack < $worst} {
          set worst $slack
          set worst_own $own_slack
        }
        set largest [expr {max($largest, abs($difference))}]
      }
      if {$count == 0} {
        fail "no $side slack at $mode $corner"
      }
      lappend lines [format "%-6s %-6s %-6s %6d %13.3f %13.3f %9.3f  %s" $mode $corner $side $count $worst $worst_own $largest $result]
      if {$result eq "FAIL"} {
        incr failures
      }
    }
  }
  set report [need REPORT]
  set channel [open $report w]
  puts $channel "Worst port slack with each SDC, and the largest difference over every port"
  puts $channel ""
  puts $channel [join $lines \n]
  close $channel
  puts [join $lines \n]
  if {$failures > 0} {
    fail "port slacks differ between the project's SDC and the stand-alone SDC, see $report"
  }
  puts "handoff_sdc: PASS every port slack the same with the stand-alone SDCs"
  exit
}

if {$step ni {write read}} {
  fail "STEP must be write, read or compare, not $step"
}
set corner [need CORNER]
set mode [need MODE]
set_thread_count [expr {[info exists ::env(THREADS)] ? $::env(THREADS) : 2}]

# libraries, design and parasitics, the parasitics ahead of the SDC
set suffix [string toupper $corner]
foreach vt {LVT RVT SLVT} {
  foreach library [list AO_${vt}_${suffix}_nldm_211120.lib.gz INVBUF_${vt}_${suffix}_nldm_220122.lib.gz \
                     OA_${vt}_${suffix}_nldm_211120.lib.gz SIMPLE_${vt}_${suffix}_nldm_211120.lib.gz \
                     SEQ_${vt}_${suffix}_nldm_220123.lib] {
    read_liberty [need_file $platform_dir/lib/NLDM/asap7sc7p5t_$library]
  }
}
read_liberty [need_file $project_dir/views/sram_1w1r_64x64_$corner.lib]
set odb [need_file [need ODB_IN]]
set spef [need_file [need SPEF]]
read_db $odb
read_spef $spef

set sdc [need_file [need SDC]]
set ::clock_tree_built 1
if {[catch {read_sdc $sdc} message]} {
  fail "cannot read $sdc: $message"
}

# stand-alone SDC
# at_mean_arrival keeps each pick in ::clock_arrival::chosen, keyed by clock and pin name.
if {$step eq "write"} {
  set picks {}
  foreach key [array names ::clock_arrival::chosen] {
    set clock [lindex [split $key ,] 0]
    set register $::clock_arrival::chosen($key)
    if {[dict exists $picks $clock] && [dict get $picks $clock] ne $register} {
      fail "at_mean_arrival picked two registers for $clock"
    }
    dict set picks $clock $register
  }

  sta::worst_slack_cmd max
  set output [need SDC_OUT]
  set channel [open $sdc]
  set source_lines [split [string trimright [read $channel]] \n]
  close $channel
  set lines {}
  lappend lines "# Generated by scripts/handoff_sdc.tcl from $sdc, with the reference registers that"
  lappend lines "# at_mean_arrival picked on [file tail $odb] and [file tail $spef] at [string toupper $corner]; do not edit."
  lappend lines "# For the chip's flat timing of koel_dbf.v and koel_dbf.spef at this corner."
  set sourced 0
  set used {}
  foreach line $source_lines {
    if {$line eq "source /opt/signoff/sdc.tcl"} {
      # The kit's first at_mean_arrival propagates every clock once the tree is built, as sign-off
      # declares it, so the port budgets count from propagated arrivals. Here it is said outright.
      lappend lines "set_propagated_clock \[all_clocks\]"
      incr sourced
      continue
    }
    if {[regexp {^set (\w+) \[at_mean_arrival (\w+)\]$} $line -> variable clock]} {
      if {![dict exists $picks $clock]} {
        fail "no pick of at_mean_arrival for $clock"
      }
      set register [dict get $picks $clock]
      set pin [get_full_name $register]
      set early [sta::vertex_worst_arrival_path_rf [lindex [$register vertices] 0] rise min]
      set late [sta::vertex_worst_arrival_path_rf [lindex [$register vertices] 0] rise max]
      set arrival [expr {1e12 * ([$early arrival] + [$late arrival]) / 2}]
      lappend lines "# The $clock budgets count from this register, the one whose clock arrives nearest the mean"
      lappend lines [format "# of every register on %s (%.1f ps here, midway between early and late)." $clock $arrival]
      lappend lines "set $variable \[list -clock $clock -reference_pin \[get_pins {$pin}\]\]"
      dict set used $clock $pin
      continue
    }
    if {[regexp {at_mean_arrival|mean_clock_arrival|/opt/signoff} $line]} {
      fail "$sdc needs the sign-off kit on the line \"$line\""
    }
    lappend lines $line
  }
  if {$sourced != 1 || [dict size $used] != [dict size $picks]} {
    fail "$sdc does not source the sign-off kit once and use each pick of at_mean_arrival"
  }
  set channel [open $output w]
  puts $channel [join $lines \n]
  close $channel
  set channel [open [need PICKS_OUT] w]
  dict for {clock register} $picks {
    puts $channel [list $mode $corner $clock [get_full_name $register]]
  }
  close $channel
  puts "handoff_sdc: wrote $output"
} elseif {[info commands ::at_mean_arrival] ne ""} {
  fail "$sdc loads the sign-off kit"
}

# port slacks
# The worst setup and hold slack of the paths from each input and to each output.
set channel [open [need SLACKS_OUT] w]
foreach port [lsort -dictionary [lmap port [get_ports *] {get_full_name $port}]] {
  if {$port in $clock_ports} {
    continue
  }
  set direction [get_property [get_ports $port] direction]
  set option [expr {$direction eq "input" ? "-from" : "-to"}]
  set worst [dict create max none min none]
  set ends [dict create max 0 min 0]
  foreach path_end [find_timing_paths $option [get_ports $port] -path_delay min_max \
                      -group_path_count 1000000 -endpoint_path_count 1] {
    set side [$path_end min_max]
    set slack [expr {1e12 * [$path_end slack]}]
    dict incr ends $side
    if {[dict get $worst $side] eq "none" || $slack < [dict get $worst $side]} {
      dict set worst $side $slack
    }
  }
  foreach {side check} {max setup min hold} {
    set slack [dict get $worst $side]
    puts $channel [list $port $check [expr {$slack eq "none" ? "none" : [format %.4f $slack]}] [dict get $ends $side]]
  }
}
close $channel
puts "handoff_sdc: port slacks in $::env(SLACKS_OUT)"
