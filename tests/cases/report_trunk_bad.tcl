# ----------------------------------------------------------------------------
# report_trunk_bad.tcl  Met3 wire and narrow met5 span at clk_core
# ----------------------------------------------------------------------------

# Both wires are added in memory at the layer's default width, as a detour
# off the trunk layers and a span drawn without the rule would leave them.
# The trunk report must fail and name each.
set pin_net [[$block findBTerm clk_core] getNet]
set pin_box [[lindex [[$block findBTerm clk_core] getBPins] 0] getBBox]
set pin_x   [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
set pin_y   [$pin_box yMax]

set encoder [odb::dbWireEncoder]
if {[$pin_net getWire] eq "NULL"} {
  $encoder begin [odb::dbWire_create $pin_net]
} else {
  $encoder append [$pin_net getWire]
}
$encoder newPath [$tech findLayer met3] ROUTED
$encoder addPoint $pin_x $pin_y
$encoder addPoint $pin_x [expr {$pin_y + [ord::microns_to_dbu 12.0]}]

$encoder newPath [$tech findLayer met5] ROUTED
$encoder addPoint $pin_x [expr {$pin_y + [ord::microns_to_dbu 20.0]}]
$encoder addPoint [expr {$pin_x + [ord::microns_to_dbu 20.0]}] [expr {$pin_y + [ord::microns_to_dbu 20.0]}]
$encoder end
