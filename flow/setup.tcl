# ----------------------------------------------------------------------------
# setup.tcl  Corners, constraints and shared helpers of the stages
# ----------------------------------------------------------------------------

set build     $::env(RIS_BUILD)
set sram_cell sky130_sram_1kbyte_1rw1r_32x256_8

# Corners
define_corners slow fast
foreach lib $::env(SLOW_LIB_FILES) { read_liberty -corner slow $lib }
foreach lib $::env(FAST_LIB_FILES) { read_liberty -corner fast $lib }

# Reads a stage database with the constraints and the wire model.
proc load_stage {odb {sdc ""}} {
  read_db $::env(RIS_BUILD)/$odb
  read_sdc [expr {$sdc eq "" ? $::env(RIS_SDC) : $sdc}]
  source $::env(FLOW_HOME)/platforms/sky130hd/setRC.tcl
  set_dont_use [get_lib_cells {*/sky130_fd_sc_hd__probe* */sky130_fd_sc_hd__lpflow_* */sky130_fd_sc_hd__edf*}]

  # Every net stays on met1 to met4. Met5 carries the power straps.
  if {[llength [[ord::get_db_block] getTrackGrids]] > 0} {
    set_routing_layers -signal met1-met4 -clock met1-met4
  }
}

# Placement padding
# One free site on each side of every cell leaves room for the router's
# met1 pin access, which the dense clusters of run 007 lacked. A tie cell
# needs the site anyway, since beside o21ai_0 or and3_1 it breaks the
# n-well rule npc.2.
proc set_padding {} {
  set_placement_padding -global -left 1 -right 1
  set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
}

# Every sky130hd flip-flop has a scan twin under the same name with an s in
# front (dfrtp_2 and sdfrtp_2). Returns NULL for any other master.
proc scan_master {master} {
  if {![regexp {^sky130_fd_sc_hd__(df[a-z]+_[0-9]+)$} [$master getName] -> base]} {
    return NULL
  }
  return [[ord::get_db] findMaster sky130_fd_sc_hd__s$base]
}

# Splits {x y object} items by halves of their bounding box until each
# group holds at most size items and spans at most span um in x plus y.
proc split_groups {items size {span 1e9}} {
  set xs [lsort -real [lmap item $items {lindex $item 0}]]
  set ys [lsort -real [lmap item $items {lindex $item 1}]]
  set width  [expr {[lindex $xs end] - [lindex $xs 0]}]
  set height [expr {[lindex $ys end] - [lindex $ys 0]}]
  if {[llength $items] <= 1 || ([llength $items] <= $size && $width + $height <= $span)} {
    return [list $items]
  }
  set sorted [lsort -real -index [expr {$width >= $height ? 0 : 1}] $items]
  set half [expr {[llength $sorted] / 2}]
  return [concat [split_groups [lrange $sorted 0 [expr {$half - 1}]] $size $span] \
                 [split_groups [lrange $sorted $half end] $size $span]]
}

# Centre of a group of {x y object} items.
proc group_centre {group} {
  set count [llength $group]
  return [list [expr {[tcl::mathop::+ {*}[lmap item $group {lindex $item 0}]] / $count}] \
               [expr {[tcl::mathop::+ {*}[lmap item $group {lindex $item 1}]] / $count}]]
}

proc um {value} {
  return [expr {[ord::dbu_to_microns $value]}]
}

proc dbu {value} {
  return [ord::microns_to_dbu $value]
}

# Antenna repair beside a drawn trunk
# The trunk nets carry fixed wires and are dont_touch, and repair_antennas
# stops on them (ODB-0373). It also destroys every net's wire when it ends,
# the fixed ones too. The trunk wires are therefore detached for the repair
# and attached again, and the diodes that it puts on the trunk nets are
# taken off, since no router can reach a fixed net.
proc repair_antennas_beside_trunk {args} {
  set block [ord::get_db_block]
  set drawn {}
  foreach net [$block getNets] {
    if {[$net getWireType] eq "FIXED" && [$net isDoNotTouch] && [$net getWire] ne "NULL"} {
      $net setDoNotTouch 0
      set wire [$net getWire]
      $wire detach
      lappend drawn [list $net $wire]
    }
  }
  repair_antennas {*}$args
  set removed 0
  foreach item $drawn {
    lassign $item net wire
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[[$inst getMaster] getType] eq "CORE_ANTENNACELL"} {
        odb::dbInst_destroy $inst
        incr removed
      }
    }
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    $wire attach $net
    $net setWireType FIXED
    $net setDoNotTouch 1
  }
  puts "antenna repair: [llength $drawn] drawn trunk nets kept, $removed diodes taken off them"
}
