011 Third closure pass
======================

Run 011 is the release run of 1.2. It was made from a clean checkout of commit d91360b in a new folder,
with build/ empty, by one ``make signoff``. Against run 010 it carries four changes to the flow, each
judged on a global-route database before the run:

- SRAM write clocks: clkbuf_2 stages ahead of each clk0 buffer until the pin arrives within 0.05 ns of
  the mean (specification section 12, design review T4). The stage added 19 of them across the ten
  macros. The read clocks clk1 stay at their clkbuf_8 alone.
- Read-data registers: each register whose D is an SRAM output is moved 12 um outside the macro edge
  beside its pin after global placement (320 registers; specification section 13.3).
- Routing layers: the global router's signal and clock ranges both end at met4, and the detailed router
  and the antenna rounds use met1 to met4, so met5 carries only the power straps (specification
  sections 11.5 and 12).
- Antennas and repair on the global route: a first repair round buffers long and overloaded nets, the
  antenna repair then places diodes only (no jumpers), and a second round repairs slew, capacitance,
  setup and hold with the diodes in place. Each round ends with an incremental global route.

Stages ran on 8 threads and the detailed route on 12. The checkout was then brought to commit 3441c05,
which changes only the floorplan check, the ECO stage (outside the chain), signoff/pending, the design
review and the specification, so no stage ran again, and ``signoff run signoff/ris.toml --record``,
``make views``, ``make integration-tables``, ``make picture`` and the release check were run on the
same build.

Global-route trials
-------------------

The changes were judged on global-route databases built in the working copy before the run (6 and 8
threads, same scripts except where a line says otherwise). Figures are on global-route parasitics at
ss.

=====================================================  ===========  =======================================
Trial                                                  Setup        Finding
=====================================================  ===========  =======================================
write-clock stages only (antenna repair before         -0.11 ns     read path of slice 0 through fourteen
repair, clock range up to met5)                                     buffers to its register on the east
                                                                    side; six dout1 pins over capacitance
plus read-data registers beside their macros           -0.10 ns     no slew or capacitance miss; 794 signal
                                                                    nets with met5 guides
plus both routing ranges ending at met4                -0.14 ns     no met5 guide on any signal net; one
                                                                    net with 35 diodes reads 1.48 ns slew
plus a repair round before the diodes                  -0.03 ns     one slew miss (din0[31] of slice 3),
                                                                    10,486 diodes
=====================================================  ===========  =======================================

A global route of the placed database with the signal range at met1-met4 and the clock range at
met4-met5 gave 492 signal nets guides on met5, and one with both ranges at met1-met4 gave none, with no
overflow on any layer. An incremental route of the trunk nets alone with the clock range at met4-met5,
after a first route on met1-met4, stopped on an assertion in the router, so the trunks stay on met4.

The trials' stages before the global route ran with the previous clock range in flow/setup.tcl, and
run 011's own global route read -0.42 ns (two endpoints) where the last trial read -0.03 ns, on the
copy-back write address into slice 0. flow/setup.tcl sets the range in every stage that loads a
database, and the databases differ from the tree stage on (the tree stage's repair ended at +0.10 ns
in the trial and +0.15 ns in run 011, on placement parasitics). A later clean build that changed only
the global route's setup margin repeated run 011's figures up to the shift-hold stage exactly (tree
counts, delay stages, and the worst slacks of the tree and shift-hold stages), so the flow repeats
itself from the same files, and the range is the one input that differed from the trials. A trial's
figures are therefore no prediction of a clean run's unless it starts from the same files.

Stage times
-----------

=======================================  ========  ========
Stage                                    Finished  Duration
=======================================  ========  ========
start (grade script)                     01:24:44
synthesis                                01:25:29  0.8 min
floorplan to power grid                  01:25:42  0.2 min
global placement                         01:26:33  0.9 min
scan stitch and repair                   01:29:21  2.8 min
detailed placement                       01:29:41  0.3 min
clock tree, repair, shift hold           01:34:24  4.7 min
global route, repair and antennas        01:43:40  9.3 min
detailed route and antenna rounds        02:12:01  28.4 min
fill, extraction and GDS                 02:13:30  1.5 min
whole sign-off                           02:37     24 min
own checks                               02:40:30  3 min
=======================================  ========  ========

The sign-off's end is read to the minute, from the time of its last check. The detailed route took
28 minutes against 84 in run 010. It ended with 0 markers, and three antenna
rounds took the nets over the ratio from 158 to 12, 3 and 0 (10,542 diodes in all).

Timing
------

==================  ===================  ===================
Figure              Flow (final_timing)  Sign-off
==================  ===================  ===================
setup at ss         -0.7178 ns           -0.717842 ns
hold at ss          +0.3039 ns           +0.303927 ns
setup at ff         +5.3726 ns           +5.368154 ns
hold at ff          +0.0789 ns           +0.078944 ns
setup at tt         not timed            +4.427441 ns
hold at tt          not timed            +0.168016 ns
==================  ===================  ===================

Shift mode: setup +5.274 ns at ss, hold +0.120 ns at ss and +0.0016 ns at ff (sign-off). The flow read
-0.42 ns on global-route parasitics and -0.718 ns after extraction; run 010 went from -0.42 ns to
-0.871 ns over the same steps. Setup misses on 85 endpoints by 14.21 ns in all: the copy-back write
address from datapath.copyback.tap_tag[5] on the east side to addr0[2] of slice 0 at the west end
(-0.718 ns), the recovery timer and the drain timer of pair 0 (-0.52 to -0.16 ns), the ingress freemap
(-0.35 ns), and the write addresses of slices 1 and 4 and din0[31] of slice 3. The SRAM write clocks no
longer arrive early; the write-port paths that fail now launch on the far side of the core.

Result
------

The sign-off command printed::

    SIGNOFF FAIL ris (not signed off): 24 passed; failed: routing, lvs, record; open: slack, electrical; not applicable: lock, frozen, rebuilt, levels, faults

routing and lvs failed only because their pending rows (the met5 short of run 010) had nothing left
under them: the router's check, DRC and LVS are clean. record failed on one figure, 6,708 excepted
endpoints against 6,574 recorded. The rows were removed and the record written again (below).

==============================  ============================================================
Check                           Result of run 011
==============================  ============================================================
routing, drc, lvs               clean (0 router markers, DRC pass, LVS pass)
antenna                         pass, 0 nets over the ratio, 10,542 diodes
slack                           setup -0.718 ns at ss in func (85 endpoints, -14.21 ns)
electrical                      slew 66 pins at ss (worst burst_port[67] D and its 13 diodes,
                                2.35 ns), 15 at tt, 14 at ff; no capacitance miss
clocks                          pass
reset-sim                       PASS, 12 control outputs known
scan-sim                        PASS, 8 chains, 8,630 flops
trunk-report                    FAIL, 2,891 segments (met1 15,983 um, met2 34,145 um,
                                met3 8,551 um, met4 8,981 um)
transition-report               FAIL, 21 at ss, 15 at tt, 14 at ff; SRAM address pins all met
insertion-report                PASS, clk_core 2.413 to 3.326 ns
utilization-report              PASS, aspect 1.6000, cells and macros 50.73%
layers-report                   PASS, 0 nets on met5
==============================  ============================================================

The worst slew net, net8420, runs from repair buffer wire8429 at (1,153, 1,252) um to
datapath.ingress.burst_port[67] at (1,741, 1,239) um, along the bottom edge of the north macro row,
where the write-port pins of the macros sit. It carries 0.587 pF of wire for a span of about 600 um and
13 diodes. The global route of such nets detours along the macro edge, and the repair, which buffers by
the Steiner length, does not see the detour. din0[31] of slice 3 in the trials showed the same pattern.
The trunk report fails by more than in run 010 because the trunks, now held to met4, pass round the
macros on the lower layers; clk_core insertion rose from 2.910 to 3.326 ns at most, still under the
3.8 ns aim.

Record and release check
------------------------

With the rows of routing and LVS removed, ``signoff run signoff/ris.toml --record -j 8`` on run 011's
build, in a separate checkout of commit 3441c05, wrote runs/signoff.csv (20 figures) and printed::

    SIGNOFF OPEN ris (not signed off): 26 passed; open: slack, electrical; not applicable: lock, frozen, rebuilt, levels, faults, record

``signoff run signoff/ris.toml --release -j 6`` on the same build, with the release checkout at commit
3a85dc3 (which holds that record), printed::

    SIGNOFF FAIL ris (not signed off): 27 passed; failed: slack, electrical; not applicable: lock, frozen, rebuilt, levels, faults

ECO trial
---------

flow/eco.tcl (outside the chain) was run on a copy of run 011's routed database with its fill-stage
SPEF files. It repaired on the extracted parasitics to an estimated -0.532 ns at ss (-1.01 ns in all,
51 slew misses left; 3 cells added and 78 resized), routed the 294 changed nets in 4 minutes with 0
markers and no antenna violation, and finished in 5.6 minutes. The fill stage on its database then
wrote a slow-corner SPEF whose clk_core net has an empty connection section, which OpenSTA refused
(STA-1670 at that line); a single extraction in a fresh session gives the same. The clk_core wire
had lost the met4 segment from its pin (y = 1.7 um) to the via stack at y = 7.14 um, so the pin was
open. Step by step on a copy of the routed database: reading it, reading the SPEF, removing fillers,
the incremental global route and the detailed placement keep the wire (10 points); a plain
detailed_route of the unchanged database leaves 9 and the same open. Keeping the trunk rules on the
nets during the incremental route (no GRT-0183 followed), marking the two clock port nets FIXED
during the detailed route, and copying their wires aside and back around it each left the same open.
The trial gives no sign-off figure, and the ECO stage stays out of the chain until the clock port
nets survive its detailed route.

Setup margin trial
------------------

A clean build of commit 3441c05 with one change, the setup margin of the second repair round on the
global route raised from 0.05 to 0.3 ns (about the step from global-route to extracted setup seen in
runs 010 and 011), repeated run 011 up to the shift-hold stage. Its repair then saw 477 endpoints
under the margin, upsized 192 cells and inserted 47 buffers, and the global route ended at -1.10 ns
worst and -7.34 ns in all, against run 011's -0.42 ns and -0.45 ns. The build was stopped during the
detailed route. The larger margin is not taken.

What went unchecked
-------------------

The tt corner is not timed by the flow. The trials' figures before the run are on global-route
parasitics only.
