# ----------------------------------------------------------------------------
# port_slacks.tcl  SRAM write-port slacks of one corner, for the repair
# ----------------------------------------------------------------------------
# With both corners loaded in one session, the timer gives the fast
# corner's SRAM write clocks part of the slow corner's delay: on run 013's
# final database, the clk0 arrival of write-buffer slice 3 read 1.5001 ns
# at ff beside the slow corner and 1.4507 ns alone, as sign-off reads it,
# so the hold slack of its port read 0.030 ns against sign-off's 0.076 ns.
# The repair rounds (flow/eco.tcl) size their write-clock delay stages from
# the figures of this script, which loads one corner a session: the setup
# slack at ss or the hold slack at ff of every write-port pin, on the
# extraction that the round reads. RIS_PORT_STAGE names the database,
# RIS_PORT_SPEF the extraction and RIS_PORT_CORNER the corner (slow or
# fast). The figures go to reports/SPEF_write_ports_CORNER.txt, one line a
# pin: pin name and slack in ns, or "none" where no path reaches the pin.

set ::clock_tree_built 1
set stage  $::env(RIS_PORT_STAGE)
set spef   $::env(RIS_PORT_SPEF)
set corner $::env(RIS_PORT_CORNER)
set libs   [dict get [list slow $::env(SLOW_LIB_FILES) fast $::env(FAST_LIB_FILES)] $corner]
set build  $::env(RIS_BUILD)

define_corners $corner
foreach lib $libs { read_liberty -corner $corner $lib }
read_db $build/$stage.odb
read_sdc $::env(RIS_SDC)
read_spef -corner $corner $build/${spef}_$corner.spef
source flow/sram_ports.tcl

set property [dict get {slow slack_max fast slack_min} $corner]
set srams [sram_instances [ord::get_db_block] sky130_sram_1kbyte_1rw1r_32x256_8]
if {[llength $srams] == 0} {
  error "port_slacks: no SRAM in $stage.odb"
}
set lines {}
foreach sram $srams {
  set pins [write_port_pins $sram]
  if {[llength $pins] == 0} {
    error "port_slacks: [$sram getName] has no connected write-port pin"
  }
  foreach pin $pins {
    set slack [get_property $pin $property]
    # A pin that no path reaches (a tied write mask) reads empty or Inf.
    set figure [expr {$slack eq "" || abs($slack) > 1e20 ? "none" : [format %.4f $slack]}]
    lappend lines "[get_full_name $pin] $figure"
  }
}
set out $build/reports/${spef}_write_ports_$corner.txt
set channel [open $out.new w]
puts $channel [join $lines \n]
close $channel
file rename -force $out.new $out
puts "port_slacks: [llength $lines] pins of [llength $srams] SRAMs at $corner written to $out"
