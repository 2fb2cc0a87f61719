set_thread_count $::env(POWER_THREADS)

foreach library [split $::env(POWER_LIBERTY) ":"] {
  read_liberty $library
}
read_db $::env(POWER_ODB)
read_spef $::env(POWER_SPEF)
read_sdc $::env(POWER_SDC)

# ACTIVITY
read_saif -scope $::env(POWER_SCOPE) $::env(POWER_SAIF)

# Every signal pin of a cell with a Liberty model must take its activity from
# the SAIF, except the pins that OpenSTA times as clock pins, which take the
# activity of their clock whatever the SAIF holds. Those are listed, so that
# the SAIF's own count can be held against the clock's.
array set origins {saif 0 clock 0}
set pins 0
set unannotated 0
set clock_pins [open $::env(POWER_CLOCK_PINS) w]
foreach instance [get_cells *] {
  if {[get_property $instance is_hierarchical] || [$instance liberty_cell] eq "NULL"} {
    continue
  }
  foreach pin [get_pins -quiet -of_objects $instance] {
    if {[$pin is_pwr_gnd] || [$pin net] eq "NULL"} {
      continue
    }
    incr pins
    set activity [get_property $pin activity]
    set origin [lindex $activity 2]
    if {![info exists origins($origin)]} {
      incr unannotated
      if {$unannotated <= 20} {
        puts "NO SAIF ACTIVITY [get_full_name $pin] ($origin)"
      }
      continue
    }
    incr origins($origin)
    if {$origin eq "clock"} {
      puts $clock_pins "[get_full_name $instance]\t[get_property $pin lib_pin_name]\t[lindex $activity 0]"
    }
  }
}
close $clock_pins
puts "ACTIVITY PINS $pins SAIF $origins(saif) CLOCK $origins(clock) UNANNOTATED $unannotated"

# POWER
# OpenSTA splits an instance's internal power by pin and by when condition
# only in the trace of its power debug level 2, so the trace is kept in the
# log. The macros' clock pin rows are taken from it.
sta::set_debug power 2
report_power -digits 6
sta::set_debug power 0
