016 Macro keep-out
==================

Run 016 is one ``make signoff`` in a clean checkout of commit 589f491 with build/ empty. It was
stopped in the first round of the routed repair, 61 minutes in, once that round had read its setup.

Changes against run 015
-----------------------

- flow/tapcell.tcl: the rows stop 5 um above and below a macro instead of 10 um (10 um still beside
  it). In run 015 the four drivers of addr1[4] to addr1[7] stacked in the four rows 11 to 19 um from
  their pins, and the fourth row's net missed the macro's 0.04 ns transition limit at ss on two
  macros (runs/015-clean-checkout.rst).
- flow/eco.tcl: each functional round of the routed repair sizes for setup to a margin of 0.1 ns
  instead of 0.02 ns, since no setup repair follows the last round's detailed route.

What it showed
--------------

The keep-out did what it was meant to. After detailed placement the address drivers stand at most
16.79 um from their pins in y (run 015: 22.23 um), 4.50 um on average (6.18 um). On the routed
database before the repair, with sign-off's extraction at ss, the worst of the 160 address pins reads
0.0394 ns and none exceeds 0.04 ns; run 015's routed database at the same stage read 0.0406 and
0.0401 ns on two pins.

Setup did not survive the new placement. The global-route stage's repair ended at -1.77 ns (its own
table; the stage's final report read worst slack -1.82 ns and TNS -17.17 ns, against -0.42 ns and
-0.45 ns in run 015), and the first routed round read -2.5924 ns at ss before its repair and -1.9559
ns after it (run 015: -0.8909 and -0.2293 ns). The run was stopped there.

Diagnosis
---------

The worst path runs from datapath.copyback.tap_tag[5] to datapath.write_buffer.slices[0]'s addr0[2],
the write address of the west-most slice. Its select passes through a chain of clkbuf_1 cells that
synthesis built on a high-fanout net. Each of those buffers was placed among its own loads: the second
one (_27661_) stood at x = 514 um near the west end, its output went east to the next buffer at
x = 2,300 um, and that one fed the address mux at x = 1,322 um in the centre, from which the address
crosses to slice 0 at x = 81 um. Run 015's placement had the same detour with the buffer at
x = 376 um, and it cost about 1.5 ns there; in run 016 it cost about 2.8 ns (placement estimate, ideal
clocks: -1.213 ns against +1.086 ns on the same path). The synthesized netlist holds 1,885 buffers,
1,581 of them clkbuf_1.

Fix that followed
-----------------

Commit e9195d1 removes the synthesis buffers at the start of the global-placement stage
(flow/global_place.tcl, specification section 11.6), and the repair stage buffers the nets by their
placed loads. A trial build of that change from an empty build/ removed all 1,885 buffers and ended
the global-route stage at worst slack -0.01 ns and TNS -0.01 ns (the stage's repair table: -0.908 ns
before, +0.053 ns after), with no global-route overflow. Run 017 is the clean-checkout build of that
commit.
