# POWER
source [file join [file dirname [info script]] power.tcl]

# INSTANCES AND PINS
set scene [sta::cmd_scene]
set dump [open $::env(BREAKDOWN_CELLS) w]
foreach instance [get_cells *] {
  if {[get_property $instance is_hierarchical]} {
    continue
  }
  set name [get_full_name $instance]
  set cell [$instance liberty_cell]
  if {$cell eq "NULL"} {
    puts $dump "N\t$name\t[get_property $instance ref_name]"
    continue
  }
  puts $dump "I\t$name\t[get_name $cell]\t[join [sta::instance_power $instance $scene] \t]"
  foreach pin [get_pins -quiet -of_objects $instance] {
    if {[$pin is_pwr_gnd] || [$pin net] eq "NULL"} {
      continue
    }
    set activity [get_property $pin activity]
    puts $dump "P\t$name\t[get_property $pin lib_pin_name]\t[get_property $pin direction]\t[get_full_name [$pin net]]\t[lindex $activity 0]\t[lindex $activity 1]"
  }
}
close $dump
puts "BREAKDOWN CELLS WRITTEN"
