=================
Integration notes
=================

``flm`` is one flat hard block of 369.198 x 230.580 um with 40 kit SRAM macros inside and a
single supply. It sits between the four PHY modules of the x32 link on its south side and the
chip's event recorder, control processor and PLL on its north side. Its ports and registers
are specified in the Flit link monitor interface document. Every figure below is that of the
1.6 GHz grade of revision 0x04 (``flm_1600``), whose views stand in ``views/flm_1600``, unless
it names an earlier release. The compact derivative ``flm_compact`` has the same ports in a
smaller outline, and the section Compact derivative gives what differs for it.


Outline and pins
================

The block is a rectangle with its origin at the lower left corner. Signal pins are on M5 at the
edges, and the supply pins are the vertical M9 straps across the whole block. The block uses
M1 to M7 for signals and M8 and M9 for its power grid, so the abstract obstructs M1 to M9 over
the whole outline.

.. list-table::
   :header-rows: 1
   :widths: 14 12 74

   * - Edge
     - Pins
     - Contents
   * - south
     - 1040
     - PHY modules 0 to 3 from west to east, each group holding ``phy{m}_data``,
       ``phy{m}_valid``, ``phy{m}_sof``, ``rx_clk{m}`` and ``rx_rst_n{m}`` (260 pins)
   * - north
     - 187
     - event port, register port, ``core_clk``, ``core_rst_n``, ``cfg_clk``, ``cfg_rst_n``,
       ``test_mode``, ``scan_en``, ``scan_in``, ``scan_out``, within 180 um about the centre
   * - M9 straps
     - 2
     - ``VDD`` and ``VSS``, 1.6 um wide, alternating at 2.7 um


Clocks and port budgets
=======================

All clocks are asynchronous to each other, and the block synchronizes every crossing itself.
The 3% setup uncertainty of each period must cover the jitter that the chip delivers. Each
budget is the time that the outside takes, counted from the mean clock arrival at the block's
registers of that clock. The chip must meet the budget at the pin, with the driver and load
given below.

.. list-table::
   :header-rows: 1
   :widths: 30 16 16 16 22

   * - Ports
     - Clock
     - Input delay
     - Output delay
     - Driver, load
   * - ``core_clk``
     - 1.6 GHz
     -
     -
     - BUFx8, 2 fF
   * - ``rx_clk0`` to ``rx_clk3``
     - 1.0 GHz each
     -
     -
     - BUFx8, 2 fF
   * - ``cfg_clk``
     - 100 MHz
     -
     -
     - BUFx8, 2 fF
   * - ``phy{m}_data``, ``phy{m}_valid``, ``phy{m}_sof``
     - ``rx_clk{m}``
     - 350 ps
     -
     - BUFx4, 1 fF
   * - ``evt_ready``
     - ``core_clk``
     - 340 ps
     -
     - BUFx4, 1 fF
   * - ``evt_data``, ``evt_valid``
     - ``core_clk``
     -
     - 340 ps
     - 4 fF
   * - ``reg_req``, ``reg_write``, ``reg_addr``, ``reg_wdata``
     - ``cfg_clk``
     - 4.5 ns
     -
     - BUFx4, 1 fF
   * - ``reg_rdata``, ``reg_ack``
     - ``cfg_clk``
     -
     - 4.5 ns
     - 4 fF
   * - resets
     - none
     - 500 ps to the synchronizers
     -
     - BUFx4, 1 fF
   * - ``scan_in``, ``scan_out`` in functional mode
     - ``core_clk``
     - 2 ns
     - 2 ns
     - BUFx4, 1 fF / 4 fF

Every hold budget is 0. In scan shift every input and output, the idle clock pins included,
has 2 ns against the shift clock on ``core_clk``.

The constraints drive each clock pin from a BUFx8 beside the block, and every pin of the trees
inside is held to a 94 ps edge in both modes and at every corner. The chip's clock buffers
must give an edge at the pins no slower than that BUFx8 does, or the trees' first stages will
see a slower edge than the block was timed with.

Insertion is the latest arrival of the rising edge at a register or macro clock pin, counted
from the block's clock pin with the late derate of 5%. Skew is the spread of the arrivals
midway between early and late. The figures are those of the released layout, from the
project's clock tree check in the record run of release 1.4 (run 25 of the run records). Every tree pin's edge is at most 82.4 ps at SS, 71.6
ps at TT and 70.5 ps at FF.

.. list-table::
   :header-rows: 1
   :widths: 16 14 14 14 14 14 14

   * - Tree
     - Func SS
     - Func TT
     - Func FF
     - Shift SS
     - Shift TT
     - Shift FF
   * - ``core_clk``
     - 355.1 / 41.6
     - 271.1 / 39.8
     - 227.3 / 39.9
     - 355.1 / 41.6
     - 271.1 / 39.8
     - 227.3 / 39.9
   * - ``rx_clk0``
     - 171.9 / 28.6
     - 125.7 / 19.2
     - 100.3 / 13.8
     - 345.0 / 28.6
     - 257.8 / 19.2
     - 208.8 / 13.8
   * - ``rx_clk1``
     - 179.4 / 34.0
     - 129.3 / 25.5
     - 101.7 / 21.1
     - 373.5 / 34.0
     - 274.7 / 25.5
     - 218.6 / 21.1
   * - ``rx_clk2``
     - 194.1 / 43.1
     - 140.5 / 33.2
     - 111.0 / 28.2
     - 367.2 / 43.1
     - 270.2 / 33.2
     - 215.4 / 28.2
   * - ``rx_clk3``
     - 184.5 / 16.1
     - 130.8 / 8.1
     - 104.2 / 7.0
     - 338.4 / 16.1
     - 248.4 / 8.1
     - 200.9 / 7.0
   * - ``cfg_clk``
     - 150.8 / 8.5
     - 108.4 / 6.7
     - 84.5 / 5.7
     - 352.7 / 8.5
     - 258.8 / 6.7
     - 204.6 / 5.7
   * - shift clock, all trees
     - n/a
     - n/a
     - n/a
     - 373.5 / 57.5
     - 274.7 / 40.9
     - 227.3 / 40.3

Each cell gives insertion / skew in ps. In shift every tree hangs from ``core_clk`` through its
clock mux, so the rx and cfg figures count from ``core_clk``, and the last row judges the shift
clock over all six trees as one domain.


Speed grades
------------

The block comes in two speed grades with the same outline, macros and pins. The 1.475 GHz grade
is release 1.3, revision 0x03 with ID 0x464C4D03. The 1.6 GHz grade is revision 0x04 with ID
0x464C4D04 from release 1.7, whose function differs from 0x03's as the revision table of the
interface document gives. Releases 1.4 to 1.6 built it as revision 0x03. Each grade has its own
layout and views. Only ``core_clk`` differs (678 and 625 ps), and with it the event port's
budgets, which count from the core period. At 625 ps the 340 ps outside leaves the block 266 ps
on each side of the event pins, and on the release 1.7 layout the worst event paths keep
16.3 ps (``evt_ready`` in) and 56.6 ps (``evt_data`` out) of setup slack at SS. A part that
reads revision 0x03 may be of either grade, so the chip must record which layout it holds, and
software must not raise ``core_clk`` above 1.475 GHz on a part built from release 1.3. The
timing models of one grade must not be used with the other's layout.


Compact derivative
==================

``flm_compact`` is the same block, the same netlist as ``flm_1600`` with ID 0x464C4D04, in a die of
348.624 x 217.890 um (75,961 um², 11% under the grade's 85,130 um²). The chip sees the same
ports, clocks, port budgets, modes and power limit. What differs is the outline, the pin
positions and the views.

.. list-table::
   :header-rows: 1
   :widths: 24 38 38

   * - Item
     - ``flm_1600``
     - ``flm_compact``
   * - outline
     - 369.198 x 230.580 um
     - 348.624 x 217.890 um
   * - south pins (PHY modules 0 to 3, west to east)
     - as release 1.2's abstract
     - the grade's order and spacing within each module, module m moved west by 2.59, 7.68,
       12.86 and 18.05 um
   * - north pins (event and register ports, clocks, resets, test)
     - as release 1.2's abstract
     - the grade's order and spacing, 10.27 um west, and 12.69 um lower with the top edge
   * - supply straps (M9)
     - 68 VSS and 67 VDD
     - 64 VSS and 64 VDD, on the same 5.4 um pitch from the core's lower left corner
   * - abstract and views
     - ``views/flm_1600``
     - ``views/flm_compact``

Every pin keeps its edge, layer and width, and the order along each edge is the grade's, so the
chip's routes to the PHYs, the event recorder and the control processor keep their topology and
only their end points move. ``flow/flm_compact/pins.txt`` lists every pin shape, and the abstract
check holds the compact LEF to it. The drop analysis feeds the grid at bumps on the same 50 um
grid from the block's lower left corner. The views of one configuration must never be used with
the other's layout: the outlines differ, and so do the clock arrivals that the timing models
and the hand-off constraints carry.

The derivative's figures are in the README's Release 1.7 section and in run record 31, and
those of its first layouts in run records 29 and 30.
Its macro clock gates are padded to 21.5 ps ahead of the latest register, against 15 ps in the
grade, so its macros see their edge a little earlier. Power and drop, from release 1.7's record
run at TT:

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Figure
     - ``flm_1600``
     - ``flm_compact``
     - Source
   * - Whole block, sign-off workload
     - 122.76 mW
     - 123.34 mW
     - sign-off power check
   * - of which in the 40 macros
     - 102.71 mW
     - 102.72 mW
     - sign-off power check
   * - Standard cells, full load (busy window)
     - 97.20 mW
     - 99.08 mW
     - own idle power check
   * - Standard cells, idle
     - 10.92 mW (11.23%)
     - 11.37 mW (11.47%)
     - own idle power check
   * - Static IR drop, VDD / VSS
     - 0.77% / 0.63%
     - 0.63% / 0.55%
     - sign-off drop check

The macros' figures rest on the kit's typical-only views, as in the grade, and are estimates.
The whole-block figures at full load and at idle that the Power section gives for the grade
were not worked out again for the derivative, whose netlist and workload are the same.


Resets
======

Every reset is active low and may be asserted and released at any time, in any order and with
no relation to any clock. The block synchronizes each one in its own domain, and each one
clears only its own domain.

.. list-table::
   :header-rows: 1
   :widths: 22 26 52

   * - Reset
     - Minimum length
     - Notes
   * - ``core_rst_n``
     - 16 ``core_clk`` cycles
     - ``core_clk`` must run during the reset. A register access that the core has not yet
       answered waits for it. The recorder should ignore the event port while ``core_rst_n`` is
       low.
   * - ``rx_rst_n{m}``
     - 16 ``rx_clk{m}`` cycles
     - ``rx_clk{m}`` and ``core_clk`` must run. Takes module m's direction out of service
       until both of its modules see a new marker.
   * - ``cfg_rst_n``
     - 4 ``cfg_clk`` cycles
     - ``cfg_clk`` must run. The host should ignore ``reg_ack`` while it holds ``cfg_rst_n``
       low, because an access can still be acknowledged in the first two ``cfg_clk`` edges.

A receive reset counts only while its clock runs, so a PHY that stops its clock during the
reset holds ``rx_rst_n`` low until the clock has run 16 cycles. The outcome of each reset at
the ports is given in the interface document.


Test mode and scan
==================

``test_mode`` is static. It is 0 in functional operation and 1 for scan shift. Change it only
while every reset is asserted, because the clock muxes that it drives are not glitch-free. In
shift, ``scan_en`` is 1, ``core_clk`` carries the 200 MHz shift clock, every clock gate is open
and the reset synchronizers pass the reset pins straight through, so hold all resets high.
``rx_clk0`` to ``rx_clk3`` and ``cfg_clk`` are not used in shift and may run or stop.

Sixteen chains run from ``scan_in[k]`` to ``scan_out[k]``. Each chain stays within one clock
domain, and the first stages of synchronizers are not scanned. Both ends of every chain pass
through an AND with ``scan_en``, so ``scan_out`` is 0 in functional mode. The ASAP7 scan flop
has only an inverted output, so a chain marked as inverting delivers its data inverted.

The constraints hold ``scan_en`` constant in both modes, so no timing run covers a change of it.
Its tree of about 1,100 buffers is built by location for load and slew, in groups of about 24
loads, and its branches are not balanced in delay. A change therefore reaches the scan flops and
clock gates at different times, and we have not measured the spread. Switch ``scan_en`` only
while the shift clock is stopped, or time the tree with ``scan_en`` free on the released
parasitics before giving the change part of a 5 ns shift period. For the same reason the block
does not support launch-on-shift patterns at speed, which would need ``scan_en`` to settle
everywhere within one 625 ps core cycle.

.. list-table::
   :header-rows: 1
   :widths: 20 20 20 40

   * - Chains
     - Domain
     - Flops each
     - Inverting
   * - 0 to 9
     - ``core_clk``
     - 2,220
     - no
   * - 10
     - ``core_clk``
     - 2,221
     - yes
   * - 11 to 14
     - ``rx_clk0`` to ``rx_clk3``
     - 312
     - no
   * - 15
     - ``cfg_clk``
     - 87
     - yes

The lengths are those of the released layout. The scan stage writes them for every run, and
a chain's inversion follows from its length and the flops on it, so a new layout can change
both. Every flip-flop of the logic is in a chain except the 80 first stages of the synchronizers
and the second stages of the 10 reset synchronizers, whose asynchronous reset the kit's scan
flop lacks (20 DFFASRHQNx1 in all, with the reset first stages). The 108 spare flip-flops are not
connected.

The first stages of the synchronizers are not scanned, and in shift their hold from the Gray
pointer sources is not checked, so a first stage may hold either the old or the new value of
its source after a shift edge. Pattern generation must treat every first stage
(``*stage1_q*``) as a non-scan cell of unknown value and mask what its second stage captures
in a capture cycle. The scan shift check forces every flop outside the chains to random values
in each shift cycle and finds no chain that depends on them. No capture cycle is simulated,
and no test pattern generation has been run.

From revision 0x03 the trigger-taken bits of CAP_STATUS are ordinary capture registers and
are scanned like their neighbours. In revision 0x02 they were spare flip-flops outside the
chains.

Power
=====

From release 1.5 each macro group has a clock gate of its own (see the plan's Macro clock
gates), so the macros draw clock power only while they are accessed. The block's power at full
load is 301.6 mW at TT: the idle check's standard cells and macros in the busy window of
the workload, in which both directions carry flits at link rate, plus the limits'
``power.macro_mw`` of 88.0 mW. At idle, with the link trained and ``phy_valid`` low, it is
104.0 mW on the same terms. The sign-off's figure, 122.6 mW, averages the whole workload
run, whose link carries flits 8.6% of the time and whose registers are read for most of it, so
it lies between the two. Every macro figure rests on the kit's typical-only macro views, which
charge a deselected clock edge in full, and is an estimate. A compiled SRAM charges far less for
it, so on silicon the saving of the gates would be smaller.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Figure (TT), from the release's record run
     - Release 1.4.1
     - Release 1.5
     - Source
   * - Whole block, sign-off workload
     - 237.7 mW
     - 122.6 mW
     - sign-off power check
   * - of which in the 40 macros
     - 217.6 mW
     - 102.7 mW
     - sign-off power check
   * - Whole block, full load (busy window)
     - 405.8 mW
     - 301.6 mW
     - own idle power check, with ``power.macro_mw``
   * - Whole block, idle
     - 216.0 mW
     - 104.0 mW
     - own idle power check, with ``power.macro_mw``
   * - Standard cells, full load
     - 96.98 mW
     - 96.63 mW
     - own idle power check
   * - Standard cells, idle
     - 10.93 mW (11.27%)
     - 10.82 mW (11.19%)
     - own idle power check

By macro group, on the sign-off's workload at TT (run record 28, which also gives the clock edge
shares). At idle every group's clock is stopped, and each group keeps only its leakage and
``power.macro_mw``.

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - Macro group
     - Release 1.4.1
     - Release 1.5
     - Release 1.5 at idle
   * - each mirror bank (4 fakerams)
     - 14.60 mW
     - 12.83 to 12.96 mW
     - 12.52 mW
   * - each capture (4 fakerams)
     - 14.59 mW
     - 12.76 to 12.83 mW
     - 12.52 mW
   * - each module's buffer, read and write ports and regfiles (4 regfiles)
     - 32.52 mW
     - 6.38 mW
     - 4.52 mW
   * - all 40 macros
     - 217.64 mW
     - 102.72 mW
     - 93.2 mW

The block's static IR drop is 0.93% on VDD and 0.56% on VSS of the 2.5% per rail that the
specification allows, in the sign-off run of release 1.5 at the workload's power with 3.0 mW per
256x128 macro and 1.0 mW per 64x64 (release 1.4.1: 1.49% and 1.54%). A workload that keeps the
link busy draws more, and the drop follows. The analysis feeds the grid at micro-bumps on a 50 um square grid per rail, VSS 25 um off
VDD in both directions, with the first VDD bump at (12.5, 12.5) um and each bump a 16 um pad on
the M9 straps below it. The chip's own grid drop up to these points comes on top and must stay
within what is left of the chip's budget.


Estimates
=========

The kit's macros have a typical view only, and every corner reads it. Every timing figure that
crosses a macro, the macros' power and the drop analysis at 3.0 and 1.0 mW a macro are
therefore estimates, and so are the timing models wherever a path starts or ends at a macro.
The constraints give the macros 10% derates against 5% for the cells.


Hand-off views
==============

``make views`` builds the hand-off set from the routed layout, and ``make check_views`` holds
the constraints, the models and the abstract to the layout (``checks/README.rst``).

.. list-table::
   :header-rows: 1
   :widths: 26 74

   * - View
     - Content
   * - ``flm.gds``
     - the routed block merged with the kit's cells and the SRAM macros
   * - ``flm.lef``
     - abstract with the outline, every pin and obstructions over M1 to M9
   * - ``flm_<mode>_<corner>.lib``
     - timing model of the routed block, for ``func`` and ``shift`` at ``ss``, ``tt`` and
       ``ff``, each written in a session of its own from constraints without port drivers
   * - ``flm.v``
     - Verilog of the routed block, macros as instances
   * - ``flm_<corner>.spef``
     - parasitics of the routed block, extracted with the kit's single set of rules
   * - ``flm_<mode>_<corner>.sdc``
     - the hand-off constraints of each mode at each corner

The LEF, the six models and the six hand-off constraint files of each configuration are
released in ``views/flm_1600`` and ``views/flm_compact`` by
``make release_views``, and the sign-off compares them with a fresh build. From release 1.3 the
pins stand where the 1.2 abstract has them, so the LEF's pins equal 1.2's, but every other view
belongs to the new layout and replaces the earlier one, the models, parasitics and hand-off
constraints above all.

The block keeps two families of constraints. The project's own, ``constraints/flm_func.sdc``
and ``constraints/flm_shift.sdc`` with ``constraints/flm_common.sdc``, count every port budget
from the mean clock arrival at the registers. They take that arrival from the sign-off's
helper at run time, so they need its script and follow any change of the clock trees. The
hand-off files have the same clocks, exceptions, drivers and loads, but each port delay is a
plain number against its clock. For an input it is the budget plus the clock's arrival at the
reference register that the helper picks near the mean (late for ``-max``, early for ``-min``),
and for an output the budget less that arrival. For example, ``phy0_data`` at SS gets
517.1 ps for setup on the released layout, which is the 350 ps budget plus 167.1 ps of
``rx_clk0`` arrival, and ``evt_ready`` gets 669.4 ps against ``core_clk`` (340 ps plus 329.4
ps), while ``evt_data`` gets 10.6 ps (340 ps less 329.4 ps). A hand-off file is therefore right only for its corner and for the layout
it was written from, and the port slacks that it gives equal those of the project's
constraints there within 0.5 ps.

The timing models hold the figures of the block as the sign-off times it, with the derates in
their checks and nominal delays on their clock-to-output arcs, which the chip's own derates then
cover. A model can't express the resets' bound that ignores clock latency, so it times each
reset against the clocks of its synchronizers. Path exceptions with ``-through`` or ``-to`` are
left out of the models, which can only make them tighter.


Spare cells
===========

The block carries 54 groups of 18 spare cells, 972 cells in all, for logic fixes in the metal
layers alone. Each group fills two neighbouring rows for 3.83 um, and no point of the rows is
farther than 32.4 um from a group's centre (50 um is the limit). The groups are numbered from 0 in the south-west corner,
west to east and then north, and a cell is named ``spare_<group>_<kind>_<n>``.

.. list-table::
   :header-rows: 1
   :widths: 20 30 50

   * - Kind
     - Cell (RVT)
     - Per group
   * - ``nand2``
     - NAND2x1
     - 3
   * - ``nor2``
     - NOR2x1
     - 3
   * - ``inv``
     - INVx1
     - 2
   * - ``invx2``
     - INVx2
     - 1
   * - ``buf``
     - BUFx2
     - 1
   * - ``aoi21``, ``oai21``
     - AOI21x1, OAI21x1
     - 1 each
   * - ``aoi22``, ``oai22``
     - AOI22x1, OAI22x1
     - 1 each
   * - ``xor2``
     - XOR2x1
     - 1
   * - ``dff``
     - DFFHQNx1
     - 2
   * - ``tielo``
     - TIELOx1
     - 1

Every input of a group sits on the net ``spare_<group>_low``, driven by the group's TIELO, and
every output is open. To use a gate, take its inputs off that net and wire its output to its
loads. The flip-flops' clock pins are tied low too, so a flip-flop that a fix uses must be wired
to a leaf of its domain's clock tree, and its hold and the tree's skew checked again. The kit
has no 2:1 mux, so one is built from an AOI22 and an inverter. The flow's cell counts and
the closure report list the spares apart from the logic, and the pattern ``spare_*`` selects them
all, for example to except them from a comparison with the frozen layout.

Release 1.2's revision 0x02 used 12 of them on the 1.1 layout. The 1.3 layout is a new one,
and all 972 are free again.

Revision field
==============

The low byte of the ID register is the revision, 0x04 in this layout (0x464C4D04). Each bit
comes from one of a pair of tie cells, ``u_stats.u_revision.g_bit[i].u_high`` (TIEHIx1) and
``.u_low`` (TIELOx1), both placed and kept through every layout step. The bit's net runs from
the one in use to the ID read logic, and the other's output is open. To change a bit in a
metal-only revision, the loads of the bit's net are moved to the other cell's output, the old
net's wires are removed and the touched nets routed again. ``make metal_trial`` does this for
bit 1 on a copy of the routed layout, together with one spare gate, and ``make check_revision``
reads the field of a layout and compares it with the RTL's value.

What the chip must provide
==========================

* PHY data, valid and marker within the budget of ``rx_clk{m}``, with the PHY adjacent to its
  pin group.
* Markers only with valid and at least 16 rx cycles apart, on the first word of a flit, with
  both modules of a direction marking the same flits and at most 16 words of skew between them.
  A skew of 17 or 18 words may be reported, and 19 or more always is.
* At most one 256-bit word per ``rx_clk`` cycle per module, as the link gives. A buffer that
  fills to 48 words is reported as an overrun and loses 8 flits.
* ``evt_ready`` high whenever trigger events must meet the limit of 5 core cycles after a flit's
  last beat. With ``evt_ready`` low, trigger records wait one per direction, other records
  queue up to 8, and further ones are dropped and counted.
* A register host that holds its request until ``reg_ack`` and drops it the cycle after.
* A flit format agreed with the link partner, namely the header and CRC byte positions and the
  CRC bit order given in the design specification.
* A link partner whose first flit of every replay carries an explicit number, and whose next
  flit is explicit again when an acknowledge cuts a replay short. Without that, the monitor
  cannot number the replay and leaves it out of the mirror.
