017 Clean checkout
==================

Run 017 is one ``make signoff`` in a clean checkout of commit 7cdb9ca with build/ empty. It took 110
minutes: 80 to GDS, then the sign-off command and the own checks. A trial build (below) and a CI
run of the same commit shared the machine for part of that time.

Changes against run 015
-----------------------

- flow/tapcell.tcl (589f491, run 016): rows stop 5 um above and below a macro instead of 10 um.
- flow/eco.tcl (589f491): each functional round of the routed repair sizes for setup to 0.1 ns.
- flow/global_place.tcl (e9195d1): the 1,885 buffers of the synthesized netlist are removed before
  global placement, and the repair stage buffers those nets by their placed loads (run 016's
  diagnosis).
- flow/eco.tcl (7cdb9ca): the slew splits of the routed repair find their nets by odb name.

Builds of e9195d1
-----------------

A clean checkout of e9195d1 was built with ``make signoff`` from an empty build/, and a trial
checkout with the same flow ran ahead of it; both wrote the same clock-tree and global-route
databases (same MD5) as run 017 later did. The sign-off run of e9195d1's layout printed SIGNOFF FAIL
on the record, with one open electrical item: datapath.write_buffer.slices[7]'s din0[0] at 1.039 ns
at ss against the 1.0 ns limit. Every SRAM address pin passed, and setup (+0.021679 ns at ss) and
hold (+0.05391 ns at ff) were met.

The routed repair's round reports had listed that pin and 16 other nets between 0.9 and 1.04 ns in
rounds 2 and 3, but split none of them: the script found each net by the timer's name, which has no
Verilog escapes, in odb, which keeps them, so every net with a bus index or a hierarchical name read
NULL and was passed over.
Commit 7cdb9ca keeps each net's odb name with its timer object. In run 017 round 1 split 23 nets
and round 2 one, and no pin over 1.0 ns remained.

The own transition report passed at ss on e9195d1's layout, where sign-off read 1.039 ns: the
report extracts with the platform's pattern rules, not with the kit's maximum-RC rules that sign-off
uses at ss. That weakness of the report is open.

Flow figures
------------

=========================  ===============  =============
Stage                      Run 015          Run 017
=========================  ===============  =============
global route, setup        -0.42 ns         -0.01 ns
global route, overflow     0                0
routed repair round 1      -0.8909 ns       -0.1582 ns
  (ss, before repair)
SRAM write-clock stages    yes              none needed
final setup, ss (flow)     +0.0234 ns       +0.0228 ns
final hold, ff (flow)      +0.0440 ns       +0.0539 ns
=========================  ===============  =============

Sign-off
--------

``make signoff``'s sign-off run printed:

    SIGNOFF FAIL ris (not signed off): 27 passed; failed: electrical, record; not applicable: lock, frozen, rebuilt, levels, faults

- electrical failed on one item only: nothing failed any more under the pending row ris:electrical,
  and the row had to go. Every transition, capacitance and fanout item passed at every corner; the
  worst SRAM address pin read 0.039505 ns at ss against 0.04 ns.
- record failed on three figures that the new placement moved by more than 2%: cell area
  647,581 um2 (recorded 661,303), excepted endpoints 6,584 (6,710) and wire length 4,088,043 um
  (4,838,960).
- slack: setup +0.022771 ns at ss, hold +0.053909 ns at ff, the same as the flow's final figures.

Own checks: reset-sim, scan-sim, transition (0 at ss, tt and ff), insertion (clk_core 2.435 to
3.189 ns, mean 2.802 ns), utilization (50.51%) and layers PASS; trunk FAIL (3,034 segments on the 167
trunk nets). 13,551 antenna diodes, no net over the ratio.

The rows ris:electrical and transition_report then left signoff/pending (commit 8217721), and the
sign-off command was run with --record on the same build (see the README's release section).
