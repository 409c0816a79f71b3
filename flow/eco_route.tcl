# ----------------------------------------------------------------------------
# eco_route.tcl  Detailed route of a repaired database
# ----------------------------------------------------------------------------

# On a routed database whose wires are partly kept, the router can stop on
# nets that the repair did not touch:
# - DRT-1231, a pin without an access point. The clean build of commit
#   3bca546 stopped so in the first routed repair round, on the RESET_B pin
#   of one register.
# - DRT-0206, a connectivity error after the route. In the same build the
#   antenna stage of round 1 stopped so on a clock trunk net whose kept wire
#   reaches the pin in the database (a via from a short met1 segment of the
#   trunk rule's width onto the buffer's input): the router lost that
#   connection when it read the wire, as it loses the clk_core pin segment
#   (flow/eco_antennas.tcl).
# Either way the net's kept wire is destroyed and the route runs again, so
# that the net is routed from its global-route guides like every net that
# the repair changed. The router names the nets of DRT-0206 only on its
# standard output, which the stage writes to the file RIS_STDOUT
# (flow/flow.mk). At most three routes run again; any other error, or an
# error whose nets can't be found, stops the stage.
proc eco_route_stdout_since {offset} {
  if {![info exists ::env(RIS_STDOUT)] || ![file isfile $::env(RIS_STDOUT)]} {
    error "eco route: the stage's standard output file (RIS_STDOUT) is missing"
  }
  set channel [open $::env(RIS_STDOUT)]
  seek $channel $offset
  set text [read $channel]
  close $channel
  return $text
}

proc eco_detailed_route {block drc_report} {
  set redone {}
  eco_route_stdout_since 0
  for {set attempt 1} {1} {incr attempt} {
    set offset [file size $::env(RIS_STDOUT)]
    set ::eco_route_log ""
    set failed [catch {tee -variable ::eco_route_log [list detailed_route -output_drc $drc_report -verbose 1]} message]
    if {!$failed} {
      return $redone
    }
    if {$attempt > 3} {
      error "eco route: detailed route stopped on attempt $attempt: $message"
    }
    set nets {}
    if {$message eq "DRT-1231"} {
      set pins [regexp -all -inline -line {^\[ERROR DRT-1231\] Pin (\S+) does not have access point} $::eco_route_log]
      foreach {line pin} $pins {
        set slash [string last / $pin]
        set inst  [expr {$slash > 0 ? [$block findInst [string range $pin 0 [expr {$slash - 1}]]] : "NULL"}]
        set iterm [expr {$inst ne "NULL" ? [$inst findITerm [string range $pin [expr {$slash + 1}] end]] : "NULL"}]
        if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
          error "eco route: DRT-1231 at $pin, which is no connected instance pin"
        }
        lappend nets [$iterm getNet]
      }
    } elseif {$message eq "DRT-0206"} {
      set text [eco_route_stdout_since $offset]
      foreach {line name} [regexp -all -inline -line {^Error: checkConnectivity break, net (\S+)$} $text] {
        set net [$block findNet $name]
        if {$net eq "NULL"} {
          error "eco route: DRT-0206 on net $name, which is not in the database"
        }
        lappend nets $net
      }
    }
    if {[llength $nets] == 0} {
      error "eco route: detailed route stopped on attempt $attempt: $message, with no net named"
    }
    foreach name [lsort -unique [lmap net $nets {$net getName}]] {
      set net [$block findNet $name]
      if {[$net getWireType] eq "FIXED"} {
        error "eco route: detailed route stopped on $message at drawn trunk net $name"
      }
      if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
      lappend redone [$net getName]
      puts "eco route: attempt $attempt stopped on $message; wire of [$net getName] destroyed"
    }
  }
}
