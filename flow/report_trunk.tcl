# ----------------------------------------------------------------------------
# report_trunk.tcl  Layer, width and rule of every clock trunk segment
# ----------------------------------------------------------------------------

set database $::env(REPORT_ODB)
set report   $::env(REPORT_OUT)

set clock_ports  {clk_core pclk}
set trunk_rule   clock_trunk
set trunk_layers {met4 met5}

if {![file isfile $database]} {
  puts "FAIL trunk: database $database not found"
  exit 1
}
read_db $database
set block [ord::get_db_block]
set tech  [[ord::get_db] getTech]

if {[info exists ::env(REPORT_CASE)] && $::env(REPORT_CASE) ne ""} {
  source $::env(REPORT_CASE)
}

proc um {value} {
  return [format %.3f [ord::dbu_to_microns $value]]
}

set failures {}
set out [open $report w]
puts $out "Clock trunks of [file tail $database]"
puts $out ""

# ============================================================================
# Required width and spacing
# ============================================================================
# Double the layer's minimum width and spacing. The spacing can't be seen in
# the wires of one net, so it is held through the rule that the router
# applies: the rule must carry at least the doubled values.
set ndr [$block findNonDefaultRule $trunk_rule]
if {$ndr eq "NULL"} {
  lappend failures "rule $trunk_rule is not in the database"
}
puts $out [format "%-8s %10s %10s %10s %10s" layer min_width width rule_width rule_space]
foreach name $trunk_layers {
  set layer [$tech findLayer $name]
  set required_width($name) [expr {2 * [$layer getMinWidth]}]
  set required_space        [expr {2 * [$layer getSpacing]}]
  set rule_width "-"
  set rule_space "-"
  set layer_rule [expr {$ndr eq "NULL" ? "NULL" : [$ndr getLayerRule $layer]}]
  if {$layer_rule ne "NULL"} {
    set rule_width [um [$layer_rule getWidth]]
    set rule_space [um [$layer_rule getSpacing]]
  }
  puts $out [format "%-8s %10s %10s %10s %10s" $name [um [$layer getMinWidth]] [um $required_width($name)] $rule_width $rule_space]
  if {$ndr ne "NULL" && ($layer_rule eq "NULL" || [$layer_rule getWidth] < $required_width($name) || [$layer_rule getSpacing] < $required_space)} {
    lappend failures "rule $trunk_rule does not give $name [um $required_width($name)] um width and [um $required_space] um spacing"
  }
}
puts $out ""

# ============================================================================
# Clock network
# ============================================================================
# Buffers, inverters and clock gates pass the clock on. Flip-flops, latches
# and macros end it. A trunk net reaches no sink, so the nets into the gate
# clones and into the port delay buffers are trunk nets. Antenna diodes take
# no part, and any other cell on a clock net is listed apart.
proc load_kind {iterm} {
  set master [[$iterm getInst] getMaster]
  if {[$master isBlock]} {
    return sink
  }
  if {[$master getType] eq "CORE_ANTENNACELL"} {
    return diode
  }
  if {[$master findMTerm GCLK] ne "NULL"} {
    return gate
  }
  if {[regexp {__(clkbuf|clkinv|clkinvlp|buf|inv|clkdlybuf4s[0-9]+)_[0-9]+$} [$master getName]]} {
    return buffer
  }
  if {[[$iterm getMTerm] getSigType] eq "CLOCK"} {
    return sink
  }
  return other
}

proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm getIoType] eq "OUTPUT" && [$iterm getNet] ne "NULL"} {
      return [$iterm getNet]
    }
  }
  return NULL
}

proc driver_of {net} {
  foreach bterm [$net getBTerms] {
    return "port [$bterm getName]"
  }
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] eq "OUTPUT"} {
      set inst [$iterm getInst]
      return "[$inst getName]/[[$iterm getMTerm] getName] ([[$inst getMaster] getName])"
    }
  }
  return "none"
}

set clock_nets {}
foreach port $clock_ports {
  set bterm [$block findBTerm $port]
  if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
    lappend failures "clock port $port not found"
    continue
  }
  set queue [list [list [$bterm getNet] 0]]
  while {[llength $queue] > 0} {
    set next {}
    foreach entry $queue {
      lassign $entry net level
      if {[dict exists $clock_nets [$net getName]]} continue
      set kinds [dict create buffer 0 gate 0 sink 0 other 0 diode 0]
      foreach iterm [$net getITerms] {
        if {[$iterm getIoType] ne "INPUT"} continue
        set kind [load_kind $iterm]
        dict incr kinds $kind
        if {$kind in {buffer gate}} {
          set following [output_net [$iterm getInst]]
          if {$following ne "NULL"} {
            lappend next [list $following [expr {$level + 1}]]
          }
        }
      }
      if {[dict get $kinds sink] > 0} {
        set class leaf
      } elseif {[dict get $kinds other] > 0 || [dict get $kinds buffer] + [dict get $kinds gate] == 0} {
        set class other
      } else {
        set class trunk
      }
      dict set clock_nets [$net getName] [dict create net $net clock $port level $level class $class kinds $kinds]
    }
    set queue $next
  }
}

# ============================================================================
# Wire decoding
# ============================================================================
# Each path starts at its first point, or at the junction it branches from.
# A path keeps its rule across a via, taking the rule's width on the new
# layer. Zero-length steps after a via or junction are not segments.
proc decode_wire {wire} {
  set segments {}
  set vias     {}
  set patches  0
  set decoder  [odb::dbWireDecoder]
  $decoder begin $wire
  set layer    NULL
  set rule     NULL
  set previous {}
  set virtual  0
  while {[set opcode [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
    switch -- $opcode \
      $odb::dbWireDecoder_PATH {
        set layer [$decoder getLayer]
        set rule NULL
        set previous {}
        set virtual 0
      } \
      $odb::dbWireDecoder_JUNCTION - \
      $odb::dbWireDecoder_SHORT {
        set layer [$decoder getLayer]
        set rule NULL
        set previous [lrange [$decoder getPoint] 0 1]
        set virtual 0
      } \
      $odb::dbWireDecoder_VWIRE {
        set layer [$decoder getLayer]
        set rule NULL
        set previous [lrange [$decoder getPoint] 0 1]
        set virtual 1
      } \
      $odb::dbWireDecoder_RULE {
        set rule [$decoder getRule]
      } \
      $odb::dbWireDecoder_POINT - \
      $odb::dbWireDecoder_POINT_EXT {
        set point [lrange [$decoder getPoint] 0 1]
        if {!$virtual && [llength $previous] == 2 && $point ne $previous} {
          set width [expr {$rule eq "NULL" ? [$layer getWidth] : [$rule getWidth]}]
          set length [expr {abs([lindex $point 0] - [lindex $previous 0]) + abs([lindex $point 1] - [lindex $previous 1])}]
          lappend segments [list [$layer getName] $width $length {*}$previous {*}$point]
        }
        set previous $point
      } \
      $odb::dbWireDecoder_VIA - \
      $odb::dbWireDecoder_TECH_VIA {
        set via [expr {$opcode == $odb::dbWireDecoder_VIA ? [$decoder getVia] : [$decoder getTechVia]}]
        lappend vias [list "[[$via getBottomLayer] getName]-[[$via getTopLayer] getName]" {*}$previous]
        set layer [$decoder getLayer]
        if {$rule ne "NULL"} {
          set rule [[$rule getNonDefaultRule] getLayerRule $layer]
        }
      } \
      $odb::dbWireDecoder_RECT {
        incr patches
      }
  }
  return [list $segments $vias $patches]
}

# Instance boxes on a net, for the via stacks that land on cell pins.
proc on_cell_pin {net x y} {
  foreach iterm [$net getITerms] {
    set box [[$iterm getInst] getBBox]
    if {$x >= [$box xMin] && $x <= [$box xMax] && $y >= [$box yMin] && $y <= [$box yMax]} {
      return 1
    }
  }
  return 0
}

# ============================================================================
# Trunk nets
# ============================================================================
puts $out "Every trunk segment is listed with its layer, width and length in um."
puts $out "Vias are not segments. The vias at one point form a stack, and a stack"
puts $out "inside the outline of a cell on the net is counted as a pin stack. The"
puts $out "router's minimum-area patches belong to their stacks. A wire on met1 to"
puts $out "met3 of any length is a violation, also beside a pin."
puts $out ""

set trunk_nets  0
set routed_nets 0
set violations  0
set totals      {}
set order {}
dict for {name info} $clock_nets {
  lappend order [list [dict get $info clock] [dict get $info level] $name]
}
foreach entry [lsort -index 0 [lsort -index 1 -integer [lsort -index 2 $order]]] {
  lassign $entry clock level name
  set info [dict get $clock_nets $name]
  if {[dict get $info class] ne "trunk"} continue
  incr trunk_nets
  set net   [dict get $info net]
  set kinds [dict get $info kinds]
  set rule  [$net getNonDefaultRule]
  set rule_name [expr {$rule eq "NULL" ? "none" : [$rule getName]}]

  puts $out "net $name"
  puts $out "  clock $clock, level $level, driver [driver_of $net]"
  puts $out "  loads [dict get $kinds buffer] buffers, [dict get $kinds gate] clock gates, [dict get $kinds diode] diodes, rule $rule_name"

  set problems {}
  if {$rule_name ne $trunk_rule} {
    lappend problems "rule $rule_name, not $trunk_rule"
  }

  set wire [$net getWire]
  if {$wire eq "NULL"} {
    lappend problems "not routed"
  } else {
    lassign [decode_wire $wire] segments vias patches
    if {[llength $segments] + [llength $vias] == 0} {
      lappend problems "wire holds no segment and no via"
    } else {
      incr routed_nets
    }
    puts $out [format "  %-6s %9s %10s   %-22s %s" layer width length from to]
    foreach segment $segments {
      lassign $segment layer width length x0 y0 x1 y1
      puts $out [format "  %-6s %9s %10s   %-22s %s" $layer [um $width] [um $length] "([um $x0] [um $y0])" "([um $x1] [um $y1])"]
      dict set totals $layer [expr {([dict exists $totals $layer] ? [dict get $totals $layer] : 0) + $length}]
      if {$layer ni $trunk_layers} {
        lappend problems "segment on $layer, [um $width] wide, [um $length] long, ([um $x0] [um $y0]) to ([um $x1] [um $y1])"
      } elseif {$width < $required_width($layer)} {
        lappend problems "segment on $layer only [um $width] wide, [um $length] long, ([um $x0] [um $y0]) to ([um $x1] [um $y1])"
      }
    }

    set by_layer {}
    set stacks {}
    foreach via $vias {
      dict incr by_layer [lindex $via 0]
      dict set stacks [lrange $via 1 2] 1
    }
    set at_pins 0
    foreach point [dict keys $stacks] {
      incr at_pins [on_cell_pin $net {*}$point]
    }
    set listing [join [lmap {cut count} $by_layer {string cat "$cut $count"}] ", "]
    puts $out "  vias [llength $vias] ([expr {$listing eq "" ? "none" : $listing}]), stacks [dict size $stacks], $at_pins at cell pins, patches $patches"
  }

  foreach problem $problems {
    puts $out "  violation $name: $problem"
  }
  incr violations [llength $problems]
  puts $out ""
}

# ============================================================================
# Other clock nets
# ============================================================================
set leaf_nets 0
foreach name [lsort [dict keys $clock_nets]] {
  set info [dict get $clock_nets $name]
  switch [dict get $info class] {
    leaf  { incr leaf_nets }
    other { puts $out "note: clock net $name drives no clock cell or drives logic ([dict get $info kinds]), not checked" }
  }
}

if {$trunk_nets == 0} {
  lappend failures "no clock trunk net found"
} elseif {$routed_nets == 0} {
  lappend failures "no trunk net is routed, so the check can't run"
}
foreach failure $failures {
  puts $out "FAIL $failure"
}

# ============================================================================
# Summary
# ============================================================================
set lengths [join [lmap layer [lsort [dict keys $totals]] {format "%s %.1f" $layer [ord::dbu_to_microns [dict get $totals $layer]]}] ", "]
set passed [expr {[llength $failures] == 0 && $violations == 0}]
set lines [list \
  [format "trunk nets            %8d  (%d routed, %d leaf nets not checked)" $trunk_nets $routed_nets $leaf_nets] \
  [format "trunk length_um       %s" [expr {$lengths eq "" ? "none" : $lengths}]] \
  [format "trunk violations      %8d" $violations] \
  "trunk [expr {$passed ? "PASS" : "FAIL"}]"]
foreach line $lines {
  puts $out $line
  puts $line
}
close $out

exit [expr {$passed ? 0 : 1}]
