021 Read-clock stage on run 020's layout
========================================

Run 021 continues run 020's build in the same checkout, brought to commit fe2a065. That commit and
fbbc4b4 add the last stage of the routed repair, 5_7_read_clock (flow/eco_read_clock.tcl,
specification section 11.6), and make the fill stage read its database. ``make gds`` found every
earlier stage's inputs unchanged by content and rebuilt only the new stage, the fill stage and the
GDS. The sign-off command then ran with --record, and the own checks as make targets.

Stage
-----

The stage read the extraction of the third functional round and found one macro short:

::

    eco read clock: datapath.queue_manager.queue_memory.macro read port setup -0.0297 ns at ss,
      hold 0.9193 ns at ff, read data 1.0000 ns, 1 stages
    eco read clock: 1 stages, 4 nets to route again

The read data slack is read to at most 1.0 ns; a session on run 020's final database read 4.75 ns.
The nets on both sides of the new clkbuf_2 and the two clock port nets were routed again, to 0
router markers, and no net broke the antenna rule.

The stage's first version routed only the two nets of the new stage. The detailed route of the
read-back database then dropped the met4 segment between the clk_core pin and its via stack, which
every repair round routes again for that reason, and the fill stage's extraction wrote clk_core with
no connection (STA-1670, a syntax error in final_slow.spef). Commit fe2a065 routes both clock port
nets again in the stage too.

========================================  ===============  ===============
Figure                                    Run 020          Run 021
========================================  ===============  ===============
setup, ss, func (sign-off)                -0.0297 ns       +0.0684 ns
hold, ff (sign-off)                       passed           +0.0658 ns
setup, ss (flow's final report)           -0.0297 ns       +0.0165 ns
========================================  ===============  ===============

The worst setup path at sign-off is now in the ingress burst skid (burst_skid.count[0] to
head[269]).

Sign-off
--------

``signoff run signoff/ris.toml --record -j 8 --out build/signoff/ris`` took 51 minutes beside run
022's detailed route, wrote runs/signoff.csv and printed:

::

    SIGNOFF PASS ris: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record

Own checks:

::

    reset_x PASS  build/ris/1_synth.v: 12 control outputs known from release to 1720.000 ns (159 samples), ...
    scan_shift PASS  build/ris/final.odb: 8 chains, 8630 flops, 1469 shift cycles at 50 ns; ...
    trunk nets                 478  (478 routed, 4091 leaf nets not checked)
    trunk length_um       met1 48890.3, met2 65248.8, met3 11036.0, met4 12422.2
    trunk violations         12641
    trunk FAIL
    transition PASS       (0 violations at ss, tt and ff)
    insertion clk_core  sinks   8511  min  2.311  max  3.377  mean  2.903 ns  over 4.000 ns: 0
    utilization cells_macros_pct      50.48
    layers PASS

The trunk check fails, as on every layout with the trunk routed with the signals, so the layout is
not signed off.

Run 022
-------

A second clean checkout (fbbc4b4, brought to fe2a065 at its clock-tree stage, before the build had
read the changed script) ran ``make signoff`` beside runs 020 and 021. Its placement, clock-tree and
global-route databases have the same MD5 as run 020's (3_5_detail_place 11e42ac2…, 4_3_shift_hold
a16d68db…, 5_1_global_route fef893b1…). It was stopped in its detailed route, since it could not
finish before the release had to be written, so its later databases were not compared.
