# ----------------------------------------------------------------------------
# views_sdc_slacks.tcl  Port slacks under the func SDC view of one corner
# ----------------------------------------------------------------------------
# Reads the routed database with the corner's SPEF view and its func SDC
# view, without the sign-off installation, and writes the worst setup and
# hold slack through the ports that the integration notes compare with
# sign-off (flow/integration_tables.py).
set corner $::env(VIEW_CORNER)
set views  $::env(RIS_VIEWS)

read_liberty $::env(RIS_GRADE)/sky130_fd_sc_hd__$corner.lib
read_liberty $::env(RIS_GRADE)/sky130_sram_1kbyte_1rw1r_32x256_8_TT_1p8V_25C.lib
read_db $::env(RIS_BUILD)/final.odb
read_spef $views/damavand_ris_$corner.spef
read_sdc $views/damavand_ris_func_$corner.sdc

set out [open $views/sdc_slacks_$corner.txt w]
foreach port {fe_wdata[122] sch_cmd[21] apb_paddr[10] apb_prdata[27]} {
  foreach side {max min} {
    set slack [get_property [get_ports $port] slack_$side]
    if {$slack eq "" || [string match *INF* $slack]} {
      error "views: no $side slack through $port"
    }
    puts $out [format "slack\t%s\t%s\t%.4f" $port $side $slack]
  }
}
close $out
