source [file dirname [info script]]/settings.tcl
file mkdir $report_dir

set in_db [expr {[info exists ::env(IN_DB)] ? $::env(IN_DB) : "$build_dir/6_5_hold.odb"}]
set out_db [expr {[info exists ::env(OUT_DB)] ? $::env(OUT_DB) : "$build_dir/6_final.odb"}]
set out_base [file rootname $out_db]

read_db $in_db
source $flow_dir/load_kit.tcl

# FILLER CELLS
# Fill only, without decap, because the kit's decap cells break M1.b
# beside some neighbours.
set filler_cells {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
filler_placement $filler_cells
global_connect
check_placement -verbose -report_file_name $report_dir/check_placement_final.rpt

# OUTPUTS
# The netlist leaves out fill, which has no pins and no function.
write_db $out_db
write_def $out_base.def
write_verilog -remove_cells $filler_cells $out_base.v
report_design_area
