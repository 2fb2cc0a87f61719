source [file dirname [info script]]/settings.tcl
read_db $build_dir/5_1_stitch.odb
source $flow_dir/load_kit.tcl
read_sdc $constraint_dir/func.sdc
source $flow_dir/free_modes.tcl
set_wire_rc -signal -layer $wire_rc_layer(signal)
set_wire_rc -clock -layer $wire_rc_layer(clock)
set_dont_use $dont_use_cells

# ELECTRICAL REPAIR
# The timing-driven placer keeps the buffers of its own repair, which left
# the scan enable as a chain about 80 buffers deep. That chain is taken out
# here, and repair builds a tree for it with the other long nets.
set start [clock seconds]
set scan_enable [[[ord::get_db_block] findInst $scan_enable_pad] findITerm p2c]
set chain {}
set nets [list [$scan_enable getNet]]
while {[llength $nets]} {
  set net [lindex $nets 0]
  set nets [lrange $nets 1 end]
  foreach pin [$net getITerms] {
    set inst [$pin getInst]
    if {[$pin isInputSignal] && [string match sg13g2_buf_* [[$inst getMaster] getName]]} {
      lappend chain [$inst getName]
      lappend nets [[$inst findITerm X] getNet]
    }
  }
}
if {[llength $chain]} {
  remove_buffers {*}$chain
}
puts "scan enable: [llength $chain] buffers removed"
estimate_parasitics -placement
repair_design
report_design_area

# LEGALIZATION
detailed_placement
optimize_mirroring
puts "repair and detailed placement took [expr {[clock seconds] - $start}] s"

global_connect
check_placement -verbose -report_file_name $report_dir/check_placement.rpt
report_design_area

write_db $build_dir/5_2_dplace.odb
write_def $build_dir/5_2_dplace.def
