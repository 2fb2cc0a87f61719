# LEF
# Stages after the floorplan take the views from their database.
if {![ord::db_has_tech]} {
  read_lef $kit_dir/sg13g2_stdcell/lef/sg13g2_tech.lef
  read_lef $kit_dir/sg13g2_stdcell/lef/sg13g2_stdcell.lef
  read_lef $kit_dir/sg13g2_io/lef/sg13g2_io.lef
  read_lef $bondpad_lef
  foreach macro $sram_cells {
    read_lef $kit_dir/sg13g2_sram/lef/$macro.lef
  }
}

# LIBERTY
# A stage loads only the slow corner unless it sets kit_corners first. With
# several corners in one session a generated clock mixes their latencies.
if {![info exists kit_corners]} {
  set kit_corners [list $timing_corner]
}
if {[llength $kit_corners] > 1} {
  define_corners {*}$kit_corners
}
foreach corner $kit_corners {
  set corner_args {}
  if {[llength $kit_corners] > 1} {
    set corner_args [list -corner $corner]
  }
  read_liberty {*}$corner_args $kit_dir/sg13g2_stdcell/lib/sg13g2_stdcell_$corner.lib
  read_liberty {*}$corner_args $kit_dir/sg13g2_io/lib/sg13g2_io_$io_lib_corner($corner).lib
  foreach macro $sram_cells {
    read_liberty {*}$corner_args $kit_dir/sg13g2_sram/lib/${macro}_$sram_lib_corner($corner).lib
  }
}

set_thread_count $threads
