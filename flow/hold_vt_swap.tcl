# Hold repair by threshold-voltage swap in place, sourced by the ECO stage
#
# In the kit's LEF a cell's RVT twin has the same outline, pins and obstructions as its LVT and SLVT
# twins: only the threshold-voltage implant layers differ. Swapping a cell on a hold path for its RVT
# twin slows the path without moving a cell or touching a wire, so the routed database needs no new
# routing. A cell is swapped only where the setup slack through each of its pins keeps setup_keep.

# The RVT twin of an LVT or SLVT cell, or NULL.
proc rvt_twin {inst} {
  set name [[$inst getMaster] getName]
  if {![regexp {^(.+)_ASAP7_75t_(SL|L)$} $name -> base] || [regexp {^ICG} $base]} {
    return NULL
  }
  return [[ord::get_db] findMaster ${base}_ASAP7_75t_R]
}

# True if every pin of the cell that has a setup slack keeps at least setup_keep.
proc keeps_setup {instance setup_keep} {
  foreach pin [get_pins -of_objects $instance] {
    set slack [get_property $pin slack_max]
    if {[string is double -strict $slack] && $slack < $setup_keep} {
      return 0
    }
  }
  return 1
}

# Swaps cells on the hold paths under margin, in rounds, and returns "instance master" for each swap.
# A path's pins run from its endpoint back to its start; its data part ends at the first clock pin.
proc hold_vt_swap {margin setup_keep rounds} {
  set swapped {}
  for {set round 1} {$round <= $rounds} {incr round} {
    # Cells are gathered first: a slack query drops the path ends that find_timing_paths returned.
    set cells [dict create]
    foreach end [find_timing_paths -path_delay min -group_path_count 100000 -endpoint_path_count 1 \
                   -slack_max $margin] {
      foreach pin [[$end path] pins] {
        if {[sta::is_clock $pin]} {
          break
        }
        if {![$pin is_top_level_port] && [sta::pin_direction $pin] eq "output"} {
          dict set cells [get_full_name [$pin instance]] [$pin instance]
        }
      }
    }
    set picked {}
    dict for {name instance} $cells {
      set inst [sta::sta_to_db_inst $instance]
      set twin [rvt_twin $inst]
      if {$twin eq "NULL" || ![keeps_setup $instance $setup_keep]} {
        continue
      }
      lappend picked [list $inst $twin]
    }
    if {![llength $picked]} {
      break
    }
    foreach pair $picked {
      lassign $pair inst twin
      if {![$inst swapMaster $twin]} {
        error "hold_vt_swap: [$inst getName] could not take [$twin getName]"
      }
      lappend swapped "[$inst getName] [$twin getName]"
    }
    puts "hold_vt_swap: round $round swapped [llength $picked] cells"
  }
  return $swapped
}
