# ----------------------------------------------------------------------------
# report_insertion.tcl  Clock insertion delay at the slow corner
# ----------------------------------------------------------------------------

set database $::env(REPORT_ODB)
set report   $::env(REPORT_OUT)
set grade    $::env(RIS_GRADE)

set latency_limit 4.0
set sram_master   sky130_sram_1kbyte_1rw1r_32x256_8

# ============================================================================
# Inputs
# ============================================================================
set cell_library [file join $grade sky130_fd_sc_hd__ss_100C_1v60.lib]
set sram_library [file join $grade signoff ${sram_master}_TT_1p8V_25C.lib]
set rc_kit       $::env(PDK_ROOT)/sky130A/libs.tech/openlane
set rc_rules     $rc_kit/rules.openrcx.sky130A.max.calibre
set rc_estimate  $::env(FLOW_HOME)/platforms/sky130hd/setRC.tcl
foreach input [list $database $cell_library $sram_library $::env(RIS_SDC) $rc_rules $rc_estimate] {
  if {![file isfile $input]} {
    puts "FAIL insertion: input $input not found"
    exit 1
  }
}

read_db $database
read_liberty $cell_library
read_liberty $sram_library
set block [ord::get_db_block]

# ============================================================================
# Clock tree and constraints
# ============================================================================
source flow/report_tree.tcl

set ::clock_tree_built [expr {[tree_buffers $block] > 0}]
set ::SIGNOFF_ROLE slow
read_sdc $::env(RIS_SDC)

if {[info exists ::env(REPORT_CASE)] && $::env(REPORT_CASE) ne ""} {
  source $::env(REPORT_CASE)
}

# ============================================================================
# Parasitics
# ============================================================================
set nets   0
set routed 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND} || [llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
  incr nets
  if {[$net getWire] ne "NULL"} {
    incr routed
  }
}
if {$routed > $nets / 2} {
  set parasitics "extracted (OpenRCX, [file tail $rc_rules])"
  set spef [file rootname $report].spef

  # The technology LEF gives cuts no resistance, so the kit's values are set
  # first, the same as in parasitics.tcl.
  set tech [ord::get_db_tech]
  foreach {layer ohms} {mcon 9.3 via 4.5 via2 3.41 via3 3.41 via4 0.38} {
    [$tech findLayer $layer] setResistance $ohms
  }
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $rc_rules
  write_spef $spef
  read_spef $spef
  file delete $spef
} else {
  set parasitics "placement estimate ($routed of $nets nets routed)"
  source $rc_estimate
  estimate_parasitics -placement
}

# ============================================================================
# Sinks in the database
# ============================================================================
# Flip-flop clock pins and the macros' clk0 and clk1 carry USE CLOCK in the
# LEF. Clock gates also have a clock pin but pass the clock on.
set sinks {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock] && [$master findMTerm GCLK] ne "NULL"} continue
  foreach iterm [$inst getITerms] {
    if {[$iterm getIoType] eq "INPUT" && [[$iterm getMTerm] getSigType] eq "CLOCK"} {
      lappend sinks [string map {\\ {}} "[$inst getName]/[[$iterm getMTerm] getName]"]
    }
  }
}

# ============================================================================
# Latency
# ============================================================================
# The latest arrival at the pin of the clock's rising source edge, with the
# late derates of the slow corner. An inverted path still counts from the
# rising edge.
sta::find_timing_cmd 1

set latencies {}
set unclocked {}
set ideal     0
foreach name $sinks {
  set pin [sta::find_pin $name]
  if {$pin eq "NULL"} {
    lappend unclocked $name
    continue
  }
  set found {}
  foreach transition {rise fall} {
    set paths [[lindex [$pin vertices] 0] path_iterator $transition max]
    while {[$paths has_next]} {
      set path [$paths next]
      if {![regexp {^\S+ \S+ \S+ (\S+) \^ \(clock (prop|ideal)\)} [$path tag] -> clock mode]} continue
      if {$mode eq "ideal"} {
        incr ideal
      }
      set time [expr {1e9 * [$path arrival]}]
      if {![dict exists $found $clock] || $time > [dict get $found $clock]} {
        dict set found $clock $time
      }
    }
    $paths finish
  }
  if {[dict size $found] == 0} {
    lappend unclocked $name
  }
  dict for {clock time} $found {
    dict lappend latencies $clock [list $name $time]
  }
}

# ============================================================================
# Report
# ============================================================================
set failures {}
set out [open $report w]
puts $out "Clock insertion delay of [file tail $database] at ss_100C_1v60"
puts $out ""
puts $out "constraints [file tail $::env(RIS_SDC)], role slow, clocks [expr {$::clock_tree_built ? "propagated" : "ideal (no tree)"}]"
puts $out "parasitics  $parasitics"
puts $out "limit       [format %.3f $latency_limit] ns from the clock port to every flip-flop and macro clock pin"
puts $out ""

set summary {}
set measured 0
foreach clock [lsort [dict keys $latencies]] {
  set pins  [lsort -real -decreasing -index 1 [dict get $latencies $clock]]
  set times [lmap entry $pins {lindex $entry 1}]
  set count [llength $pins]
  set mean  [expr {[tcl::mathop::+ {*}$times] / $count}]
  set over  0
  foreach time $times {
    incr over [expr {$time > $latency_limit}]
  }
  incr measured $count

  if {$ideal > 0} {
    puts $out "Clock $clock: $count sinks, ideal, so no insertion delay is measured"
    lappend summary [format "insertion %-9s sinks %6d  not propagated" $clock $count]
    continue
  }

  puts $out "Clock $clock"
  puts $out [format "  %-10s %8d" sinks $count]
  puts $out [format "  %-10s %8.3f ns  %s" minimum [lindex $pins end 1] [lindex $pins end 0]]
  puts $out [format "  %-10s %8.3f ns  %s" maximum [lindex $pins 0 1] [lindex $pins 0 0]]
  puts $out [format "  %-10s %8.3f ns" mean $mean]
  puts $out [format "  %-10s %8d pins over %.3f ns" over $over $latency_limit]
  foreach entry [lrange $pins 0 [expr {$over - 1}]] {
    puts $out [format "    %8.3f  %s" [lindex $entry 1] [lindex $entry 0]]
  }
  puts $out ""
  lappend summary [format "insertion %-9s sinks %6d  min %6.3f  max %6.3f  mean %6.3f ns  over %.3f ns: %d" \
    $clock $count [lindex $pins end 1] [lindex $pins 0 1] $mean $latency_limit $over]
  if {$over > 0} {
    lappend failures "$over $clock sinks over $latency_limit ns"
  }
}

foreach name [lrange $unclocked 0 19] {
  puts $out "unclocked $name"
}
if {!$::clock_tree_built || $ideal > 0} {
  lappend failures "clocks are not propagated (no clock tree in the database)"
}
if {[llength $unclocked] > 0} {
  lappend failures "[llength $unclocked] sinks have no clock arrival"
}
if {$measured != [llength $sinks]} {
  lappend failures "$measured clock arrivals measured for [llength $sinks] flip-flop and macro clock pins"
}
foreach failure $failures {
  puts $out "FAIL $failure"
}

# Summary
lappend summary [format "insertion sinks             %6d of %d flip-flop and macro clock pins in the database" $measured [llength $sinks]]
lappend summary "insertion [expr {[llength $failures] ? "FAIL" : "PASS"}]"
foreach line $summary {
  puts $out $line
  puts $line
}
close $out

exit [expr {[llength $failures] ? 1 : 0}]
