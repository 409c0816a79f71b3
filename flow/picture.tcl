# ----------------------------------------------------------------------------
# picture.tcl  Pictures of the routed layout, clock tree and congestion
# ----------------------------------------------------------------------------

source flow/setup.tcl
load_stage final.odb

set block [ord::get_db_block]

# A picture that the viewer fails to draw is only warned about, so the old
# pictures are removed first and checked for at the end.
set pictures [lmap name {layout clock_tree congestion} {file join $build $name.png}]
file delete {*}$pictures

# ============================================================================
# Layout
# ============================================================================
# Cells, macros and pins without the power grid or the well taps. Cells are
# drawn only where a pixel holds a few of them, hence 2.5 um a pixel.
save_image \
  -resolution     2.5 \
  -display_option {Nets/Power false} \
  -display_option {Nets/Ground false} \
  -display_option {Instances/Physical/* false} \
  -display_option {Misc/Instances/Names false} \
  $build/layout.png

# ============================================================================
# Clock nets
# ============================================================================
# Walked from each clock pin through the clock buffers. The nets that carry
# the trunk rule are the trunk, and the others reach the registers, gate
# clones and macro clock buffers.
set trunk_nets {}
set leaf_nets  {}
set pending [lmap port {clk_core pclk} {[$block findBTerm $port] getNet}]
while {[llength $pending] > 0} {
  set net     [lindex $pending 0]
  set pending [lrange $pending 1 end]
  if {[$net getNonDefaultRule] ne "NULL"} {
    lappend trunk_nets [$net getName]
  } else {
    lappend leaf_nets [$net getName]
  }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {![$iterm isInputSignal] || ![regexp {__clk(buf|inv)_} [[$inst getMaster] getName]]} continue
    set output [[lindex [lmap term [$inst getITerms] {expr {[$term isOutputSignal] ? $term : [continue]}}] 0] getNet]
    if {$output ne "NULL" && [$output getSigType] eq "CLOCK"} {
      lappend pending $output
    }
  }
}
puts "clock nets: [llength $trunk_nets] trunk, [llength $leaf_nets] leaf"

# ============================================================================
# Clock tree and congestion
# ============================================================================
# Highlights exist only in the layout viewer, so these two are drawn in a
# viewer session that is never shown and closes when they are written.
# Every display control is switched off first, so that the viewer's own
# defaults play no part.
set viewer_pictures {
  gui::fit
  gui::set_display_controls "*"                    visible false
  gui::set_display_controls "Instances/*"          visible true
  gui::set_display_controls "Instances/Physical/*" visible false

  # Clock tree over the cell outlines, trunk yellow and leaves blue
  foreach net $trunk_nets { gui::highlight_net $net 1 }
  foreach net $leaf_nets  { gui::highlight_net $net 7 }
  save_image -resolution 2.5 $build/clock_tree.png
  gui::clear_highlights -1

  # Global-route congestion
  # The heat map is drawn opaque at 5 um a pixel, the size of the small
  # pictures, and needs no shrinking. The macros read 100% because their
  # blockages fill every met1 to met4 track above them.
  gui::set_display_controls "Heat Maps/Routing Congestion" visible true
  gui::set_heatmap Routing Alpha      255
  gui::set_heatmap Routing ShowLegend 1
  save_image -resolution 5 $build/congestion.png
}
gui::show $viewer_pictures false

foreach picture $pictures {
  if {![file exists $picture]} {
    error "$picture was not written"
  }
}
