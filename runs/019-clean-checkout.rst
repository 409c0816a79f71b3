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

SIGNOFF019
