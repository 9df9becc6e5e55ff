Compact derivative: floorplan trial and closure
===============================================

The compact derivative ``flm_compact`` lays release 1.5's netlist out in a die of 348.62 x
217.89 um (75,961 um²), 11% under the grade's 85,130 um², at the grade's 1.6:1. The outline and
its derivation are in the plan's section Compact derivative. This record covers the placement
trial that decided the arrangement, the three misses that the first routed layouts showed, and
the padding of the macro gates. Every run is at 6 threads from release 1.5's synthesized
netlist.

Placement trial
---------------

The first placement (commit be1d6e4, ``make place CONFIG=flm_compact``) was judged against the
grade's placement from the same flow. ``make region_density`` gives each region's cell area, fill
left out, over its row area. The channels are named by the direction and the west edge (um) of
the fakeram column pair around them, west to east.

.. list-table::
   :header-rows: 1
   :widths: 30 14 14 14 14

   * - Region
     - Grade width
     - Grade density
     - Compact width
     - Compact density
   * - direction 0, outer mirror channel
     - 20.00 um
     - 0.4%
     - 17.52 um
     - 25.4%
   * - direction 0, inner mirror channel
     - 20.00 um
     - 49.5%
     - 17.52 um
     - 64.8%
   * - direction 0, capture channel
     - 20.00 um
     - 62.4%
     - 17.52 um
     - 66.2%
   * - direction 1, capture channel
     - 20.00 um
     - 55.1%
     - 17.52 um
     - 63.8%
   * - direction 1, inner mirror channel
     - 20.00 um
     - 44.4%
     - 17.52 um
     - 52.5%
   * - direction 1, outer mirror channel
     - 20.00 um
     - 0.3%
     - 17.52 um
     - 16.2%
   * - centre strip
     - 35.50 um
     - 57.3%
     - 29.83 um
     - 59.8%
   * - south band, slices 0 to 3
     - 91.22 um each
     - 23.7 / 57.9 / 52.5 / 17.0%
     - 86.08 um each
     - 42.8 / 55.4 / 64.9 / 35.4%
   * - south band, whole
     - 50 um high
     - 37.8%
     - 41.04 um high
     - 49.6%
   * - strip over the upper fakerams
     - 6.2 um high
     - 7.0%
     - 2.13 um high
     - 24.4%

Every region stays under the 70% that the plan sets, the busiest channel at 66.2% and the
busiest band slice at 64.9%, so the band and the centre strip hold their logic and the
three-high fallback was not taken. The outer mirror channels, nearly empty in the grade, take
part of the delay line. The placement read +32.1 ps of setup at SS against the grade's +50.0 ps,
with an HPWL of 994,456 um against 914,796 um, and its worst paths are the event queue's::

   u_events.head[7]$_SDFFE_PP0P_/D (SDFHx1_ASAP7_75t_L)  577.91  545.84   32.07 (MET)
   u_events.head[3]$_SDFFE_PP0P_/D (SDFHx1_ASAP7_75t_R)  575.57  536.17   39.40 (MET)

The global route left 64 gcell edges over their adjusted capacity, all with free tracks (grade
107), and detailed routing ended with no violation. In the picture of the placed layout the
capture channels and the centre strip are evenly full, the outer mirror channels are filled in
their lower half, and the band's outer corners under modules 0 and 3 stay nearly empty.

First routed layouts
--------------------

The first routed layout (A) kept the grade's padding of the macro gates (15 ps lead, 16 ps
step). It read +22.5 ps of setup at SS and +4.8 ps of hold in the flow. Layout B added the first
form of the ECO below. The project's checks and a partial sign-off (``--only
slack,power,electrical,routing,ir``) on B found two more misses. None of the three arises in
the grade's layout.

* **Event port hold.** Five event queue ends of ``evt_ready`` stayed under the 13 ps routed
  margin, the worst at +4.8 ps at SS::

     evt_ready (in)                          281.1
     input15752/Y (BUFx3_ASAP7_75t_L)         302.5
     ...
     u_events.out_queue$_SDFFE_PP0P_/D        370.7   data arrival time
     u_events.out_queue$_SDFFE_PP0P_/CLK      338.8   (port reference 277.8 ps)
                                                4.8   slack (MET)

  The queue registers are clocked 61 ps after the port's reference here (grade 47 ps), and the
  router's repair would only pad an end at its own pin, where a BUFx2 cost an end 30 ps of setup
  at SS for 11 ps of hold at FF, more than the end had. A second round of the router's repair
  with the small buffers allowed changed nothing. The scripted ECO in the repair stage
  (``flow/scripts/routed_eco.tcl``) walks each short end's hold path back and gives a cell a
  slower threshold or a weaker drive, or a branch pin a BUFx2, where the paths through it keep
  their setup aim. Kept at 20 ps of setup, it left one end at +12.0 ps in the flow, and the
  partial sign-off read ``u_events.freed`` at +9.6 ps, 2.4 ps under the flow. With the setup aim
  at 15 ps (sign-off read setup 1.7 ps better than the flow in release 1.5) every end reached
  13 ps. A trial with a routed hold margin of 16 ps instead left the same ends at +12.9 ps with
  318 more hold cells, so it was dropped.
* **Gray spread.** Bit 6 of module 0's write pointer came 32 ps after the other six, a spread of
  42.6 ps at SS against the project's 40 ps aim. Its source flop's output also fed the scan
  input of ``u_rx_rst_sync0.stage4_q``, 15 um away, with 3.7 fF on the net. A scan hop from a
  Gray source further than 12 um now gets a BUFx2 beside the source. The grade's farthest hop
  is 11.7 um.
* **Scan enable slew.** The partial sign-off failed ``electrical`` on nine pins of the scan
  enable tree, the worst at 354.9 ps against 320 ps::

     fail slew/func/SS: scan_en_buf_1_1096/A 0.3549 ns (at most 0.32)

  A BUFx2 that the repair on the global routes had inserted (``load_slew16964``) drove seven
  BUFx8 over 140 um, with 40.6 fF of wire. The flow read 73 ps there, because both modes hold
  ``scan_en`` constant and its timer gives a constant net no transition. With the case analysis
  lifted the flow reads 373.5 ps. The ECO now runs ``repair_design`` on the test trees with the
  case analysis lifted and sets it back after. In the grade's layout this turns
  ``load_slew14527`` from a BUFx2 into a BUFx5, the buffer whose 321.4 ps failed release 1.5's
  first record run, and changes nothing else.

Padding of the macro gates
--------------------------

The clock stage now prints each group's M5 estimate before and after its pads. On layouts A
and B, which share their clock stage, 23 pads in eight groups added 15.9 to 16.8 ps each, 16.5
ps on average. The routed arrivals at SS, on the checks' extraction of layout B, came between
13.9 ps early and 13.0 ps late against the clock stage's estimates.

.. list-table::
   :header-rows: 1
   :widths: 40 12 20 14 14

   * - Group
     - Pads
     - Estimate (before)
     - Routed
     - Error
   * - ``u_buffer0`` read port
     - 3
     - 339.0 (288.8) ps
     - 342.9 ps
     - +3.9 ps
   * - ``u_buffer1`` read port
     - 5
     - 332.2 (248.7) ps
     - 331.1 ps
     - -1.1 ps
   * - ``u_buffer2`` read port
     - 5
     - 340.8 (256.9) ps
     - 346.0 ps
     - +5.2 ps
   * - ``u_buffer3`` read port
     - 3
     - 340.9 (291.5) ps
     - 353.9 ps
     - +13.0 ps
   * - ``u_capture0``
     - 0
     - 325.0 ps
     - 324.3 ps
     - -0.7 ps
   * - ``u_capture1``
     - 1
     - 340.0 (324.1) ps
     - 333.9 ps
     - -6.1 ps
   * - ``u_mirror0`` bank 0 / bank 1
     - 0 / 1
     - 332.6 / 331.7 (315.1) ps
     - 318.7 / 324.7 ps
     - -13.9 / -7.0 ps
   * - ``u_mirror1`` bank 0 / bank 1
     - 3 / 1
     - 339.6 (289.8) / 337.9 (321.9) ps
     - 330.5 / 328.1 ps
     - -9.1 / -9.8 ps

``u_buffer3``'s read port came last of every core sink, at 353.9 ps, and set the core tree's
insertion and its skew (36.5 ps against 31.1 ps for the registers alone). The step is set to the
16.5 ps of this layout, and the lead to 21.5 ps, the latest error and half a step, so that no
group should land after the latest register. On the final layout the gated core groups arrive
between 309.2 and 336.6 ps and the latest core sink is a register at 349.6 ps. A mirror bank's
macro is now the earliest core sink, and the skew is 37.4 ps against 31.0 ps for the registers
alone, inside the shift mode's aim of 55 ps. The hold cells fell from 7,115 (layout A) to 6,796
(release 1.5: 7,228).

Figures
-------

.. list-table::
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - Figure (SS unless named)
     - Layout A
     - Layout B
     - Final layout (88619a6, working tree)
     - Grade, release 1.5
   * - setup, flow's extraction
     - +22.5 ps
     - +19.5 ps
     - +15.1 ps
     - +22.3 ps
   * - hold, flow's extraction (worst corner)
     - +4.8 ps (SS)
     - +12.0 ps (FF)
     - +13.0 ps (FF)
     - +14.9 ps (FF)
   * - setup / hold, sign-off
     - not run
     - +23.4 / +9.6 ps
     - +17.1 / +11.2 ps
     - +24.0 / +14.2 ps
   * - sign-off electrical
     - not run
     - fails, 354.9 ps
     - passes
     - passes
   * - core insertion / skew
     - not run
     - 353.9 / 36.5 ps
     - 349.6 / 37.4 ps
     - 334.9 / 40.2 ps
   * - worst clock-path slew
     - not run
     - 92.0 ps
     - 92.1 ps
     - 86.3 ps
   * - Gray delay / spread
     - not run
     - 191.9 / 42.6 ps
     - 162.4 / 17.5 ps
     - 174.3 / 18.6 ps
   * - hold cells
     - 7,115
     - 7,117
     - 6,796
     - 7,228
   * - standard cells (final stage report)
     - 99,861
     - 99,863
     - 99,542
     - 98,484

The final layout's sign-off, views and release are in run record 30. Not run on the trial
layouts: the decks, the clocks check and the bench on the netlists. The clock-path slew at SS
stands 1.9 ps under its 94 ps limit, closer than the grade's 7.7 ps.
