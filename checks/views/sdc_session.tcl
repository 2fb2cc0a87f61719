source [file dirname [file dirname [file dirname [file normalize [info script]]]]]/flow/settings.tcl

set kit_corners [list $timing_corner]
source $flow_dir/load_kit.tcl
read_verilog $::env(NETLIST)
link_design $::env(TOP)
set ::clock_tree_built 1
read_sdc $::env(SDC)

# WORST PATHS
# Ideal wires, so that both constraint files are judged on the same netlist
# alone.
set handle [open $::env(OUT) w]
puts $handle [format "setup %.4f %.4f" [sta::worst_slack -max] [sta::total_negative_slack -max]]
puts $handle [format "hold %.4f %.4f" [sta::worst_slack -min] [sta::total_negative_slack -min]]

# CLOCKS
set lines {}
foreach object [all_clocks] {
  set sources {}
  foreach source [get_property $object sources] {
    lappend sources [get_full_name $source]
  }
  lappend lines "clock [get_full_name $object] propagated [get_property $object is_propagated] sources [lsort $sources]"
}
puts $handle [join [lsort $lines] \n]
close $handle
report_clock_properties >> $::env(OUT)
report_checks -path_delay max -group_path_count 20 -format end >> $::env(OUT)
report_checks -path_delay min -group_path_count 20 -format end >> $::env(OUT)
