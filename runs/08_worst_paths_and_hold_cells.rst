Worst paths and hold cells of b73033f
=====================================

The layout that passed sign-off (commit b73033f, clean build at 6 threads) holds 97,371
standard cells, 5,552 of them hold cells. ``make closure_report`` reads its final database
with parasitics extracted in the same session, one corner per session: the ten worst setup
paths in ``func`` at SS, then the ten worst hold paths at FF in ``func`` and ``shift``, and
every hold cell followed to the endpoints it feeds. The rules for the path classes and the
hold cell classes stand in ``flow/scripts/closure_report.tcl``. We also rebuilt the layout
from its placed database at 4 threads with the scripts unchanged, and the final DEF came
out byte-identical, so the figures below hold for both builds.

Worst paths
-----------

Setup in ``func`` at SS (slack in ps; logic, buffers and hold cells between launch and
capture)::

  rank slack logic buffers hold  class        startpoint -> endpoint
     1  25.9    11       1    1  others       u_buffer0.u_wptr_sync.stage2_q[5] -> u_deskew0.since_a[6]/D
     2  26.5    13       0    0  others       u_stats.g_dir[1].g_counter[2].low[0] -> ...g_counter[2].carry/D
     3  30.5     6       2    1  port input   evt_ready -> u_events.trig_wait[1]/D
     4  33.1     6       5    4  others       u_reg_bridge.settle[2] -> u_reg_bridge.creg_wdata[9]/D
     5  33.2     6       5    4  others       u_reg_bridge.settle[2] -> u_reg_bridge.creg_wdata[20]/D
     6  34.0     6       5    4  others       u_reg_bridge.settle[2] -> u_reg_bridge.creg_wdata[10]/D
     7  34.4     6       5    4  others       u_reg_bridge.settle[2] -> u_reg_bridge.creg_addr[14]/D
     8  35.5     4       2    0  port input   evt_ready -> u_events.shown[32]/D
     9  37.1    12       0    0  others       u_stats.g_dir[1].g_counter[2].low[0] -> ...low[31]/D
    10  37.7     5       2    1  port input   evt_ready -> u_events.shown[49]/D

Hold at FF. The ``shift`` list holds the same first eight paths, and its last two are scan
hops as well::

  rank slack logic buffers hold  class        startpoint -> endpoint
     1  11.0     0       0    0  scan shift   u_trigger0.write_data[7] -> u_trigger0.write_data[6]/SI
     2  11.4     0       0    0  scan shift   u_format1.st_valid -> u_format1.pre_seq[1]/SI
     3  12.5     1       0    0  beat fan-out u_deskew1.rptr_b[0] -> u_buffer3.u_regfile3.u_macro/raddr_in[0]
     4  12.6     0       0    0  scan shift   u_mirror0.stage_data[4][398] -> u_mirror0.stage_data[6][435]/SI
     5  12.7     0       0    0  scan shift   u_mirror0.stage_data[1][142] -> u_mirror0.stage_data[1][186]/SI
     6  12.8     0       0    0  scan shift   u_mirror1.compare_bank[2] -> u_mirror1.stage_data[6][345]/SI
     7  13.0     0       0    0  scan shift   u_trigger0.write_data[9] -> u_trigger0.match_mask[1][31]/SI
     8  13.1     0       0    0  scan shift   u_events.room[0] -> u_events.ranked[5]/SI
     9  13.2     2       1    0  port input   reg_addr[2] -> u_reg_port.cross_addr[2]/D
    10  13.3     0       0    0  scan shift   u_buffer0.u_wptr_sync.stage2_q[6] -> u_buffer0.settle_count[0]/SI

No pointer loop, macro output or crossing path is among the ten worst in either list. The
hold lists sit at the 10 ps margin of the flow's hold repair plus a little, so they show
where repair stopped, not where the design is tight.

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - Class
     - What it needs next
   * - others (setup)
     - The worst path carries a hold cell, and the four bridge paths carry four each. The
       bridge's cells serve the ``shift`` hold of the cfg-to-core held data (see Crossings
       below), so a better balanced shift feed into the cfg tree would take them off these
       paths. The statistics counter's carry chain (13 levels) comes next.
   * - port input (setup)
     - ``evt_ready`` spends 340 ps outside the block and crosses the centre strip to the
       event queue. Placing the queue's ``trig_wait`` and ``shown`` registers nearer the
       port buffer is the remedy if this path tightens.
   * - scan shift (hold)
     - Hops between clock leaves. The reorder below takes half their hold cells away.
   * - beat fan-out (hold)
     - The regfile read address meets hold with one inverter. Nothing is needed.
   * - port input (hold)
     - See Ports below: a realistic minimum input delay.

Hold cells by class
-------------------

A hold cell's class comes from the endpoints it feeds, and the stage in which it was
inserted from the names in the placed and clock stage databases.

=================  =====  ========  =========  ===========  =======
Class              Cells  Pins      Placement  Clock stage  Routing
=================  =====  ========  =========  ===========  =======
macro data inputs  2,527  2,171     136        2,068        323
scan chains (SI)   552    354       0          210          342
crossings          404    144       0          146          258
port inputs        1,694  1,042     21         1,231        442
port outputs       98               0          32           66
others             277    276       0          6            271
total              5,552            157        3,693        1,702
=================  =====  ========  =========  ===========  =======

The total equals the count that the final stage recorded. The port outputs are mostly
``reg_rdata``, three cells a bit, against its 0 ps minimum output delay. Of the 277 others, 130 feed the
capture units and 108 the mirrors. The 1,702 cells of the routing stage came from a hold
WNS of +0.9 ps on global routes, which repair raised to the 10 ps margin.

Causes
------

For every pin behind a hold cell the report takes the worst hold path over both modes at
FF, the clock arrivals (middle of early and late) at its launch and capture pins, and the
slack that the path would have without its hold cells. "Short" counts pins that would fail
hold without them, "inside" pins that would meet hold but not the 10 ps margin, and
"spare" pins that would keep even the margin.

===================  =====  =====  ======  =======  =====  ====  =======  =====  ======  =====
Group                Pins   Cells  Launch  Capture  Skew   Hold  Without  Short  Inside  Spare
===================  =====  =====  ======  =======  =====  ====  =======  =====  ======  =====
capture fakeram      468    529    197.3   182.2    -15.0  50.0  +6.9     67     222     179
mirror fakeram       667    749    198.4   190.3    -8.1   50.0  +12.9    18     207     442
regfile write        1,028  1,357  150.6   156.2    +5.6   50.0  -11.4    848    144     36
scan, across leaves  350    544    192.2   193.6    +1.5   8.1   +6.4     66     172     112
scan, same leaf      1      1      188.5   188.8    +0.3   8.5   +19.9    0      0       1
PHY module 0         258    880    179.4   187.1    +7.6   5.0   -23.0    258    0       0
PHY module 1         258    261    179.6   183.3    +3.8   4.8   -18.7    256    2       0
PHY module 2         258    258    77.4    82.1     +4.7   3.5   -12.3    258    0       0
PHY module 3         257    287    80.7    84.5     +3.8   4.3   -12.4    257    0       0
cfg to core          49     173    165.8   190.6    +24.8  5.9   -10.2    40     9       0
rx3 to core          17     60     178.1   190.7    +12.6  10.2  -2.0     14     3       0
rx1, rx2 to core     34     101    184.1   190.8    +6.6   10.0  +5.2     2      30      2
===================  =====  =====  ======  =======  =====  ====  =======  =====  ======  =====

Arrivals are in ps at FF. A port's launch is its reference clock arrival. PHY modules 0
and 1, every crossing and 710 of the 1,028 regfile write pins have their worst path in
``shift``, and the other rows in ``func``.

**Fakerams.** The fakerams are clocked 8 to 15 ps ahead of the registers that feed them, as
the clock stage intends, so skew is not the cause. Their Liberty asks for 50 ps of hold on
every input, which a register's clock-to-output and a short wire do not cover at FF. Yet on
the extracted wires only 85 of 1,135 fakeram pins would fail hold without their cells, and
621 would keep the whole margin. Most of these cells were put in at the clock stage
(2,068 of the class), where repair sees estimated wires and clocks. Hold repair at the
clock stage with a margin closer to zero, leaving the 10 ps margin to the routing stage,
might remove several hundred of them. That was not tried.

**Regfile write side.** This is the group that really needs its cells: 848 of 1,028 pins
would fail without them, by 11.4 ps on average. The front end's data registers launch on
the rx tree, and the regfile's ``wclk`` comes 5.6 ps later on average, on top of the 50 ps
hold of the typical-only view. Clocking each ``wclk`` about 15 ps earlier, for example from
one buffer level higher on its rx tree, would turn that skew negative and cover the mean
shortfall of 11.4 ps.

**Ports.** Every PHY input pin needs hold cells because its minimum input delay is 0 ps
from the mean clock arrival while its input register is clocked 4 to 8 ps after the mean,
with 8 ps of uncertainty and only the port buffer between pin and register. In ``shift``,
modules 0 and 1 count from the mean arrival of the whole block's shift clock, which their
trees reach 4 to 8 ps later. The PHY drives from a register a few microns away, so a
minimum input delay equal to that register's clock-to-output at FF (about 20 ps) is
realistic and would remove most of the 1,694 cells. That is a change to the constraints,
and it needs the PHY's own figure.

**Crossings.** All 404 are ``shift`` paths, where one clock feeds all six trees. The cfg
tree reaches its registers 24.8 ps before the core registers that capture from it, because
its mux stands next to the ``core_clk`` pin, and the shift balance only brings each tree
within 15 ps of the core mean. The capturing pins are the bridge's held address and data
(``creg_addr``, ``creg_wdata``) and its write bit, which is why those paths carry four hold
cells into the worst setup list. rx3 arrives 12.6 ps early and rx1 and rx2 6.6 ps.

**Scan chains.** The chains are already reordered by clock leaf after the trees are built:
only 1,447 of 25,738 hops cross between leaves, but those hops carry 350 of the 354 scan
pins with hold cells. Half of the cells were inside the margin, so what matters is the
direction of each hop, not only the count.

Scan reorder towards earlier leaves
-----------------------------------

The reorder walked the leaf groups of a chain by distance alone, so a hop into a later leaf
was as likely as one into an earlier leaf. The walk now adds 10 um of distance for every ps
by which the next leaf is later than the current one, so that most hops between leaves run
from a later leaf into an earlier one. We rebuilt from the placed database of b73033f
(scan stage to GDS, 4 threads) with only the reorder changed.

=============================  =============  =============
Figure                         b73033f        Reorder
=============================  =============  =============
hold cells, all                5,552          5,208
hold cells, scan chains (SI)   552            255
scan pins behind hold cells    354            162
hops between leaves            1,447          1,447
placed standard cells          97,371         97,014
setup WNS, func SS             +25.9          +41.3
hold WNS, func and shift FF    +11.0          +11.8
hold WNS, shift SS             +24.8          +22.4
router DRC violations          0              0
scan shift, 16 chains          0 wrong bits   0 wrong bits
sign-off slack and electrical  pass           pass
sign-off setup / hold slack    +27.2 / +10.3  +43.2 / +11.2
=============================  =============  =============

The slacks in ps are the final stage's own reports and, in the last row, the sign-off
command's (the whole run of b73033f, and ``--only slack,electrical`` on the reorder
build). The scan shift figure is ``make check_scan_shift`` on each netlist. Of the other classes, others fell from 277 to
214 and crossings from 404 to 391, while macro inputs (+16) and port inputs (+15) rose a
little. The reorder touches no functional path, yet setup WNS rose by 15 ps: the bridge
paths of ranks 4 to 7 are no longer among the ten worst, because the repair steps after the
clock stage took a different course. We do not count that as a gain of the change.

Placed cells
------------

The plan's estimate of about 84,000 placed cells (Flit link monitor design specification,
section Budgets) allowed for synthesis plus repair buffers, clock trees and hold buffers at
about 4,500 macro inputs. The final layout holds 18,182 cells that synthesis did not make.

=============================  ========  ===============================================
Origin                         Cells     Where the figure comes from
=============================  ========  ===============================================
logic and registers            79,187    synthesis (80,297 standard cells), less what
                                         timing repair removed or rebuilt
scan swap                      0         every flop swapped one for one (25,844 flops
                                         before and after)
scan stage                     1,170     scan enable tree (1,122), the AND gates at both
                                         chain ends and the scan_in delay cells (48)
clock tree buffers             1,338     tree builder (1,254), macro clock buffers (56),
                                         shift feed and its pads (28)
hold cells                     5,552     hold repair at placement (157), clock stage
                                         (3,693) and routing (1,702)
repair buffers                 7,154     setup, slew and load repair (rebuffer,
                                         load_slew)
repair, rebuilt logic          554       cones that setup repair rebuilt (remap)
tie cells                      1,233     two from synthesis, the rest split off by repair
port buffers                   1,183     one per signal port (1,081 in, 85 out, 17 added
                                         by name)
standard cells                 97,371    the final stage's own count
taps, decaps and fill          152,310   not counted
macros                         40        not counted
=============================  ========  ===============================================

The figures are the "placed cells by origin" lines of ``make closure_report``, which fails
unless they add up to the final stage's count. The estimate missed the repair buffers,
tie cells, port buffers and the scan enable tree almost entirely, and took hold cells only
at the macro inputs.

What was not checked
--------------------

The reorder build passed the sign-off command's slack and electrical checks and the scan
shift simulation, but none of the command's other checks, nor the other target checks
(the clock trees are unchanged, so their figures should stand). The
slack-without-hold-cells figures take each cell's delay off the path and keep the wires as
they are, so they are estimates. The clock and constraint changes named above were not
tried.

``make closure_report`` runs in about 40 s on the final database. It fails when a section
finds nothing or a count does not add up, as ``make closure_report
CASE=tests/cases/closure_report_no_hold_cells.tcl`` (no hold cell found) and
``CASE=tests/cases/closure_report_hold_subset.tcl`` (4,362 hold cells against 5,552
recorded) show.
