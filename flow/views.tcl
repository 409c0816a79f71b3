# ----------------------------------------------------------------------------
# views.tcl  Hand-off views of one corner and mode
# ----------------------------------------------------------------------------

# One corner a session: with several corners loaded, the fast timing view
# takes the slow clock-to-output and hides hold misses at the top.
set corner $::env(VIEW_CORNER)
set mode   $::env(VIEW_MODE)
set views  $::env(RIS_VIEWS)
set work   $views/work
file mkdir $work

set ::SIGNOFF_ROLE [dict get {ss_100C_1v60 slow tt_025C_1v80 typical ff_n40C_1v95 fast} $corner]
set ::SIGNOFF_MODE $mode
set ::clock_tree_built 1

read_liberty $::env(RIS_GRADE)/sky130_fd_sc_hd__$corner.lib
read_liberty $::env(RIS_GRADE)/sky130_sram_1kbyte_1rw1r_32x256_8_TT_1p8V_25C.lib
read_db $::env(RIS_BUILD)/final.odb

# ============================================================================
# Corner-free views
# ============================================================================
# Every layer is obstructed over the whole outline, so the top routes
# nothing across the block and adds no coupling to its nets.
if {$mode eq "func" && $::SIGNOFF_ROLE eq "typical"} {
  foreach port {clk_core pclk} {
    [[ord::get_db_block] findBTerm $port] setSigType CLOCK
  }
  write_abstract_lef -bloat_occupied_layers $views/damavand_ris.lef
  write_verilog $views/damavand_ris.v
}

# ============================================================================
# Parasitics
# ============================================================================
# The platform's technology LEF gives via3 and via4 about a tenth and a
# sixtieth of the resistance in the kit's nominal technology LEF, so the
# kit's values are set on every cut layer before extraction.
if {$mode eq "func"} {
  set tech [ord::get_db_tech]
  [$tech findLayer mcon] setResistance 9.30
  [$tech findLayer via]  setResistance 4.50
  [$tech findLayer via2] setResistance 3.41
  [$tech findLayer via3] setResistance 3.41
  [$tech findLayer via4] setResistance 0.38

  set rules [dict get {slow max typical nom fast min} $::SIGNOFF_ROLE]
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A.$rules.calibre
  write_spef $views/damavand_ris_$corner.spef
}
read_spef $views/damavand_ris_$corner.spef

# ============================================================================
# Timing model
# ============================================================================
# The model is written without the driving cells of the constraints, which
# would count the clock port's driver into every arc. They are applied
# again afterwards for the constraints view. The timer sets the derates
# aside while it writes a model, so views_derate.tcl measures each arc with
# and without them and adds the difference to the written tables.
set source [open constraints/$mode.sdc]
set constraints [read $source]
close $source
set drivers [regexp -all -inline -line {^set_driving_cell .*$} $constraints]
set stripped [open $work/model_${mode}_$corner.sdc w]
puts $stripped [regsub -all -line {^set_driving_cell .*$} $constraints {}]
close $stripped
read_sdc $work/model_${mode}_$corner.sdc

if {$mode eq "func"} {
  source flow/views_derate.tcl
  write_sdc -no_timestamp $work/derated_$corner.sdc
  set written [open $work/derated_$corner.sdc]
  set text [read $written]
  close $written
  set derates [regexp -all -inline -line {^set_timing_derate .*$} $text]
  if {[llength $derates] == 0} {
    error "views: the constraints set no derate at $corner"
  }
  set refs [views_reference_pins [split $text \n]]
  set clocks {clk_core pclk}
  set with [views_measure $refs $clocks]
  write_timing_model -library_name damavand_ris_$corner $work/model_underated_$corner.lib
  unset_timing_derate
  set without [views_measure $refs $clocks]
  foreach command $derates {
    eval $command
  }
  set offsets [views_offsets $with $without $refs]
  dict for {pin sides} [dict get $with ref] {
    puts [format "views %s reference arrival without driving cells, with derates: late %.3f early %.3f ns at %s" \
      $corner [dict get $sides arrival_max_rise] [dict get $sides arrival_min_rise] $pin]
  }
  foreach clock $clocks {
    foreach key {max_rise min_rise} {
      puts [format "views %s register clock arrival %s %s with derates %.3f without %.3f ns" $corner $clock $key \
        [dict get $with clock $clock $key] [dict get $without clock $clock $key]]
    }
  }
  set folded [views_fold $work/model_underated_$corner.lib $views/damavand_ris_$corner.lib $offsets]
  puts "views $corner derates folded into $folded tables"
  foreach {port type} {{fe_wdata[122]} setup_rising {sch_cmd[21]} rising_edge {apb_paddr[10]} setup_rising
                       {apb_prdata[27]} rising_edge clk_core max_clock_tree_path clk_core min_clock_tree_path} {
    puts [format "views %s derate offset %-14s %-20s rise %+.3f fall %+.3f ns" $corner $port $type \
      [dict get $offsets $port $type rise] [dict get $offsets $port $type fall]]
  }
}

foreach command $drivers {
  eval $command
}

# ============================================================================
# Constraints view
# ============================================================================
# Each port delay counts from the clock arrival at the register that the
# sign-off helper picks as nearest the mean, late for -max and early for
# -min. The helper needs the sign-off installation, so the delays are
# written against the clock edge, with that arrival added to an input
# delay and taken from an output delay.
puts [format "views %s %s mean arrival clk_core %.3f ns pclk %.3f ns" \
  $mode $corner [mean_clock_arrival clk_core] [mean_clock_arrival pclk]]
report_clock_latency -clock [all_clocks]

write_sdc -no_timestamp $work/written_${mode}_$corner.sdc
set written [open $work/written_${mode}_$corner.sdc]
set lines [split [read $written] \n]
close $written

set pattern {^(set_(?:input|output)_delay) ([-0-9.]+) -clock \[get_clocks \{(\w+)\}\] (.*)-reference_pin \[get_pins \{([^\}]*)\}\] (.*)$}
set arrivals {}
foreach line $lines {
  if {[regexp $pattern $line -> command delay clock options pin ports] && ![dict exists $arrivals $pin]} {
    foreach side {max min} {
      dict set arrivals $pin $side [get_property [get_pins $pin] arrival_${side}_rise]
    }
    dict set arrivals $pin clock $clock
  }
}

set resolved [open $views/damavand_ris_${mode}_$corner.sdc w]
puts $resolved "# Mode $mode at $corner. Input delays add and output delays subtract the clock"
puts $resolved "# arrival at the reference register, late for -max and early for -min (ns):"
dict for {pin sides} $arrivals {
  puts $resolved [format "#   %-8s late %.3f  early %.3f  at %s" \
    [dict get $sides clock] [dict get $sides max] [dict get $sides min] $pin]
}
foreach line $lines {
  if {[regexp $pattern $line -> command delay clock options pin ports]} {
    set side [expr {[regexp {(^| )-max( |$)} $options] ? "max" : "min"}]
    set sign [expr {$command eq "set_input_delay" ? 1 : -1}]
    set delay [expr {$delay + $sign * [dict get $arrivals $pin $side]}]
    set line [format "%s %.4f -clock \[get_clocks {%s}\] %s%s" $command $delay $clock $options $ports]
  }
  if {[string match "*reference_pin*" $line]} {
    error "views: reference pin left in $line"
  }
  puts $resolved $line
}
close $resolved
