# ----------------------------------------------------------------------------
# views_derate.tcl  Derates folded into a written timing model
# ----------------------------------------------------------------------------
# The timer sets the constraints' derates aside while it writes a timing
# model. These procedures measure each arc of the model twice in the same
# session, with the derates and without them, and add the difference to the
# arc in the written Liberty file:
#
#   setup arc      slack without less slack with, less the change of the
#                  late clock arrival at the input's reference register
#   hold arc       slack without less slack with, plus the change of the
#                  early clock arrival at the reference register
#   clock to out   slack without less slack with, plus the change of the
#                  late clock arrival at the output's reference register
#   clock tree     change of the latest (max path) or earliest (min path)
#                  clock arrival at the clock's registers
#
# The port delays count from the reference register's clock arrival, so
# that arrival's change is taken out of the slack. A clock-to-output table
# gets the change at the constraints' output load at every load index.

# Reference register clock pin of each port, from a written SDC.
proc views_reference_pins {lines} {
  set pattern {^set_(?:input|output)_delay [-0-9.]+ -clock \[get_clocks \{\w+\}\] .*-reference_pin \[get_pins \{([^\}]*)\}\] \[get_ports \{([^\}]*)\}\]$}
  set refs {}
  foreach line $lines {
    if {[regexp $pattern $line -> pin ports]} {
      foreach port $ports {
        dict set refs $port $pin
      }
    }
  }
  return $refs
}

proc views_figure {object property} {
  set value [get_property $object $property]
  if {$value eq "" || $value eq "INF" || $value eq "-INF"} {
    return ""
  }
  return $value
}

# One measurement of every figure that the model's arcs need.
proc views_measure {refs clocks} {
  set figures {}
  foreach port [get_ports *] {
    set name [get_name $port]
    set direction [get_property $port direction]
    if {$direction eq "input"} {
      set properties {slack_max_rise slack_max_fall slack_min_rise slack_min_fall}
    } elseif {$direction eq "output"} {
      set properties {slack_max_rise slack_max_fall}
    } else {
      continue
    }
    foreach property $properties {
      dict set figures port $name $property [views_figure $port $property]
    }
  }
  foreach pin [lsort -unique [dict values $refs]] {
    foreach property {arrival_max_rise arrival_min_rise} {
      dict set figures ref $pin $property [views_figure [get_pins $pin] $property]
    }
  }
  foreach clock $clocks {
    foreach edge {rise fall} {
      set late {}
      set early {}
      foreach pin [all_registers -clock $clock -clock_pins] {
        set value [views_figure $pin arrival_max_$edge]
        if {$value ne "" && ($late eq "" || $value > $late)} { set late $value }
        set value [views_figure $pin arrival_min_$edge]
        if {$value ne "" && ($early eq "" || $value < $early)} { set early $value }
      }
      dict set figures clock $clock max_$edge $late
      dict set figures clock $clock min_$edge $early
    }
  }
  return $figures
}

proc views_change {with without keys} {
  set a [dict get $with {*}$keys]
  set b [dict get $without {*}$keys]
  if {$a eq "" || $b eq ""} {
    return ""
  }
  return [expr {$a - $b}]
}

# Offsets of each arc: dict port -> timing type -> rise|fall -> ns.
proc views_offsets {with without refs} {
  set offsets {}
  dict for {port sides} [dict get $with port] {
    set ref [expr {[dict exists $refs $port] ? [dict get $refs $port] : ""}]
    foreach edge {rise fall} {
      if {[dict exists $sides slack_min_$edge]} {
        set late_ref 0.0
        set early_ref 0.0
        if {$ref ne ""} {
          set late_ref [views_change $with $without [list ref $ref arrival_max_rise]]
          set early_ref [views_change $with $without [list ref $ref arrival_min_rise]]
        }
        set setup [views_change $without $with [list port $port slack_max_$edge]]
        set hold [views_change $without $with [list port $port slack_min_$edge]]
        if {$setup ne "" && $late_ref ne ""} {
          dict set offsets $port setup_rising $edge [expr {$setup - $late_ref}]
        }
        if {$hold ne "" && $early_ref ne ""} {
          dict set offsets $port hold_rising $edge [expr {$hold + $early_ref}]
        }
      } else {
        set late_ref 0.0
        if {$ref ne ""} {
          set late_ref [views_change $with $without [list ref $ref arrival_max_rise]]
        }
        set out [views_change $without $with [list port $port slack_max_$edge]]
        if {$out ne "" && $late_ref ne ""} {
          dict set offsets $port rising_edge $edge [expr {$out + $late_ref}]
        }
      }
    }
  }
  dict for {clock sides} [dict get $with clock] {
    foreach edge {rise fall} {
      foreach {type key} {max_clock_tree_path max min_clock_tree_path min} {
        set change [views_change $with $without [list clock $clock ${key}_$edge]]
        if {$change ne ""} {
          dict set offsets $clock $type $edge $change
        }
      }
    }
  }
  return $offsets
}

# Adds the offsets to the delay and constraint tables of a written model.
# Transition tables are left as written. Every arc of the model must find
# its offset, or the procedure stops.
proc views_fold {source target offsets} {
  set in [open $source]
  set lines [split [read $in] \n]
  close $in
  set out [open $target w]
  set pin ""
  set type ""
  set table ""
  set folded 0
  foreach line $lines {
    if {[regexp {^\s*pin\("([^"]+)"\)} $line -> pin]} {
      set type ""
    } elseif {[regexp {^\s*timing_type : (\w+);} $line -> type]} {
    } elseif {[regexp {^\s*(cell_rise|cell_fall|rise_constraint|fall_constraint|rise_transition|fall_transition)\(} $line -> table]} {
    } elseif {[regexp {^(\s*values\(")([^"]*)("\);.*)$} $line -> head values tail] && $type ne ""} {
      set edge [dict get {cell_rise rise cell_fall fall rise_constraint rise fall_constraint fall
                          rise_transition "" fall_transition ""} $table]
      if {$edge ne ""} {
        if {![dict exists $offsets $pin $type $edge]} {
          error "views: no derate offset for $pin $type $edge"
        }
        set offset [dict get $offsets $pin $type $edge]
        set shifted {}
        foreach value [split $values ,] {
          lappend shifted [format %.5f [expr {[string trim $value] + $offset}]]
        }
        set line "$head[join $shifted ,]$tail"
        incr folded
      }
    }
    puts $out $line
  }
  close $out
  return $folded
}
