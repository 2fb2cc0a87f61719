yosys -import
package require json

source [file dirname [info script]]/settings.tcl
set design_file [expr {[info exists ::env(DESIGN_JSON)] ? $::env(DESIGN_JSON) : "design.json"}]
set build $build_dir
file mkdir $build/reports $build/objects

# KIT VIEWS
# Synthesis maps against the slow corner. Pads, SRAMs and the kit cells that
# the RTL instantiates stay black boxes.
set cell_lib $kit_dir/sg13g2_stdcell/lib/sg13g2_stdcell_$timing_corner.lib
set pad_lib $kit_dir/sg13g2_io/lib/sg13g2_io_$io_lib_corner($timing_corner).lib
set sram_libs {}
foreach macro $sram_cells {
  lappend sram_libs $kit_dir/sg13g2_sram/lib/${macro}_$sram_lib_corner($timing_corner).lib
}

foreach lib [list $cell_lib $pad_lib {*}$sram_libs] {
  read_liberty -lib $lib
}

# Scan flops come in only at the scan stage.
set dont_use [concat $dont_use_cells sg13g2_sdf*]
set dont_use_args {}
foreach cell $dont_use {
  lappend dont_use_args -dont_use $cell
}

# SOURCES
set handle [open $design_file]
set design [json::json2dict [read $handle]]
close $handle
set top [dict get $design top]
set sources [dict get $design files]

# A reliability depth for a size trial. The declarations are rewritten in
# copies under the build folder, so the committed default stays untouched.
if {[info exists ::env(DEPTH)] && $::env(DEPTH) ne ""} {
  set depth $::env(DEPTH)
  if {![string is integer -strict $depth] || $depth < 24 || $depth > 48 || $depth % 2} {
    error "DEPTH must be even and within 24 to 48, not $depth"
  }
  file mkdir $build/objects/rtl
  set patched {}
  set changed 0
  foreach path $sources {
    set handle [open $path]
    set text [read $handle]
    close $handle
    set pattern {(parameter\s+(?:int\s+(?:unsigned\s+)?)?RELIABILITY_DEPTH\s*=\s*)\d+}
    set count [regsub -all $pattern $text "\\1$depth" text]
    if {$count} {
      set path $build/objects/rtl/[file tail $path]
      set handle [open $path w]
      puts -nonewline $handle $text
      close $handle
      incr changed $count
    }
    lappend patched $path
  }
  if {!$changed} {
    error "no RELIABILITY_DEPTH parameter declaration found in $design_file sources"
  }
  log "RELIABILITY_DEPTH set to $depth in $changed declarations"
  set sources $patched
}

set slang_args [list --top $top --threads $threads]
foreach dir [dict get $design inc] {
  lappend slang_args -I $dir
}
if {[dict exists $design defines] && [dict get $design defines] ne "null"} {
  foreach define [dict get $design defines] {
    lappend slang_args -D $define
  }
}
read_slang {*}$slang_args {*}$sources
hierarchy -check -top $top

# Assertions are for simulation only. Undriven or multiply driven nets stop
# the run here, before optimization removes their readers or setundef ties
# them off.
chformal -remove
check -assert

# Supply pads and the macros have no outputs that logic reads.
setattr -set keep 1 t:sg13g2_IOPad* t:RM_IHPSG13_*

# GENERIC SYNTHESIS
# Each BIST collar captures the broadcast in registers beside its own macro.
# Those ten copies are equal, and opt_merge would fold them into one flop that
# drives every macro across the die, so they are kept before optimization.
synth -top $top -flatten -noabc -run :coarse
yosys proc
yosys flatten
yosys select -set collar_flops {*}{w:$driver$*u_collar.op_* w:$driver$*u_collar.mode_request w:*u_collar.op_* w:*u_collar.mode_request %u %u %u %ci1 t:$*dff* %i}
yosys select -assert-count 60 @collar_flops
yosys setattr -set keep 1 @collar_flops
synth -top $top -flatten -noabc -run coarse:
splitnets
yosys rename -wire t:\$_*DFF*

# MAPPING
dfflibmap -liberty $cell_lib {*}$dont_use_args
opt
setundef -zero

set constraints [open $build/objects/abc.constr w]
puts $constraints "set_driving_cell sg13g2_buf_4"
puts $constraints "set_load 6.0"
close $constraints
abc -liberty $cell_lib {*}$dont_use_args -script [file dirname [info script]]/synth_abc.script -constr $build/objects/abc.constr

splitnets
opt_clean -purge
hilomap -hicell sg13g2_tiehi L_HI -locell sg13g2_tielo L_LO
insbuf -buf sg13g2_buf_1 A X

# Mapped gates take their names from the nets they touch, so that they carry
# the instance path of their unit (u_core.u_engine0, for example) and the
# floorplan can find them by name.
autoname

check -assert -mapped
write_verilog -noattr -noexpr -nohex -nodec $build/1_synth.v

# REPORTS
set stat_args {}
foreach lib [list $cell_lib $pad_lib {*}$sram_libs] {
  lappend stat_args -liberty $lib
}
tee -q -o $build/reports/synth_stat.txt stat {*}$stat_args
tee -q -o $build/objects/synth_stat.json stat -json {*}$stat_args

set handle [open $build/objects/synth_stat.json]
set stat [json::json2dict [read $handle]]
close $handle
set by_type [dict get $stat design num_cells_by_type]
set counts [dict create total 0 pads 0 macros 0 buffers 0 ties 0 flops 0 logic 0]
dict for {type count} $by_type {
  dict incr counts total $count
  switch -glob -- $type {
    sg13g2_IOPad* { dict incr counts pads $count }
    RM_IHPSG13_* { dict incr counts macros $count }
    sg13g2_buf_* - sg13g2_dlygate* { dict incr counts buffers $count }
    sg13g2_tie* { dict incr counts ties $count }
    sg13g2_df* - sg13g2_sdf* {
      dict incr counts flops $count
      dict incr counts logic $count
    }
    default { dict incr counts logic $count }
  }
}

set summary [format "%-44s %8d\n" "logic cells (without buffers and ties)" [dict get $counts logic]]
append summary [format "%-44s %8d\n" "flops" [dict get $counts flops]]
append summary [format "%-44s %8d\n" "buffers" [dict get $counts buffers]]
append summary [format "%-44s %8d\n" "ties" [dict get $counts ties]]
append summary [format "%-44s %8d\n" "pads" [dict get $counts pads]]
append summary [format "%-44s %8d\n" "macros" [dict get $counts macros]]
append summary [format "%-44s %8d\n" "total cells" [dict get $counts total]]
if {[info exists depth]} {
  append summary [format "%-44s %8d\n" "RELIABILITY_DEPTH (trial)" $depth]
}
set report [open $build/reports/synth_stat.txt a]
puts $report "\n$summary"
close $report
log "\n$summary"
