source [file dirname [info script]]/settings.tcl
read_db $build_dir/4_pdn.odb
source $flow_dir/load_kit.tcl
read_sdc $constraint_dir/func.sdc

# The functional constraints hold scan_en and test_mode at 0. Placement and
# repair see them free, so that the scan enable is buffered and scan paths
# count as well.
source $flow_dir/free_modes.tcl

# PARASITICS
set_wire_rc -signal -layer $wire_rc_layer(signal)
set_wire_rc -clock -layer $wire_rc_layer(clock)

# ROUTING LAYERS
set_routing_layers -signal [join $signal_layers -] -clock [join $signal_layers -]
foreach {layer adjustment} $route_adjustment {
  set_global_routing_layer_adjustment $layer $adjustment
}
set_dont_use $dont_use_cells

# GLOBAL PLACEMENT
set start [clock seconds]
set placement_args [list -density $place_density -routability_driven]
if {$timing_driven} {
  lappend placement_args -timing_driven
}
global_placement {*}$placement_args
puts "global placement took [expr {[clock seconds] - $start}] s"

write_db $build_dir/5_1_gplace.odb
