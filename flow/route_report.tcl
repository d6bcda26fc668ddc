# Extracted timing of the routed database, with the parasitics read before the constraints
#
# The route stage reads its SDC at global routing, so the register that at_mean_arrival picks for the
# port budgets rests on estimated clock wires there, and its own report read FF hold 2.2 ps better
# than sign-off in run r13. This report reads the route stage's SPEF first, as the ECO stage and
# sign-off do.

source [file join [file dirname [info script]] setup.tcl]

read_db $::env(ODB_IN)
foreach scene {ss ff} {
  read_spef -corner $scene $::env(SPEF)
}
set ::clock_tree_built 1
read_constraints $::env(SDC)

set summary [open $reports_dir/route_summary_extracted.rpt w]
foreach scene {ss ff} {
  set corner [sta::find_scene $scene]
  puts $summary [format "routed %s setup_wns_ps %.1f setup_tns_ps %.1f hold_worst_ps %.1f" $scene \
    [sta::time_sta_ui [sta::worst_slack_scene $corner max]] \
    [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $corner max]] \
    [sta::time_sta_ui [sta::worst_slack_scene $corner min]]]
}
close $summary

utl::redirectFileBegin $reports_dir/route_timing_extracted.rpt
foreach scene {ss ff} {
  report_checks -scenes $scene -path_delay max -group_path_count 5 -format full_clock_expanded \
    -fields {slew cap fanout} -digits 1
  report_checks -scenes $scene -path_delay min -group_path_count 5 -format full_clock_expanded \
    -fields {slew cap fanout} -digits 1
}
utl::redirectFileEnd
