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
# The chip goes to the package and board as one block, so the LEF is of
# CLASS BLOCK. PAD is for a single I/O cell of a ring, and RING for a supply
# ring macro. Its pins are the bond pads on their top layer, where the
# passivation is open, and every routing layer is obstructed over the whole
# die, seal ring included, except where a pin lies on it. write_abstract_lef
# cannot leave pins free (with -bloat_occupied_layers it covers them too), so
# the abstract is written here from the database.
proc um {value} {
  return [format %.3f [expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])}]]
}

proc rect_line {box} {
  return "        RECT [um [lindex $box 0]] [um [lindex $box 1]] [um [lindex $box 2]] [um [lindex $box 3]] ;"
}

# The outline minus the pin boxes, as rectangles. The die is cut into
# horizontal bands at every pin edge, each band into the spans between the
# pins that cross it, and equal spans of neighbouring bands are joined.
proc cut_outline {outline holes} {
  lassign $outline x0 y0 x1 y1
  set edges [list $y0 $y1]
  foreach hole $holes {
    lappend edges [expr {max($y0, min($y1, [lindex $hole 1]))}] [expr {max($y0, min($y1, [lindex $hole 3]))}]
  }
  set edges [lsort -integer -unique $edges]
  set rects {}
  set open {}
  foreach bottom [lrange $edges 0 end-1] top [lrange $edges 1 end] {
    set cuts {}
    foreach hole $holes {
      if {[lindex $hole 1] <= $bottom && [lindex $hole 3] >= $top} {
        lappend cuts [list [lindex $hole 0] [lindex $hole 2]]
      }
    }
    set spans {}
    set left $x0
    foreach cut [lsort -integer -index 0 $cuts] {
      lassign $cut cut_left cut_right
      if {$cut_left > $left} {
        lappend spans [list $left [expr {min($cut_left, $x1)}]]
      }
      set left [expr {max($left, $cut_right)}]
    }
    if {$left < $x1} {
      lappend spans [list $left $x1]
    }
    set still_open {}
    foreach span $spans {
      if {[dict exists $open $span]} {
        dict set still_open $span [dict get $open $span]
      } else {
        dict set still_open $span $bottom
      }
    }
    dict for {span start} $open {
      if {![dict exists $still_open $span]} {
        lappend rects [list [lindex $span 0] $start [lindex $span 1] $bottom]
      }
    }
    set open $still_open
  }
  dict for {span start} $open {
    lappend rects [list [lindex $span 0] $start [lindex $span 1] $y1]
  }
  return $rects
}

if {$view eq "lef"} {
  set block [ord::get_db_block]
  set die [$block getDieArea]
  set outline [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]]
  set routing_layers {}
  foreach layer [[ord::get_db_tech] getLayers] {
    if {[$layer getType] eq "ROUTING"} {
      lappend routing_layers [$layer getName]
    }
  }

  # PINS
  # Each port is the pad pin of the bond pad under its database pin, on the
  # highest layer of that pin. The bond pad's pin covers its whole square on
  # that layer, which is checked, so the pad's box in the die is used.
  set pads {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $bondpad_master} {
      lappend pads {*}[$inst getITerms]
    }
  }
  set pins {}
  set pin_boxes {}
  foreach bterm [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [$block getBTerms]] {
    set name [$bterm getName]
    set ports {}
    foreach bpin [$bterm getBPins] {
      set pad ""
      foreach box [$bpin getBoxes] {
        foreach iterm $pads {
          set bbox [$iterm getBBox]
          if {[$iterm getNet] eq [$bterm getNet]
              && [$bbox xMin] <= [$box xMin] && [$bbox yMin] <= [$box yMin]
              && [$bbox xMax] >= [$box xMax] && [$bbox yMax] >= [$box yMax]} {
            set pad $iterm
          }
        }
      }
      if {$pad eq ""} {
        error "no $bondpad_master under a pin of $name"
      }
      set mterm [$pad getMTerm]
      set top_level -1
      foreach mpin [$mterm getMPins] {
        foreach geometry [$mpin getGeometry] {
          set layer [$geometry getTechLayer]
          if {[$layer getType] eq "ROUTING" && [$layer getRoutingLevel] > $top_level} {
            set top_level [$layer getRoutingLevel]
            set top_layer [$layer getName]
            set top_geometry $geometry
          }
        }
      }
      set master_box [$mterm getBBox]
      foreach side {xMin yMin xMax yMax} {
        if {[$top_geometry $side] != [$master_box $side]} {
          error "the pad pin of $bondpad_master does not fill its box on $top_layer"
        }
      }
      set bbox [$pad getBBox]
      set square [list [$bbox xMin] [$bbox yMin] [$bbox xMax] [$bbox yMax]]
      lappend ports [list $top_layer $square]
      dict lappend pin_boxes $top_layer $square
    }
    lappend pins [list $name [$bterm getIoType] [$bterm getSigType] $ports]
  }

  # LEF
  set lef [open $view_dir/$design_top.lef w]
  puts $lef "VERSION 5.8 ;\nBUSBITCHARS \"\[\]\" ;\nDIVIDERCHAR \"/\" ;\n"
  puts $lef "MACRO $design_top"
  puts $lef "  CLASS BLOCK ;"
  puts $lef "  ORIGIN 0 0 ;"
  puts $lef "  FOREIGN $design_top 0 0 ;"
  puts $lef "  SIZE [um [expr {[lindex $outline 2] - [lindex $outline 0]}]] BY [um [expr {[lindex $outline 3] - [lindex $outline 1]}]] ;"
  puts $lef "  SYMMETRY X Y R90 ;"
  foreach pin $pins {
    lassign $pin name direction use ports
    if {$use in {POWER GROUND}} {
      set direction INOUT
    }
    puts $lef "  PIN $name"
    puts $lef "    DIRECTION $direction ;"
    puts $lef "    USE $use ;"
    foreach port $ports {
      lassign $port layer square
      puts $lef "    PORT\n      LAYER $layer ;\n[rect_line $square]\n    END"
    }
    puts $lef "  END $name"
  }
  puts $lef "  OBS"
  foreach layer $routing_layers {
    set holes [expr {[dict exists $pin_boxes $layer] ? [dict get $pin_boxes $layer] : {}}]
    puts $lef "    LAYER $layer ;"
    foreach rect [cut_outline $outline $holes] {
      puts $lef [rect_line $rect]
    }
  }
  puts $lef "  END\nEND $design_top\n\nEND LIBRARY"
  close $lef
  puts "views: [llength $pins] pins on [llength [dict get $pin_boxes $top_layer]] bond pads in $view_dir/$design_top.lef"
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

  set model_dir $build_dir/views_model/$corner
  file delete -force $model_dir
  file mkdir $model_dir
  write_timing_model -library_name ${design_top}_$corner -cell_name $design_top $model_dir/written.lib

  # PIN LOADS
  # The writer gives every input pin the largest capacitance of its pad, and
  # a min analysis then drives the model's clock pin into 0.244 pF where the
  # chip's pad takes 0.195 pF. In run 006 this made the clock 0.065 ns late
  # at the slow corner, and every early arc and input check with it. Each
  # input pin gets the rise and fall ranges of its pad from the kit instead,
  # plus the wire of the port net.
  set handle [open $model_dir/input_pads.txt w]
  foreach bterm [[ord::get_db_block] getBTerms] {
    if {[$bterm getIoType] ne "INPUT" || [$bterm getSigType] in {POWER GROUND}} {
      continue
    }
    set net [$bterm getNet]
    set wire [get_nets [$net getName]]
    foreach iterm [$net getITerms] {
      set master [[$iterm getInst] getMaster]
      if {[$master getName] ne $bondpad_master} {
        set wire_min [expr {1e12 * [$wire wire_capacitance [sta::cmd_scene] min]}]
        set wire_max [expr {1e12 * [$wire wire_capacitance [sta::cmd_scene] max]}]
        puts $handle "[$bterm getName] [$master getName] [[$iterm getMTerm] getName] $wire_min $wire_max"
      }
    }
  }
  close $handle

  # The model looks its output tables up at the whole load of the net, its
  # own pin included, so an index is the pad's load at no board load plus
  # the board's. Each output pin takes that own load, and the paths below
  # are reported at the board load that makes up each index.
  set_load 0.0 [all_outputs]
  set handle [open $model_dir/output_loads.txt w]
  foreach bterm [[ord::get_db_block] getBTerms] {
    if {[$bterm getIoType] eq "OUTPUT"} {
      set name [$bterm getName]
      set own_load($name) [expr {1e12 * [[get_nets [[$bterm getNet] getName]] capacitance [sta::cmd_scene] max]}]
      puts $handle "$name $own_load($name)"
    }
  }
  close $handle

  # DESIGN PATHS
  # The writer gives each output one arc, from its latest path, and a hold
  # or min analysis then takes that too. In run 006 this put tdo's hold
  # slack at the slow corner 2.8 ns above the design's. Its late arcs and
  # setup values also fell up to 0.26 ns short of the design (spi_miso at
  # the slow corner). So the earliest and latest paths to every output, at
  # every load of the model's tables, and the worst setup and hold path from
  # every input to each clock edge are reported here, and
  # flow/model_liberty.py puts their delays and constraint values into the
  # writer's arcs. The early copy of the model, with the earliest output
  # arcs, is for read_liberty -min. OpenSTA does not take the smaller of two
  # equal arcs in one model.
  set handle [open $model_dir/written.lib]
  set loads {}
  foreach {match values} [regexp -all -inline {index_1\("([^"]*)"\)} [read $handle]] {
    foreach value [split $values ,] {
      lappend loads [expr {double([string trim $value])}]
    }
  }
  close $handle

  # The reports time every port as the model is used, with zero budgets
  # against each of its clocks and the clocks asynchronous. The bus and
  # out_clk lost their budgets with out_clk. The SPI, interrupt and reset
  # bounds go, because they leave the clock latency out of their paths, and
  # so do the hold exceptions at the SPI and interrupt pins.
  set spi_inputs [get_ports {spi_sclk spi_cs_n spi_mosi}]
  set spi_outputs [get_ports {spi_miso irq}]
  set_output_delay 0.0 -clock clk [get_ports {out_clk out_data[*] out_valid out_last out_crc_ok}]
  set_input_delay 0.0 -clock ch_clk [get_ports {ch_soft[*] ch_valid ch_sof}]
  set_input_delay 0.0 -clock tck [get_ports {tms tdi}]
  set_input_delay 0.0 -clock ch_clk -add_delay [get_ports rst_n]
  set_input_delay 0.0 -clock tck -add_delay [get_ports rst_n]
  unset_path_exceptions -from $spi_inputs
  unset_path_exceptions -to $spi_outputs
  unset_path_exceptions -setup -from [get_ports {rst_n trst_n}]
  set_clock_groups -asynchronous -group clk -group ch_clk -group tck

  # OUTPUT PATHS
  foreach load [lsort -real -unique $loads] {
    foreach port [all_outputs] {
      set_load [expr {$load - $own_load([get_full_name $port])}] $port
    }
    foreach edge {rise fall} {
      foreach {analysis delay} {early min late max} {
        report_checks -path_delay $delay -${edge}_to [all_outputs] -group_path_count 1000 -endpoint_path_count 20 \
          -unique_paths_to_endpoint -format json -fields {slew} -digits 6 > $model_dir/${analysis}_${load}_$edge.json
      }
    }
  }

  # INPUT PATHS
  # Paths through to an output can rank ahead of the worst register, so
  # each report takes the worst 100 endpoints.
  foreach port [all_inputs -no_clocks] {
    foreach clock [all_clocks] {
      foreach clock_edge {rise fall} {
        foreach edge {rise fall} {
          foreach {check delay} {setup max hold min} {
            report_checks -path_delay $delay -${edge}_from $port -${clock_edge}_to $clock -group_path_count 100 \
              -format json -fields {slew} -digits 6 >> $model_dir/${check}_$edge.json
          }
        }
      }
    }
  }

  # SUPPLIES
  # The writer lists the supply ports as signal pins. flow/model_liberty.py
  # makes them pg_pins and relates every signal pin to the pad supplies.
  set power {}
  set ground {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    switch [$bterm getSigType] {
      POWER {lappend power [$bterm getName]}
      GROUND {lappend ground [$bterm getName]}
    }
  }
  exec python3 $flow_dir/model_liberty.py $model_dir/written.lib $view_dir/${design_top}_$corner.lib \
    $view_dir/${design_top}_${corner}_early.lib --paths $model_dir --io-liberty $kit_dir/sg13g2_io/lib/sg13g2_io_$io_lib_corner($corner).lib \
    --power {*}$power --ground {*}$ground >@ stdout 2>@ stderr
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
