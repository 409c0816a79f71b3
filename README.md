# Damavand-RIS

Damavand-RIS is the rank isolation and recovery sequencer of one channel of a radiation-tolerant DDR3
memory controller. It sits between the controller's front end and its command scheduler and passes
every command and 288-bit write burst of the channel. The channel runs four ranks as two mirrored
pairs. When the front end flags a functional interrupt on a rank, the block parks and drains that
rank, steers its traffic to the partner rank, power-cycles and re-initializes the rank (supply, reset,
CKE, mode registers, ZQ calibration, training-code replay), and copies the whole rank back from the
partner while live writes continue.

The block is one flat level (`ris`, top module `damavand_ris`) in sky130hd at 75 MHz, with ten
256 x 32 SRAM macros (one for the 32 rank-bank queues, nine for the write-data buffer). The
specification is doc/specification.rst, the ports and registers are in doc/interface.rst, and the
integration notes are in doc/integration.rst.

![Routed design](doc/layout_routed.png)

The picture shows the routed design of run 009, the released database: the north macro row with write-data slices 0 to 3
and the queue macro, the south row with slices 4 to 8, and the logic in the central band.

## Status

The RTL is frozen (specification section 16) with the outline below, fixed from now on. A later RTL
change needs a reason from a report, a review finding or a failing test. Three changes have been made
since the freeze. The held APB access is captured in clk_core (ris_apb_regs), so that the crossing from
the bridge is register to register. Its reason is the slack report of run 007: setup -0.661 ns at ss on
the crossing from apb_bridge.access_addr to registers.response_data, through the register decode under
the 10 ns bound. The copy-back engine now stays busy until every read of an aborted copy has returned
or timed out, and recovery step 8 waits for it (ris_copyback, ris_recovery). Its reason is the failing
bench case of protocol-model counterexample M1, in which tap returns of an aborted copy were taken by
the next copy's entries.

The recovery sequencer now registers the faults of the pair it is running and the power good of the
rank it is running (ris_recovery), so that no select on seq_rank lies in front of the sequencer's timer
or its next step. Its reason is the slack report of run 009: setup -0.593 ns at ss in func on 77
endpoints from recovery.seq_rank to recovery.timer, through 24 gates and two buffers. A running recovery
is now abandoned one cycle after the state table takes the fault, and steps 2 and 3 see a change of
pwr_good one cycle later (specification sections 4.3 and 6.1). The bench, coverage and mutant checks
pass on the changed RTL with the same uncovered branches and the same surviving mutant as before. No
layout has been built from it yet, so the figures below are still those of run 009.

| Outline | Width | Height | Area |
|---|---|---|---|
| die | 2,872.24 um | 1,795.20 um | 5,156,245 um2 |
| core | 2,852.00 um | 1,773.44 um | 5,057,851 um2 |

Release 1.0 is not signed off: the release run (run 009, runs/009-release.rst) ends in SIGNOFF OPEN,
with the antenna, slack, clocks and electrical checks open, and four of the project's own checks fail.
The views ship from that run's routed database, the best routed database so far, which has 0 router
markers, 0 DRC and 0 LVS errors. Every miss stands in signoff/pending with its figure. The table below
gives each target of the specification against its measured result.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Ingress burst rate | 100% | 100.00% | bench run workload |
| Egress burst rate | 100% | 100.00% | bench run workload |
| Idle-queue write latency | at most 6 cycles | 5 cycles | bench run latency |
| Copy-back share of egress slots | at most 25% | 25.00% | bench run copyback |
| Mutants caught (all, control) | 85%, 70% | 96.7%, 100% | run 005 (make check) |
| Line and branch coverage | 90%, 90% | 99.65%, 99.10% | run 005 (make check) |
| Synthesized cells | 34,000 planned, 68,000 ceiling | 34,001 | run 009 sign-off |
| Starting utilization, aspect ratio | 45%, 1.6:1 | 45.01% (run 007), aspect 1.6000, 2,872.24 x 1,795.20 um die | run 009, make utilization-report |
| Routed utilization (cells, taps and macros) | at most 60% | 50.45% | run 009, make utilization-report |
| Global-route overflow | 0 | 4,316, allowed, at the north channel mouths; the detailed route is clean | run 009 global route log |
| clk_core insertion delay, ss with derates | 4.0 ns | 3.149 ns to 4.602 ns | run 009, make insertion-report |
| Clock trunks on met4 and met5 at double width | every segment | 2,330 segments off (18.1 mm on met1 to met3) | run 009, make trunk-report |
| Transition violations against the grade limits | 0 | 152 at ss, 10 at tt, 7 at ff | run 009, make transition-report |
| Scan shift through every chain | 8 chains | 8 of 8, 8,628 flops | run 009, make scan-sim |
| Control outputs known after reset | all | 12 of 12 | run 009, make reset-sim |
| Setup WNS, ss_100C_1v60 (func, shift) | not negative | -0.593 ns (recovery timer), met in shift | run 009 sign-off |
| Hold WNS, every corner (func, shift) | not negative | -0.0007 ns at ss in both modes (one register) | run 009 sign-off |
| Register clock-pin slew at tt | 150 ps | met | run 009 sign-off |
| clk_core port registers about the mean, ss | 0.5 ns | 0.768 ns (26 of 1,042 outside) | run 009 sign-off |
| Slew at 1.0 ns and capacitance limits | 0 | slew 231 at ss, 10 at tt, 1 at ff; capacitance 5 at ss, 3 at tt | run 009 sign-off |
| Antenna ratio | 0 nets over | 23 nets (4,803 diodes placed) | run 009 sign-off |
| Static IR drop per rail, from the met5 strap ends | 1.5% (block share of 3%) | passes (figures in runs/signoff.csv), estimate | run 009 sign-off |
| Router markers, DRC, LVS | 0 | 0, 0, 0 | run 009 sign-off |
| Signal wire on met5 | none | 123 nets, 44,551 um | run 009, make layers-report |

The bench, mutant and coverage rows of run 005 come from `signoff run --only
lock,design,bench,coverage,mutants` inside run 005; run 009's sign-off passed bench (16 of 16), coverage
and mutants again on the released RTL. Every SRAM path figure rests on the kit's typical-only macro model and
is an estimate. The picture is made by `make picture` (flow/picture.tcl, then flow/shrink_picture.py).

## Release 1.0

Release 1.0 is commit d4b3f36. Its RTL, constraints and stage scripts are those of commit
d70d0d0, from which run 009 rebuilt everything in a clean checkout with build/ empty; the commits after
it change only the views scripts and their make targets, the integration notes, the tests and the
records, so no stage of the layout ran again. The release run took 2 h
45 min: 1 h 54 min to GDS, 41 min of sign-off and 9 min of own checks (runs/009-release.rst).

`make signoff` printed, from `signoff run signoff/ris.toml -j 8`:

    SIGNOFF OPEN ris (not signed off): 25 passed; open: antenna, slack, clocks, electrical; not applicable: lock, frozen, rebuilt, levels, faults

and from the own checks:

    reset_x PASS  build/ris/1_synth.v: 12 control outputs known from release to 1720.000 ns (159 samples), 7 data outputs checked while qualified; compile 4 s, run 5 s
    scan_shift PASS  build/ris/final.odb: 8 chains, 8628 flops, 1469 shift cycles at 50 ns; netlist 5 s, compile 23 s, run 161 s
    trunk FAIL
    transition FAIL
    insertion FAIL
    utilization PASS
    layers FAIL

and ended with `make: *** [Makefile:76: signoff] Error 1`, since open checks and failing own checks
fail the target. lock is not applicable there because the clean checkout has no lock beside it.

`make views` and `make integration-tables` then ran on the same build (views in build/views, GDS
read-back PASS with 168 masters and 419,250 instances), and `signoff run signoff/ris.toml --release
-j 6 --out build/signoff/release` on it printed:

    SIGNOFF FAIL ris (not signed off): 25 passed; failed: antenna, slack, clocks, electrical; not applicable: lock, frozen, rebuilt, levels, faults

The release bars let nothing stay open, so the four open checks fail there. Release 1.0 is therefore
handed off with listed misses. What is closed: function (bench 16 of 16, coverage, mutants, equivalence,
gate-level simulation, crossings), structure, placement, power grid and IR drop, routing, DRC, LVS,
the port budgets and exceptions, the scan chains and the reset behaviour. What is open, each with a
row in signoff/pending: 23 nets over the antenna ratio; setup -0.593 ns and hold -0.0007 ns at ss;
231 slew and 5 capacitance misses at ss (3 SRAM dout1 pins at tt, one SRAM address pin at ff); the
port-register clock spread of 0.768 ns; clk_core insertion up to 4.602 ns; 2,330 trunk segments off
met4 and met5 or narrower than double width; 123 signal nets with wire on met5.

To rebuild the release from a clean checkout:

    make signoff              # grade, synthesis, layout to GDS, sign-off, own checks
    make views                # hand-off views under build/views
    make integration-tables   # tables of doc/integration.rst from the views and the sign-off run
    signoff run signoff/ris.toml --release --out build/signoff/release

The flow pins its thread counts (8, and 12 for the detailed route), so a rebuild repeats run 009.
CI runs `make check`, which took 828 s at the last landing before the release.

## Tools

The project needs these installed tools: the `signoff` command (the project's sign-off), OpenROAD and
OpenROAD-flow-scripts (`$FLOW_HOME`), Yosys with read_slang, Verilator, Icarus Verilog (iverilog) for the
netlist simulations, KLayout for the GDS, Python 3 with pytest, rumur (Debian package) for the protocol
models, and the sky130A kit in `$PDK_ROOT` with sky130_fd_sc_hd and sky130_sram_macros. Only SIGNOFF PASS
from `signoff` counts as signed off.

## Use

The test command, which CI runs, is

    make check

It runs the reference-model tests (pytest), the grade script, `signoff run signoff/ris.toml --only
lock,design,bench,coverage,mutants`, and beside it synthesis and the flow through detailed placement,
then `signoff run --early` on the placed database and flow/check_floorplan.py, which holds the placed
design to the floorplan and scan targets. Other targets:

| Target | Result |
|---|---|
| make grade | grade/grade.py writes the long-life grade's views of the kit under build/grade |
| make synth | ORFS synthesis, build/ris/1_synth.v |
| make floorplan | floorplan, macros, pins, taps and power grid |
| make place | scan swap, global placement, chain stitching, repair, detailed placement |
| make cts | clock gate clones, clock trees, setup and hold repair, hold repair in shift mode |
| make route | global route and repair, detailed route with the trunk rule, antenna repair on the routed wires |
| make gds | filler, build/ris/final.odb, final.def, final.v and final.gds |
| make eco | repair of the routed database on extracted parasitics, build/ris/5_3_eco.odb (not in the chain to GDS) |
| make signoff | everything to GDS, then `signoff run signoff/ris.toml` and the project's own checks below |
| make views | hand-off views under build/views: GDS read back in KLayout, LEF abstract, derated Liberty and SPEF for each corner, netlist, SDC of each mode and corner, port slacks under the SDC views, grade script, trunk report |
| make integration-tables | writes the timing tables of doc/integration.rst from build/views and the last sign-off run |
| make reset-sim | four-state reset simulation of the synthesized netlist in Icarus |
| make scan-sim | shift through all eight chains of the routed netlist in Icarus |
| make trunk-report | every clock trunk segment on met4 or met5 at double width |
| make transition-report | transitions against the grade limits at every corner |
| make insertion-report | clock latency to every flip-flop and macro clock pin at the slow corner |
| make utilization-report | die, core and utilization |
| make layers-report | signal and leaf clock wire on met5, which the specification keeps to the grid and trunks |
| make power-sources | rewrites signoff/ris.power.toml from the power grid |
| make picture | build/ris/layout.png |
| make model | the Murphi models (outside CI, about ten minutes) |
| make bench | the testbench through `signoff --only lock,design,bench` |

Each own check has a `-bad` target (for example `make scan-sim-bad`) that runs it on its bad input from
tests/cases and passes only if the check fails.

Every stage writes its own database under build/ris and is redone only when the content of its
inputs changes.

## Repository

| Folder | Contents |
|---|---|
| rtl/ | SystemVerilog RTL, one module per file |
| tb/ | self-checking testbench, SRAM simulation models, reset and scan simulations of the netlist |
| model/ | Murphi protocol models and the Python reference model |
| tests/ | reference-model tests; tests/cases holds their inputs and the bad inputs of the own checks |
| constraints/ | SDC for the modes func and shift |
| grade/ | the grade script |
| flow/ | ORFS synthesis settings and the OpenROAD stages |
| signoff/ | sign-off configuration, locked limits and open items |
| doc/ | specification, interface, integration notes and design review |
| runs/ | the table of runs and a record of each run that decided something |
