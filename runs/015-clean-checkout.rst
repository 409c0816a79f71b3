015 Clean checkout
==================

Run 015 is one ``make signoff`` in a clean checkout of commit 865ded1 with build/ empty, on ten
cores of its own (a trial checkout, below, and short timing sessions used the other five). It took 116 minutes: 86 to
GDS, then the sign-off command and the own checks.

Why the rebuild differed from run 014
-------------------------------------

A clean checkout of commit 3bca546 (release 1.4's flow) was built first. Its stage logs matched those
of runs 011 to 014 line for line up to the global route, but its detailed route did not (track
assignment 34,156 against 34,151 vertical wires). The clock-tree stage's databases differed in the
names of the port-register delay buffers only: flow/cts.tcl sorted the port registers by their odb
handles, which are addresses and change from one session to the next, so insert_buffer numbered the
buffers in another order, and the router, which works in name order, made another layout. Run 014's
layout can therefore not be built again. Commit 865ded1 sorts the registers by name; the clock-tree
stage of run 015, run a second time in a session of its own from run 015's placed database on other
cores, wrote a database identical to run 015's (same MD5).

That build then stopped twice in the routed repair:

- round 1's detailed route stopped with DRT-1231, no access point on the RESET_B pin of
  registers.train_rank_word[0].train_lane_word[4].value[3], a pin of a net whose wire the round had
  kept;
- with that net routed again, round 1's antenna stage stopped with DRT-0206, a connectivity error on
  the trunk net clkbuf_branch_20_clk_core_twin_clock, which the stage had not touched. In the database
  that the stage read, the trunk wire reaches the buffer input through a via from a 0.34 um met1
  segment of the trunk rule's width; the router lost that connection when it read the wire.

Commit 865ded1 adds flow/eco_route.tcl: where the router stops on DRT-1231 or DRT-0206, the wire of
each net that it names is destroyed and the route runs again, at most three times (specification
section 11.6). In the trial checkout (3bca546 with that script) both stops were passed this way. The
trial went on to sign-off on its own layout: setup -0.064 ns at ss on three endpoints into the queue
macro's read address (a 40-level path from recovery.rank_state[2]; round 3 read +0.008 ns on its own
estimate) and two SRAM address transitions over the limit (0.04072 and 0.04006 ns). Run 015 itself
needed no second route.

Flow
----

Global route: no overflow on any layer. Detailed route, with its antenna repair: 0 markers at the end of
the stage.

=====  ==============================================  ============================================
Round  Read on the extraction before it                Done
=====  ==============================================  ============================================
1      setup -0.891 ns at ss (tns -11.76 ns), 66       54 nets split, 14 write-clock stages (4, 4,
       slew misses; write ports of slices 0, 1, 3, 4   3 and 3), 17 hold buffers, 85 cells added,
       at -0.891, -0.491, -0.304 and -0.350 ns         258 nets routed again; antennas: 10 diodes
2      setup -0.154 ns (slice 3's port), 4 slew or     6 nets split, 3 write-clock stages (1 on
       capacitance misses; two SRAM address pins at    slice 0, 2 on slice 3), 102 hold buffers,
       0.0401 and 0.0402 ns                            111 cells added, 231 nets routed again;
                                                       antennas: 2 diodes
3      setup +0.023 ns, no slew miss; the two          8 hold buffers, 20 nets routed again
       address pins at 0.0401 and 0.0409 ns
4      shift: hold -0.054 ns at ff (the session's      2 hold buffers, 6 nets routed again; no diode
       view)
=====  ==============================================  ============================================

Each round routes the SRAM input nets that miss the 0.04 ns limit again; the two address pins stayed
over it.

Sign-off and own checks
-----------------------

``make signoff`` printed from ``signoff run signoff/ris.toml -j 8``::

    SIGNOFF FAIL ris (not signed off): 27 passed; failed: electrical, record; not applicable: lock, frozen, rebuilt, levels, faults

==============================  ============================================================
Check                           Result of run 015
==============================  ============================================================
electrical                      fail: 2 SRAM address pins over 0.04 ns at ss in func and
                                shift, slices[8] addr1[6] 0.04089 ns and slices[6] addr1[7]
                                0.04008 ns; every other item passes
record                          fail: excepted_endpoints 6,710 against 6,708 in run 014's
                                record; every other figure within its bound
slack                           pass: setup +0.0234 ns at ss, hold +0.0440 ns at ff
routing, drc, lvs, antenna      pass
clocks, ir, power, macros       pass
reset-sim                       PASS, 12 control outputs known
scan-sim                        PASS, 8 chains, 8,630 flops
trunk-report                    FAIL, 2,995 segments of 204 trunk nets (met1 16,099 um,
                                met2 34,257 um, met3 8,513 um, met4 8,974 um)
transition-report               FAIL at ss (1 pin: slices[8] addr1[6]); PASS at tt and ff
insertion-report                PASS, clk_core 2.399 to 3.982 ns
utilization-report              PASS, aspect 1.6000, cells and macros 50.78%
layers-report                   PASS, 0 nets on met5
==============================  ============================================================

The flow's final timing equals sign-off's: setup +0.0234 ns at ss, hold +0.0440 ns at ff. Cell area
is 661,300 um2 and the final DEF holds 10,467 diodes.

The address pins
----------------

The macro view limits the transition at its address pins to 0.04 ns, and sign-off reads it at the
macro's 10-90% thresholds, 4/3 of the cells' 20-80% edge. On run 015's extraction at ss the driver
of slices[8] addr1[6], a clkinv_16, has an output edge of 0.0307 ns (input 0.0574 ns, 12.4 fF of
load: the pin's 6.9 fF and 5.7 fF of wire), which reads 0.0409 ns at the pin. The kit's Liberty gives
no cell with a faster edge into that load: clkinv_16 is the largest inverter, and every buffer's edge
is slower (buf_16 about 0.054 ns). addr1[4] to addr1[7] lie within 2 um of each other on the north
edge of the macro, so their four drivers stand in the four rows 11 to 19 um above it (the tap cells'
10 um halo), and the driver in the fourth row has the longest net, about 2 fF of it to the
neighbouring address nets. Its neighbours in rows 1 to 3 read 0.0376 to 0.0388 ns. Run 014's layout
had the same stacking and passed; the margin is a few hundredths of a picosecond either way, so the
cause lies in the floorplan, not in the repair. Both misses stand in signoff/pending
(ris:electrical, transition_report).

Record
------

``signoff run signoff/ris.toml --record -j 8 --out build/signoff/ris`` then ran on run 015's build in
the same checkout at commit d44a059 (the pending rows of this run added), wrote runs/signoff.csv
(setup 0.023407 ns, hold 0.044032 ns, cell area 661,303 um2, 6,710 excepted endpoints) and printed::

    SIGNOFF OPEN ris (not signed off): 27 passed; open: electrical; not applicable: lock, frozen, rebuilt, levels, faults, record

What went unchecked
-------------------

No views, pictures or integration tables were made from run 015, since it is not signed off; the
committed ones are release 1.4's. The flow does not time the tt corner.
