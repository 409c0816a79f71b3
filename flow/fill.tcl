# ----------------------------------------------------------------------------
# fill.tcl  Filler cells and final views
# ----------------------------------------------------------------------------

set ::clock_tree_built 1
source flow/setup.tcl
load_stage 5_7_read_clock.odb

# Filler only, no decap: decap cells placed after routing can break the
# spacing to wires already drawn over them.
filler_placement {sky130_fd_sc_hd__fill_8 sky130_fd_sc_hd__fill_4 sky130_fd_sc_hd__fill_2 sky130_fd_sc_hd__fill_1}
# global_connect passes over cells kept from repair, which left the supply
# pins of the SRAM address driver chains on no net. They are released for it.
set address_drivers [get_cells *_addr*_driver*]
unset_dont_touch $address_drivers
global_connect
set_dont_touch $address_drivers
check_placement -verbose

write_db      $build/final.odb
write_def     $build/final.def
write_verilog $build/final.v

# ============================================================================
# Timing on extracted parasitics
# ============================================================================
source flow/parasitics.tcl
extract_corners final
foreach corner {slow fast} {
  read_spef -corner $corner $build/final_$corner.spef
}

# The session applies the slow corner's aging derate to both corners, so
# it is taken off before the fast corner is reported.
set report [open $build/reports/final_timing.txt w]
foreach corner {slow fast} {
  if {$corner eq "fast"} {
    set sram [get_lib_cells */$sram_cell]
    set_timing_derate -late -cell_delay 1.05
    set_timing_derate -cell_delay -late 1.10 $sram
    set_timing_derate -cell_check -late 1.10 $sram
  }
  foreach path {max min} {
    set scene [sta::find_scene $corner]
    puts $report [format "%s %s worst slack %.4f ns, total negative slack %.3f ns" $corner \
      [expr {$path eq "max" ? "setup" : "hold"}] \
      [expr {1e9 * [sta::worst_slack_scene $scene $path]}] \
      [expr {1e9 * [sta::total_negative_slack_scene_cmd $scene $path]}]]
  }
}
close $report
set report [open $build/reports/final_timing.txt]
puts [read $report]
close $report
