019 Clean checkout with the drawing stage off
=============================================

Run 019 is one ``make signoff`` in a clean checkout of commit 3f627ae with build/ empty and
TRUNK_DRAWN at its default of 0. Against release 1.5 the flow gained the drawing stage (off), the
guards of the later stages for drawn nets, and the reports' new extraction and trunk definition. The
run shows that the flow with the stage off still builds release 1.5's layout, and it gives the new
reports' figures on that layout from make itself.

Layout
------

Every stage database up to the routed and filled design has the same MD5 as in run 017:

===========================  ================================
Database                     MD5 (runs 017 and 019)
===========================  ================================
3_5_detail_place.odb         a047361fb7dd5802e33d47a628f0d631
4_1_cts.odb                  834e68c922017ebf513cbd5a4a3ea10c
4_3_shift_hold.odb           7cefde427f25ecf73f82e103ac99809b
5_1_global_route.odb         373cc86a88f2799a9076da34388f12ca
5_2_route.odb                51cea99a2881026e070a7f4eed3fe081
final.odb                    9c2a25c8986ac5dc4160a4855cfac079
===========================  ================================

The two GDS files have the same length and differ in 334 records, every one of them a BGNLIB or
BGNSTR record, whose dates the stream writer takes from the clock.

flow/global_route.tcl changed again after 3f627ae, for the drawn trunk only (e2de5fe). Run alone on
run 019's clock-tree database with the stage off, that version wrote 5_1_global_route.odb with the
same MD5 (373cc86a88f2799a9076da34388f12ca).

Sign-off and own checks
-----------------------

The run took 103 minutes, 74 of them to GDS, while run 018's trials shared the machine. Its sign-off
run compared the record with runs/signoff.csv, written from run 017, and printed

::

    SIGNOFF PASS ris: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults

The own checks then ran as make signoff runs them:

::

    reset_x PASS  build/ris/1_synth.v: 12 control outputs known from release to 1720.000 ns (159 samples), ...
    scan_shift PASS  build/ris/final.odb: 8 chains, 8630 flops, 1469 shift cycles at 50 ns; ...
    trunk nets                 480  (480 routed, 4107 leaf nets not checked)
    trunk length_um       met1 51533.0, met2 67974.6, met3 10877.0, met4 8687.6
    trunk violations         13136
    trunk FAIL
    transition PASS       (0 violations at ss, tt and ff, with sign-off's rules at each)
    insertion clk_core  sinks   8511  min  2.619  max  3.497  mean  3.030 ns  over 4.000 ns: 0
    utilization PASS
    layers PASS

make exited with status 2 on the trunk check, as it must while the trunk is routed with the signals:
the layout is still not signed off. The new definition finds 480 trunk nets where the report of run
017 found 167, and 13,136 segments off met4 and met5 or below double width where it found 3,034.
