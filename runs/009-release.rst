009 Release run
===============

Run 009 is the release run of 1.0. It was made from a clean checkout of commit d70d0d0 in a new
folder, with build/ empty, by one ``make signoff``: the grade script, synthesis, every stage to GDS
(the post-route antenna rounds included), ``signoff run signoff/ris.toml -j 8`` and the project's own
checks. Stages ran on 8 threads and the detailed route with its antenna rounds on 12, as pinned in
flow/flow.mk. The checkout was then brought to commit 2a4b75e, which changes only the views scripts,
the integration notes and their tests, so no stage ran again, and ``make views``, ``make
integration-tables`` and ``signoff run signoff/ris.toml --release`` were run on the same build.

Stage times
-----------

=======================================  ========  ========
Stage                                    Finished  Duration
=======================================  ========  ========
start (grade script)                     12:28:30
synthesis                                12:29:36  1.1 min
floorplan to power grid                  12:29:50  0.2 min
global placement                         12:31:09  1.3 min
repair                                   12:34:42  3.6 min
detailed placement                       12:35:11  0.5 min
clock tree, repair, shift hold           12:42:33  7.4 min
global route and repair                  13:06:14  23.7 min
detailed route and antenna rounds        14:21:48  75.6 min
fill and GDS                             14:22:45  1.0 min
whole sign-off                           15:03:58  41.2 min
own checks                               15:13:22  9.4 min
=======================================  ========  ========

Result
------

The run repeated run 008: every figure that sign-off records is equal to run 008's (runs/signoff.csv,
the record check passes 22 of 22), except the RTL simulation's run time (5.3 s against 4.7 s). The
three antenna rounds placed 4,803 diodes, as in run 008, and sign-off counts 0 router markers. The sign-off command
printed::

    SIGNOFF OPEN ris (not signed off): 25 passed; open: antenna, slack, clocks, electrical; not
    applicable: lock, frozen, rebuilt, levels, faults

routing, drc and lvs now pass, since their pending rows were removed after run 008. lock is not
applicable because the new folder has no lock beside it. The open checks and the own checks:

==============================  ============================================================
Check                           Result of run 009
==============================  ============================================================
antenna                         23 nets over the ratio (net383 on met5 at 8,755 against 8,694)
slack                           setup -0.593 ns at ss in func (recovery.seq_rank to
                                recovery.timer, 77 endpoints, -14.25 ns); hold -0.0007 ns at ss
                                in func and shift (one ingress skid register)
clocks                          clk_core port registers 0.768 ns from the mean at ss (26 of 1,042
                                outside 0.5 ns)
electrical                      slew: 231 pins at ss (worst 1.941 ns, ingress scan enables), 10 at
                                tt, 1 at ff (addr1[0] of slice 2, 0.043 ns); capacitance: 5 at
                                ss, 3 SRAM dout1 pins at tt (up to 29.49 fF against 27.56 fF)
reset-sim                       PASS, 12 control outputs known
scan-sim                        PASS, 8 chains, 8,628 flops
trunk-report                    FAIL, 2,330 segments (met1 3,180 um, met2 6,548, met3 8,347)
transition-report               FAIL, 152 at ss, 10 at tt, 7 at ff
insertion-report                FAIL, clk_core 3.149 to 4.602 ns, 2,988 sinks over 4.0 ns
utilization-report              PASS, aspect 1.6000, cells and macros 50.45%
layers-report                   FAIL, 123 signal nets on met5, 44,551 um
==============================  ============================================================

Views
-----

``make views`` wrote the GDS read-back, abstract, netlist, the derated timing model and SPEF of each
corner, the SDC of each mode and corner, the grade script and the trunk report from run 009's
database. ``make integration-tables`` wrote the tables of doc/integration.rst sections 3, 4, 13.1 and
13.2 from the views and run 009's sign-off timing. The model table's first number column was then
widened so that negative arcs fit, and the tables were written again from the same files.

The GDS read-back passed (168 masters, 419,250 instances, the ten SRAMs with 4,083,009 shapes each).
Under the func SDC views alone, the setup and hold slacks through fe_wdata[122], sch_cmd[21],
apb_paddr[10] and apb_prdata[27] equal sign-off's within 0.1 ps at every corner. The derated models
differ from sign-off's figures for the same paths by +0.081 ns (front-end input setup), -0.169 ns
(scheduler clock-to-output), +0.043 ns (APB input setup) and -0.097 ns (APB clock-to-output) at
ss_100C_1v60, and by less at the other corners (doc/integration.rst, section 13.2). The trunk report
copied into the views fails as in the own checks (2,330 segments).

ECO trial on run 008
--------------------

While run 009 ran, the ECO stage (flow/eco.tcl) was tried on run 008's routed database on 3 threads.
On the platform's extraction it read setup -0.29 ns and hold -0.10 ns (295 endpoints), where sign-off
reads -0.593 ns and -0.0007 ns on its own extraction, so its repair aimed at other paths than sign-off's.
It buffered 9 dout1 pins, resized 154 cells for slew, took setup to -0.037 ns and added 215 hold
buffers in 1.4 minutes, and then 3,689 nets were routed again (2,564 of them for extension points). The
detailed route stopped after 110 minutes with DRT-0206 (a connectivity error in post-processing), so
the stage wrote no database. It stays out of the chain. A later ECO should read sign-off's SPEF of
each corner, as the sign-off reads them, and route only the nets whose pins changed.
