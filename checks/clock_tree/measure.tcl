source [file dirname [file dirname [file dirname [file normalize [info script]]]]]/flow/settings.tcl

set corner $::env(CORNER)
set mode $::env(MODE)
set kit_corners [list $corner]
read_db $::env(DB)
source $flow_dir/load_kit.tcl
set ::clock_tree_built 1
read_sdc $constraint_dir/$mode.sdc
read_spef $::env(SPEF)

# SINKS
# Register clock pins by the clock that reaches them, with the TAP's
# falling-edge stages, the clock gates and the SRAM clock pins apart.
proc sink_kind {inst pin} {
  set master [[$inst getMaster] getName]
  if {$master in $::sram_cells} {
    return sram
  }
  if {$master eq $::clock_gate_cell} {
    return gate
  }
  if {[string match *tck_falling* [get_full_name [get_nets -of_objects $pin]]]} {
    return falling
  }
  return register
}

set block [ord::get_db_block]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isSequential] && [$master getName] ni $sram_cells} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set mterm [$iterm getMTerm]
    if {[$mterm getSigType] ne "CLOCK" && [$mterm getName] ni {CLK A_CLK B_CLK GATE GATE_N}} {
      continue
    }
    set pin [get_pins -quiet [$inst getName]/[$mterm getName]]
    if {[llength $pin] == 0} {
      continue
    }
    set clocks [get_property $pin clocks]
    if {[llength $clocks] == 0} {
      continue
    }
    set arrival [get_property $pin arrival_max_rise]
    if {$arrival eq ""} {
      continue
    }
    set clock [get_full_name [lindex $clocks 0]]
    lappend arrivals($clock,[sink_kind $inst $pin]) $arrival
  }
}

# REPORT
set handle [open $::env(OUT) w]
puts $handle "\{\"corner\": \"$corner\", \"mode\": \"$mode\", \"groups\": \["
set rows {}
foreach key [lsort [array names arrivals]] {
  lassign [split $key ,] clock kind
  set values $arrivals($key)
  set mean [expr {[tcl::mathop::+ 0.0 {*}$values] / [llength $values]}]
  lappend rows [format "  \{\"clock\": \"%s\", \"kind\": \"%s\", \"count\": %d, \"mean\": %.4f, \"min\": %.4f, \"max\": %.4f\}" \
    $clock $kind [llength $values] $mean [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values]]
}
puts $handle [join $rows ",\n"]
puts $handle "\]\}"
close $handle
