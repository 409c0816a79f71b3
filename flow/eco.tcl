# ----------------------------------------------------------------------------
# eco.tcl  Repair of the routed design on sign-off parasitics
# ----------------------------------------------------------------------------

set ::clock_tree_built 1
source flow/setup.tcl
load_stage 5_2_route.odb

set block [ord::get_db_block]
set started [clock seconds]

proc elapsed {} {
  return [format "%.1f min" [expr {([clock seconds] - $::started) / 60.0}]]
}

# ============================================================================
# Parasitics
# ============================================================================
# The fill stage's extraction of this layout, with the kit's max-RC rules at
# the slow corner and min-RC rules at the fast one, as sign-off extracts it.
# Fill adds only filler cells and supply connections, so it covers every
# signal net here. Nothing is extracted in this session: extract_parasitics
# rewrites every wire of the database in its own order, and the detailed
# router then reads shorts and unconnected pins on nets that were never
# touched.
read_spef -corner slow $build/final_slow.spef
read_spef -corner fast $build/final_fast.spef
puts "eco: parasitics read after [elapsed]"

# SRAM inputs
# The kit's SRAM view limits the transition at its address and write mask
# pins to 0.04 ns, and the flow's copy of the view leaves the limit out.
set sram_slew_limit 0.04
set srams [lmap inst [$block getInsts] {
  expr {[[$inst getMaster] getName] eq $sram_cell ? $inst : [continue]}
}]
proc sram_slew_misses {} {
  set misses {}
  foreach sram $::srams {
    set name [string map {\\ {}} [$sram getName]]
    foreach iterm [$sram getITerms] {
      set terminal [[$iterm getMTerm] getName]
      if {![regexp {^(addr[01]|wmask0)\[} $terminal] || [$iterm getNet] eq "NULL"} continue
      set pin [get_pins $name/$terminal]
      set slew [get_property $pin slew_max]
      if {$slew > $::sram_slew_limit} {
        lappend misses [list $iterm $slew]
      }
    }
  }
  return $misses
}

proc report_figures {stage} {
  foreach scene {slow fast} {
    set corner [sta::find_scene $scene]
    set report $::build/reports/5_3_eco_${stage}_$scene.rpt
    report_check_types -scenes $scene -max_slew -max_capacitance -max_fanout -violators > $report
    set channel [open $report]
    set violations [regexp -all {VIOLATED} [read $channel]]
    close $channel
    puts [format "eco: %-6s %-5s setup %8.4f  hold %8.4f  tns %9.4f ns  %d slew, capacitance and fanout violations" \
      $stage $scene \
      [expr {[sta::worst_slack_scene $corner max] * 1e9}] \
      [expr {[sta::worst_slack_scene $corner min] * 1e9}] \
      [expr {[sta::total_negative_slack_scene_cmd $corner max] * 1e9}] \
      $violations]
  }
  foreach miss [sram_slew_misses] {
    lassign $miss iterm slew
    puts [format "eco: %-6s SRAM pin %s/%s slew %.4f ns" $stage \
      [[$iterm getInst] getName] [[$iterm getMTerm] getName] $slew]
  }
}
report_figures before
report_checks -path_delay max -group_path_count 5 -format end
report_checks -path_delay min -group_path_count 5 -format end

# Cells and connections before repair
set masters   [dict create]
set locations [dict create]
foreach inst [$block getInsts] {
  dict set masters   [$inst getName] [[$inst getMaster] getName]
  dict set locations [$inst getName] [$inst getLocation]
}

proc net_pins {net} {
  set pins [lmap iterm [$net getITerms] {
    string cat [[$iterm getInst] getName] / [[$iterm getMTerm] getName]
  }]
  return [lsort [concat $pins [lmap bterm [$net getBTerms] {$bterm getName}]]]
}
set connections [dict create]
foreach net [$block getNets] {
  dict set connections [$net getName] [net_pins $net]
}

# ============================================================================
# Repair
# ============================================================================
remove_fillers

# The incremental route stops with a heap underflow (GRT-0183) while a net
# carries a non-default rule, so the trunk rule comes off until the
# detailed route.
set trunks {}
foreach net [$block getNets] {
  set rule [$net getNonDefaultRule]
  if {$rule ne "NULL"} {
    lappend trunks [list $net $rule]
    $net setNonDefaultRule NULL
  }
}
global_route -start_incremental

# SRAM read data
# A dout1 pin within 5% of the macro Liberty's limits (27.6 fF, fanout 4)
# gets a buf_8 beside it, which then drives the whole net.
set dout_limit  [expr {0.95 * 0.0276e-12}]
set dout_fanout 4
set dout_buffers 0
foreach sram $srams {
  foreach iterm [$sram getITerms] {
    if {![string match dout1* [[$iterm getMTerm] getName]] || [$iterm getNet] eq "NULL"} continue
    set net_name [[$iterm getNet] getName]
    set net  [get_nets $net_name]
    set load [$net capacitance slow max]
    set fanout [expr {[llength [[$iterm getNet] getITerms]] - 1}]
    if {$load <= $dout_limit && $fanout <= $dout_fanout} continue
    lassign [$iterm getAvgXY] found x y
    set name [string map {. _ / _ [ _ ] {} \\ {}} "[$sram getName]_[[$iterm getMTerm] getName]"]
    insert_buffer -net $net -buffer_cell sky130_fd_sc_hd__buf_8 -location [list [um $x] [um $y]] \
      -buffer_name ${name}_buffer -net_name ${name}_buffered
    incr dout_buffers
  }
}
puts "eco: $dout_buffers dout1 buffers"

# SRAM input transitions
# The nets that miss the limit are routed again. Their driver stands beside
# the pin, so the miss comes from a detour in the route, and a fresh global
# route of the net only is needed. Reconnecting the pin marks it for that,
# and the net is kept from repair again afterwards.
set sram_nets {}
foreach miss [sram_slew_misses] {
  set iterm [lindex $miss 0]
  set net [$iterm getNet]
  $net setDoNotTouch 0
  $iterm disconnect
  $iterm connect $net
  $net setDoNotTouch 1
  lappend sram_nets [$net getName]
}
puts "eco: [llength $sram_nets] SRAM input nets routed again"

# The address drivers are released for the slew repair only, as in the
# global route stage, since repair cannot buffer the nets that feed them
# while they are kept (RSZ-3006).
set address_drivers [get_cells *_addr*_driver*]
unset_dont_touch $address_drivers
repair_design -slew_margin 10 -cap_margin 10
set_dont_touch $address_drivers

repair_timing -setup -setup_margin 0.02 -sequence "sizeup,swap,buffer"

repair_timing -hold -hold_margin 0.02
puts "eco: repaired after [elapsed]"
report_figures repair

# ============================================================================
# Placement
# ============================================================================
# Cells that kept their master and place are locked, so that legalization
# moves only new and resized cells. Only those get the flow's padding.
# Diodes of the antenna repair, and cells placed before the padding, stand
# closer than it allows, and the placer's own check then fails (DPL-0011).
set locked {}
set movable {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[$inst getPlacementStatus] ne "PLACED"} continue
  if {[dict exists $masters $name] && [dict get $masters $name] eq [[$inst getMaster] getName]} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  } else {
    lappend movable $name
  }
}

# odb keeps the Verilog escapes in instance names, and get_cells takes the
# names without them.
if {[llength $movable] > 0} {
  set_placement_padding -instances [get_cells [lmap name $movable {string map {\\ {}} $name}]] -left 1 -right 1
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# Supply pins of new cells
# global_connect passes over kept cells, as in the fill stage.
unset_dont_touch $address_drivers
global_connect
set_dont_touch $address_drivers

# Changes
set added 0
set resized 0
set moved 0
set changed [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $masters $name]} {
    incr added
  } elseif {[dict get $masters $name] ne [[$inst getMaster] getName]} {
    incr resized
    dict set changed $name 1
  } elseif {[dict get $locations $name] ne [$inst getLocation]} {
    incr moved
    dict set changed $name 1
  }
}
set removed [expr {[dict size $masters] + $added - [llength [$block getInsts]]}]
puts "eco: $added cells added, $removed removed, $resized resized, $moved moved"

# Wires
# A net keeps its wire only if it has the same pins as before and none of
# them moved or changed master.
set rerouted {}
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  set name [$net getName]
  set dirty [expr {![dict exists $connections $name] || [dict get $connections $name] ne [net_pins $net]
                   || $name in $sram_nets}]
  foreach iterm [$net getITerms] {
    if {[dict exists $changed [[$iterm getInst] getName]]} {
      set dirty 1
    }
  }
  if {!$dirty} continue
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  lappend rerouted $name
}
puts "eco: [llength $rerouted] nets to route again"
set channel [open $build/reports/5_3_eco_nets.txt w]
puts $channel [join $rerouted \n]
close $channel

global_route -end_incremental -allow_congestion
foreach item $trunks {
  lassign $item net rule
  $net setNonDefaultRule $rule
}
puts "eco: global route after [elapsed]"

# ============================================================================
# Detailed route
# ============================================================================
# Nets that kept their wires are read as routed, and the router's first
# iterations route only the others.
set_routing_layers -signal met1-met4 -clock met1-met4
detailed_route \
  -output_drc $build/reports/5_3_eco_drc.rpt \
  -verbose 1
puts "eco: detailed route after [elapsed]"

# Antennas
set diode_master sky130_fd_sc_hd__diode_2
set round 0
while {[check_antennas -report_file $build/reports/5_3_eco_antennas_$round.rpt] > 0 && $round < 2} {
  incr round
  repair_antennas $diode_master -iterations 1 -diode_only
  detailed_route \
    -output_drc $build/reports/5_3_eco_drc_$round.rpt \
    -verbose 1
  puts "eco: antenna round $round after [elapsed]"
}
set antennas [check_antennas -report_file $build/reports/5_3_eco_antennas.rpt]
puts "eco: $antennas antenna violations after $round repair rounds"

puts "eco: done after [elapsed]"
write_db $build/5_3_eco.odb
