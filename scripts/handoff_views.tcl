# Timing model of one corner and the abstract LEF, from the final database

proc fail {message} {
  puts "handoff_views: FAIL $message"
  exit 1
}

set project_dir [file normalize [file join [file dirname [info script]] ..]]
set platform_dir $::env(FLOW_HOME)/platforms/asap7
set threads [expr {[info exists ::env(THREADS)] ? $::env(THREADS) : 2}]
set_thread_count $threads

foreach name {CORNER MODE ODB_IN SPEF SDC VIEW_SDC LIB_OUT ARRIVALS_OUT} {
  if {![info exists ::env($name)]} {
    fail "$name is not set"
  }
}
set corner $::env(CORNER)
if {$corner ni {ss ff}} {
  fail "CORNER must be ss or ff, not $corner"
}
set mode $::env(MODE)
if {$mode ni {func shift}} {
  fail "MODE must be func or shift, not $mode"
}
foreach file [list $::env(ODB_IN) $::env(SPEF) $::env(SDC)] {
  if {![file exists $file]} {
    fail "missing $file"
  }
}

# libraries
# Only this corner is loaded: with both, the fast model takes the slow corner's clock-to-output.
set suffix [string toupper $corner]
foreach vt {LVT RVT SLVT} {
  foreach library [list AO_${vt}_${suffix}_nldm_211120.lib.gz INVBUF_${vt}_${suffix}_nldm_220122.lib.gz \
                     OA_${vt}_${suffix}_nldm_211120.lib.gz SIMPLE_${vt}_${suffix}_nldm_211120.lib.gz \
                     SEQ_${vt}_${suffix}_nldm_220123.lib] {
    read_liberty $platform_dir/lib/NLDM/asap7sc7p5t_$library
  }
}
read_liberty $project_dir/views/sram_1w1r_64x64_$corner.lib

# design and parasitics
read_db $::env(ODB_IN)
read_spef $::env(SPEF)

# The SPEF must cover the database: a net left without parasitics would be timed as ideal wire. The
# clock tree's dummy loads and a few unused gate outputs drive nothing, and need none.
utl::redirectStringBegin
report_parasitic_annotation -report_unannotated
set annotation [utl::redirectStringEnd]
if {![regexp {Found (\d+) unannotated drivers} $annotation]} {
  fail "no parasitic annotation summary"
}
set block [ord::get_db_block]
set unannotated {}
foreach line [split $annotation \n] {
  if {[regexp {^\s+(\S+)$} $line -> name]} {
    set iterm [$block findITerm $name]
    if {$iterm eq "NULL"} {
      fail "no pin $name in the database"
    }
    set net [$iterm getNet]
    if {$net ne "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
      lappend unannotated $name
    }
  }
}
if {[llength $unannotated] > 0} {
  fail "[llength $unannotated] loaded drivers have no parasitics in $::env(SPEF), first [lindex $unannotated 0]"
}

# constraints
# The functional SDC is read without its outside driver and load. write_timing_model would count the
# driving cell into every arc from an input, the clock pins included, and it takes the output load
# into the clock-to-output delay and then adds the load at the top again from the table (11 ps at SS
# for the 4 fF).
rename set_driving_cell set_driving_cell_used
rename set_load set_load_used
set outside 0
proc set_driving_cell {args} {
  incr ::outside
}
proc set_load {args} {
  incr ::outside
}

# The shift model is written with scan_en and test_mode free, so that both get setup and hold arcs
# to the registers and clock gates they reach. Held at 1 by the SDC's case analysis they would have
# none. Every other arc is the same, since the two pins only select inputs of the scan flip-flops,
# the reset bypass and the clock gates, and the chip must still hold both at 1 during shift.
rename set_case_analysis set_case_analysis_used
set freed 0
proc set_case_analysis {value objects} {
  set names [lmap object $objects {get_full_name $object}]
  if {$::mode eq "shift" && [lsort $names] in {scan_en test_mode}} {
    incr ::freed
    return
  }
  set_case_analysis_used $value $objects
}
set ::clock_tree_built 1
if {[catch {read_sdc $::env(SDC)} message]} {
  fail "cannot read $::env(SDC): $message"
}
rename set_driving_cell {}
rename set_driving_cell_used set_driving_cell
rename set_load {}
rename set_load_used set_load
rename set_case_analysis {}
rename set_case_analysis_used set_case_analysis
if {$outside != 2} {
  fail "$::env(SDC) has $outside set_driving_cell and set_load commands, not one each"
}
if {$mode eq "shift" && $freed != 2} {
  fail "$::env(SDC) sets the case of scan_en and test_mode in $freed commands, not one each"
}
set_propagated_clock [all_clocks]
file mkdir [file dirname $::env(VIEW_SDC)]
write_sdc $::env(VIEW_SDC)

# timing model
set library_name [expr {$mode eq "func" ? "koel_dbf_$corner" : "koel_dbf_shift_$corner"}]
write_timing_model -library_name $library_name -cell_name koel_dbf $::env(LIB_OUT)
if {![file exists $::env(LIB_OUT)]} {
  fail "no $::env(LIB_OUT) written"
}
puts "handoff_views: wrote $::env(LIB_OUT)"

# earliest and latest clock to output
# write_timing_model keeps only the latest arrival of each output. The earliest is measured here as
# the tool measures the latest, from the registers' clock edges without derates, port delays or
# output load, and scripts/liberty_early_model.py writes the early library from it.
unset_timing_derate
sta::worst_slack_cmd max
set channel [open $::env(ARRIVALS_OUT) w]
foreach port [get_ports * -filter "direction == output"] {
  set vertex [lindex [[sta::find_pin [get_full_name $port]] vertices] 0]
  set arrivals {}
  foreach side {min max} {
    foreach rf {rise fall} {
      set paths [$vertex path_iterator $rf $side]
      while {[$paths has_next]} {
        set path [$paths next]
        if {[[[$path start_path] pin] is_top_level_port]} {
          continue
        }
        if {![regexp {^\S+ \S+ [\^v](?:min|max) (\S+) ([\^v]) } [$path tag] -> clock edge] || $edge ne "^"} {
          fail "unexpected launch {[$path tag]} at [get_full_name $port]"
        }
        set time [expr {1e12 * [$path arrival]}]
        set key [list $clock $rf $side]
        if {![dict exists $arrivals $key] || ($side eq "min" ? $time < [dict get $arrivals $key] : $time > [dict get $arrivals $key])} {
          dict set arrivals $key $time
        }
      }
      $paths finish
    }
  }
  dict for {key time} $arrivals {
    lassign $key clock rf side
    if {$side eq "min"} {
      if {![dict exists $arrivals [list $clock $rf max]]} {
        fail "no latest arrival of $rf at [get_full_name $port] from $clock"
      }
      puts $channel [format "%s %s %s %.5f %.5f" [get_full_name $port] $clock $rf $time \
        [dict get $arrivals [list $clock $rf max]]]
    }
  }
}
close $channel
puts "handoff_views: wrote $::env(ARRIVALS_OUT)"

# abstract LEF
if {[info exists ::env(LEF_OUT)]} {
  write_abstract_lef $::env(LEF_OUT)
  if {![file exists $::env(LEF_OUT)]} {
    fail "no $::env(LEF_OUT) written"
  }
  puts "handoff_views: wrote $::env(LEF_OUT)"
}
