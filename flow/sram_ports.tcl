# ----------------------------------------------------------------------------
# sram_ports.tcl  The SRAM write ports that the routed repair delays
# ----------------------------------------------------------------------------
# Shared by the repair rounds (flow/eco.tcl) and the port figures that
# each extraction writes for them (flow/port_slacks.tcl).

# The SRAM instances of the block.
proc sram_instances {block cell} {
  return [lmap inst [$block getInsts] {
    expr {[[$inst getMaster] getName] eq $cell ? $inst : [continue]}
  }]
}

# The connected input pins of an SRAM's write port, which its clk0 times:
# address, data, write mask, chip select and write enable of port 0. The
# macro's read clock clk1 is left as it is, and the read data that clk0
# launches from port 0 is not used.
proc write_port_pins {sram} {
  set name [string map {\\ {}} [$sram getName]]
  set pins {}
  foreach iterm [$sram getITerms] {
    set terminal [[$iterm getMTerm] getName]
    if {[$iterm getNet] eq "NULL" || ![regexp {^(addr0|din0|wmask0)\[|^(csb0|web0)$} $terminal]} continue
    lappend pins [get_pins $name/$terminal]
  }
  return $pins
}
