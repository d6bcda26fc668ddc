# Finish: filler cells, final checks, the final database, DEF, netlist and GDS

source [file join [file dirname [info script]] setup.tcl]

read_db $::env(ODB_IN)

set block [ord::get_db_block]
set final [file rootname $::env(ODB_OUT)]

# filler
# Only the plain fillers: the DECAP cells carry M1 shapes of their own, which the routed M1 and V1
# around them were not drawn against.
# Each flavour fills beside its own cells, since the rows' implant follows the cell next to the gap.
filler_placement {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R
  FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
global_connect

# checks
check_placement -verbose
foreach net {VDD VSS} {
  check_power_grid -net $net
}
if {![design_is_routed]} {
  error "the database has unrouted nets"
}
set unplaced {}
foreach inst [$block getInsts] {
  if {![$inst isPlaced]} {
    lappend unplaced [$inst getName]
  }
}
if {[llength $unplaced] > 0} {
  error "[llength $unplaced] instances are not placed, first [lindex $unplaced 0]"
}

# database, DEF and netlist
write_db $::env(ODB_OUT)
write_def $final.def
set physical {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[$master getType] in {CORE_SPACER CORE_WELLTAP ENDCAP ENDCAP_PRE ENDCAP_POST}} {
      lappend physical [$master getName]
    }
  }
}
write_verilog -remove_cells $physical $final.v

# GDS
# klayout reads the DEF with the LEFs named in a copy of the platform's .lyt, whose paths count from
# the DEF's folder. The SRAM has no layout, so its cell is streamed empty, as an abstract.
set lef_files [list $platform_dir/lef/asap7_tech_1x_201209.lef]
foreach vt {L R SL} {
  lappend lef_files $platform_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
lappend lef_files $project_dir/views/sram_1w1r_64x64.lef
set gds_files {}
foreach vt {L R SL} {
  lappend gds_files $platform_dir/gds/asap7sc7p5t_28_${vt}_220121a.gds
}
set python [expr {[info exists ::env(PYTHON_EXE)] ? $::env(PYTHON_EXE) : "python3"}]
exec $python $::env(FLOW_HOME)/util/generate_klayout_tech.py \
  --template $platform_dir/KLayout/asap7.lyt --output $final.lyt \
  --lef-files {*}$lef_files --reference-dir [file dirname $final.def]
set ::env(GDS_ALLOW_EMPTY) {^sram_1w1r_64x64$}
exec klayout -zz -rd design_name=[$block getName] -rd in_def=$final.def -rd in_files=[join $gds_files] \
  -rd seal_file= -rd out_file=$final.gds -rd tech_file=$final.lyt -rd layer_map= \
  -r $::env(FLOW_HOME)/util/def2stream.py >@ stdout 2>@ stderr
if {![file exists $final.gds]} {
  error "klayout wrote no $final.gds"
}
