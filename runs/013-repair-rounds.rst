013 Repair rounds
=================

Run 013 is the release run of 1.3. It continues the build of runs 011 and 012 in the same checkout,
brought to commit 1657be0, with one ``make signoff``. Against run 012 the routed repair has a third
functional round and a fourth round that reads the shift constraints and repairs hold only
(flow/eco.tcl, specification section 11.6). The scripts of the repair changed, so every stage from the
extraction of the routed database on ran again; the stages up to the detailed route kept their content
stamps and did not (run 012).

Stage times
-----------

===================================  ========  ========
Stage                                Finished  Duration
===================================  ========  ========
start                                06:53:51
extraction of the detailed route     06:54:46  0.9 min
round 1 and its antenna stage        07:01:40  6.9 min
round 2 and its antenna stage        07:06:14  3.8 min
round 3 and its antenna stage        07:10:32  3.5 min
round 4 (shift) and its antennas     07:13:59  2.6 min
fill, extraction and GDS             07:15:40  1.7 min
===================================  ========  ========

Each round's own extraction takes under a minute. Rounds 1 and 2 repeated run 012's figures exactly
(the same stages, splits, cells and nets), as the flow repeats itself from the same files.

Rounds
------

=====  ==================================  ===================================================
Round  Read on the extraction before it    Done
=====  ==================================  ===================================================
1      setup -0.718 ns (85 endpoints),     62 nets split (56 diodes off), 9 write-clock
       66 slew misses at ss, 14 at ff      stages, 74 cells added, 247 nets routed again;
                                           antennas: 11 diodes, then 0 nets over the ratio
2      setup -0.403 ns, hold -0.004 ns     4 nets split, 20 cells added, 95 nets routed
       at ff, no slew miss                 again; no antenna repair needed
3      setup -0.299 ns (one endpoint)      one write-clock stage on slice 3, 2 cells added,
                                           27 nets routed again
4      shift: hold -0.044 ns at ff         2 hold buffers, 6 nets routed again
       (the session's derates)
=====  ==================================  ===================================================

The rounds' own timing after repair is not a prediction: the nets that a round makes have no
parasitics in it and are timed by wire-load models. Round 3 read the din0[31] port of slice 3 at
+0.164 ns after its stage, and the extraction read -0.124 ns; the clkbuf_2 stage gave 0.175 ns.

Slow-gate trial
---------------

A trial on run 012's databases added a step to round 3 that put a buffer beside every logic gate with
an output transition over 0.45 ns on a path within 0.05 ns of missing setup. It buffered five gates,
but not the a31oi_4 on the din0[31] path, which the round read as met, and the extraction read -0.127
ns at ss with three endpoints missing (the queue macro's addr1[2] by 0.10 ns and a burst-skid clock
gate by 0.07 ns). The step was not taken.

Result
------

The flow's final timing: setup -0.1236 ns at ss (one endpoint, -0.124 ns in all), hold +0.2714 ns at ss
and +0.0719 ns at ff.

``make signoff`` took 49 minutes: 22 minutes to GDS, about 26 of sign-off and 5 of own checks. The
sign-off command printed::

    SIGNOFF FAIL ris (not signed off): 26 passed; failed: electrical, record; open: slack; not applicable: lock, frozen, rebuilt, levels, faults

electrical failed only because its pending row had nothing left under it: 0 slew, capacitance and
fanout misses at every corner. record failed because the figures differ from run 011's in
runs/signoff.csv. The row was removed and the record written again (below).

==============================  ============================================================
Check                           Result of run 013
==============================  ============================================================
routing, drc, lvs               pass (0 router markers, DRC pass, LVS pass)
antenna                         pass, 0 nets over the ratio, 10,497 diodes
slack                           setup -0.124 ns at ss in func, one endpoint of 21,038:
                                datapath.copyback.tap_tag[5] to din0[31] of slice 3; shift
                                setup +5.276 ns; hold +0.072 ns at ff in func and shift
electrical                      no miss at any corner
clocks                          pass (clock-pin slew 122 ps at tt)
ir                              7.48 mV (0.42%) on VDD, 7.21 mV (0.40%) on VSS
reset-sim                       PASS, 12 control outputs known
scan-sim                        PASS, 8 chains, 8,630 flops
trunk-report                    FAIL, 2,926 segments (met1 16,015 um, met2 34,186 um,
                                met3 8,549 um, met4 8,980 um)
transition-report               PASS, 0 at every corner
insertion-report                PASS, clk_core 2.422 to 3.608 ns
utilization-report              PASS, aspect 1.6000, cells and macros 50.76%
layers-report                   PASS, 0 nets on met5
==============================  ============================================================

The flow's final timing equals sign-off's at ss (-0.1236 ns) and at ff (hold +0.0719 ns). Against run
011, setup went from -0.718 ns on 85 endpoints (-14.21 ns in all) to -0.124 ns on one, the slew misses
from 66, 15 and 14 at ss, tt and ff to none, and the diodes from 10,542 to 10,497. clk_core insertion
rose from 3.326 to 3.608 ns at most, from the write-clock stages, under the 3.8 ns aim. The ten
stages' input nets drive only clock buffers, so the trunk report counts them (197 trunk nets against
187), and they add 35 segments to its misses.

The remaining path launches on the east edge and reaches the north macro row through about 2 mm of wire
behind an a31oi_4 that takes 0.77 ns into 52 fF; its write clock has three stages from the repair, and
the port's hold slack at ff, 0.03 ns in the repair's view, stops a fourth under the 0.05 ns rule.

Record and release check
------------------------

With the electrical row removed, ``signoff run signoff/ris.toml --record -j 8`` on run 013's build, in
a separate checkout of commit aff7d9c, wrote runs/signoff.csv and printed::

    SIGNOFF OPEN ris (not signed off): 27 passed; open: slack; not applicable: lock, frozen, rebuilt, levels, faults, record

``signoff run signoff/ris.toml --release -j 8`` on the same build, with the release checkout at commit
53cc7fe (which holds that record), printed::

    SIGNOFF FAIL ris (not signed off): 28 passed; failed: slack; not applicable: lock, frozen, rebuilt, levels, faults

What went unchecked
-------------------

The flow does not time the tt corner. Shift mode is timed by the flow only in the clock tree's
shift-hold stage and in round 4.
