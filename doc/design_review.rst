==========================
Damavand-RIS Design Review
==========================

1 Review
========

The plan was reviewed against the requirements before design work, by readings that had no part in it
and that worked only from the requirements and the plan. Each reading worked concrete cases through the
plan step by step, covering area and pin counts against the floorplan, timing budgets across boundaries
and corners, the clock and power plans, and the design's own hazards. Each reported only faults that it
could show with a failing case. Findings R1 to R16 come from the review of the first plan. The revised
plan was reviewed again in the same way, which gave S1 to S6. Every finding was accepted, and the
specification carries its fix.

2 Findings
==========

The findings are listed below with the test or run that covers each. Bench runs are runs of the
self-checking top-level testbench.

+------+------------------------------------+----------+--------------------------------+--------------------------+
| ID   | Failing case                       | Severity | Fix                            | Covered by               |
+======+====================================+==========+================================+==========================+
| R1   | While rank 0 was COPYING, a live   | high     | Entries hold the pair, and     | bench run hazard (same   |
|      | write to rank 2 at the same bank,  |          | only a live write to the pair  | address on the other     |
|      | row and column as a table entry    |          | being copied sets a stale      | pair), message model     |
|      | marked it stale. The copy-back     |          | flag.                          | with both pairs          |
|      | write to rank 0 was dropped, and   |          |                                |                          |
|      | rank 0 returned to service with    |          |                                |                          |
|      | power-up contents there.           |          |                                |                          |
+------+------------------------------------+----------+--------------------------------+--------------------------+
| R2   | During COPYING, queued writes and  | high     | Buffers 256-D to 255 belong to | bench run copyback under |
|      | table entries together held all    |          | the table entries one each,    | saturating writes,       |
|      | 256 buffers. A copy-back read at   |          | and live writes use the rest.  | asserting that a         |
|      | E3 then either waited forever or   |          |                                | copy-back read never     |
|      | overwrote a live burst.            |          |                                | waits for a buffer       |
+------+------------------------------------+----------+--------------------------------+--------------------------+
| R3   | dfi_ctrlupd_req rose while the     | high     | A quiet window in which only   | bench run recovery,      |
|      | other ranks carried traffic, and   |          | recovery commands are granted  | asserting no live or     |
|      | ZQCL ran on a busy channel,        |          | holds DFI initialization,      | copy-back command from   |
|      | against the DFI and JEDEC rules.   |          | ZQCL, the training replay and  | window open to           |
|      |                                    |          | the control update (refined by | REFRESH_RELEASE          |
|      |                                    |          | S2).                           |                          |
+------+------------------------------------+----------+--------------------------------+--------------------------+
| R4   | Nothing took CKE low before the    | high     | RANK_OFFLINE (CKE low, no      | bench run recovery,      |
|      | power cycle, so RESET# rose with   |          | refresh) passes first, and     | checking the order and   |
|      | CKE high, and dfi_reset_n stayed   |          | dfi_reset_n[r] and pwr_en[r]   | gaps of these events     |
|      | high into an unpowered rank.       |          | go low after it has been       |                          |
|      |                                    |          | accepted and OFFLINE_WAIT has  |                          |
|      |                                    |          | passed.                        |                          |
+------+------------------------------------+----------+--------------------------------+--------------------------+
| R5   | In PARKED a command of r already   | high     | The arbiter skips r's queues,  | bench run failover, with |
|      | past the arbiter, or a pair write  |          | E3 sends any command of r to   | commands of r in flight  |
|      | from p's queue, reached E3 with no |          | p, and pair writes get mask p. | at the fault             |
|      | defined action.                    |          |                                |                          |
+------+------------------------------------+----------+--------------------------------+--------------------------+
| R6   | Faults on both ranks of a pair in  | high     | The pair rule is applied to    | bench run errors         |
|      | one cycle each saw a healthy       |          | the next state, so             | (simultaneous and        |
|      | partner, so each rank was rebuilt  |          | simultaneous and               | near-simultaneous        |
|      | from a failed one and no irq was   |          | near-simultaneous faults put   | faults), message model   |
|      | raised.                            |          | both ranks in LOST with irq.   | with faults arriving     |
|      |                                    |          |                                | together                 |
+------+------------------------------------+----------+--------------------------------+--------------------------+
| R7   | A load switch stuck on kept        | high     | Step 2 waits for pwr_good to   | bench run errors         |
|      | pwr_good high, the level check     |          | fall, with a time-out, and     | (pwr_good stuck high,    |
|      | passed at once and the rank        |          | step 3 for it to rise. A fall  | fall during COPYING)     |
|      | returned without a power cycle. A  |          | outside the power cycle is a   |                          |
|      | later fall of pwr_good went        |          | fault.                         |                          |
|      | unseen.                            |          |                                |                          |
+------+------------------------------------+----------+--------------------------------+--------------------------+
| R8   | A PHY that never answered          | high     | Every wait has a time-out to   | bench run errors (silent |
|      | dfi_init_start or dfi_ctrlupd_req  |          | LOST. The update request is    | PHY)                     |
|      | stalled the sequencer for good,    |          | released between its minimum   |                          |
|      | and a level wait on                |          | and maximum with or without an |                          |
|      | dfi_init_complete passed at once.  |          | acknowledge, and               |                          |
|      |                                    |          | dfi_init_complete must fall    |                          |
|      |                                    |          | and then rise.                 |                          |
+------+------------------------------------+----------+--------------------------------+--------------------------+
| R9   | presetn asserted just after the    | high     | An interrupted access takes    | bench runs reset_apb,    |
|      | bridge raised its request let the  |          | effect once with its own       | reset_core and           |
|      | core perform the write, or perform |          | address and data, or not at    | reset_both, with a reset |
|      | it with reset address and data.    |          | all. Held address, data and    | in each cycle of an APB  |
|      | The release of rst_core_n had the  |          | direction have no reset, and   | transfer                 |
|      | same race.                         |          | the bridge raises no request   |                          |
|      |                                    |          | until it sees acknowledge low. |                          |
+------+------------------------------------+----------+--------------------------------+--------------------------+
| R10  | An upset turned a write into a     | high     | A command error stops both     | bench run errors         |
|      | read with bad parity, and its      |          | front-end links and raises     | (command parity error)   |
|      | burst paired with the next write,  |          | irq, and software restarts     |                          |
|      | so every later write carried the   |          | them with LINK_START.          |                          |
|      | previous data.                     |          |                                |                          |
+------+------------------------------------+----------+--------------------------------+--------------------------+
| R11  | With sch_cmd_ready high and        | high     | A burst output queue beside    | bench run backpressure   |
|      | sch_wdata_ready low for two        |          | the command queue (eight       | (independent random      |
|      | cycles, a burst read from the      |          | entries each), and a write is  | readies)                 |
|      | buffer had nowhere to go and was   |          | granted only with room for     |                          |
|      | lost.                              |          | every burst in the pipeline.   |                          |
+------+------------------------------------+----------+--------------------------------+--------------------------+
| R12  | The block held to the whole 3%     | medium   | The block takes 1.5% per rail  | sign-off IR check from   |
|      | passed at 50 mV, and 20 mV in the  |          | from the strap ends, and the   | the strap-end sources    |
|      | top made 70 mV (3.9%) at the       |          | top the other 1.5%.            |                          |
|      | macros.                            |          |                                |                          |
+------+------------------------------------+----------+--------------------------------+--------------------------+
| R13  | The clock pins were on met2, so    | high     | Both clock pins are met4, 0.6  | trunk report on the      |
|      | the trunk started at minimum width |          | um wide, with the root buffer  | routed database          |
|      | and the trunk report could not     |          | at the pin.                    |                          |
|      | pass.                              |          |                                |                          |
+------+------------------------------------+----------+--------------------------------+--------------------------+
| R14  | Clock leaves sized for 0.5 ns at   | high     | Leaves are sized for 150 ps at | sign-off clock check,    |
|      | the slow corner showed about 0.33  |          | typical, and the insertion     | insertion-delay script   |
|      | ns at typical, against the 150 ps  |          | estimate was redone at about   |                          |
|      | sign-off limit on every leaf.      |          | 3.1 ns.                        |                          |
+------+------------------------------------+----------+--------------------------------+--------------------------+
| R15  | The macros' 0.04 ns address-pin    | high     | A chain of clkbuf_16 and two   | grade transition report  |
|      | limit had been relaxed, but the    |          | clkinv_16 at each address pin, | at the slow corner       |
|      | grade only tightens, so about 200  |          | wmask0 tied high, and a pin    |                          |
|      | pins would fail.                   |          | that still misses is listed    |                          |
|      |                                    |          | with its figure.               |                          |
+------+------------------------------------+----------+--------------------------------+--------------------------+
| R16  | The table depth moves the size by  | medium   | D is still set within 16 to 48 | first synthesis count by |
|      | only about 3,200 cells, so 34,000  |          | nearest 34,000, nothing is     | unit, in the run record  |
|      | cannot be reached, and the core    |          | added, and the core is sized   |                          |
|      | was sized from an estimate.        |          | from the first synthesis.      |                          |
+------+------------------------------------+----------+--------------------------------+--------------------------+
| S1   | Rank 0 PARKED: write W1 through    | high     | Pair-bank order lists keep the | bench runs failover and  |
|      | rank 0 waited while a later W2     |          | two queues of each pair and    | hazard (same location    |
|      | through rank 1 to the same         |          | bank in acceptance order, also | through both ranks)      |
|      | location was issued. W1 then       |          | while a rank is PARKED.        |                          |
|      | overwrote W2 in rank 1 and was     |          |                                |                          |
|      | copied to rank 0. A long queue did |          |                                |                          |
|      | the same without a fault.          |          |                                |                          |
+------+------------------------------------+----------+--------------------------------+--------------------------+
| S2   | The quiet window stopped only this | high     | REFRESH_HOLD and               | bench run recovery (no   |
|      | block. The scheduler still         |          | REFRESH_RELEASE bracket the    | refresh in the window),  |
|      | refreshed the live ranks, about    |          | window, step 7 waits for the   | bench run errors (window |
|      | once every 2 us, inside DFI        |          | hold to take effect, and       | limit)                   |
|      | initialization and ZQ calibration. |          | WINDOW_LIMIT bounds the        |                          |
|      |                                    |          | window, time-outs included,    |                          |
|      |                                    |          | under the permitted refresh    |                          |
|      |                                    |          | postponement.                  |                          |
+------+------------------------------------+----------+--------------------------------+--------------------------+
| S3   | An upset in a queued entry changed | high     | E3 checks entry parity,        | bench run errors (upset  |
|      | its row, and E3 wrote the wrong    |          | suppresses the command,        | injected into the queue  |
|      | row of both mirrors because no     |          | records the queue in           | macro)                   |
|      | stage checked the entry parity.    |          | ERR_QUEUE, sets QPAR and stops |                          |
|      |                                    |          | the links. LINK_START when     |                          |
|      |                                    |          | idle returns the buffer.       |                          |
+------+------------------------------------+----------+--------------------------------+--------------------------+
| S4   | A second fault during COPYING went | high     | r returns to STEERED (writes   | bench run errors (second |
|      | straight to the supply step, so    |          | to p only) and repeats the     | fault during COPYING     |
|      | RANK_OFFLINE and the power-off     |          | drain wait before step 1. Step | with writes outstanding) |
|      | could overtake two-rank writes     |          | 1 waits for RANK_OFFLINE to be |                          |
|      | still on their way to r.           |          | accepted and OFFLINE_WAIT      |                          |
|      |                                    |          | before reset and power-off.    |                          |
+------+------------------------------------+----------+--------------------------------+--------------------------+
| S5   | With both ranks LOST, restarting   | high     | RESTART with PAIR recovers     | bench run errors (pair   |
|      | either one copied from a partner   |          | both ranks without copy-back   | restart)                 |
|      | that was never recovered, so the   |          | while their commands are       |                          |
|      | copy timed out or copied invalid   |          | discarded, and both enter      |                          |
|      | data.                              |          | service together as empty      |                          |
|      |                                    |          | memory.                        |                          |
+------+------------------------------------+----------+--------------------------------+--------------------------+
| S6   | A core reset left pwr_en,          | high     | pwr_en and dfi_reset_n reset   | bench run reset_core     |
|      | dfi_reset_n and the rank states    |          | high, every rank resets to     | (reset during COPYING)   |
|      | undefined. A low enable would drop |          | LOST and the links stay        |                          |
|      | the only good copy, and states     |          | stopped until RANK_VALID or    |                          |
|      | reset to IN_SERVICE would serve a  |          | RESTART with PAIR, then        |                          |
|      | half-copied rank.                  |          | LINK_START.                    |                          |
+------+------------------------------------+----------+--------------------------------+--------------------------+

3 Clock tree review
===================

The designed clk_core tree of specification section 12 was reviewed before its first full run, by a
reading that had no part in it and that worked from the requirements, the section and the tree built on
run 008's placement. Its findings T1 to T7 are listed below with the run that covers each. It found the
polarity sound (two inversions at each of the 8,509 sinks), the clock-pin slew at tt within 129 ps, and
gated and ungated registers balanced within 0.06 ns on average.

+------+------------------------------------+----------+--------------------------------+--------------------------+
| ID   | Failing case                       | Severity | Fix                            | Covered by               |
+======+====================================+==========+================================+==========================+
| T1   | Each clone takes the enable net of | high     | None in the tree. Setup repair | run 010 sign-off (slack) |
|      | its gate, so the enables of the    |          | of the clock-tree stage        |                          |
|      | skid and burst-queue slot gates    |          | buffers the enables, and the   |                          |
|      | reach 109 to 158 clones over most  |          | trial read +0.09 ns after it.  |                          |
|      | of the central band. After slew    |          |                                |                          |
|      | repair alone, the gating check at  |          |                                |                          |
|      | a clone read -3.31 ns at ss on     |          |                                |                          |
|      | placement parasitics.              |          |                                |                          |
+------+------------------------------------+----------+--------------------------------+--------------------------+
| T2   | The east arm drove 26 branch       | medium   | Arm nets over 400 fF get a     | run 010 sign-off         |
|      | inputs and 300 fF of wire, 506 fF  |          | second inverter at the         | (clocks, electrical)     |
|      | in all, with 0.52 ns of slew at    |          | junction (east arm 297 fF and  |                          |
|      | ss, over the trunk rule of 0.5 ns. |          | 414 fF in the trial).          |                          |
|      | The arm nets were not among the    |          |                                |                          |
|      | split nets.                        |          |                                |                          |
+------+------------------------------------+----------+--------------------------------+--------------------------+
| T3   | Group nets whose leaves are all    | medium   | Section 12 lists them as trunk | run 010, make trunk-     |
|      | clkbuf_8 and leaf nets that drive  |          | nets, since the trunk rule     | report                   |
|      | only a port delay buffer drive     |          | holds every net that drives    |                          |
|      | only buffers, so the flow routes   |          | only buffers.                  |                          |
|      | them as trunk nets, against the    |          |                                |                          |
|      | section's list of trunk nets.      |          |                                |                          |
+------+------------------------------------+----------+--------------------------------+--------------------------+
| T4   | The SRAM clock pins arrive 0.2 to  | medium   | Not fixed for run 010, which   | run 010 sign-off (slack) |
|      | 0.45 ns before the registers'      |          | missed setup by 0.871 ns into  | and run 011 sign-off     |
|      | mean, because each SRAM buffer     |          | the write ports. Fixed after   | (slack)                  |
|      | drives one pin.                    |          | it: clkbuf_2 stages ahead of   |                          |
|      |                                    |          | each clk0 buffer bring the     |                          |
|      |                                    |          | write clocks within 0.05 ns of |                          |
|      |                                    |          | the mean; clk1 stays early,    |                          |
|      |                                    |          | since the read data has half a |                          |
|      |                                    |          | period.                        |                          |
+------+------------------------------------+----------+--------------------------------+--------------------------+
| T5   | The split ran before legalization  | low      | The limits are a tenth below   | tree trial on run 008's  |
|      | with no margin, and three branch   |          | the targets (160 fF and 270    | placement                |
|      | nets ended at 319 to 324 fF.       |          | fF).                           |                          |
+------+------------------------------------+----------+--------------------------------+--------------------------+
| T6   | The section's figures already      | low      | The table gives one column     | tree trial on run 008's  |
|      | carried the constraints' derates   |          | with the constraints' derates, | placement                |
|      | and were labelled as underated,    |          | and the mean counts clk_core   |                          |
|      | and the port step's mean counted   |          | registers only.                |                          |
|      | the pclk registers.                |          |                                |                          |
+------+------------------------------------+----------+--------------------------------+--------------------------+
| T7   | A gate without loads stops the     | low      | Gates without loads are        | tree trial on run 008's  |
|      | script in split_groups, and a      |          | skipped, nets with fewer than  | placement                |
|      | heavy net with one load stops it   |          | two loads are not split, and   |                          |
|      | in group_centre. The section       |          | the section was corrected.     |                          |
|      | stated arm lengths from the pin    |          |                                |                          |
|      | and one depth for every register.  |          |                                |                          |
+------+------------------------------------+----------+--------------------------------+--------------------------+

4 Drawn trunk review
====================

Specification sections 11.5 and 12 (trunk nets, drawn trunk and later stages) were reviewed before the
first drawing reached the routers, by a reading that had no part in them and that worked only from the
requirements, the sections and the kit's LEF, Liberty and rule files. Its findings U1 to U9 are listed
below with the run that covers each. It found sound the slot of 12.0 um with 4.4 um to each strap, the
doubled widths and spacings, the via4 pads against the column pitch of 1.84 um, the row spacing of
four columns, the drop limits against the antenna ratio, the position of the clock pin, the count of
480 trunk nets with 4,582 loads, and trunk transitions of 0.42 ns to 0.43 ns at ss against 0.5 ns.

+------+------------------------------------+----------+--------------------------------+--------------------------+
| ID   | Failing case                       | Severity | Fix                            | Covered by               |
+======+====================================+==========+================================+==========================+
| U1   | A clkbuf_2 write-clock stage has   | high     | Open. The stages are to be     | run 018 (the stage pins  |
|      | trunk nets on A and X, and its     |          | built from clkbuf_4, whose     | are among the unplaced   |
|      | pins put the two stacks at most    |          | pins stand 1.88 um apart, with |  drops)                  |
|      | 1.13 um apart, inside the 1.2 um   |          | the same gate area.            |                          |
|      | rule. No move of the cell helps.   |          |                                |                          |
+------+------------------------------------+----------+--------------------------------+--------------------------+
| U2   | With the trunk drawn, the routed   | high     | Open. A stage must be drawn by | not run (run 018 stopped |
|      | repair adds no write-clock stage,  |          | the drawing script, which the  | before the routed        |
|      | and run 010's write ports missed   |          | repair does not yet call.      | repair)                  |
|      | by 0.871 ns before such stages.    |          |                                |                          |
+------+------------------------------------+----------+--------------------------------+--------------------------+
| U3   | A via4 pad of 1.18 um on a drop    | medium   | The drawing keeps 0.6 um from  | run 018 (drawing stage)  |
|      | 1.2 um from another net's drop     |          | every pad to another net's     |                          |
|      | leaves 0.31 um, half the double    |          | met4 (1.49 um between centres) |                          |
|      | spacing.                           |          | and the section says so.       |                          |
+------+------------------------------------+----------+--------------------------------+--------------------------+
| U4   | A clkbuf_8 leaf with 30 packed     | medium   | None. Sign-off measures the    | run 017 sign-off         |
|      | scan flops was estimated at        |          | clock pins at tt: 121 ps at    | (clocks)                 |
|      | 0.164 ns at tt, over 150 ps.       |          | most.                          |                          |
+------+------------------------------------+----------+--------------------------------+--------------------------+
| U5   | Two repair rounds of four stages   | medium   | Open. The rounds add no stage  | not run                  |
|      | each would take a write clock from |          | while the trunk is drawn (U2). |                          |
|      | 2.80 ns to 4.14 ns.                |          |                                |                          |
+------+------------------------------------+----------+--------------------------------+--------------------------+
| U6   | With TRUNK_DRAWN at 0 the trunk    | medium   | The trunk report fails on such | run 017 (trunk report    |
|      | report fails on every build.       |          | a build, and the row stays in  | FAIL), signoff/pending   |
|      |                                    |          | signoff/pending.               |                          |
+------+------------------------------------+----------+--------------------------------+--------------------------+
| U7   | The met3 patch of 0.32 um is       | low      | The patch is 0.80 um by        | run 018 (drawing stage)  |
|      | narrower than the via2 pad of      |          | 0.34 um.                       |                          |
|      | 0.33 um.                           |          |                                |                          |
+------+------------------------------------+----------+--------------------------------+--------------------------+
| U8   | Metal fill on met5 keeps 3.0 um    | low      | None needed. The fill stage    | flow/fill.tcl            |
|      | from other shapes, under 3.2 um.   |          | places filler cells only, and  |                          |
|      |                                    |          | no metal fill.                 |                          |
+------+------------------------------------+----------+--------------------------------+--------------------------+
| U9   | 27 mV is 1.69% of the 1.60 V rail  | low      | None. Run 017 read 7.52 mV,    | run 017 sign-off (ir)    |
|      | of the slow corner.                |          | under 1.5% of either supply.   |                          |
+------+------------------------------------+----------+--------------------------------+--------------------------+

5 Points found sound
====================

The readings also checked the following points and found them sound:

* the six-cycle path, and that an entry is never read in the cycle in which it is written
* one queue and one buffer read and write per cycle
* the two-entry input skid against a tap return
* stale ordering within one pair for writes before and after the copy-back read
* copy-back tags up to 0xEF at a depth of 48
* the copy-back limit of one egress slot in four
* macro pin sides against the R0 and MX rows
* core size, margins and band heights
* pin counts and pitches
* port path budgets and the half-cycle macro read
* the hazard compare and arbiter paths, and the 10 ns bound on crossings
* the JEDEC mode-register order
* every ready low under a core reset
