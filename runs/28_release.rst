Release 1.5
===========

Release 1.5 puts a clock gate in front of each of the 14 macro groups of the 1.6 GHz grade, so
that the macros are clocked only in cycles in which they may be accessed. The function, ports,
pins, outline, macro placement and power grid are release 1.4.1's, and the revision stays 0x03
(ID 0x464C4D03). The sign-off's workload power falls from 237.72 mW to 122.63 mW
against the grade's limit of 178 mW. The design is in the plan's section Macro clock gates, and
run record 27 gives the breakdown that it rests on.

RTL
---

Each mirror bank, each capture, each buffer read port and each buffer write port has an
``flm_clock_gate`` with ``scan_en`` as its test enable. The capture and buffer gates take the
macros' own registered enables, and the mirror bank gates a register loaded a cycle ahead from
the delay line and the flit's number. Every enable is cleared by its domain's reset. The mirror
and capture gates take ``core_clk`` beside the unit's root gate, with the root gate's enable
ANDed into their own, so that the clock stage can hang them at any depth of the core tree.

The bench passed 20 of 20 on the new RTL (``signoff run --only bench``), with coverage at
98.85% of lines and 97.69% of branches and mutants at 29 of 30 and 20 of 20 (``--only
coverage,mutants``). The planted fault ``mirror_bank_gate_late`` opens direction 0's bank 0
gate a cycle late. With the bank assertion reading the enable register, the bench caught it by
its compare events::

   BENCH FAIL 5239.062 ns: unexpected event 3000b00000000008 (type 3 dir 0 field 0 number 5 count 8)

and with the assertion reading the gate's own enable, as released, by the assertion::

   %Error: flm_replay_mirror.v:269: Assertion failed in flm_tb.dut.u_mirror0.g_bank[0].bank_gated:
   mirror bank 0 accessed with its clock gate shut

Clock trees
-----------

Release 1.4.1 took each macro clock pin off the tree before the trees were built and hung it
back on with a buffer of its own, 35 ps ahead of the latest register. With a gate in front of
each group, the gate would be clocked with the registers if it stayed on its tree, and its
macros a gate and a buffer later, so the gates come off the trees too. The trials below were judged at the clock stage's own estimate
(A to D) or on the routed layout with the project's ``clock_trees`` check and ``signoff run
--only slack,power`` (E to I). Arrivals are at SS.

.. list-table::
   :header-rows: 1
   :widths: 6 44 50

   * - Trial
     - Clock stage
     - Result
   * - A
     - gates off the trees and hung on their root gates' subtrees halfway to their macros
       (ICGx2), gate outputs left signal nets
     - repair buffered each gate's output; core macros up to 416.9 ps against a latest
       register at 344.0 ps, write ports up to 266.2 ps against rx registers at 163.5 ps
   * - B
     - gate outputs clock nets, ICGx4 among the macros; then mirror and capture gates beside
       the root gates (RTL) and write gates driving their regfiles
     - mirror banks still at 365 to 374 ps, each gate at the end of a 150 um wire from the
       trunk; write ports 172 to 205 ps
   * - C
     - every gate drives its four macros (ICGx8DC)
     - 111 to 174 ps from gate to macro, macros at 430 to 478 ps, hold -120 ps; dropped
   * - D
     - a BUFx12f per macro beside the gate (ICGx8DC); gates on the trees' nets, then on one
       feed buffer per net
     - unfed, the upper nets took the latest register from 348 to 364 ps; one feed shared
       by three gates took 147 ps, and mirror1 bank 0 came at 385.8 ps
   * - E
     - a feed chain per gate, hung on the net nearest 35 ps ahead of the latest register
     - core skew 101.9 ps with the macros about 80 ps ahead of the latest register; Gray
       spread 41.7 ps; sign-off hold +8.6 ps at FF
   * - F
     - aimed at the latest register; Gray flops keep their size
     - core skew 66.9 ps, the read ports 30 ps ahead of the earliest register; Gray spread
       17.6 ps; sign-off setup +21.8 ps, hold +13.8 ps, 122.31 mW
   * - G
     - each group judged again on M5 wires and padded up to the latest register
     - core skew 42.1 ps, shift 44.7 ps; 8,072 hold cells, 4,905 of them at macro pins;
       sign-off setup +24.3 ps, hold +14.9 ps, 122.73 mW
   * - H
     - the same, padded to 15 ps ahead of the latest register
     - core skew 40.5 ps in both modes; 7,201 hold cells, 4,135 at macro pins; sign-off setup
       +23.8 ps, hold +14.1 ps, 122.62 mW; the first record run failed its electrical check
   * - I
     - the same clock stage; slew repaired to 10% under the limits on the global routes
       (released)
     - core skew 40.2 ps in both modes; 7,228 hold cells; sign-off setup +24.0 ps, hold
       +14.2 ps, 122.63 mW, electrical passes

The stage's estimates after the tree take the signal wires' figures for every net, and the
gates' feeds are long, so the routed macros came 17 to 80 ps ahead of those estimates. On a
routed layout, the same placement estimated with M5's figures for every wire read the core
registers within 7 ps and the macros 8 to 22 ps late, which the padding now uses::

   clock: u_mirror0.g_bank\[0\].u_bank_gate.u_icg with 3 pads, macros at 307.9 ps, aim 300.7 ps (M5 wires)
   clock: u_buffer2.u_read_gate.u_icg with 4 pads, macros at 305.3 ps, aim 300.7 ps (M5 wires)
   clock: u_buffer3.u_write_gate.u_icg with 0 pads, macros at 186.0 ps, aim 180.7 ps (M5 wires)

In trial E one Gray source flop of module 1 came out of the clock stage's repair as an
SDFHx3, whose output came 27 ps after its neighbours'. The Gray sources and first stages now
keep their size from the clock stage on (review row R24).

Slew
----

The first record run, a fresh clone of 35bba27 with layout H, failed only the sign-off's
electrical check before it was stopped::

   fail slew/func/SS: 1 pins over; worst load_slew14530/A 0.3214 ns (at most 0.32)

The pin is on the scan enable tree, where the repair on the global routes had put a BUFx2
(``load_slew14527``) that drove three BUFx8 of the tree and three more BUFx2. The flow's own
routed extraction read the net under the limit. The repair on the global routes now aims 10%
under the slew limits (``repair_design -slew_margin 10``), which changes nothing before routing,
and layout I passes the electrical check.

Hold cells
----------

The macros' edge is 15 ps ahead of the latest register, where release 1.4.1 had 35 ps, so the
macro inputs take more hold cells. Aimed at the latest register itself (trial G), they took
4,905. By cause, from ``make closure_report`` at FF on the released layout:

==============  ======  ======
Cause           1.4.1   1.5
==============  ======  ======
PHY inputs      2,057   2,077
macro pins      3,612   4,162
others          136     164
shift only      711     825
total           6,516   7,228
==============  ======  ======

The standard cells other than spares are 98,484 (1.4.1: 98,157), 945 of them in the clock
trees (961), and the gates' feeds, pads and macro buffers are among those.

Sign-off
--------

A fresh clone of 70f4522 ran ``make signoff THREADS=6 SIGNOFF_FLAGS=--record`` from an empty
build folder: layout, views, the sign-off command and the own checks in 50 minutes, make rc 0::

   SIGNOFF PASS flm_1600: 30 passed; not applicable: frozen, antenna, levels, record
   PASS every check
   PASS every view check

The gates' enables are timed as clock-gating checks at the gates' own clock pins. On layout I,
read with the flow's extraction in a scratch script, the worst is +100.7 ps of setup at SS in
the functional mode (``u_mirror1.g_bank[0]``) and +100.8 ps of hold at FF in both modes
(``u_capture0``).

The record run's final DEF is the one the trials above call I, byte for byte, and the
sign-off's rebuilt check found the views it built equal to ``views/``. ``runs/signoff.csv`` as the command wrote it is commit 79bebf7. On that commit,
``signoff run signoff/flm_1600.toml --release`` gave::

   SIGNOFF PASS flm_1600: 31 passed; not applicable: frozen, antenna, levels

in 39 minutes, and ``make equiv_final`` on it passed (EQUIVALENT, exit 0).

=======================================  =================  =================
Figure                                   1.4.1 (run 26)     1.5 (this run)
=======================================  =================  =================
power at TT, sign-off workload           237.72 mW          122.63 mW
of which macros                          217.64 mW          102.72 mW
standard cells (clock, seq., comb.)      20.08 mW           19.91 mW
setup at SS                              +23.7 ps           +24.0 ps
hold at FF                               +12.4 ps           +14.2 ps
IR drop, worst rail                      1.54%              0.93%
core insertion / skew at SS              355.1 / 43.1 ps    334.9 / 40.2 ps
shift skew at SS                         57.5 ps            40.2 ps
Gray delay / spread at SS                173.1 / 22.4 ps    174.3 / 18.6 ps
idle share (standard cells)              11.27%             11.19%
macro clock edges in the idle window     20,800             0
hold cells                               6,516              7,228
standard cells other than spares         98,157             98,484
wire length                              1.068 m            1.045 m
coverage, lines / branches               98.84 / 97.66%     98.85 / 97.69%
mutants, all / control                   29/30, 20/20       29/30, 20/20
=======================================  =================  =================

The idle check's windows give the block at full load, macros and ``power.macro_mw`` included,
as 96.63 + 116.97 + 88.0 = 301.6 mW (1.4.1: 405.8 mW), and at idle as 10.82 + 5.16 + 88.0 =
104.0 mW (1.4.1: 216.0 mW).

Power by macro group
--------------------

Release 1.5 clocks each of the 14 macro groups through a gate of its own: each mirror bank, each
direction's capture, and each module's buffer read port (``core_clk``) and write port
(``rx_clk{m}``). The 1.5 figures below come from the power check of release 1.5's sign-off record
run (commit 70f4522, SIGNOFF PASS, ``power_mw`` 122.63 at TT), timed again instance by instance
(with the OpenROAD timer, in a scratch folder) from that check's own layout, parasitics and activity, which gives its class sums exactly. The
1.4.1 figures are run A of run record 27.

Each group's clock now runs in about as many cycles as its macros are enabled, and macro clock
power falls from 124.34 mW to 9.43 mW. The buffer ports and the captures are gated exactly on
their enables. A mirror bank's gate opens for every beat of a numbered flit in its bank, up to
0.3 points of the workload's cycles more than the bank's own enable, which costs 0.19 mW over
gates opened exactly on the enables. Leakage (5.16 mW) and ``power.macro_mw`` (88.0 mW) do not
change, so they are now 91% of the macro figure.

====================  ======  ======  =============  =============  ===========  ==================  ===============
Macro group           Macros  Enable  Clock edges    Clock, mW      Leakage, mW  ``power.macro_mw``  Total, mW
====================  ======  ======  =============  =============  ===========  ==================  ===============
mirror0 bank 0        4       2.2%    12.0% / 2.5%   2.07 / 0.43    0.52         12.0                14.60 / 12.96
mirror0 bank 1        4       1.7%    12.0% / 1.9%   2.07 / 0.33    0.52         12.0                14.59 / 12.85
capture0              4       1.4%    12.0% / 1.4%   2.07 / 0.24    0.52         12.0                14.59 / 12.76
mirror1 bank 0        4       2.2%    12.1% / 2.5%   2.07 / 0.43    0.52         12.0                14.60 / 12.96
mirror1 bank 1        4       1.7%    12.1% / 1.8%   2.07 / 0.32    0.52         12.0                14.59 / 12.83
capture1              4       1.8%    12.1% / 1.8%   2.07 / 0.31    0.52         12.0                14.59 / 12.83
buffer{m} read port   4       5.4%    100.0% / 5.4%  17.22 / 0.92                                    17.22 / 0.92
buffer{m} write port  4       8.6%    100.0% / 8.6%  10.76 / 0.92                                    10.76 / 0.92
buffer{m} regfiles                                                  0.52         4.0                 4.54 / 4.54
all 40 macros         40                             124.34 / 9.43  5.16         88.0                217.64 / 102.72
====================  ======  ======  =============  =============  ===========  ==================  ===============

Enable is the share of reference clock cycles (``core_clk``, or ``rx_clk{m}`` for a write port)
in which the group's macro enable is asserted over the whole workload. It is the same in both
releases, since the bench and its traffic are locked. Clock edges is the share of those cycles
with an edge on the group's macro clock pins, in 1.4.1 and 1.5. The totals include the macros'
data pins and outputs (0.13 mW for all 40 macros in 1.5). The four modules' buffers agree within
0.01%.

==============  =============================  =================  ===============
Class           Cells                          1.4.1, mW (cells)  1.5, mW (cells)
==============  =============================  =================  ===============
clock tree      all                            6.00               5.83
clock tree      the 14 macro group gates       none               0.02 (14)
clock tree      ``clkbuf_macro_*``             0.92 (56)          0.07 (56)
clock tree      ``clkbuf_macro_feed_*``        none               0.39 (23)
clock tree      ``clkbuf_macro_pad_*``         none               0.26 (21)
clock tree      the rest                       5.08               5.09
sequential      all                            12.63              12.63
sequential      registers of the gate enables  0.03 (21)          0.04 (27)
sequential      of these, added in 1.5         none               <0.01 (6)
combinational   all                            1.45               1.44
combinational   logic of the gate enables      not traced         <0.01 (53)
standard cells  all                            20.08              19.91
==============  =============================  =================  ===============

The standard cells are 0.17 mW lower. The gates, their feed and pad buffers and the buffers
between gate and macros take 0.74 mW, where the 56 macro clock buffers of 1.4.1 took 0.92 mW at
the ungated clock rate, and the rest of the trees moves by less than 0.01 mW. The gate enables
come from 27 registers. Twenty-one of them were in 1.4.1 already, for the macros' own enables and
the root gates, and only the mirrors' ``bank_open`` and ``open_numbered`` (six flip-flops) are
new. Only TT was timed, glitch power is not counted, and the macro figures rest on the kit's
typical-only views, so they are estimates.

Not checked
-----------

Every macro figure rests on the kit's typical-only views, which charge a deselected clock edge
in full, so the saving is an estimate, and on silicon it would be smaller. No capture-cycle
simulation or test pattern generation was run. The clock stage's padding step (16 ps) and the aim were judged on one
layout each and not swept.
