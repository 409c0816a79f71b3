012 Routed repair
=================

Run 012 puts the repair of the routed database into the chain and judges it on run 011's layout. Its
build is run 011's: in the checkout of run 011 (build/ linked to the same folder), the checkout was
brought to commit 5ca86e4 and ``make signoff`` was run once. The stages up to the detailed route
have the same inputs as in run 011 (flow/detail_route.tcl, flow/setup.tcl, the constraints and the
grade's Liberty are unchanged since commit d91360b), so their content stamps matched and none of them
ran again; the flow repeats itself from the same files (run 011, setup margin trial). What ran is new:
the extraction of the routed database, two rounds of routed repair with their antenna stages, fill,
GDS, the whole sign-off and the own checks, in 43 minutes.

The routed repair
-----------------

Each round (flow/eco.tcl) reads the database before it with the extraction of that database, made by
flow/extract.tcl with sign-off's rules, and

- splits every net whose transition exceeds 0.9 ns at either corner with one buffer, beside a driving
  gate or half way from a driving buffer to its loads, after taking the net's antenna diodes off;
- sizes cells and swaps pins for setup (repair_timing with sizeup and swap only);
- gives the write clock of each SRAM whose write port still misses setup clkbuf_2 stages ahead of its
  clkbuf_8, one at a time while the port's setup slack is under 0.02 ns and its hold slack at least
  0.05 ns, at most four;
- repairs hold with a margin of 0.02 ns;
- legalizes the new and resized cells alone, routes again every net whose pins changed, and routes
  the two clock port nets again from a fresh guide.

flow/eco_antennas.tcl then places a diode beside each gate pin over the antenna ratio and routes those
nets again, in a session of its own.

Trials on run 011's database
----------------------------

The steps were judged on a copy of run 011's routed database and its extraction, one change at a
time. Figures are the flow's own timing after fill and extraction of each trial's result, at ss.

=======================================================  ==========  ==========  ========================
Trial                                                    Setup WNS   Setup TNS   Finding
=======================================================  ==========  ==========  ========================
run 011 (before any repair)                              -0.718 ns   -14.21 ns   66 slew misses at ss
clock port nets routed again, repair_design, sizing and  -0.818 ns   -1.98 ns    a clkbuf_1 on a 430 um
buffering, slew splits                                                           net (3.6 ns slew) and a
                                                                                 buf_16 beside a long
                                                                                 din0[31] net, both from
                                                                                 repair_design
no repair_design, sizing and pin swaps only              -0.573 ns   -1.85 ns    no slew or capacitance
                                                                                 miss; 15 endpoints, led
                                                                                 by slice 0 addr0[2]
plus write-clock stages                                  -0.252 ns   -0.56 ns    hold at ff +0.021 ns
=======================================================  ==========  ==========  ========================

The first trial's extraction read clk_core whole: routing the clock port nets again from a fresh
guide mends the open of the run 011 ECO trial. repair_design is left out because, with no estimate
for the nets that it makes (EST-0027), it sized its buffers by wire-load models. Buffering in
repair_timing failed on most drivers for the same reason (RSZ-0075), so sizing and pin swaps alone
remain.

repair_antennas stopped with signal 11 in RepairAntennas::setDiodeLoc in run 012's first attempt, after
round 1's detailed route, and again in a session of its own that read round 1's routed database. The
failing gates included three output port buffers at the die edge. The antenna stage therefore places
its diodes by script: on that database one round placed 11 diodes, left 0 nets over the ratio and 0
router markers, and the extraction read clk_core whole.

Result
------

============================  ==========================================================
Step                          Result in run 012
============================  ==========================================================
round 1                       62 nets split (56 diodes off), 9 write-clock stages (slice 0
                              four, slices 1 and 3 two, slice 4 one), 74 cells added, 247
                              nets routed again, 4.0 min
antennas after round 1        11 diodes in one round, 0 nets over the ratio
round 2                       read -0.403 ns setup and -0.004 ns hold at ff on round 1's
                              extraction; 4 nets split, no stage, 20 cells added, 95 nets
                              routed again, 3.0 min
antennas after round 2        none needed
flow's final timing           setup -0.2989 ns at ss (one endpoint), hold +0.0719 ns at ff
============================  ==========================================================

The sign-off command printed::

    SIGNOFF FAIL ris (not signed off): 26 passed; failed: electrical, record; open: slack; not applicable: lock, frozen, rebuilt, levels, faults

electrical failed only because its pending row had nothing left under it: 0 slew, capacitance and
fanout misses at every corner. record failed because the figures differ from run 011's. slack is
open on two endpoints: setup -0.299 ns at ss in func from datapath.copyback.tap_tag[5] to din0[31] of
slice 3 (the only setup miss of 21,038 endpoints), and hold -0.0017 ns at ff in shift from scan_in[3]
to registers.request_sync.first_stage's scan input. Setup at ss was -0.718 ns on 85 endpoints in run
011. Hold in func is +0.072 ns at ff; tt setup +4.428 ns. antenna, routing, DRC and LVS pass.

Own checks: reset-sim PASS, scan-sim PASS (8 chains, 8,630 flops), trunk FAIL (2,922 segments),
transition PASS (0 at every corner), insertion PASS (clk_core 2.422 to 3.593 ns), utilization PASS
(50.76%), layers PASS (0 nets on met5).

Every round routes the clock port nets again, which moves the clock arrivals by a few ps; the shift
hold path from scan_in[3], +0.0016 ns in run 011, came out 1.7 ps short. The round's own timing
showed the din0[31] path met (+0.029 ns) where extraction read -0.299 ns, since the nets that a round
makes have no parasitics in it and are timed by wire-load models. Both lead to run 013.

What went unchecked
-------------------

Up to run 012 the flow did not time shift mode after the clock tree's shift-hold stage; sign-off alone
did. The trials before run 012 were single sessions on copies of run 011's database, not runs of the
chain, and the flow does not time the tt corner.
