014 One-corner port slacks
==========================

Run 014 continues the build of runs 011 to 013 in the same checkout, brought to commit bf4023a. Against
run 013 the routed repair sizes its SRAM write-clock stages from write-port slacks that each
extraction writes from a session of one corner (flow/port_slacks.tcl, flow/eco.tcl, specification
sections 11.6 and 12). Only the repair and extraction scripts changed, so every stage from the
extraction of the routed database on ran again; the stages up to the detailed route kept their
content stamps and did not (run 012).

Cause
-----

Run 013 ended with one setup miss, -0.124 ns at ss into din0[31] of write-buffer slice 3, and the
repair's rule had stopped a further write-clock stage there because the port's hold slack at ff read
0.030 ns, under the rule's 0.05 ns. Sign-off read the same hold at 0.076 ns. On run 013's final
database, a session that loads only the fast corner gives slice 3's clk0 a clock network delay of
1.4507 ns and the hold 0.0759 ns, as sign-off does; the repair's session, with the slow and fast
corners loaded, gives 1.5001 ns and 0.0298 ns, with the same data path (1.4977 ns) in both. A
session of the slow corner alone read din0[31] at -0.1236 ns, as sign-off and the two-corner session
do. The repair also counted the gain of a stage from its own timing, in which the new net had only a
wire-load estimate (+0.46 ns read, 0.175 ns at sign-off).

Each extraction now writes the setup slack at ss and the hold slack at ff of every SRAM write-port
pin from a session of one corner each, and a round adds the fewest clkbuf_2 stages that bring the
port to 0.02 ns of setup, counted at 0.15 ns of setup and 0.067 ns of hold a stage (run 013's
sign-off path reports: 0.151 to 0.168 ns at ss, 0.059 to 0.067 ns at ff), as long as every pin whose
hold the stages break keeps setup for its hold repair.

Stage times
-----------

===================================  ========  ========
Stage                                Finished  Duration
===================================  ========  ========
start                                10:57:45
extraction and port slacks           10:59:16  1.5 min
round 1 and its antenna stage        11:09:04  9.8 min
round 2 and its antenna stage        11:14:19  5.2 min
round 3 and its antenna stage        11:21:35  7.3 min
round 4 (shift) and its antennas     11:26:20  4.8 min
fill, extraction and GDS             11:28:09  1.8 min
===================================  ========  ========

Each duration includes the extraction and port slacks before the round (about 1.5 minutes).

Rounds
------

=====  =======================================  ==============================================
Round  Read on the extraction before it         Done
=====  =======================================  ==============================================
1      setup -0.718 ns, 66 slew misses at ss,   62 nets split (56 diodes off), 12 write-clock
       14 at ff; write ports of slices 0, 1,    stages (4, 3, 2 and 3 on slices 0, 1, 3, 4),
       3 and 4 at -0.718, -0.311, -0.236 and    13 hold buffers, 87 cells added, 270 nets
       -0.331 ns                                routed again; antennas: 11 diodes
2      setup -0.377 ns (slice 3's port),        4 nets split, 4 write-clock stages (1 on slice
       slice 0 at +0.018 ns                     0, 3 on slice 3), 84 hold buffers, 92 cells
                                                added, 230 nets routed again; no diode needed
3      setup -0.002 ns (tns -0.005 ns), every   sizing and swaps, 7 hold buffers, 7 cells
       write port met (slice 3 +0.179 ns)       added, 25 nets routed again; antennas: 1 diode
4      shift: hold -0.044 ns at ff (the         3 hold buffers, 8 nets routed again
       session's view)
=====  =======================================  ==============================================

Between rounds 1 and 2 the din0[31] path of slice 3 lost about 0.45 ns beyond what its two stages
gave: round 1 split and sized cells on it, and the routed wires of those changes only showed in the
next extraction. Round 2's three stages then brought the port from -0.377 to +0.179 ns.

Result
------

The flow's final timing, with both corners in one session: setup +0.0002 ns at ss, hold +0.1629 ns
at ss and +0.0452 ns at ff. ``signoff run signoff/ris.toml --only slack -j 8`` on the build
printed::

    FAIL  slack        38 of 39 items passed, 94 s
            fail pending/*: nothing fails under the pending row ris:slack: remove the row
    figures: period_ns=13.333 setup_slack_ns=0.00024 hold_slack_ns=0.045151

so the ris:slack row was removed. Setup is met with 0.24 ps to spare at ss, on
datapath.ingress.command_port[4] to the GATE pin of a burst-skid clock-gate clone: round 3 sized that
path to +0.0024 ns in its own view, and the routes of its changes took the rest of the margin.

Sign-off and own checks
-----------------------

In a separate checkout of commit 36671d0 (the row removed), ``signoff run signoff/ris.toml --record
-j 8 --out build/signoff/ris`` on run 014's build wrote runs/signoff.csv and printed::

    SIGNOFF PASS ris: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record

The own checks ran as make targets on the same build (``make reset-sim scan-sim trunk-report
transition-report insertion-report utilization-report layers-report``, one after another), not as
part of one ``make signoff``.

==============================  ============================================================
Check                           Result of run 014
==============================  ============================================================
routing, drc, lvs               pass
antenna                         pass, 0 nets over the ratio, 10,498 diodes (final.def)
slack                           setup +0.00024 ns at ss in func; shift setup +5.275 ns;
                                hold +0.045 ns at ff in func and shift (burst_skid.head[130]
                                to din0[2] of slice 4)
electrical                      pass
clocks                          pass (clock-pin slew 121.9 ps at tt, clk_core port registers
                                0.408 ns from the mean at ss)
ir                              7.48 mV (0.42%) on VDD, 7.21 mV (0.40%) on VSS
reset-sim                       PASS, 12 control outputs known
scan-sim                        PASS, 8 chains, 8,630 flops
trunk-report                    FAIL, 2,948 segments of 203 trunk nets (met1 16,062 um,
                                met2 34,198 um, met3 8,549 um, met4 8,980 um)
transition-report               PASS, 0 at every corner
insertion-report                PASS, clk_core 2.422 to 3.975 ns
utilization-report              PASS, aspect 1.6000, cells and macros 50.78%
layers-report                   PASS, 0 nets on met5
==============================  ============================================================

Against run 013, setup went from -0.124 ns on one endpoint to +0.00024 ns, with 16 write-clock stages
against 10, and hold at ff from +0.072 to +0.045 ns. clk_core insertion rose from 3.608 to 3.975 ns
at most, from the write-clock stages (slice 0 has eight clkbuf_2 stages ahead of its clkbuf_8): under
the 4.0 ns limit, over the 3.8 ns aim that kept 0.2 ns for extraction and repair. The stages' input
nets drive only clock buffers, so the trunk report counts them (203 trunk nets against 197).

Release check
-------------

With the checkout at commit f2850f9, which holds that record, ``signoff run signoff/ris.toml
--release -j 8 --out build/signoff/release`` on the same build printed::

    SIGNOFF PASS ris: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults

``make views``, ``make picture`` and ``make integration-tables`` ran on the same build; the GDS
read-back passed with 166 masters and 428,930 instances.

What went unchecked
-------------------

The flow does not time the tt corner. Shift mode is timed by the flow only in the clock tree's
shift-hold stage and in round 4. No clean checkout was built for this run.
