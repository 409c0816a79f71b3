# ----------------------------------------------------------------------------
# tapcell.tcl  Well taps, with rows cut around the macros
# ----------------------------------------------------------------------------

source flow/setup.tcl
load_stage 2_3_pins.odb

# The keep-out around each macro leaves its pins reachable from every side
# and takes the rows out of reach of the placer. It is 10 um beside a macro
# and 5 um above and below it. The address pins on the north and south
# edges each have a driver of their own on the first free site beside the
# pin (flow/repair.tcl), and four of them lie within 2 um of one another,
# so their drivers stack in four rows; with 10 um the fourth row's net
# carried 12.4 fF and missed the macro's 0.04 ns transition limit at ss in
# run 015. 5 um brings every row 5 um nearer its pin.
set halo_x 10.0
set halo_y 5.0

tapcell \
  -tapcell_master sky130_fd_sc_hd__tapvpwrvgnd_1 \
  -distance       14 \
  -halo_width_x   $halo_x \
  -halo_width_y   $halo_y

write_db $build/2_4_tapcell.odb
