# ----------------------------------------------------------------------------
# global_place.tcl  Routability-driven global placement
# ----------------------------------------------------------------------------

source flow/setup.tcl
load_stage 3_1_scan_swap.odb

# Synthesis buffers
# Synthesis splits each high-fanout net into a tree of buffers that knows
# nothing of the placement, and the placer then puts each buffer among its
# own loads. The write-address select of the nine WDB slices ran from the
# centre of the core through such a buffer near the west end and back to
# the centre before it crossed to slice 0's addr0 pins: the buffer stood at
# x = 376 um in run 015 and at x = 514 um in run 016, whose only change was
# the macro keep-out, and run 016's global-route repair left that path at
# -1.77 ns. The buffers go before placement, and the repair stage buffers
# the nets by their placed loads (flow/repair.tcl); the trial build of this
# change ended the global-route repair at -0.01 ns.
set synthesis_buffers [llength [get_cells -quiet -filter "ref_name =~ sky130_fd_sc_hd__*buf_*"]]
remove_buffers
set remaining [llength [get_cells -quiet -filter "ref_name =~ sky130_fd_sc_hd__*buf_*"]]
puts "synthesis buffers: [expr {$synthesis_buffers - $remaining}] of $synthesis_buffers removed"

# Channel blockages
# The placer filled the channels between the SRAMs, and global routing then
# overflowed at their mouths, where every net between an outer band and the
# central band turns (run 008). Soft blockages keep the placer out of each
# channel and 20 um beyond both of its ends. They bind global placement only.
set block [ord::get_db_block]
set mouth [dbu 20.0]
set macros [lsort -integer -index 0 [lmap inst [$block getInsts] {
  expr {[[$inst getMaster] isBlock] ? [list [[$inst getBBox] xMin] $inst] : [continue]}
}]]
set channels 0
foreach left $macros {
  set box [[lindex $left 1] getBBox]
  foreach right $macros {
    set other [[lindex $right 1] getBBox]
    if {[$other xMin] <= [$box xMax] || [$other yMin] != [$box yMin]} continue
    if {[$other xMin] - [$box xMax] > [dbu 100.0]} continue
    set blockage [odb::dbBlockage_create $block [$box xMax] [expr {[$box yMin] - $mouth}] \
                                                [$other xMin] [expr {[$box yMax] + $mouth}]]
    $blockage setSoft
    incr channels
  }
}
puts "channel blockages: $channels"

# Cells take about a fifth of the free core, so the target density is
# kept low. At 0.60 the logic packed into clusters that reached 0.85 to
# 0.93 once the tree, repair and diodes were added, and the detailed
# router left 25,000 markers there (run 007). The timing-driven mode is
# off: at this density each of its repair passes took half an hour on the
# long nets, and the repair stage buffers them by wire length instead.
global_placement \
  -density            0.40 \
  -pad_left           1 \
  -pad_right          1 \
  -routability_driven

# Read-data registers
# An SRAM gives its read data after the falling edge, so the register that
# takes it has half a period. The placer put these registers by their
# loads: in the first trial of the run after 010, the read data of slice 0
# crossed the core through fourteen buffers to a register on the east
# side, and missed setup by 0.11 ns on global-route parasitics. Each
# register whose D is an SRAM output goes 12 um outside the macro edge
# beside its pin, and the detailed placement of the repair stage
# legalizes it; its own load has the full period.
set moved 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  set middle [expr {([$box yMin] + [$box yMax]) / 2}]
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
    lassign [$iterm getAvgXY] found x y
    set target_y [expr {$y > $middle ? [$box yMax] + [dbu 12.0] : [$box yMin] - [dbu 12.0]}]
    foreach load [[$iterm getNet] getITerms] {
      set register [$load getInst]
      if {[[$load getMTerm] getName] ne "D" || ![regexp {__s?df} [[$register getMaster] getName]]} continue
      $register setLocation $x $target_y
      incr moved
    }
  }
}
puts "read-data registers moved beside their SRAM pins: $moved"

write_db $build/3_2_global_place.odb
