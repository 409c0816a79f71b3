======================
Damavand-RIS Interface
======================

1 Interfaces
============

Damavand-RIS connects to the front end on its west edge, to the command scheduler and its read-return
tap on its east edge, to the PHY and the board supply switches on its south edge, and to the APB bus and
the tester on its north edge. Every input goes straight into a register or a synchronizer, and every
output comes straight from a register. The interfaces are summarized below. Budgets are the external
input and output delays, counted from the mean clock arrival at the block's registers.

=================  ============  ===========  ========================================  ====
Interface          Edge          Clock        Budget                                    Pins
=================  ============  ===========  ========================================  ====
Front end          west          clk_core     6.0 ns                                    360
Scheduler          east          clk_core     5.3 ns                                    358
Read tap           east          clk_core     5.3 ns                                    297
DFI                south         clk_core     6.7 ns                                    8
PHY training       south         clk_core     6.7 ns                                    44
Supply             south         clk_core     6.7 ns (pwr_en), asynchronous (pwr_good)  8
APB3 and irq       north         pclk         16.0 ns                                   82
Test               north         shift clock  20.0 ns in shift                          18
Clocks and resets  south, north  none         asynchronous resets                       4
=================  ============  ===========  ========================================  ====

Inputs are driven by sky130_fd_sc_hd__buf_2 and outputs see 10 fF. Pins on the west and east edges are
on met3, pins on the north and south edges on met2, and the two clock pins on met4. In the tables below
the direction is seen from the block.

2 Ports
=======

2.1 Clocks and resets
---------------------

The clocks and resets are listed below. Both resets are active low, asserted asynchronously and
released through a synchronizer in their own clock domain.

==========  ===  =====  =====  ===================================================
Port        Dir  Width  Edge   Description
==========  ===  =====  =====  ===================================================
clk_core    in   1      south  core clock, 75 MHz (13.333 ns)
rst_core_n  in   1      south  core reset
pclk        in   1      north  APB clock, 25 MHz (40 ns), asynchronous to clk_core
presetn     in   1      north  APB bridge reset
==========  ===  =====  =====  ===================================================

2.2 Front end
-------------

The front-end ports are on the west edge in clk_core with a budget of 6.0 ns.

==============  ===  =====  ==========================================================
Port            Dir  Width  Description
==============  ===  =====  ==========================================================
fe_cmd_valid    in   1      command offered
fe_cmd_ready    out  1      command accepted at this edge if valid
fe_cmd          in   64     command (section 3.1)
fe_wdata_valid  in   1      burst offered
fe_wdata_ready  out  1      burst accepted at this edge if valid
fe_wdata        in   288    bits 255:0 data, bits 287:256 check bits, passed unchanged
fe_rank_fault   in   4      functional interrupt per rank, a level (section 3.3)
==============  ===  =====  ==========================================================

2.3 Scheduler
-------------

The scheduler ports are on the east edge in clk_core with a budget of 5.3 ns.

===============  ===  =====  ===================================================
Port             Dir  Width  Description
===============  ===  =====  ===================================================
sch_cmd_valid    out  1      command offered
sch_cmd_ready    in   1      command accepted at this edge if valid
sch_cmd          out  64     command (section 4.1)
sch_rank_mask    out  2      bit k selects rank {sch_cmd[3], k}
sch_wdata_valid  out  1      burst offered
sch_wdata_ready  in   1      burst accepted at this edge if valid
sch_wdata        out  288    burst of a write command, unchanged from its source
===============  ===  =====  ===================================================

2.4 Read tap
------------

The read-return tap is on the east edge in clk_core with a budget of 5.3 ns. It has no ready, because
the block can always take a return.

==========  ===  =====  ===============================================
Port        Dir  Width  Description
==========  ===  =====  ===============================================
rtap_valid  in   1      a read return is on the tap (cannot be stalled)
rtap_tag    in   8      tag of the read (section 5)
rtap_data   in   288    returned burst
==========  ===  =====  ===============================================

2.5 DFI, PHY training and supply
--------------------------------

These ports are on the south edge in clk_core with a budget of 6.7 ns, except pwr_good, which is
asynchronous and passes a two-flop synchronizer.

=================  ===  =====  ==========================================================
Port               Dir  Width  Description
=================  ===  =====  ==========================================================
dfi_init_start     out  1      DFI initialization request
dfi_init_complete  in   1      DFI initialization complete
dfi_ctrlupd_req    out  1      DFI control update request
dfi_ctrlupd_ack    in   1      DFI control update acknowledge
dfi_reset_n        out  4      DDR3 RESET# per rank, active low
phy_trn_valid      out  1      training word offered
phy_trn_ready      in   1      training word accepted at this edge if valid
phy_trn_addr       out  10     {rank[1:0], 4'b0000, lane[3:0]}
phy_trn_data       out  32     four 8-bit codes of one lane, the TRAIN register unchanged
pwr_en             out  4      supply switch enable per rank, high for on
pwr_good           in   4      supply good per rank, asynchronous
=================  ===  =====  ==========================================================

2.6 APB and interrupt
---------------------

The APB3 ports and irq are on the north edge in pclk with a budget of 16.0 ns.

===========  ===  =====  =============================================
Port         Dir  Width  Description
===========  ===  =====  =============================================
apb_psel     in   1      select
apb_penable  in   1      access phase
apb_pwrite   in   1      write when high
apb_paddr    in   12     byte address
apb_pwdata   in   32     write data
apb_prdata   out  32     read data
apb_pready   out  1      access complete
apb_pslverr  out  1      access refused or unmapped, valid with pready
irq          out  1      interrupt, level, register output
===========  ===  =====  =============================================

2.7 Test
--------

The test ports are on the north edge. scan_in and scan_out have a budget of 20.0 ns in shift, and
test_mode and scan_en are held static in the functional mode.

=========  ===  =====  ======================================================
Port       Dir  Width  Description
=========  ===  =====  ======================================================
scan_en    in   1      shift enable, holds every SRAM chip select off
test_mode  in   1      reset synchronizers pass the raw reset ports
scan_in    in   8      chain inputs, seven clk_core chains and one pclk chain
scan_out   out  8      chain outputs, tied low until the chains are stitched
=========  ===  =====  ======================================================

With test_mode and scan_en low the block is purely functional.

3 Front-end links
=================

3.1 Command layout
------------------

A transfer takes place at a rising clk_core edge at which valid and ready are both high. The command
link and the burst link are independent. The n-th accepted write command takes the n-th accepted burst,
and a read has no burst. The fields of fe_cmd are given below.

=====  =================================================
Bits   Field
=====  =================================================
1:0    op (0 read, 1 write, 2 and 3 reserved)
3:2    rank
6:4    bank
21:7   row (15 bits)
28:22  column bits 9 to 3 (7 bits)
36:29  tag of a read, 0x00 to 0xBF (ignored for a write)
37     even parity (XOR of bits 37:0 is 0)
63:38  reserved, ignored
=====  =================================================

3.2 Acceptance
--------------

Both readies are register outputs. They are low while rst_core_n is in effect, while the links are
stopped, while the command at the ingress waits for room in its queue or for a free buffer, and for one
cycle after a tap return has taken the write port of the buffer (section 9). The block sustains one
command and one burst per cycle when none of these holds.

3.3 Faults and command errors
-----------------------------

fe_rank_fault[r] is a level. A rising edge, seen after its input register, is a fault on rank r.
Holding the level high raises no further fault, and the level can fall at any time.

A command with a parity error or a reserved op is a command error. The command is dropped, both readies
go low and stay low, the contents of the input skids are discarded, and IRQ_STATUS.CMD_ERR is set.
Commands already in the queues still drain to the scheduler. The links run again only after LINK_START
(section 7.3).

4 Scheduler links
=================

4.1 Command layout
------------------

The block holds sch_cmd, sch_rank_mask and their valid, and sch_wdata and its valid, unchanged until
each is accepted. The fields of sch_cmd are given below, and unused fields are zero.

+--------+--------------------------------------------------------------------------------------------+
| Bits   | Field                                                                                      |
+========+============================================================================================+
| 1:0    | op (0 read, 1 write, 2 maintenance)                                                        |
+--------+--------------------------------------------------------------------------------------------+
| 3:2    | rank. Bit 3 is the pair. Bit 2 is the rank of a one-rank command, and for a two-rank write |
|        | the rank of the command as accepted                                                        |
+--------+--------------------------------------------------------------------------------------------+
| 6:4    | bank, or the mode register number 0 to 3 for MRS                                           |
+--------+--------------------------------------------------------------------------------------------+
| 21:7   | row                                                                                        |
+--------+--------------------------------------------------------------------------------------------+
| 28:22  | column bits 9 to 3                                                                         |
+--------+--------------------------------------------------------------------------------------------+
| 36:29  | tag. The front-end tag for a live read, 0xC0 + entry for a copy-back read, otherwise 0     |
+--------+--------------------------------------------------------------------------------------------+
| 37     | even parity over bits 37:0, computed after the rank remap                                  |
+--------+--------------------------------------------------------------------------------------------+
| 41:38  | maintenance code (section 4.3), 0 for ops 0 and 1                                          |
+--------+--------------------------------------------------------------------------------------------+
| 47:42  | zero                                                                                       |
+--------+--------------------------------------------------------------------------------------------+
| 63:48  | MRS value (16 bits), otherwise zero                                                        |
+--------+--------------------------------------------------------------------------------------------+

4.2 Commands by kind
--------------------

The block sends the kinds of command given below. Rank r is the rank being recovered and p its partner.

+---------------------+-----+------------------------+---------------+--------------+------------------------+
| Kind                | op  | Rank bit 2             | sch_rank_mask | Tag          | Burst on sch_wdata     |
+=====================+=====+========================+===============+==============+========================+
| live read           | 0   | rank that serves it    | that rank     | front-end    | none                   |
|                     |     |                        |               | tag          |                        |
+---------------------+-----+------------------------+---------------+--------------+------------------------+
| live write          | 1   | rank as accepted (two  | one or two    | 0            | the accepted fe_wdata, |
|                     |     | ranks), or the one     | ranks         |              | unchanged              |
|                     |     | rank written           |               |              |                        |
+---------------------+-----+------------------------+---------------+--------------+------------------------+
| copy-back read      | 0   | p                      | p             | 0xC0 + entry | none                   |
+---------------------+-----+------------------------+---------------+--------------+------------------------+
| copy-back write     | 1   | r                      | r             | 0            | rtap_data of its       |
|                     |     |                        |               |              | copy-back read,        |
|                     |     |                        |               |              | unchanged              |
+---------------------+-----+------------------------+---------------+--------------+------------------------+
| rank maintenance    | 2   | r                      | r             | 0            | none                   |
+---------------------+-----+------------------------+---------------+--------------+------------------------+
| channel maintenance | 2   | 0                      | 2'b00         | 0            | none                   |
+---------------------+-----+------------------------+---------------+--------------+------------------------+

Bursts leave on sch_wdata in the order of their write commands on sch_cmd. A burst may leave before,
with or after its command, and the scheduler pairs them by order.

4.3 Maintenance codes
---------------------

A maintenance command (op 2) carries one of the codes below in bits 41:38.

+------+-----------------+---------------+------------------------+------------------------------------------+
| Code | Name            | Mask          | Other fields           | Meaning                                  |
+======+=================+===============+========================+==========================================+
| 0    | RANK_OFFLINE    | rank r        | none                   | close the banks of r, take CKE[r] low    |
|      |                 |               |                        | and stop refreshing r                    |
+------+-----------------+---------------+------------------------+------------------------------------------+
| 1    | CKE_EXIT        | rank r        | none                   | take CKE[r] high                         |
+------+-----------------+---------------+------------------------+------------------------------------------+
| 2    | MRS             | rank r        | bank = register        | mode register set on r                   |
|      |                 |               | number, bits 63:48 =   |                                          |
|      |                 |               | value                  |                                          |
+------+-----------------+---------------+------------------------+------------------------------------------+
| 3    | ZQCL            | rank r        | none                   | long ZQ calibration of r                 |
+------+-----------------+---------------+------------------------+------------------------------------------+
| 4    | REFRESH_HOLD    | 2'b00, rank 0 | none                   | close every bank and hold refresh on the |
|      |                 |               |                        | channel                                  |
+------+-----------------+---------------+------------------------+------------------------------------------+
| 5    | REFRESH_RELEASE | 2'b00, rank 0 | none                   | resume refresh on the channel            |
+------+-----------------+---------------+------------------------+------------------------------------------+

A read and a rank maintenance command have exactly one mask bit, and a write has one or two. The two
channel maintenance commands carry mask 2'b00 and rank 0. The scheduler's duties for each code are given
in the integration notes.

5 Read tap
==========

The tap shows every read return of the channel. The block acts on the tag as given below, where D is
CB_TABLE_DEPTH (16 to 48).

================  ==================================  ================================
rtap_tag          Source                              Action
================  ==================================  ================================
0x00 to 0xBF      front-end read                      ignored, the return passes by
0xC0 to 0xC0+D-1  copy-back read of entry tag - 0xC0  captured into the entry's buffer
0xC0+D to 0xFF    none                                ignored
================  ==================================  ================================

A return whose entry holds no outstanding read (for example after the entry was discarded) is not
captured. Every tag from 0xC0 to 0xC0+D-1 still takes WDB port 0 in its cycle, because the port is
claimed before the table is looked up, so an ingress write in that cycle waits one cycle (section 9).

6 DFI, PHY training and supply
==============================

These ports move only during the recovery sequence (Damavand-RIS Specification, section 6). Outside it dfi_init_start,
dfi_ctrlupd_req and phy_trn_valid are low, and pwr_en and dfi_reset_n are high for every rank that is
not being power-cycled. During the recovery of rank r they move in the order below:

#. dfi_reset_n[r] and pwr_en[r] low in the same cycle, after RANK_OFFLINE has been accepted and
   OFFLINE_WAIT cycles have passed
#. pwr_en[r] high, OFF_TIME cycles after the synchronized pwr_good[r] was seen low
#. dfi_reset_n[r] high, RESET_TIME cycles after the synchronized pwr_good[r] was seen high
#. dfi_init_start high until dfi_init_complete has been seen low and then high
#. nine transfers on the training port, lanes 0 to 8 of rank r in order, each held until phy_trn_ready
#. dfi_ctrlupd_req high for at least CTRLUPD_MIN cycles, and then low once dfi_ctrlupd_ack is low, or
   after CTRLUPD_MAX cycles, whichever comes first

A time-out, or a recovery abandoned by a fault on r or its partner, takes dfi_init_start,
dfi_ctrlupd_req and phy_trn_valid low. After a time-out pwr_en[r] stays as it is, and after an abandon
it goes high. In both cases dfi_reset_n[r] stays as the step left it. A fall of the synchronized
pwr_good[r] outside r's own power cycle is a fault on r.

7 APB registers
===============

7.1 Access
----------

The APB3 slave decodes the 12-bit byte address. An access takes 8 pclk cycles (a setup cycle and 7 in
the access phase), with apb_pready low while it crosses to clk_core and back. An access that starts
just after presetn is released or straight after the previous access can take up to two cycles more,
and a synchronizer that resolves late adds one. apb_pslverr is valid in the cycle in which apb_pready
is high.
An access completes with apb_pslverr high and no effect when its address is unmapped, when it is a write
that the register refuses, or when the core is in reset. An access that a core reset interrupts
completes with its own response or with apb_pslverr high. Read data is valid only when apb_pslverr is
low.

Bits outside the fields given below read as zero and are ignored when written. A write to a read-only
register has no effect and completes without error. A write-only register reads as zero.

7.2 Register map
----------------

The registers are listed below. Access types are RO (read only), W (write only), RW (read and write) and
W1C (write 1 to clear).

+------------------+----------------+--------+------------+----------------------------------------------------+
| Offset           | Name           | Access | Reset      | Contents                                           |
+==================+================+========+============+====================================================+
| 0x000            | ID             | RO     | 0x52495301 | block identifier                                   |
+------------------+----------------+--------+------------+----------------------------------------------------+
| 0x004            | CTRL           | W      | 0          | [0] LINK_START (write 1)                           |
+------------------+----------------+--------+------------+----------------------------------------------------+
| 0x008            | STATUS         | RO     | 0x00000002 | [0] LINKS_RUN, [1] IDLE, [2] SEQ_BUSY, [5:4]       |
|                  |                |        |            | SEQ_RANK, [6] WINDOW_OPEN                          |
+------------------+----------------+--------+------------+----------------------------------------------------+
| 0x00C            | RANK_STATE     | RO     | 0x00004444 | [4r+2:4r] state of rank r (codes in section 7.4)   |
+------------------+----------------+--------+------------+----------------------------------------------------+
| 0x010            | IRQ_STATUS     | W1C    | 0          | [0] CMD_ERR, [1] QPAR, [2] DISCARD, [3] DONE,      |
|                  |                |        |            | [7:4] LOST[3:0]                                    |
+------------------+----------------+--------+------------+----------------------------------------------------+
| 0x014            | IRQ_ENABLE     | RW     | 0x000000FF | enables, same bits as IRQ_STATUS                   |
+------------------+----------------+--------+------------+----------------------------------------------------+
| 0x018            | RANK_VALID     | W      | 0          | [3:0] ranks that hold good data                    |
+------------------+----------------+--------+------------+----------------------------------------------------+
| 0x01C            | RESTART        | W      | 0          | [1:0] rank, [4] PAIR                               |
+------------------+----------------+--------+------------+----------------------------------------------------+
| 0x020            | ERR_QUEUE      | RO     | 0          | [4:0] queue {rank, bank} of the last entry parity  |
|                  |                |        |            | error                                              |
+------------------+----------------+--------+------------+----------------------------------------------------+
| 0x024            | DISCARD_COUNT  | RO     | 0          | [15:0] discarded commands, saturating              |
+------------------+----------------+--------+------------+----------------------------------------------------+
| 0x028            | CB_LIMIT       | RW     | 0x007F7FFF | [14:0] last row, [22:16] last column (bits 9 to 3) |
|                  |                |        |            | of the copy-back walk                              |
+------------------+----------------+--------+------------+----------------------------------------------------+
| 0x040 to 0x078   | timers         | RW     | see 7.5    | [23:0] length in clk_core cycles                   |
+------------------+----------------+--------+------------+----------------------------------------------------+
| 0x100 + 16r + 4n | MR_SHADOW r, n | RW     | 0          | [15:0] mode register MRn of rank r (n = 0 to 3)    |
+------------------+----------------+--------+------------+----------------------------------------------------+
| 0x200 + 64r + 4l | TRAIN r, l     | RW     | 0          | four 8-bit codes of lane l (0 to 8) of rank r,     |
|                  |                |        |            | sent as phy_trn_data                               |
+------------------+----------------+--------+------------+----------------------------------------------------+

Every other address is unmapped, including offsets 0x24 to 0x3C within each rank's 64-byte block of
training codes.
Software writes the shadows and the training codes after the first training of the channel, and the
recovery sequence replays them. CB_LIMIT must not be written while a rank is COPYING, because the
walker compares its position with the current value.

7.3 Control and status fields
-----------------------------

The fields that act on the block are described below.

+----------------------------+------------------------------------------------------------------------+
| Field                      | Behaviour                                                              |
+============================+========================================================================+
| CTRL.LINK_START            | Writing 1 starts both front-end links and marks every live buffer      |
|                            | free. It is accepted only while STATUS.IDLE is 1 and refused           |
|                            | otherwise. Writing 0 has no effect.                                    |
+----------------------------+------------------------------------------------------------------------+
| STATUS.LINKS_RUN           | 1 while the front-end links run.                                       |
+----------------------------+------------------------------------------------------------------------+
| STATUS.IDLE                | 1 when the queues, the ingress skids, the pipeline and both output     |
|                            | queues are empty and no copy-back table entry is in use.               |
+----------------------------+------------------------------------------------------------------------+
| STATUS.SEQ_BUSY, SEQ_RANK  | SEQ_BUSY is 1 from the cycle after the sequencer takes a rank until    |
|                            | that rank enters COPYING (both ranks IN_SERVICE at the end of a pair   |
|                            | restart), or until an ended run has closed its quiet window. The       |
|                            | PARKED and step 0 drains are not part of it. SEQ_RANK is valid while   |
|                            | SEQ_BUSY is 1.                                                         |
+----------------------------+------------------------------------------------------------------------+
| STATUS.WINDOW_OPEN         | 1 while the quiet window is open.                                      |
+----------------------------+------------------------------------------------------------------------+
| RANK_VALID                 | Moves every named rank from LOST to IN_SERVICE. Refused unless the     |
|                            | links are stopped and every named rank is LOST, and refused when a     |
|                            | named rank belongs to a pair whose pair restart is pending or running. |
+----------------------------+------------------------------------------------------------------------+
| RESTART                    | With PAIR = 0, rank r must be LOST and its partner IN_SERVICE. r moves |
|                            | to STEERED, takes the drain wait of step 0, and is recovered and       |
|                            | copied back. With PAIR = 1, both ranks of r's pair must be LOST, and   |
|                            | the pair must have no pair restart pending or running. The restart     |
|                            | begins with the drain wait of r. Both ranks are then recovered, r      |
|                            | first, and enter IN_SERVICE together as empty memory. A fault on       |
|                            | either rank ends a running pair restart, with both ranks LOST and LOST |
|                            | set for both, and a pair restart that still waits for its drain or for |
|                            | the sequencer is not affected. Any other case is refused.              |
+----------------------------+------------------------------------------------------------------------+
| IRQ_STATUS                 | A bit is set by its event and cleared by writing 1. DISCARD is set by  |
|                            | every discarded command, DONE at the end of a copy-back or a pair      |
|                            | restart, LOST[r] when r enters LOST by a time-out or by the pair rule. |
|                            | The pair rule sets LOST for both ranks, also for a rank that was       |
|                            | already LOST.                                                          |
+----------------------------+------------------------------------------------------------------------+
| irq                        | High while any bit of IRQ_STATUS AND IRQ_ENABLE is set, following both |
|                            | registers a few pclk cycles later.                                     |
+----------------------------+------------------------------------------------------------------------+

7.4 Rank state codes
--------------------

RANK_STATE uses the codes below.

====  ==========
Code  State
====  ==========
0     IN_SERVICE
1     PARKED
2     STEERED
3     COPYING
4     LOST
====  ==========

7.5 Timers
----------

Each timer holds a 24-bit length in clk_core cycles. The reset values and their times at 75 MHz are given
below, with the step of the recovery sequence that uses each.

======  ===============  =======  =======  =======================
Offset  Name             Reset    Time     Used in
======  ===============  =======  =======  =======================
0x040   DRAIN_TIME       64       0.85 us  PARKED drain and step 0
0x044   OFFLINE_WAIT     16       0.21 us  step 1
0x048   PGOOD_TIMEOUT    750,000  10 ms    steps 2 and 3
0x04C   OFF_TIME         75,000   1 ms     step 2
0x050   RESET_TIME       15,000   200 us   step 4
0x054   CKE_TIME         37,500   500 us   step 4
0x058   MRS_GAP          12       0.16 us  step 5
0x05C   QUIET_TIME       64       0.85 us  step 6
0x060   INIT_TIMEOUT     7,500    100 us   step 7a
0x064   ZQINIT_TIME      512      6.8 us   step 7b
0x068   CTRLUPD_MIN      16       0.21 us  step 7d
0x06C   CTRLUPD_MAX      64       0.85 us  step 7d
0x070   TRN_TIMEOUT      256      3.4 us   step 7c
0x074   CB_READ_TIMEOUT  4,096    54.6 us  copy-back
0x078   WINDOW_LIMIT     4,500    60.0 us  quiet window
======  ===============  =======  =======  =======================

CB_READ_TIMEOUT must exceed the scheduler's longest read round trip. A copy-back read that has not
returned within it is given up and must never be returned, because the next copy reuses its tag.

8 Ports under reset
===================

No port accepts a transfer while the logic behind it is in reset. The table below gives each port group
during each reset and in the first cycles after it ends.

+------------------------+-----------------+--------------------------+-------------+--------------------+
| Ports                  | rst_core_n in   | After rst_core_n         | presetn in  | After presetn      |
|                        | effect          |                          | effect      |                    |
+========================+=================+==========================+=============+====================+
| fe_cmd_ready,          | 0               | 0 until LINK_START       | unaffected  | unaffected         |
| fe_wdata_ready         |                 |                          |             |                    |
+------------------------+-----------------+--------------------------+-------------+--------------------+
| sch_cmd_valid,         | 0               | 0 until a command is     | unaffected  | unaffected         |
| sch_wdata_valid        |                 | granted                  |             |                    |
+------------------------+-----------------+--------------------------+-------------+--------------------+
| rtap_valid             | ignored         | captured when its tag is | unaffected  | unaffected         |
|                        |                 | in flight                |             |                    |
+------------------------+-----------------+--------------------------+-------------+--------------------+
| dfi_init_start,        | 0               | 0 until a recovery step  | unaffected  | unaffected         |
| dfi_ctrlupd_req,       |                 | drives them              |             |                    |
| phy_trn_valid          |                 |                          |             |                    |
+------------------------+-----------------+--------------------------+-------------+--------------------+
| pwr_en, dfi_reset_n    | 4'b1111         | 4'b1111 until a recovery | unaffected  | unaffected         |
|                        |                 | step drives them         |             |                    |
+------------------------+-----------------+--------------------------+-------------+--------------------+
| APB access             | pslverr, no     | may complete with        | no access   | normal from the    |
|                        | effect          | pslverr and no effect if |             | first cycle        |
|                        |                 | it starts within 3 pclk  |             |                    |
|                        |                 | cycles of the release,   |             |                    |
|                        |                 | normal after that        |             |                    |
+------------------------+-----------------+--------------------------+-------------+--------------------+
| apb_pready,            | driven by the   | driven by the bridge     | 0           | driven by the      |
| apb_pslverr            | bridge          |                          |             | bridge             |
+------------------------+-----------------+--------------------------+-------------+--------------------+
| irq                    | falls within a  | follows the registers    | 0           | follows the        |
|                        | few pclk cycles |                          |             | registers within a |
|                        |                 |                          |             | few pclk cycles    |
+------------------------+-----------------+--------------------------+-------------+--------------------+

After rst_core_n every rank is LOST and the register file holds its reset values, including the
shadows and training codes. A front-end transfer offered in the first cycle after the release is not
accepted, because the links are stopped. The minimum reset lengths are 10 clk_core cycles and 3 pclk
cycles for rst_core_n, and 3 pclk cycles and 3 clk_core cycles for presetn.

9 Shared resources and ordering
===============================

The table below gives the outcome wherever two requests can meet on one address or resource, or states
that their order is free. Rank r and its partner p form one pair, and E3 is the ordering stage that
every command passes, one per cycle.

+--------------------------------+--------------------------------------------------------------------+
| Case                           | Outcome                                                            |
+================================+====================================================================+
| Live write and copy-back read  | Their order at E3 decides. A write that passes first goes to both  |
| at the same pair, bank, row    | ranks, and the scheduler's ordering makes the copy-back read       |
| and column                     | return the new data. A write that passes after the read sets the   |
|                                | entry's stale flag in its E3 cycle.                                |
+--------------------------------+--------------------------------------------------------------------+
| Live write and copy-back write | A copy-back write whose entry is stale is dropped at E3 and its    |
| at the same location           | entry retired, so the live write stands in r. A live write that    |
|                                | passes E3 after the copy-back write follows it at the scheduler    |
|                                | and overwrites it.                                                 |
+--------------------------------+--------------------------------------------------------------------+
| Live write to the other pair   | Never sets a stale flag.                                           |
| at the same bank, row and      |                                                                    |
| column                         |                                                                    |
+--------------------------------+--------------------------------------------------------------------+
| Live read of a COPYING rank    | Served by the partner.                                             |
+--------------------------------+--------------------------------------------------------------------+
| Tap return and an ingress      | The tap return is written in its cycle and the ingress write one   |
| write on WDB port 0 in the     | cycle later. Both complete, and the front end sees ready low for   |
| same cycle                     | one cycle. Returns in consecutive cycles delay the ingress by one  |
|                                | cycle each.                                                        |
+--------------------------------+--------------------------------------------------------------------+
| Command for a full queue (8    | Waits in the ingress with fe_cmd_ready low until the queue has     |
| entries)                       | room.                                                              |
+--------------------------------+--------------------------------------------------------------------+
| Write with the free map empty  | Waits in the ingress with fe_cmd_ready low, and fe_wdata_ready low |
|                                | once its skid is full, until a buffer is freed.                    |
+--------------------------------+--------------------------------------------------------------------+
| Copy-back table full (D        | The walker issues no read until an entry retires. Copy-back writes |
| entries in flight)             | continue. When a copy-back read and a copy-back write are both     |
|                                | ready, the grant goes to the kind that did not take the previous   |
|                                | copy-back grant.                                                   |
+--------------------------------+--------------------------------------------------------------------+
| Two ranks of a pair and one    | Commands leave in acceptance order through the pair-bank order     |
| bank (queues {r, b} and {p,    | list, also while a rank is PARKED. The pair and bank then wait     |
| b})                            | while the head of the list belongs to the parked rank.             |
+--------------------------------+--------------------------------------------------------------------+
| Two queues of different pairs  | Round robin, and the order between them is free.                   |
| or banks                       |                                                                    |
+--------------------------------+--------------------------------------------------------------------+
| Recovery command against live  | The recovery command is granted first. While the quiet window is   |
| or copy-back commands          | open only recovery commands are granted.                           |
+--------------------------------+--------------------------------------------------------------------+
| Copy-back against live queues  | Round robin over 33 requesters, with copy-back granted at most     |
|                                | once in any four consecutive cycles.                               |
+--------------------------------+--------------------------------------------------------------------+
| Scheduler ready low on either  | Granting stops when an output queue lacks room. Nothing is         |
| link                           | dropped, and a command and its burst may leave in different        |
|                                | cycles.                                                            |
+--------------------------------+--------------------------------------------------------------------+
| Pair dead (both ranks LOST)    | Every command of the pair, queued or new, is discarded at E3,      |
|                                | counted in DISCARD_COUNT and sets DISCARD. A discarded write frees |
|                                | its buffer. The other pair is unaffected.                          |
+--------------------------------+--------------------------------------------------------------------+
| Faults on r and p in the same  | Both ranks enter LOST, with LOST[r] and LOST[p] set.               |
| cycle                          |                                                                    |
+--------------------------------+--------------------------------------------------------------------+
| Fault on p while r is PARKED,  | Both ranks enter LOST, and a running recovery of r is abandoned.   |
| STEERED, COPYING or LOST       |                                                                    |
+--------------------------------+--------------------------------------------------------------------+
| Faults on ranks of different   | Each pair is handled alone. The sequencer recovers one rank at a   |
| pairs, same or near cycles     | time, lowest rank number first among the waiting ranks.            |
+--------------------------------+--------------------------------------------------------------------+
| Fault on r again in PARKED or  | No effect, except in a running pair restart.                       |
| LOST                           |                                                                    |
+--------------------------------+--------------------------------------------------------------------+
| Fault on either rank of a      | The pair restart ends. Both ranks stay LOST with LOST set for      |
| running pair restart           | both, and a new RESTART with PAIR is needed. A pair restart that   |
|                                | still waits for its drain or for the sequencer is not affected.    |
+--------------------------------+--------------------------------------------------------------------+
| Fault on r in STEERED or       | r returns to STEERED (writes to p only), its table entries are     |
| COPYING                        | discarded and its recovery restarts with the drain wait.           |
+--------------------------------+--------------------------------------------------------------------+
| fe_rank_fault[r] rise and      | One fault.                                                         |
| pwr_good[r] fall in the same   |                                                                    |
| cycle                          |                                                                    |
+--------------------------------+--------------------------------------------------------------------+
| pwr_good[r] fall during r's    | Not a fault.                                                       |
| own power cycle                |                                                                    |
+--------------------------------+--------------------------------------------------------------------+
| Time-out and fault on r in the | The order is free. r ends in LOST or in STEERED with its recovery  |
| same cycle                     | restarted.                                                         |
+--------------------------------+--------------------------------------------------------------------+
| RESTART and a fault on the     | The order is free. The RESTART is accepted or refused, and the     |
| partner in the same cycle      | pair ends with both ranks LOST.                                    |
+--------------------------------+--------------------------------------------------------------------+
| RESTART of one rank while the  | Accepted when the conditions hold. The rank enters STEERED and     |
| sequencer serves another rank  | waits its turn.                                                    |
+--------------------------------+--------------------------------------------------------------------+
| RESTART with PAIR while the    | Accepted when the conditions hold. The pair is recovered when the  |
| sequencer serves another rank  | sequencer is free.                                                 |
+--------------------------------+--------------------------------------------------------------------+
| APB access and rst_core_n      | An access made while the core is in reset completes with pslverr   |
|                                | and no effect. An interrupted access takes effect once with its    |
|                                | own address and data, or not at all, and the order is free.        |
+--------------------------------+--------------------------------------------------------------------+
| APB access and presetn         | An interrupted access takes effect once with its own address and   |
|                                | data, or not at all, and the order is free. The core and its       |
|                                | traffic are unaffected.                                            |
+--------------------------------+--------------------------------------------------------------------+
| IRQ_STATUS clear and a new     | The bit stays set.                                                 |
| event on the same bit in the   |                                                                    |
| same cycle                     |                                                                    |
+--------------------------------+--------------------------------------------------------------------+
| Write to a timer, shadow or    | The order is free. The step in progress uses the old or the new    |
| training register while the    | value, and every later step uses the new value.                    |
| sequencer uses it              |                                                                    |
+--------------------------------+--------------------------------------------------------------------+
| LINK_START while not idle      | Refused with pslverr, no effect.                                   |
+--------------------------------+--------------------------------------------------------------------+
| RANK_VALID while the links     | Refused with pslverr, no effect.                                   |
| run, naming a rank that is not |                                                                    |
| LOST, or naming a rank of a    |                                                                    |
| pair whose pair restart is     |                                                                    |
| pending or running             |                                                                    |
+--------------------------------+--------------------------------------------------------------------+
| RESTART with PAIR for a pair   | Refused with pslverr, no effect.                                   |
| whose pair restart is pending  |                                                                    |
| or running                     |                                                                    |
+--------------------------------+--------------------------------------------------------------------+
| RESTART that does not meet its | Refused with pslverr, no effect.                                   |
| conditions                     |                                                                    |
+--------------------------------+--------------------------------------------------------------------+
| Command error while commands   | The failing command and the skid contents are dropped, queued      |
| are queued                     | commands drain, and the links stay stopped until LINK_START.       |
+--------------------------------+--------------------------------------------------------------------+
| Queue entry parity error at E3 | The command is not issued, ERR_QUEUE records its queue, QPAR is    |
|                                | set and the links stop. Its buffer stays allocated until           |
|                                | LINK_START rebuilds the free map.                                  |
+--------------------------------+--------------------------------------------------------------------+
