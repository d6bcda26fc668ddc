# Read-back of the hand-off views against flat timing of the final database
#
# Each mode and corner is timed in sessions of its own, as the views were written: STEP=flat and
# STEP=model with MODE=func or shift and CORNER=ss or ff, then STEP=compare for the table.

proc fail {message} {
  puts "check_handoff: FAIL $message"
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
set work [need WORK]
file mkdir $work

# Differences come only from the model's output-load table and the five digits that the Liberty keeps
# (one corner, same parasitics, no derates), so a larger gap is a wrong view, not rounding. 2 ps is a
# quarter of the hold uncertainty; 1% covers the longer insertion and clock-to-output figures.
set tolerance_ps 2.0
set tolerance_share 0.01
set clock_ports {clk_core clk_reg}

# Same clocks and port delays on both sides. The views carry no derates and no input driver, so the
# flat side is timed without them as well; the figures count from the clock edge at the port, since
# the reference registers of the block's own constraints are not visible in the model. Both clocks
# get one period, so that every path, across the domains too, starts and ends on edges at 0. No
# figure compared depends on the period.
# The constraints go through read_sdc: OpenSTA's exception commands look for the file and line
# that they come from, and fail when called from a proc of a script run directly by openroad.
proc constrain {mode} {
  set period [expr {$mode eq "func" ? 1000 : 10000}]
  set lines [list \
    "create_clock -name clk_core -period $period \[get_ports clk_core\]" \
    "create_clock -name clk_reg -period $period \[get_ports clk_reg\]" \
    "set_propagated_clock \[all_clocks\]"]
  # The shift model is written with scan_en and test_mode free (see scripts/handoff_views.tcl).
  if {$mode eq "func"} {
    lappend lines "set_case_analysis 0 \[get_ports {scan_en test_mode}\]"
    # the functional SDC's bound on the reset pins, which the model's reset arcs carry
    lappend lines \
      "set_max_delay 1000 -ignore_clock_latency -from \[get_ports {rst_core_n rst_reg_n}\]" \
      "set_false_path -hold -from \[get_ports {rst_core_n rst_reg_n}\]"
  }
  lappend lines \
    "set_input_delay -clock clk_core 0 \[get_ports * -filter {direction == input && name != clk_core && name != clk_reg}\]" \
    "set_load 4 \[all_outputs\]"
  set file $::work/compare_$mode.sdc
  set channel [open $file w]
  puts $channel [join $lines \n]
  close $channel
  read_sdc $file
}

proc read_corner_libraries {corner} {
  set suffix [string toupper $corner]
  foreach vt {LVT RVT SLVT} {
    foreach library [list AO_${vt}_${suffix}_nldm_211120.lib.gz INVBUF_${vt}_${suffix}_nldm_220122.lib.gz \
                       OA_${vt}_${suffix}_nldm_211120.lib.gz SIMPLE_${vt}_${suffix}_nldm_211120.lib.gz \
                       SEQ_${vt}_${suffix}_nldm_220123.lib] {
      read_liberty [need_file $::platform_dir/lib/NLDM/asap7sc7p5t_$library]
    }
  }
}

# Port figures in ps, keyed by figure, port and clock. Setup and hold as the model's check arcs define
# them (data delay against the capture clock's insertion, plus the register's margin), the worst over
# the registers that the input reaches; path ends without a capture clock get no arc in the model
# either. Outputs give their earliest and latest arrival from each clock's registers, and apart from
# those the arrival from the inputs. The last value names the register at the far end.
proc port_figures {} {
  set figures {}
  foreach port [get_ports * -filter "direction == input"] {
    set name [get_full_name $port]
    if {$name in $::clock_ports} {
      continue
    }
    # More than one path an endpoint, because the model's pin carries the checks of both clocks and
    # those under set_max_delay share one path group.
    foreach path_end [find_timing_paths -from $port -path_delay min_max -group_path_count 1000000 -endpoint_path_count 8] {
      set clock [$path_end target_clk]
      if {$clock eq "NULL" || $clock eq ""} {
        continue
      }
      set data [$path_end data_arrival_time]
      set delay [$path_end target_clk_delay]
      set margin [$path_end margin]
      if {[$path_end min_max] eq "max"} {
        set key [list setup $name [get_name $clock]]
        set value [expr {1e12 * ($data - $delay + $margin)}]
      } else {
        set key [list hold $name [get_name $clock]]
        set value [expr {1e12 * ($delay - $data + $margin)}]
      }
      if {![dict exists $figures $key] || $value > [lindex [dict get $figures $key] 0]} {
        dict set figures $key [list $value [get_full_name [[$path_end pin] instance]]]
      }
    }
  }

  sta::worst_slack_cmd max
  foreach port [get_ports * -filter "direction == output"] {
    set name [get_full_name $port]
    set vertex [lindex [[sta::find_pin $name] vertices] 0]
    foreach {side key} {min early max late} {
      foreach rf {rise fall} {
        set paths [$vertex path_iterator $rf $side]
        while {[$paths has_next]} {
          set path [$paths next]
          set start [[$path start_path] pin]
          if {[$start is_top_level_port]} {
            set figure [list input_$key $name -]
            set far [get_full_name $start]
          } else {
            if {![regexp {^\S+ \S+ [\^v](?:min|max) (\S+) \^ } [$path tag] -> clock]} {
              fail "unexpected launch {[$path tag]} at $name"
            }
            set figure [list $key $name $clock]
            set far [get_full_name [$start instance]]
          }
          set value [expr {1e12 * [$path arrival]}]
          if {![dict exists $figures $figure]
              || ($side eq "min" ? $value < [lindex [dict get $figures $figure] 0] : $value > [lindex [dict get $figures $figure] 0])} {
            dict set figures $figure [list $value $far]
          }
        }
        $paths finish
      }
    }
  }
  return $figures
}

proc write_figures {file figures} {
  set channel [open $file w]
  dict for {key value} $figures {
    puts $channel [list {*}$key {*}$value]
  }
  close $channel
}

# flat timing of the final database
if {$step eq "flat"} {
  set corner [need CORNER]
  set mode [need MODE]
  read_corner_libraries $corner
  read_liberty [need_file $project_dir/views/sram_1w1r_64x64_$corner.lib]
  read_db [need_file [need ODB_IN]]
  read_spef [need_file [need SPEF]]
  constrain $mode
  set figures [port_figures]

  # Clock arrival at the registers, the sinks of the model's insertion, and apart from them at the SRAMs
  proc arrivals {pins clock} {
    set early {}
    set late {}
    foreach pin $pins {
      set vertex [lindex [$pin vertices] 0]
      set min_path [sta::vertex_worst_arrival_path_rf $vertex rise min]
      set max_path [sta::vertex_worst_arrival_path_rf $vertex rise max]
      if {$min_path eq "NULL" || $min_path eq "" || ![regexp {^\S+ \S+ \S+ (\S+) \^ \(clock} [$max_path tag] -> name]
          || $name ne $clock} {
        continue
      }
      lappend early [expr {1e12 * [$min_path arrival]}]
      lappend late [expr {1e12 * [$max_path arrival]}]
    }
    return [list $early $late]
  }
  set sram_pins {}
  foreach sram [get_cells -hierarchical -filter "ref_name == sram_1w1r_64x64"] {
    lappend sram_pins {*}[get_pins -of_objects $sram -filter "is_clock == 1 && direction == input"]
  }
  foreach clock {clk_core clk_reg} {
    lassign [arrivals [all_registers -clock $clock -clock_pins] $clock] early late
    if {[llength $late] == 0} {
      fail "no register reached by $clock"
    }
    set mean [expr {([tcl::mathop::+ {*}$early] + [tcl::mathop::+ {*}$late]) / (2.0 * [llength $late])}]
    dict set figures [list insertion_min - $clock] [list [tcl::mathfunc::min {*}$early] "[llength $late] registers"]
    dict set figures [list insertion_max - $clock] [list [tcl::mathfunc::max {*}$late] "[llength $late] registers"]
    dict set figures [list insertion_mean - $clock] [list $mean "[llength $late] registers"]
    lassign [arrivals $sram_pins $clock] early late
    if {[llength $late] > 0} {
      dict set figures [list sram_min - $clock] [list [tcl::mathfunc::min {*}$early] "[llength $late] SRAM pins"]
      dict set figures [list sram_max - $clock] [list [tcl::mathfunc::max {*}$late] "[llength $late] SRAM pins"]
    }
  }
  write_figures $work/flat_${mode}_$corner.txt $figures
  puts "check_handoff: flat figures in $work/flat_${mode}_$corner.txt"
  exit
}

# the views in a one-instance top
if {$step eq "model"} {
  set corner [need CORNER]
  set mode [need MODE]
  set lef [need_file [need LEF]]
  set liberty [need_file [need LIBERTY]]
  set early_liberty [need_file [need LIBERTY_EARLY]]
  read_lef [need_file $platform_dir/lef/asap7_tech_1x_201209.lef]
  read_lef $lef
  set master [[ord::get_db] findMaster koel_dbf]
  if {$master eq "NULL"} {
    fail "no MACRO koel_dbf in $lef"
  }
  if {[$master getType] ne "BLOCK"} {
    fail "koel_dbf in $lef is of class [$master getType], not BLOCK"
  }

  # LEF pins: supplies on M9, signals gathered into the buses of the top
  set buses {}
  set supplies {}
  foreach mterm [$master getMTerms] {
    set name [$mterm getName]
    set layers {}
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        lappend layers [[$box getTechLayer] getName]
      }
    }
    if {[$mterm getSigType] in {POWER GROUND}} {
      if {[lsort -unique $layers] ne "M9"} {
        fail "supply pin $name is on [lsort -unique $layers], not M9"
      }
      lappend supplies $name
      continue
    }
    if {[llength $layers] == 0} {
      fail "pin $name has no shape in $lef"
    }
    set direction [string tolower [$mterm getIoType]]
    if {[regexp {^(\w+)\[(\d+)\]$} $name -> base bit]} {
      dict lappend buses $base $bit
      dict set directions $base $direction
    } else {
      dict set buses $name {}
      dict set directions $name $direction
    }
  }
  if {[lsort $supplies] ne {VDD VSS}} {
    fail "supply pins in $lef are {$supplies}, not VDD and VSS"
  }
  set obstructed {}
  foreach box [$master getObstructions] {
    lappend obstructed [[$box getTechLayer] getName]
  }
  foreach layer {M1 M2 M3 M4 M5 M6 M7} {
    if {$layer ni $obstructed} {
      fail "no obstruction on $layer in $lef"
    }
  }

  set declarations {}
  set connections {}
  dict for {name bits} $buses {
    set range [expr {[llength $bits] ? "\[[tcl::mathfunc::max {*}$bits]:[tcl::mathfunc::min {*}$bits]\] " : ""}]
    lappend declarations "  [dict get $directions $name] $range$name;"
    lappend connections "    .$name\($name\)"
  }
  set top $work/koel_dbf_top_${mode}_$corner.v
  set channel [open $top w]
  puts $channel "module koel_dbf_top ([join [dict keys $buses] {, }]);"
  puts $channel [join $declarations \n]
  puts $channel "  koel_dbf u_koel_dbf (\n[join $connections ,\n]\n  );"
  puts $channel "endmodule"
  close $channel

  read_liberty -max $liberty
  read_liberty -min $early_liberty
  read_verilog $top
  if {[catch {link_design koel_dbf_top} message]} {
    fail "cannot link the top on $liberty: $message"
  }
  constrain $mode
  set figures [port_figures]

  # clock insertion as the model states it
  set text [read [set channel [open $liberty]]][close $channel]
  foreach clock {clk_core clk_reg} {
    if {![regexp "pin\\(\"$clock\"\\) \{(.*?)\n    \}" $text -> body]} {
      fail "no pin $clock in $liberty"
    }
    foreach side {min max} {
      set pattern "timing_sense : positive_unate;\\s*timing_type : ${side}_clock_tree_path;\\s*cell_rise\\(scalar\\) \{\\s*values\\(\"(\[-0-9.eE+\]+)\"\\)"
      if {![regexp $pattern $body -> value]} {
        fail "no ${side}_clock_tree_path rise figure for $clock in $liberty"
      }
      dict set figures [list insertion_$side - $clock] [list $value ""]
    }
  }
  write_figures $work/model_${mode}_$corner.txt $figures
  puts "check_handoff: model figures in $work/model_${mode}_$corner.txt"
  exit
}

# comparison
if {$step ne "compare"} {
  fail "STEP must be flat, model or compare, not $step"
}
proc read_figures {file} {
  set figures {}
  set channel [open [need_file $file]]
  foreach line [split [read $channel] \n] {
    if {[string trim $line] eq ""} {
      continue
    }
    if {[catch {lassign $line figure port clock value far}] || [llength $line] != 5
        || ![string is double -strict $value]} {
      fail "cannot parse \"$line\" in $file"
    }
    dict set figures [list $figure $port $clock] [list $value $far]
  }
  close $channel
  return $figures
}

set labels {
  setup        {input setup}
  hold         {input hold}
  early        {early clock to output}
  late         {late clock to output}
  input_early  {early input to output}
  input_late   {late input to output}
  insertion_min  {insertion, earliest register}
  insertion_max  {insertion, latest register}
  insertion_mean {mean register arrival}
  sram_min     {at the SRAMs, earliest}
  sram_max     {at the SRAMs, latest}
}
set order [dict keys $labels]

proc allowed {value} {
  expr {max($::tolerance_ps, $::tolerance_share * abs($value))}
}

# Every figure port by port; the summary keeps the largest difference of each figure and port group.
set summary {}
set details {}
set failures 0
foreach set [need SETS] {
  lassign [split $set _] mode corner
  set flat [read_figures $work/flat_$set.txt]
  set model [read_figures $work/model_$set.txt]
  foreach key [lsort -unique [concat [dict keys $flat] [dict keys $model]]] {
    lassign $key figure port clock
    if {![dict exists $labels $figure]} {
      fail "unknown figure $figure in the $set figures"
    }
    set group [expr {$port eq "-" ? $clock : [regsub {\[\d+\]$} $port {}]}]
    set label "[dict get $labels $figure]"
    set flat_text -
    set model_text -
    set difference ""
    set note ""
    if {[dict exists $flat $key]} {
      lassign [dict get $flat $key] flat_value far
      set flat_text [format %.1f $flat_value]
      set note $far
    }
    if {[dict exists $model $key]} {
      set model_text [format %.1f [lindex [dict get $model $key] 0]]
    }
    if {$figure in {sram_min sram_max}} {
      # The model has no SRAM pins; these rest on the SRAM views, which are estimates.
      set result info
    } elseif {$figure eq "insertion_mean"} {
      # The model states only the earliest and latest register; the mean must lie between them.
      foreach side {min max} {
        set name [list insertion_$side - $clock]
        if {![dict exists $model $name]} {
          fail "no insertion_$side figure of $clock in the $set model"
        }
        set bound($side) [lindex [dict get $model $name] 0]
      }
      set middle [expr {($bound(min) + $bound(max)) / 2.0}]
      set result [expr {$flat_value >= $bound(min) && $flat_value <= $bound(max) ? "pass" : "FAIL"}]
      set model_text [format %.1f $middle]
      set difference [expr {$middle - $flat_value}]
      set note "model midpoint of [format %.1f $bound(min)] to [format %.1f $bound(max)]"
    } elseif {$figure eq "input_early" && [dict exists $flat $key]} {
      # write_timing_model gives an input-to-output arc the latest delay only.
      set result info
      set note "the model holds the latest delay only"
    } elseif {![dict exists $model $key]} {
      set result FAIL
      set note "no arc in the model"
    } elseif {![dict exists $flat $key]} {
      set result FAIL
      set note "the model has an arc that flat timing has no path for"
    } else {
      set difference [expr {[lindex [dict get $model $key] 0] - $flat_value}]
      set result [expr {abs($difference) <= [allowed $flat_value] ? "pass" : "FAIL"}]
    }
    set difference_text [expr {$difference eq "" ? "-" : [format %+.1f $difference]}]
    lappend details [format "%-6s %-6s %-28s %-16s %-9s %9s %9s %8s  %-6s %s" $mode $corner $label $port $clock \
      $flat_text $model_text $difference_text $result $note]
    if {$result eq "FAIL"} {
      incr failures
      set reason [expr {$difference eq "" ? $note : "beyond the tolerance"}]
      puts "check_handoff: FAIL $mode $corner $label of $port ($clock): flat $flat_text ps, model $model_text ps, $reason"
    }

    set row [list $mode $corner $figure $group $clock]
    if {![dict exists $summary $row]} {
      dict set summary $row [dict create ports 0 worst "" port "" flat "" model "" result $result]
    }
    set entry [dict get $summary $row]
    dict incr entry ports
    if {$difference ne "" && ([dict get $entry worst] eq "" || abs($difference) > abs([dict get $entry worst]))} {
      dict set entry worst $difference
      dict set entry port $port
      dict set entry flat $flat_text
      dict set entry model $model_text
    }
    if {$result eq "FAIL" || ([dict get $entry result] eq "info" && $result eq "pass")} {
      dict set entry result $result
    }
    if {[dict get $entry port] eq "" && $result eq "info"} {
      dict set entry flat $flat_text
      dict set entry port $port
    }
    dict set summary $row $entry
  }
}

set lines {}
lappend lines [format "Tolerance %.1f ps or %.0f%% of the flat figure, whichever is larger, for every port and clock." \
  $tolerance_ps [expr {100 * $tolerance_share}]]
lappend lines "Each row gives the largest difference over the ports of a group; every port is in the list beside it."
lappend lines "Rows marked info are not in the model (SRAM clock pins, early input-to-output delay)."
lappend lines ""
lappend lines [format "%-6s %-6s %-28s %-10s %-9s %5s %9s %9s %8s  %-6s %s" mode corner figure ports clock count \
  flat_ps model_ps diff_ps result "worst port"]
foreach set [need SETS] {
  lassign [split $set _] mode corner
  foreach figure $order {
    dict for {row entry} $summary {
      lassign $row row_mode row_corner row_figure group clock
      if {$row_mode ne $mode || $row_corner ne $corner || $row_figure ne $figure} {
        continue
      }
      set worst [dict get $entry worst]
      lappend lines [format "%-6s %-6s %-28s %-10s %-9s %5d %9s %9s %8s  %-6s %s" $mode $corner [dict get $labels $figure] \
        $group $clock [dict get $entry ports] [dict get $entry flat] [dict get $entry model] \
        [expr {$worst eq "" ? "-" : [format %+.1f $worst]}] [dict get $entry result] [dict get $entry port]]
    }
  }
}

set report [need REPORT]
set channel [open $report w]
puts $channel [join $lines \n]
close $channel
set channel [open [file rootname $report]_ports.rpt w]
puts $channel [format "%-6s %-6s %-28s %-16s %-9s %9s %9s %8s  %-6s %s" mode corner figure port clock flat_ps model_ps diff_ps result note]
puts $channel [join $details \n]
close $channel
puts [join $lines \n]
if {$failures > 0} {
  fail "$failures figures beyond the tolerance or without their arc, see $report"
}
puts "check_handoff: PASS every port figure within the tolerance in [need SETS]"
