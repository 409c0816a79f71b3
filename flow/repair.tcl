# ----------------------------------------------------------------------------
# repair.tcl  Port buffers and electrical repair to the grade limits
# ----------------------------------------------------------------------------

source flow/setup.tcl
load_stage 3_3_scan_stitch.odb

# Tie cells
# Each constant load gets its own tie cell next to it, so no tie net crosses
# the die.
repair_tie_fanout -separation 5 sky130_fd_sc_hd__conb_1/LO
repair_tie_fanout -separation 5 sky130_fd_sc_hd__conb_1/HI

# Scan enable and core reset
# Buffers that synthesis or placement put on these nets go, so that each can
# be rebuilt below as one tree by location. The core reset is the output of
# the synchronizer's test-mode mux.
set block [ord::get_db_block]
foreach iterm [[$block findNet core_reset_sync.second_stage] getITerms] {
  if {[$iterm isInputSignal] && [string match *__mux2_* [[[$iterm getInst] getMaster] getName]]} {
    set reset_mux [$iterm getInst]
  }
}
if {![info exists reset_mux]} {
  error "no test-mode mux after core_reset_sync.second_stage"
}

# Returns the buffers below net, level by level.
proc tree_buffers {net} {
  set buffers {}
  set pending [list $net]
  while {[llength $pending] > 0} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isInputSignal] && [string match *__buf_* [[$inst getMaster] getName]]} {
        lappend buffers [$inst getName]
        lappend pending [[$inst findITerm X] getNet]
      }
    }
  }
  return $buffers
}

set tree_buffers [concat [tree_buffers [$block findNet scan_en]] \
                         [tree_buffers [[$reset_mux findITerm X] getNet]]]
if {[llength $tree_buffers] > 0} {
  remove_buffers {*}$tree_buffers
}

# Port buffers
# test_mode is held by case analysis, which buffer_ports skips, so its
# buffer is put in by hand.
buffer_ports -inputs -outputs -buffer_cell sky130_fd_sc_hd__buf_4
insert_buffer -net test_mode -buffer_cell sky130_fd_sc_hd__buf_4 \
  -buffer_name test_mode_buffer -net_name test_mode_buffered

# Builds a buffer tree on the output of driver and returns its buffers by
# level, leaves first. Leaves take at most 24 loads within 150 um (width
# plus height), the level above at most 8 within 400 um, and each further
# level at most 4 within twice the span below, until a root beside the
# driver takes the last 4 or fewer. A group of one stays on the level above.
proc build_tree {driver prefix} {
  set net_name [[[$driver findITerm X] getNet] getName]
  set levels {}
  set size   24
  set span   150
  set cell   sky130_fd_sc_hd__buf_4
  while {1} {
    set items {}
    foreach pin [get_pins -of_objects [get_nets $net_name]] {
      if {[get_property $pin direction] ne "input"} continue
      lassign [[sta::sta_to_db_pin $pin] getAvgXY] found x y
      lappend items [list [um $x] [um $y] $pin]
    }
    if {[llength $levels] > 0 && [llength $items] <= 4} break

    set level [llength $levels]
    set buffers {}
    foreach group [split_groups $items $size $span] {
      if {[llength $group] < 2} continue
      set name ${prefix}_${level}_[llength $buffers]
      lappend buffers [get_name [insert_buffer -load_pins [lmap item $group {lindex $item 2}] \
        -buffer_cell $cell -location [group_centre $group] -buffer_name $name -net_name $name]]
    }
    lappend levels $buffers
    puts "$prefix tree: level $level, [llength $buffers] buffers within [expr {round($span)}] um"

    set size [expr {$level == 0 ? 8 : 4}]
    set span [expr {$level == 0 ? 400 : 2 * $span}]
    set cell sky130_fd_sc_hd__buf_16
  }

  lassign [$driver getLocation] x y
  lappend levels [list [get_name [insert_buffer -load_pins [lmap item $items {lindex $item 2}] \
    -buffer_cell $cell -location [list [um $x] [um $y]] -buffer_name ${prefix}_root -net_name ${prefix}_root]]]
  return $levels
}

# Scan enable and reset trees
# The port buffer drives about 8,700 scan and clock-gate enables, and the
# reset synchronizer's test-mode mux about 2,950 reset and set pins.
set port_buffer   [[lindex [[[$block findBTerm scan_en] getNet] getITerms] 0] getInst]
set scan_levels   [build_tree $port_buffer scan_enable]
set reset_levels  [build_tree $reset_mux core_reset]

# Leaf sizes
# Each leaf steps up from buf_4 until no pin on its net sees more than
# 0.3 ns at the slow corner on placement parasitics. That is under a third
# of the limit, because the failing leaf of run 008 carried three times its
# estimated capacitance once routed and extracted.
set leaf_cells {
  sky130_fd_sc_hd__buf_4 sky130_fd_sc_hd__buf_6 sky130_fd_sc_hd__buf_8
  sky130_fd_sc_hd__buf_12 sky130_fd_sc_hd__buf_16
}
set leaves [concat [lindex $scan_levels 0] [lindex $reset_levels 0]]
for {set step 1} {$step < [llength $leaf_cells]} {incr step} {
  estimate_parasitics -placement
  set resized 0
  foreach leaf $leaves {
    set slews [lmap pin [get_pins -of_objects [get_nets -of_objects [get_pins $leaf/X]]] {
      get_property $pin slew_max
    }]
    if {[tcl::mathfunc::max {*}$slews] <= 0.3} continue
    set master [get_property [get_cells $leaf] ref_name]
    set next [lindex $leaf_cells [expr {[lsearch -exact $leaf_cells $master] + 1}]]
    if {$next ne ""} {
      replace_cell $leaf $next
      incr resized
    }
  }
  puts "leaf sizes: step $step, $resized resized"
  if {$resized == 0} break
}

# SRAM address drivers
# The kit holds the macro address pins to 0.04 ns in its own 10 to 90%
# measure, which is 30 ps in the cells' 20 to 80%. Only clkinv_16 reaches
# that, from a pin load of about 10 fF and an input edge under 60 ps, which
# only another clkinv_16 gives into its 40 fF. The address nets arrive with
# edges up to 0.8 ns, so a clkbuf_16 restores the edge ahead of the two
# inverters. The chain keeps the RTL's address values on the pin net, and
# its cells and nets are kept from repair.
set stages {
  sky130_fd_sc_hd__clkbuf_16 driver_buffer    buffered
  sky130_fd_sc_hd__clkinv_16 driver_inverter  inverted
  sky130_fd_sc_hd__clkinv_16 driver           pin
}
set row_height [um [[[lindex [$block getRows] 0] getSite] getHeight]]

# Keep-out around the macros, as the gap from a macro to its nearest row
set macro_box [lindex [lmap inst [$block getInsts] {
  expr {[[$inst getMaster] getName] eq $sram_cell ? [$inst getBBox] : [continue]}
}] 0]
set keep_out 1e9
foreach row [$block getRows] {
  set row_box [$row getBBox]
  set gap_x [expr {max(0, [$row_box xMin] - [$macro_box xMax], [$macro_box xMin] - [$row_box xMax])}]
  set gap_y [expr {max(0, [$row_box yMin] - [$macro_box yMax], [$macro_box yMin] - [$row_box yMax])}]
  set keep_out [expr {min($keep_out, [um [expr {max($gap_x, $gap_y)}]])}]
}

# Fixed cells by row
set obstacles [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] || [$inst getPlacementStatus] ni {FIRM LOCKED FIXED}} continue
  set inst_box [$inst getBBox]
  dict lappend obstacles [$inst_box yMin] [list [$inst_box xMin] [$inst_box xMax]]
}

# Returns the row and x of the free site nearest to the point x y (dbu)
# for a cell of the width given, searched within 20 um across the rows and
# 40 um along them. Two sites stay free on either side, one for the
# padding of each neighbour.
proc free_site {x y width} {
  global block obstacles
  set across [dbu 20]
  set along  [dbu 40]
  set best {}
  set best_cost 1e18
  foreach row [$block getRows] {
    set row_box [$row getBBox]
    set row_y [$row_box yMin]
    if {abs($row_y - $y) > $across || [$row_box xMax] < $x - $along || [$row_box xMin] > $x + $along} continue
    set site [[$row getSite] getWidth]
    set near {}
    if {[dict exists $obstacles $row_y]} {
      foreach span [dict get $obstacles $row_y] {
        if {[lindex $span 1] > $x - 2 * $along && [lindex $span 0] < $x + 2 * $along} {
          lappend near $span
        }
      }
    }
    set first [expr {[$row_box xMin] + 2 * $site}]
    set last  [expr {[$row_box xMax] - 2 * $site - $width}]
    set start [expr {[$row_box xMin] + round(double($x - [$row_box xMin]) / $site) * $site}]
    for {set step 0} {$step * $site <= $along} {incr step} {
      foreach candidate [list [expr {$start + $step * $site}] [expr {$start - $step * $site}]] {
        if {$candidate < $first || $candidate > $last} continue
        set cost [expr {abs($candidate - $x) + abs($row_y - $y)}]
        if {$cost >= $best_cost} continue
        set free 1
        foreach span $near {
          if {[lindex $span 0] < $candidate + $width + 2 * $site && [lindex $span 1] > $candidate - 2 * $site} {
            set free 0
            break
          }
        }
        if {$free} {
          set best [list $row $candidate]
          set best_cost $cost
        }
      }
    }
  }
  return $best
}

foreach macro [$block getInsts] {
  if {[[$macro getMaster] getName] ne $sram_cell} continue
  set box [$macro getBBox]
  foreach iterm [$macro getITerms] {
    set pin_name [[$iterm getMTerm] getName]
    if {![string match addr* $pin_name]} continue
    set name [string map {. _ / _ [ _ ] {} \\ {}} "[$macro getName]_$pin_name"]

    # Outward direction from the macro edge nearest the pin
    lassign [$iterm getAvgXY] found x y
    set edges [list \
      [list [expr {$x - [$box xMin]}] -1  0] [list [expr {[$box xMax] - $x}] 1 0] \
      [list [expr {$y - [$box yMin]}]  0 -1] [list [expr {[$box yMax] - $y}] 0 1]]
    lassign [lindex [lsort -real -index 0 $edges] 0] distance dx dy

    # Chain
    set net [$iterm getNet]
    $iterm disconnect
    set chain {}
    foreach {master_name suffix net_suffix} $stages {
      set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master_name] ${name}_$suffix]
      set output [odb::dbNet_create $block ${name}_$net_suffix]
      foreach term [$inst getITerms] {
        if {[$term isInputSignal]} {
          $term connect $net
        } elseif {[$term isOutputSignal]} {
          $term connect $output
        }
      }
      set net $output
      set chain [linsert $chain 0 $inst]
    }
    $iterm connect $net
    foreach inst $chain {
      $inst setDoNotTouch 1
      foreach term [$inst getITerms] {
        if {[$term isOutputSignal]} {
          [$term getNet] setDoNotTouch 1
        }
      }
    }

    # Placement beside the pin
    # The last inverter goes just past the keep-out and each cell before it
    # one cell further out, along the row for a side pin and one row further
    # for a bottom or top pin.
    set offset $keep_out
    foreach inst $chain {
      set width [um [[$inst getMaster] getWidth]]
      set step  [expr {$dx != 0 ? $width : $row_height}]
      set centre_x [expr {[um $x] + $dx * ($offset + $step / 2.0)}]
      set centre_y [expr {[um $y] + $dy * ($offset + $step / 2.0)}]
      $inst setLocation [dbu [expr {$centre_x - $width / 2.0}]] [dbu [expr {$centre_y - $row_height / 2.0}]]
      $inst setPlacementStatus PLACED
      set offset [expr {$offset + $step}]
    }

    # The last inverter is put on the nearest free site by hand and held
    # FIRM. Legalized among the repair buffers and the taps beside the pins,
    # a quarter of them ended 20 um or more from their pins, and that wire
    # alone breaks the limit.
    set driver [lindex $chain 0]
    lassign [$driver getLocation] driver_x driver_y
    lassign [free_site $driver_x $driver_y [[$driver getMaster] getWidth]] row site_x
    if {$row eq ""} {
      error "no free site beside $name"
    }
    $driver setOrient [$row getOrient]
    $driver setLocation $site_x [[$row getBBox] yMin]
    $driver setPlacementStatus FIRM
    set driver_box [$driver getBBox]
    dict lappend obstacles [$driver_box yMin] [list [$driver_box xMin] [$driver_box xMax]]
  }
}
puts "SRAM address drivers: [llength [get_cells *_addr*_driver]] chains"

# Slew, capacitance and fanout
# The limits are the grade's: 1.0 ns on data nets and 0.5 ns on clock nets
# from the constraints, under the Liberty limits of the grade views.
# Wires longer than 800 um are buffered whatever their slew, so that the
# buses that cross the die reach the router in pieces.

# The address drivers are kept from repair, which then cannot buffer the
# nets that feed them (RSZ-3006). They are released for this repair only,
# while their nets stay kept.
estimate_parasitics -placement
set address_drivers [get_cells *_addr*_driver*]
unset_dont_touch $address_drivers
repair_design -slew_margin 10 -cap_margin 10 -max_wire_length 800
set_dont_touch $address_drivers

report_check_types -max_slew -max_capacitance -max_fanout -violators

write_db $build/3_4_repair.odb
