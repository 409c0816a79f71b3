018 Drawn trunk, first attempt
==============================

Run 018 is the first trial of the drawn clock trunk (specification section 12.2, flow/draw_trunk.py,
make variable TRUNK_DRAWN). It ran outside make, in a build folder of its own, on the clock-tree
database of run 017 (build/ris/4_3_shift_hold.odb of the clean checkout of 7cdb9ca): the drawing stage,
then flow/global_route.tcl and flow/detail_route.tcl as the make stages run them. The trial was repeated
as each fault below was found and fixed. The drawing figures are those of the committed stage, and the
route figures those of the two route passes, on the drawings of commits 3f627ae and f1e39f1. It is the
first of the three drawings that the trunk item allows before release 1.6 is given up.

Drawing stage
-------------

The stage finds the 480 trunk nets of section 12.1 with 5,062 pins (480 drivers, 2 of them the clock
ports, and 4,582 loads). It lays 129 met5 rows between the 130 met5 straps and 1,548 met4 columns,
moves 1,502 of the trunk cells to free sites clear of the 572 met4 strap pieces and of each other's
stacks, and leaves 30 cells where no free place passed. It runs in about 15 s on one thread.

::

    trunk nets 480
    rows 129, columns 1548, met4 straps 572, met5 straps 130
    cells moved clear of the met4 straps 1502, left in place 30
    cells placed again to reach a row 32
    routing failures 152, rows refused for {'other drops': 18902, 'straps or macros': 13141, 'met5 row': 13705}
    met4 obstructions 12826

152 pins on 82 nets found no connection, 113 of them no row that their drop could reach within the
antenna limit and 39 no path from their row to the rest of the net. The stage therefore fails, as it
must. The pins are 111 inputs of buffers (mostly group buffers on the branch nets, which have a second
trunk pin and so cannot move again), 14 clone CLK pins, 23 buffer outputs and 4 inverter outputs; 28 of
them are pins of the write-clock stages. The drawing of 3f627ae, which the routers saw, left 126 pins on
81 nets unconnected, and its wires measured 127.4 mm on met4 and 57.9 mm on met5 in the trunk report
(make trunk-report on the drawn database; its only findings were the nets that had no pin drawn). Of the
row refusals the largest share is the drops and stacks of other nets: in the dense clone clusters (the
burst-queue slot gates on the east side, the training registers in the middle) and beside the macro
edges, where half of the rows lie over a macro, the drops of neighbouring nets close every row within
reach. Raising the reach from eight rows to twenty changed nothing, since the antenna limit binds first.
The clkbuf_2 write-clock stages cannot take two drops at all (design review U1), so some of their nets
have no pin drawn.

The earlier passes of the same stage gave the following, each with the change that came next.

=========================================================  ============  ===================
Stage version                                               Unconnected   Cells not cleared
=========================================================  ============  ===================
first route on the grid, longest nets first, nearest row    1,549         25
a row up to three rows away                                 572           0
stacks of other cells kept apart, four rows                 468           2
free sites only, shortest nets first, six rows              294           127
stacks kept apart by net rather than by cell                267           90
moves up to 80 sites and five rows                          137           14
sideways steps of the drop, eight rows                      93            14
drops held to the antenna ratio                             103           14
cells placed again for a pin without a row                  90            14
at most two other nets' stacks within a row stretch         92            21
pins with met1 of their own stacked from it                 126           30
stub to a column 1.5 um from the drop, macros 1.2 um wider  135           30
a cell with one trunk pin moves up to 200 sites again       119           30
no column passes a drop, not even its own net's             152           30
=========================================================  ============  ===================

A version that let pins join their net's met4 columns directly needed fewer rows but found fewer
paths (220 to 319 pins unconnected), and it joined long met4 columns to single gates, against the
antenna rule, so it was not kept.

Global route
------------

On the drawn database the global router left the 480 drawn nets alone and routed the rest: 45,142
nets against 45,622 in run 017's own global route. The met4 obstructions took the met4 capacity from
430,178 to 376,342, and the route ended without overflow. On the drawing of f1e39f1, where 6 nets had
no pin drawn and so no wire, it routed 45,148 nets: those 6 went with the signals.

::

    met4            376342         12867            3.42%             0 /  0 /  0
    Total          2261079        553258           24.47%             0 /  0 /  0
    [INFO GRT-0014] Routed nets: 45142

Three faults of the stage's repair showed on the way, and each is fixed in the committed flow:

- With every trunk cell dont_touch, repair_design stopped on a clone's enable (RSZ-3006, load pin
  GATE is dont_touch). Only the buffers and inverters are now dont_touch, and the clones stay fixed
  in place (FIRM).
- repair_antennas destroys every net's wire when it ends: after the stage none of the 480 drawn nets
  had a wire. A drawn wire detached for the repair and attached again then stopped the next
  incremental route with an assertion in GlobalRouter::removeWireUsage, on its met5. With the trunk
  drawn the stage now leaves the antenna repair to the routed stages, and all 480 wires survive it.
- With the leaf nets typed as signals, repair sized a clone, its trunk net became dirty, and the
  incremental route stopped in the same place. With the trunk drawn the leaf nets stay clocks.

The stage's own timing at its end read setup +0.05 ns and hold +0.10 ns (+0.06 ns and +0.08 ns on the
drawing of f1e39f1; run 017: -0.01 ns and +0.05 ns). The drawn nets have no global route, and the figure
does not say what parasitics they got, so it is not a measure of the drawn trunk.

Detailed route
--------------

The detailed router read the drawn nets as fixed and routed around them. A first pass stopped at pin
access on eight clone CLK pins (DRT-1231) whose stacks started on li1 next to the cell's own contact;
the stacks of pins with met1 of their own now start on that met1 (3f627ae), and the pass below had no
pin without access. A net whose every pin had failed kept an empty wire, which the router refused
(DRT-0310); such a net now gets no wire.

The first pass (six threads, drawing of 3f627ae) reached two markers in its eighth iteration and
stopped with them after 49, where run 017's detailed route reached none:

::

    violation type: Metal Spacing
        srcs: obstruction:  net:datapath.write_buffer.slices\[2\].macro_data\[2\]
        bbox = (1889.5200, 1657.4100) - (1889.5700, 1657.6500) on Layer met4
    violation type: Metal Spacing
        srcs: obstruction:  net:datapath.write_buffer.slices\[3\].macro_data\[0\]
        bbox = (2417.0600, 1657.4100) - (2417.2950, 1657.6500) on Layer met4

Both lie at the north macro row, between a trunk obstruction and an SRAM data net that enters its
macro's met4 pin: the obstruction reached the macro's edge. The router's violation counts per
iteration ran 28,258, 8,711, 5,999, 641, 46 and 35 (run 017: 30,089, 12,174, 10,423, 768 and 4 over
its first five), so the drawn trunk did not make the signal route harder. The trunk's met4 now keeps
a further 1.2 um from the macros (e062d82). The second pass (four threads, drawing of f1e39f1) then
reached no marker in its ninth iteration.

check_antennas on the routed trial found 682 nets over the ratio before any repair (run 017's route:
88), 18 of them trunk nets. On 14 of those a group-buffer or leaf-driver input read a met4 side-area
ratio of 424 to 882 against 400: where the pin's met5 stub ended at the column nearest its drop, a
column of the net passing the row touched the drop, and the gate carried that column's met4. The stub
now leads to a column at least 1.5 um from the drop (e062d82). The other four trunk nets broke the ratio
on met5, where a net whose driver was left unconnected has no diffusion on its wire; they are among the
unconnected nets. The second pass still found 12 trunk nets over the ratio, 8 of them with group-buffer
or clone inputs on met4 at 404 to 901: a column of the pin's own net passed over its drop elsewhere than
at the stub. No column now passes any drop or stack, of its own net or another; that drawing leaves 152
pins unconnected and has not been routed. The larger count of signal nets is from the skipped antenna
repair of the global-route stage. The stage's antenna round then ran with the drawn wires detached
(``antenna repair: 480 drawn trunk nets kept, 0 diodes taken off them``); the trial was not followed
past that round.

Timing of the drawn nets
------------------------

On the global-route database of the second pass (drawing of f1e39f1), the 474 drawn nets with a wire
were extracted with the maximum-RC rules, in a session that estimated every other net from the
placement, and read back for the slow corner. With the constraints' derates the 8,511 clk_core
registers then arrive at 1.574 ns to 2.560 ns (mean 2.108 ns); with every net estimated, on the same
database, at 2.476 ns to 3.159 ns (mean 2.897 ns). The west arm net reads 158 fF extracted against
458 fF estimated. The unconnected pins leave their nets with less wire, so the drawn figure is low,
and it is an estimate, not a timing of the routed design. The session script is not part of the flow.

The global-route stage now does the same in the flow itself (commit e2de5fe): with the trunk
drawn, each of its parasitic estimates is followed by an extraction of the drawn nets with the
maximum-RC rules for the slow corner and the minimum-RC rules for the fast one, read back in place of
the estimate. A third pass of the global-route stage on the drawing of 1f7bb99 ran so and extracted
the 474 drawn nets with a wire each time. Its hold repair ended at +0.052 ns, but the stage's final
report, after the incremental route and one more extraction, read setup +2.21 ns and hold -0.34 ns.
That change between the two was not diagnosed. The drawing leaves 152 pins off their nets, which
extraction then does not see, and no figure of that pass is taken as a timing of the drawn trunk.

What was not run
----------------

No routed repair, fill, GDS, sign-off or LVS ran on the drawn trunk: the drawing leaves pins
unconnected, so LVS would fail on every one of them. Only the global-route stage times the trunk nets on
their drawn wires, the later stages on the extraction of the routed database, and the port-register
spread of the drawn trunk was not estimated.