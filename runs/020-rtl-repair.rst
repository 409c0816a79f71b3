020 Clean checkout of the repaired RTL
======================================

Run 020 is one ``make signoff`` in a clean checkout of commit bce5028 with build/ empty and
TRUNK_DRAWN at its default of 0. Against release 1.5 the RTL has six repairs (README, Status): the
copy-back read and write take the copy-back grant in turn (ris_egress), the recovery sequencer takes
the faults of its hand-over cycles and closes each hold with one REFRESH_RELEASE (ris_recovery), and
the APB response registers keep their contents through a core reset (ris_apb_regs). The flow is
unchanged, so every database is new only through the netlist. The run took 121 minutes to GDS while
two function runs (bench, coverage and mutants) shared the machine.

Layout
------

The flow's figures follow release 1.5's closely:

==============================  ===============  ===============
Stage                           Run 017 (1.5)    Run 020
==============================  ===============  ===============
global route, overflow          0                0
routed repair round 1, before   -0.1582 ns       -0.6587 ns
routed repair round 3, before   not recorded     +0.0141 ns
SRAM write-clock stages         none             1 (slice 6)
final setup, ss (flow)          +0.0228 ns       -0.0297 ns
final hold, ff (flow)           +0.0539 ns       +0.0658 ns
detailed route markers          0                0
==============================  ===============  ===============

The third functional round of the routed repair read +0.0141 ns before its repair and +0.0096 ns
after it, on its own estimate for the resized cells. The detailed route of the nets that it had
resized then cost one path 0.04 ns. The shift round after it routed only the two clock port nets
again and changed no cell.

Sign-off
--------

The sign-off run failed one check, slack:

::

    FAIL  slack        37 of 38 items passed, 378 s
            fail setup/func/ss_100C_1v60: -0.02966 ns (at least 0), recovery.rank_state[2]$_DFF_PN1_/Q to
            datapath.queue_manager.queue_memory.macro/addr1[0]; 1 of 21186 endpoints miss, by 0.02966 ns in all

The path runs from the rank state through the arbiter's eligibility and round robin to the queue
macro's read address, through 34 cells, eight of them wire buffers (four on the last stretch to the macro). The
macro's read clock arrives 0.59 ns before the launching register's. Every other check that finished
passed: size, structure, design, equiv, crossings, bench (16 of 16), grid, coverage, placement,
macros, antenna, parasitics, electrical, corners, power, routing, ir, clocks, exceptions,
constrained, sdc, gatesim, mutants, rtl and lvs. The run was stopped in its DRC check, 29 minutes
in, once the repair below had been written; drc and record were not judged and the own checks did
not run.

Cause and repair
----------------

The routed repair sizes cells and swaps pins to a margin of 0.1 ns, and on this path it found no
more than +0.0096 ns. The path's read port has slack to spare on the other side: a session on the
final database with sign-off's extraction read 4.75 ns on the macro's read data at ss and 0.92 ns of
hold on its read-port inputs at ff. A new last stage of the routed repair (flow/eco_read_clock.tcl,
commit fbbc4b4, specification section 11.6) therefore delays the read clock of any macro whose
read-port inputs still miss setup, with clkbuf_2 stages ahead of its clk1 leaf. Run 021 builds it
on run 020's database.

Not checked
-----------

DRC, the record and the own checks of run 020's layout were not run, because its sign-off run was
stopped. Run 021 runs them on the repaired layout.
