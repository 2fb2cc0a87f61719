source [file dirname [info script]]/settings.tcl
file mkdir $report_dir

# MODES
# Each mode is timed in a session of its own, as sign-off does, because one
# session holds only one set of constraints. The parent collects the WNS and
# TNS of every mode into one summary and fails if a mode could not be timed.
if {![info exists ::env(REPORT_MODE)]} {
  set summary [open $report_dir/place_timing.txt w]
  puts $summary "Placed timing at $timing_corner, ideal clocks, [expr {100 * $ocv_derate}]% OCV derates"
  puts $summary [format "%-8s %12s %12s %12s %12s" mode "worst setup" "setup TNS" "worst hold" "hold TNS"]
  set failed {}
  foreach mode $modes {
    if {[catch {exec env REPORT_MODE=$mode openroad -exit -no_init [info script] >@ stdout 2>@ stderr}]} {
      lappend failed $mode
      puts $summary [format "%-8s %s" $mode "could not be timed"]
      continue
    }
    set handle [open $report_dir/place_timing_$mode.values]
    puts $summary [format "%-8s %12.3f %12.3f %12.3f %12.3f" $mode {*}[read $handle]]
    close $handle
  }
  close $summary
  puts [exec cat $report_dir/place_timing.txt]
  if {[llength $failed]} {
    puts stderr "placed timing failed for: $failed"
    exit 1
  }
  exit 0
}

set mode $::env(REPORT_MODE)
set sdc_file $constraint_dir/$mode.sdc
if {![file exists $sdc_file]} {
  error "no constraints for mode $mode: $sdc_file"
}
read_db $build_dir/5_2_dplace.odb
source $flow_dir/load_kit.tcl
read_sdc $sdc_file

# The clocks stay ideal until the tree is built, so clock_tree_built is left
# unset and the constraints do not propagate them.
set_timing_derate -early [expr {1.0 - $ocv_derate}] -cell_delay
set_timing_derate -early [expr {1.0 - $ocv_derate}] -net_delay
set_timing_derate -late [expr {1.0 + $ocv_derate}] -cell_delay
set_timing_derate -late [expr {1.0 + $ocv_derate}] -net_delay

set_wire_rc -signal -layer $wire_rc_layer(signal)
set_wire_rc -clock -layer $wire_rc_layer(clock)
estimate_parasitics -placement

# REPORTS
set report $report_dir/place_timing_$mode.rpt
set handle [open $report w]
puts $handle "Mode $mode at $timing_corner, placed, ideal clocks, [expr {100 * $ocv_derate}]% OCV derates on cells and nets"
close $handle
check_setup -verbose >> $report
report_tns >> $report
report_wns >> $report
report_worst_slack -max >> $report
report_worst_slack -min >> $report
report_clock_properties >> $report
if {$mode eq "func"} {
  report_checks -path_delay max -group_path_count 10 -endpoint_path_count 1 -sort_by_slack \
    -fields {slew capacitance fanout} -digits 3 >> $report
} else {
  report_checks -path_delay max -group_path_count 3 -endpoint_path_count 1 -sort_by_slack -digits 3 >> $report
}
report_checks -path_delay min -group_path_count 3 -endpoint_path_count 1 -sort_by_slack -digits 3 >> $report

set handle [open $report_dir/place_timing_$mode.values w]
puts $handle [list [sta::worst_slack -max] [sta::total_negative_slack -max] \
  [sta::worst_slack -min] [sta::total_negative_slack -min]]
close $handle
