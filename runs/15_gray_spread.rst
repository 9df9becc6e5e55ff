Gray pointer spread of the 1.1 layout
=====================================

Release 1.1 meets the Gray bus target with less room than 1.0 had. On the layout of de5f2ae
the Gray bus check gives a worst spread of 108.8 ps against the specification's 120 ps, where
release 1.0 (7423120) gave 34.2 ps. The final DEF in ``build/flm``, which we read, is byte for
byte that of the release build (run 16). We traced the figure to the cells and wires of that
layout without rebuilding anything. The check's log of run 16 reads at SS::

   ss write1  longest  327.9 shortest  219.2 spread  108.8
   ss read1   longest  198.8 shortest  113.7 spread   85.1
   ss read2   longest  212.4 shortest  155.6 spread   56.8
   FIGURE gray_delay_ps 327.9
   FIGURE gray_spread_ps 108.8

The same bus is worst at TT (71.2 ps) and FF (50.0 ps).

Cause
-----

The worst bus is module 1's write pointer, from ``u_front_end1.wr_gray`` to
``u_buffer1.u_wptr_sync.stage1_q``. Each bit runs from the source flop's QN through an
inverter and the AND2 of the first stage's synchronous reset into its D pin. Hold repair has
put HB3 delay cells between the AND2 and D, two on bits 0 to 4 and 6 but only one on bit 5.
An HB3 takes 60 to 85 ps at SS, so bit 5 arrives a whole cell ahead of the others. Bit 6 is
also slow ahead of its cells, because its source flop is an SDFHx3 and its AND2 an RVT cell
where the other bits have an SDFHx1 and an LVT AND2. The longest figure is bit 6 with D
falling and the shortest is bit 5 with D rising. Of the 108.7 ps between them in our run,
103.0 ps lie in the delay cells and 5.7 ps ahead of them.

Wires and placement play no part. Each source flop stands 1.9 to 3.6 um from its first stage
(cell origins), as in 1.0 (1.6 to 3.7 um). A bit's nets add up to 4.7 to 9.0 um on M2 and M3,
with at most 1.2 um of M4, and no net is longer than 3.1 um. Wire delay is at most 0.5 ps on
any bit of this bus and 0.6 ps on any bit of the eight buses.

The delay cells are there for the shift mode. The functional constraints take the Gray
crossings out of hold, but the shift constraints do not. In shift the crossing is an ordinary
path of the shift clock, which reaches the source flops through the rx1 clock mux and its
tree at 166 ps at FF, and the first stages through the core tree at 215 ps. With the cells
taken out in memory, bits 0 to 5 miss hold by up to 7.3 ps and bit 6 keeps 3.5 ps, short of
the 10 ps margin. One HB3 on each bit leaves 24.7 to 35.6 ps, so the second cell on six bits
is more than the final wires need. The stage databases show where each cell first appears.
The clock stage gave bits 0 to 5 their first cell, and the repair on global routes gave bits
0 to 4 their second and bit 6 both of its cells. Why that repair passed bit 5 by was not
traced.

Release 1.0 met the same hold check with the smallest delay cells. Every bit of this bus got
three HB1 of 27 to 38 ps each at SS, and the bits stayed within 18.0 ps of each other. In 1.1
hold repair may use only HB3 and HB4 (run record 12, Hold cells, spares and the clock trees of
release 1.1), so one cell more or less on a single bit now moves the spread by 60 to 85 ps at
SS, while the same cell gives only 31 ps at FF. The read1 bus (85.1 ps) shows the same
effect. Its bit 5 alone carries an HB3, which the routed repair stage added, although that
bit keeps 25.1 ps of hold at FF in shift without it. The other six buses carry one HB3 on
every bit, and read2 also has a BUFx4 named as a hold cell on four of its bits.

Worst and best bits of write1 at SS, as the check measures them (functional mode, from the
source clock pin to D):

=====  ====  =========  ===============  ================  ======================  ==========
Bit    D     Delay      Source flop      Inverter, AND2    Delay cells             Wire
=====  ====  =========  ===============  ================  ======================  ==========
6      fall  327.9 ps   SDFHx3, 101.6    25.1, 35.4 (RVT)  HB3 80.3, HB3 85.0      8.98 um
6      rise  321.6 ps   SDFHx3, 117.6    32.0, 37.3 (RVT)  HB3 64.3, HB3 69.8      8.98 um
0      fall  305.5 ps   SDFHx1, 90.1     24.6, 26.8 (LVT)  HB3 78.5, HB3 85.2      4.78 um
5      fall  229.2 ps   SDFHx1, 93.7     28.2, 28.2 (LVT)  HB3 78.6                7.52 um
5      rise  219.2 ps   SDFHx1, 95.5     32.6, 28.3 (LVT)  HB3 62.3                7.52 um
=====  ====  =========  ===============  ================  ======================  ==========

Bits 1 to 4 are built like bit 0 and give 303.3 to 305.8 ps with D falling. In 1.0 the bus
ran from 234.7 to 252.7 ps, with SDFHx1 and SDFHx2 source flops, RVT AND2 cells and three HB1
on every bit.

We then changed the netlist in memory and timed the two buses again on the same parasitics.
A bypassed cell's load joins the cell's input net without new wire, and a resized cell keeps
its place, so these figures are estimates. The last column is the least hold slack at the
first stages of both buses.

==============================================  =========  ========  =========  ==============
Netlist                                         write1     write1    read1      least hold,
                                                spread     longest   spread     shift FF
==============================================  =========  ========  =========  ==============
as built                                        108.8 ps   327.9 ps  85.1 ps    24.7 ps
one HB3 on each write1 bit, none on read1       41.0 ps    254.4 ps  10.2 ps    24.7 ps
the same, bit 6 with an SDFHx1 and LVT AND2     16.6 ps    230.0 ps  10.2 ps    24.7 ps
no delay cells on either bus                    46.8 ps    190.9 ps  10.2 ps    -7.3 ps
the same, bit 6 with an SDFHx1 and LVT AND2     13.8 ps    157.9 ps  10.2 ps    -7.3 ps
==============================================  =========  ========  =========  ==============

In every variant read2's 56.8 ps, which they leave as it is, would become the block's figure.

Fix
---

The delay cells and the source flop's size are in the base layers, so the fix changes cells
and belongs to a release after the metal-only revision 0x02. We would give the shift
constraints the same hold exception for the eight Gray crossings that the functional
constraints have. Its reason is that an unscanned first stage feeds only its second stage, a
scan flop that loads its scan input while ``scan_en`` is high, so what the first stage
captures during shift is never used. Hold repair then leaves these D pins alone. Without the
cells, functional hold through the reset gates keeps 84.6 ps on write1 and 66.5 ps on read1
at FF in memory. We would also keep the seven source flops and gates of each bus at one size,
so bit 6 of write1 matches its neighbours. In memory that gives the last row above, 13.8 ps
and 10.2 ps. Without the exception, the flow would have to give every bit of a bus the same
delay cells, which gives 16.6 ps on write1 in the same way.

What was run
------------

Every run read the final layout and the check's parasitics with the check's own loader
(``checks/load_layout.tcl``) and the constraints of one mode, in OpenROAD at 3 or 4 threads.
The scripts are scratch files in ``build/gray_helper`` and are not kept in the repository.
The first command below reproduced the check's figures for every bus within 0.1 ps::

   # both edges of every bit at SS, with full paths (1.1, then 1.0's release build)
   BUILD=build/flm CHECK_DIR=build/flm/checks CHECK_CORNER=ss \
     DETAIL_BUSES=write0,read0,write1,read1,write2,read2,write3,read3 \
     openroad -threads 3 -exit build/gray_helper/paths.tcl
   BUILD=build/release/flm CHECK_DIR=build/release/flm/checks CHECK_CORNER=ss \
     DETAIL_BUSES=write0,read0,write1,read1,write2,read2,write3,read3 \
     openroad -threads 3 -exit build/gray_helper/paths.tcl

   # hold into the first stages of write1, read1 and write3: shift at FF, TT and SS,
   # func at FF and TT, and shift at FF on the 1.0 build
   BUILD=build/flm CHECK_DIR=build/flm/checks CHECK_CORNER=ff HOLD_MODE=shift \
     openroad -threads 4 -exit build/gray_helper/hold.tcl

   # in-memory netlists: VARIANT one_cell or no_cells, SAME_SOURCE=1 for bit 6,
   # func at SS and shift at FF, one_cell also in shift at TT and SS, no_cells in func at FF
   BUILD=build/flm CHECK_DIR=build/flm/checks CHECK_CORNER=ss HOLD_MODE=func \
     VARIANT=one_cell openroad -threads 3 -exit build/gray_helper/whatif.tcl

   # cell places and routed length by layer, from the final DEFs
   python3 build/gray_helper/wires.py build/gray_helper/paths_ss.log \
     build/flm/6_final.def write1,read1,write3

   # the stage at which each delay cell first appears
   grep "^ *- hold19653 " build/flm/4_cts.def build/flm/5_route.def build/flm/5_repair.def

The 1.0 figures come from ``build/release/flm``, the clean release build of 7423120 (run 13),
which was read but not rebuilt. Its check log gives the same 34.2 ps.

What was not checked
--------------------

``make check_gray_buses`` was not run again, and its log of run 16 is quoted above. The
variants were neither placed, routed nor extracted, and they were timed only on the Gray
paths and on hold into their first stages. We did not trace why the global-route repair gave
bit 5 one cell fewer or why bit 6 has an SDFHx3. The layout holds 444 buffers named as hold
cells. The clock stage's database already has 370 of them (BUFx2 and BUFx4, read2's four
among them), although hold repair bars those buffers, and later stages turned 68 HB3 into
BUFx2 and added six BUFx5. That was not traced either. A metal-only edit
could rewire the six D pins past their second HB3 and read1's bit 5 past its cell, leaving
the cells in place. That is the second row of the variant table (41.0 ps), but it was not
tried as an ECO, and no frozen or routing check has run on it.
