# Hold and setup repair of the routed patch by threshold-voltage swap in place
#
# A cell's RVT and SLVT twins have the same outline and pins, so a swap touches no wire and the route's
# extraction stays valid. The session runs no extraction of its own, which would drop the router's
# patches from the database it writes. Hold comes first, by RVT twins, as in release 1.0's ECO stage.
# Then a cell on a path under the setup margin takes its SLVT twin where the hold slack through each of
# its pins keeps the hold margin at FF.

#
# A second session (PHASE=shift, started by the first on the database it wrote) times the shift mode.
# There the port budgets count from a reference register that at_mean_arrival picks, and the patch's
# added clock loads moved sign-off's pick on clk_core at FF: in run r17 the removal check from
# rst_core_n to u_reset_core/release_first read 9.8 ps in sign-off, where release 1.0 read 10.7 ps. That
# session swaps, for their RVT twins, the port buffers and hold buffers (input*, hold*) on shift-mode
# hold and removal paths from an input port under 15 ps at FF: the flow's 10 ps margin and 5 ps because
# the flow's shift-mode pick on clk_core differs from sign-off's (integration notes, stand-alone SDCs).
# In r17 the flow's pick was clocked 3.3 ps later than sign-off's, so the flow read that removal check at
# 13.1 ps. A cell is swapped only where its pins keep 40 ps of functional setup (from the first session).

source [file join [file dirname [info script]] .. flow setup.tcl]

# The first session writes its result beside the output, and only the shift session writes the output,
# so that a failed shift session leaves no output.
set phase [expr {[info exists ::env(PHASE)] ? $::env(PHASE) : "func"}]
set func_odb [file rootname $::env(ODB_OUT)]_func.odb
if {$phase ne "shift"} {
  file delete $::env(ODB_OUT)
}
read_db [expr {$phase eq "shift" ? $func_odb : $::env(ODB_IN)}]
foreach scene {ss ff} {
  read_spef -corner $scene $::env(SPEF)
}
set ::clock_tree_built 1
read_constraints [expr {$phase eq "shift" ? "$project_dir/flow/constraints/shift.sdc" : $::env(SDC)}]

set setup_margin 0.0
set hold_margin 10.0
set shift_hold_margin 15.0
set port_cell_setup_keep 40.0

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

source $project_dir/flow/hold_vt_swap.tcl

# the port and hold buffers on hold paths from an input port, under the margin at FF
proc port_hold_cells {margin} {
  set cells [dict create]
  foreach end [find_timing_paths -path_delay min -scene ff -group_path_count 100000 -endpoint_path_count 1 \
                 -slack_max $margin] {
    # from the endpoint back: a path from a port reaches the port before any clock pin
    set found [dict create]
    set from_port 0
    foreach pin [[$end path] pins] {
      if {[$pin is_top_level_port]} {
        set from_port 1
        break
      }
      if {[sta::is_clock $pin]} {
        break
      }
      if {[sta::pin_direction $pin] eq "output"} {
        set name [get_full_name [$pin instance]]
        if {[string match input* $name] || [string match hold* $name]} {
          dict set found $name [$pin instance]
        }
      }
    }
    if {$from_port} {
      set cells [dict merge $cells $found]
    }
  }
  return $cells
}

# shift mode, in a session of its own
if {$phase eq "shift"} {
  set channel [open $reports_dir/eco_summary.rpt a]
  summary $channel shift_before_port_swap
  set allowed [split [string trim [read [set list [open $::env(PORT_CELLS)]]]] \n]
  close $list
  set report [open $reports_dir/eco_shift_swap.rpt w]
  puts $report "# port and hold buffers swapped for their RVT twin on shift-mode hold paths from a port under\
    $shift_hold_margin ps at FF: instance, new master"
  set swapped 0
  for {set round 1} {$round <= 4} {incr round} {
    set picked {}
    dict for {name instance} [port_hold_cells $shift_hold_margin] {
      set inst [sta::sta_to_db_inst $instance]
      set twin [rvt_twin $inst]
      if {$twin ne "NULL" && $name in $allowed} {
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
  }
  puts $channel "shift_port_swap $swapped cells"
  summary $channel shift_after_port_swap
  close $channel
  close $report
  utl::redirectFileBegin $reports_dir/eco_shift_timing.rpt
  report_checks -scenes ff -path_delay min -group_path_count 5 -format full_clock_expanded -digits 1
  utl::redirectFileEnd
  write_db $::env(ODB_OUT)
  exit
}

# hold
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
write_db $func_odb

# The port and hold buffers that the shift session may swap: those whose pins keep the functional
# setup margin for port cells, listed from this session's functional timing.
set port_cells [file rootname $::env(ODB_OUT)]_port_cells.txt
set channel [open $port_cells w]
foreach inst [[ord::get_db_block] getInsts] {
  set name [$inst getName]
  if {([string match input* $name] || [string match hold* $name]) && [rvt_twin $inst] ne "NULL"
      && [keeps_setup [get_cells $name] $port_cell_setup_keep]} {
    puts $channel $name
  }
}
close $channel
if {[catch {exec env PHASE=shift PORT_CELLS=$port_cells openroad -no_init -threads $::env(THREADS) \
              -exit [file normalize [info script]] |& tee $reports_dir/eco_shift_swap.log >@ stdout}]} {
  error "setup_swap: the shift-mode session failed, see eco_shift_swap.log"
}
