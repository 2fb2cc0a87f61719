source [file dirname [info script]]/settings.tcl

set view $::env(VIEW)
if {$view ni {lef spef liberty sdc}} {
  error "VIEW is lef, spef, liberty or sdc, not '$view'"
}
set view_dir $build_dir/views
file mkdir $view_dir

# A Liberty view loads only its own corner. With several corners in one
# session the fast model takes the slow corner's clock-to-output.
if {$view eq "liberty"} {
  set corner $::env(CORNER)
  if {$corner ni $corners} {
    error "CORNER is one of $corners, not '$corner'"
  }
  set kit_corners [list $corner]
}

read_db $build_dir/6_final.odb
source $flow_dir/load_kit.tcl

# ABSTRACT
if {$view eq "lef"} {
  write_abstract_lef -bloat_occupied_layers $view_dir/$design_top.lef
}

# PARASITICS
# The IHP platform's rules are nominal only. Sign-off takes max and min RC
# as the nominal capacitance times 1.12 and 0.88, so the slow and fast SPEF
# scale ground and coupling capacitance by those factors and keep the
# nominal resistance. adjust_rc scales the extracted values, not the last
# adjusted ones.
if {$view eq "spef"} {
  set rc_scale(slow_1p08V_125C) 1.12
  set rc_scale(typ_1p20V_25C) 1.0
  set rc_scale(fast_1p32V_m40C) 0.88

  define_process_corner -ext_model_index 0 nominal
  extract_parasitics -ext_model_file $::env(FLOW_HOME)/platforms/ihp-sg13g2/IHP_rcx_patterns.rules
  foreach corner $corners {
    adjust_rc -cc_factor $rc_scale($corner) -gndc_factor $rc_scale($corner)
    write_spef $view_dir/${design_top}_$corner.spef
  }
}

# TIMING MODEL
# The model is of the func mode on extracted wires, with the trees built,
# and carries the constraints' 5% derates. The forwarded clock out_clk is
# deleted first, so that its port gets an arc from clk like the bus beside
# it. Kept, the model relates out_clk to itself.
if {$view eq "liberty"} {
  set ::clock_tree_built 1
  read_sdc $constraint_dir/func.sdc
  delete_generated_clock [get_clocks out_clk]
  read_spef $view_dir/${design_top}_$corner.spef
  report_parasitic_annotation -report_unannotated

  write_timing_model -library_name ${design_top}_$corner -cell_name $design_top $view_dir/${design_top}_$corner.lib
}

# CONSTRAINTS
# Each mode's constraints as the timer reads them after the clock tree.
if {$view eq "sdc"} {
  set mode $::env(MODE)
  if {$mode ni $modes} {
    error "MODE is one of $modes, not '$mode'"
  }
  set ::clock_tree_built 1
  read_sdc $constraint_dir/$mode.sdc
  write_sdc -no_timestamp $view_dir/${design_top}_$mode.sdc
}
