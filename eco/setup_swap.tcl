# Hold and setup repair of the routed patch by threshold-voltage swap in place
#
# A cell's RVT and SLVT twins have the same outline and pins, so a swap touches no wire and the route's
# extraction stays valid. The session runs no extraction of its own, which would drop the router's
# patches from the database it writes. Hold comes first, by RVT twins, as in release 1.0's ECO stage.
# Then a cell on a path under the setup margin takes its SLVT twin where the hold slack through each of
# its pins keeps the hold margin at FF.

source [file join [file dirname [info script]] .. flow setup.tcl]

read_db $::env(ODB_IN)
foreach scene {ss ff} {
  read_spef -corner $scene $::env(SPEF)
}
set ::clock_tree_built 1
read_constraints $::env(SDC)

set setup_margin 0.0
set hold_margin 10.0

proc slvt_twin {inst} {
  set name [[$inst getMaster] getName]
  if {![regexp {^(.+)_ASAP7_75t_(L|R)$} $name -> base] || [regexp {^(ICG|SDF|DFF)} $base]} {
    return NULL
  }
  return [[ord::get_db] findMaster ${base}_ASAP7_75t_SL]
}

proc keeps_hold {instance hold_keep} {
  foreach pin [get_pins -of_objects $instance] {
    set slack [get_property $pin slack_min]
    if {[string is double -strict $slack] && $slack < $hold_keep} {
      return 0
    }
  }
  return 1
}

proc summary {file stage} {
  foreach scene {ss ff} {
    set corner [sta::find_scene $scene]
    puts $file [format "%s %s setup_wns_ps %.1f hold_worst_ps %.1f" $stage $scene \
      [sta::time_sta_ui [sta::worst_slack_scene $corner max]] [sta::time_sta_ui [sta::worst_slack_scene $corner min]]]
  }
}

# hold
source $project_dir/flow/hold_vt_swap.tcl
set channel [open $reports_dir/eco_summary.rpt a]
summary $channel before_hold_swap
unset_case_analysis [get_ports scan_en]
set_false_path -from [get_ports scan_en]
set hold_swapped [hold_vt_swap $hold_margin 40 6]
set_case_analysis 0 [get_ports scan_en]
puts $channel "hold_swap [llength $hold_swapped] cells"
close $channel
set report [open $reports_dir/eco_vt_swap.rpt w]
puts $report "# cells swapped for their RVT twin on hold paths under $hold_margin ps: instance, new master"
puts $report [join $hold_swapped \n]
close $report

# setup
set report [open $reports_dir/eco_setup_swap.rpt w]
puts $report "# cells swapped for their SLVT twin on setup paths under $setup_margin ps at SS: instance, new master"
set channel [open $reports_dir/eco_summary.rpt a]
summary $channel before_setup_swap
set swapped 0
for {set round 1} {$round <= 8} {incr round} {
  set cells [dict create]
  foreach end [find_timing_paths -path_delay max -group_path_count 10000 -endpoint_path_count 1 \
                 -slack_max $setup_margin] {
    foreach pin [[$end path] pins] {
      if {![$pin is_top_level_port] && [sta::pin_direction $pin] eq "output" && ![sta::is_clock $pin]} {
        dict set cells [get_full_name [$pin instance]] [$pin instance]
      }
    }
  }
  set picked {}
  dict for {name instance} $cells {
    set inst [sta::sta_to_db_inst $instance]
    set twin [slvt_twin $inst]
    if {$twin ne "NULL" && [keeps_hold $instance $hold_margin]} {
      lappend picked [list $inst $twin]
    }
  }
  if {![llength $picked]} {
    break
  }
  foreach pair $picked {
    lassign $pair inst twin
    if {![$inst swapMaster $twin]} {
      error "setup_swap: [$inst getName] could not take [$twin getName]"
    }
    puts $report "[$inst getName] [$twin getName]"
    incr swapped
  }
  puts "setup_swap: round $round swapped [llength $picked] cells"
}
puts $channel "setup_swap $swapped cells"
summary $channel after_setup_swap
close $channel
close $report

utl::redirectFileBegin $reports_dir/eco_swap_timing.rpt
foreach scene {ss ff} {
  report_checks -scenes $scene -path_delay max -group_path_count 5 -format full_clock_expanded -digits 1
  report_checks -scenes $scene -path_delay min -group_path_count 5 -format full_clock_expanded -digits 1
}
utl::redirectFileEnd
write_db $::env(ODB_OUT)
