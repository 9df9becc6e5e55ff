Power breakdown of release 1.4.1
================================

Release 1.5 is to cut the block's power on the sign-off workload from 237.7 mW to at most 178 mW
at TT. Before any RTL change we split release 1.4.1's power by unit and class and reconciled its
two standard-cell figures. Every figure here comes from release 1.4.1's layout (commit 8500678)
and the build of its record run: ``6_final.def``, ``6_final.v``, the checks' SPEF and the idle
check's windows. The runs are named A to H below, and each figure names the run that made it.

The sign-off power check
------------------------

Run A repeated only the power check of the sign-off command in that build::

   signoff run signoff/flm_1600.toml --only power -j 4 --out OUT

   PASS  power        8 of 8 items passed, 362 s
   figures: power_mw=237.72

as in the record. The check simulates the final netlist in the bench's ``workload`` run
(``+test=workload +seed=1 +period_ns=0.625``) without cell delays, so glitches are not counted.
It counts toggles and high time of every net over the whole run, 0 to 14479.1 ns, and checks the
clock periods that the run applied::

   SIGNOFF clock core_clk 0.625000 23166
   SIGNOFF clock rx_clk0 1.000000 14478
   SIGNOFF clock cfg_clk 10.000000 1447

The counts become a density and a duty for every pin of the design (100% of 387,320 pins), set
pin by pin in the timer. The power session reads no clock from the SDC, only the ports' drivers
and loads, so every clock pin takes its simulated rate, gated or not::

   set "::so::activity(core_clk)" {3.19999e+09 0.499991}
   set "::so::activity(u_mirror_gate0.u_icg.GCLK)" {3.85107e+08 0.0601729}
   set "::so::activity(phy0_valid)" {828781 0.0861932}

The parasitics are the command's own TT extraction. Two points of this run matter for the plan.
The root gates of mirror, trigger, capture and format are open 12.0% of the workload, and
``phy*_valid`` is high 8.6% of it, because the workload spends most of its 14.5 us on register
traffic (``reg_req`` is high 66% of it) and only 1.24 us per module on flits. And the macro
figure adds the limits' ``power.macro_mw`` (3.0 mW for each 256x128 and 1.0 mW for each
64x64, 88.0 mW in all) to the macros' Liberty power: internal, switching and leakage power
add up to 149.72 mW, against ``power_mw`` of 237.72 mW. No clock gate changes those 88.0 mW.

Breakdown
---------

We took the power of every instance with OpenROAD (``sta::instance_power``) from the same
libraries (the command's macro views included), layout, SPEF, port file and activity file, and
put each instance in the command's class: registers, cells with a clock on an output, macros and
the rest. The sums equal the sign-off report to the last digit:

=================  =================  =================
Class              Sign-off (A), mW   Per instance, mW
=================  =================  =================
clock              6.0013             6.0013
sequential         12.6290            12.6290
combinational      1.4499             1.4499
standard cells     20.0802            20.0802
macros             217.6393           217.6393
total              237.7196           237.7196
=================  =================  =================

A regfile's internal power sits on its ``rclk`` and ``wclk`` arcs, 1.345 pJ a clock edge, so
the read and write shares are the clock edge counts times that energy. The data pins and
outputs add 0.14 mW for all 40 macros, which the totals include.

====================  ======  ===========  =========  =======  ==================  =======
Macro group (A)       Macros  Clock edges  Clock, mW  Leakage  ``power.macro_mw``  Total
====================  ======  ===========  =========  =======  ==================  =======
mirror0 bank 0        4       12.03%       2.07       0.52     12.0                14.60
mirror0 bank 1        4       12.03%       2.07       0.52     12.0                14.59
capture0              4       12.03%       2.07       0.52     12.0                14.59
mirror1 bank 0        4       12.05%       2.07       0.52     12.0                14.60
mirror1 bank 1        4       12.05%       2.07       0.52     12.0                14.59
capture1              4       12.05%       2.07       0.52     12.0                14.59
buffer{m} read port   4       100%         17.22                                   17.22
buffer{m} write port  4       100%         10.76                                   10.76
buffer{m} regfiles                                    0.52     4.0                 4.54
all 40 macros         40                   124.34     5.16     88.0                217.64
====================  ======  ===========  =========  =======  ==================  =======

The four buffers' read ports take 68.86 mW and their write ports 43.04 mW, 112 of the 130 mW of
Liberty macro power. Mirror and capture already stop behind the root gates for 88% of the
workload.

The standard cells by unit follow, on the workload (A) and on the idle check's two windows timed
with the same settings (C for the busy window, H for the idle window, see below). Synthesized
cells carry no module path, so each goes to the unit whose registers or macros its output feeds.

===========================  ===============  ===============  ===============
Unit, registers / logic, mW  Workload (A)     Busy window (C)  Idle window (H)
===========================  ===============  ===============  ===============
``u_front_end*``             0.38 / 0.10      2.31 / 1.09      0.19 / 0.00
``u_buffer*``                0.39 / 0.13      0.43 / 1.46      0.40 / 0.00
``u_deskew*``                2.46 / 0.01      3.65 / 0.15      2.49 / 0.00
``u_format*``                0.31 / 0.28      2.62 / 3.28      0.00 / 0.00
``u_mirror*``                2.38 / 0.50      20.55 / 5.78     0.00 / 0.00
``u_trigger*``               2.58 / 0.16      21.43 / 1.70     0.00 / 0.01
``u_capture*``               0.43 / 0.26      3.73 / 3.00      0.00 / 0.00
``u_stats``                  1.83 / 0.00      1.84 / 0.02      1.84 / 0.00
``u_events``                 1.58 / 0.00      1.59 / 0.03      1.61 / 0.00
``u_reg_port/u_reg_bridge``  0.22 / 0.00      0.22 / 0.00      0.22 / 0.00
others (resets, spares)      0.06 / 0.00      0.06 / 0.01      0.06 / 0.00
clock tree                   6.00             20.67            3.98
total                        20.08            95.61            10.83
===========================  ===============  ===============  ===============

Hold buffers take 0.26 mW of the workload's figure and repair buffers 0.53 mW. The clock tree by
the gate, mux or port that drives each buffer:

=============================  =====  ============  ===============
Clock tree part                Cells  Workload (A)  Busy window (C)
=============================  =====  ============  ===============
``core_clk``, ungated          146    2.88          2.88
``core_clk`` to the regfiles   16     0.50          0.50
trigger root gates             307    0.90          7.36
mirror root gates              312    0.77          6.26
capture root gates             63     0.20          1.65
format root gates              46     0.13          1.02
front end gates                32     0.04          0.42
``rx_clk*`` trees and muxes    50     0.57          0.57
``cfg_clk`` tree               6      0.01          0.01
=============================  =====  ============  ===============

The clock gates' own cells and the clock muxes are included above (0.02 and 0.02 mW on the
workload).

Reconciliation of the standard-cell figures
-------------------------------------------

The idle check gives 96.98 mW of standard cells for the busy window of the same netlist, where
the sign-off gives 20.08 mW. The idle check runs the workload on the netlist itself and dumps
two windows of it as VCD::

   bench="$bench_binary +test=workload +seed=1 +period_ns=0.625 +verilator+rand+reset+2"
   $bench +dump_from_ns=$busy_start +dump_to_ns=$busy_end +dump_file="$run/busy.vcd" ...
   FIGURE busy_start_ns 11569.1
   FIGURE busy_end_ns 12169.1

The busy window is the 600 ns in which both directions send 150 flits at link rate. The check
then reads the functional SDC with propagated clocks, its own SPEF and each VCD::

   read_sdc constraints/flm_func.sdc
   set_propagated_clock [all_clocks]
   busy sequential 58.652, combinational 16.961, clock 21.369, macros 220.853 (left out) mW
   FIGURE busy_cell_power_mw 96.982

Both runs use the same core period (625 ps) and receive period (1.0 ns) and the same test and
seed. They differ in the time span of the activity: the sign-off averages over the whole run,
in which the root gates are open 12.0% of the time, while the busy window has them open 98.6%
of the time. To separate this from the timer settings we timed one thing changed at a time:

===  ===================================  =====================  ===========  ==============
Run  Activity                             Timer settings         Parasitics   Cells, mW
===  ===================================  =====================  ===========  ==============
A    sign-off counts, 0 to 14479.1 ns     ports only             sign-off TT  20.08
B    netlist VCD, 0 to 14479.1 ns         ports only             sign-off TT  20.06
G    sign-off counts, 0 to 14479.1 ns     SDC, propagated        sign-off TT  20.09
C    ``busy.vcd``, 11569.1 to 12169.1 ns  ports only             sign-off TT  95.61
D    ``busy.vcd``                         SDC, propagated        sign-off TT  95.43
E    ``busy.vcd``                         SDC, propagated        own SPEF     96.81
F    idle check as built (its timer)      SDC, propagated        own SPEF     96.98
H    ``idle.vcd``, 12269.1 to 12769.1 ns  ports only             sign-off TT  10.83
===  ===================================  =====================  ===========  ==============

B is the idle check's netlist bench dumping the whole run. It matches the sign-off's counts
within 0.02 mW, so the two ways of taking activity agree. From B to C only the time span
changes, and the figure goes up by 75.5 mW, all of the difference but 1.4 mW. The own SPEF
(the layout tool's extraction, 192.8 pF of wire against the sign-off's 177.6 pF) adds 1.4 mW
(D to E). Reading the SDC changes less than 0.2 mW (A to G, C to D), because every ungated
clock runs at its SDC period in this workload, and the gated clocks keep their VCD activity.
E and F differ only in the timer (0.14 mW on the timer's design totals). The 96.85 mW of the
integration notes is release 1.4's figure, whose bench ran the core at 626 ps (run record 26),
and 96.98 x 625 / 626 is 96.83.

So the idle check is not wrong. It reads what the specification's idle target asks for, full
load at link rate against the trained idle link, and its idle figure is close to the sign-off
settings' (10.93 mW in F against 10.83 mW in H). The plan compared a full-load figure with a
workload average. We would change no script. The integration notes' power table should say that
88.0 mW of the 217.5 mW macro figure is ``power.macro_mw``, and that the workload keeps the
link busy 8.6% of its time.

Macro enables against clock edges
---------------------------------

``macro_shares.py`` samples each group's enable and clock pin at every rising edge of its
reference clock (``core_clk``, or ``rx_clk{m}`` for the write ports) in a netlist VCD. The whole
workload comes from run B's dump, and the sign-off's activity file gives the same duties (for
example ``ren_in`` 0.0535 and ``wen_in`` 0.0856 on ``u_buffer0``).

=================  ========================  ========================  ========================
Group              Whole run, enable / edge  Busy window               Idle window
=================  ========================  ========================  ========================
mirror0 bank 0     2.21% / 12.03%            25.4% / 98.6%             0 / 0
mirror0 bank 1     1.67% / 12.03%            25.8% / 98.6%             0 / 0
capture0           1.42% / 12.03%            14.2% / 98.6%             0 / 0
mirror1 bank 0     2.16% / 12.05%            25.8% / 98.8%             0 / 0
mirror1 bank 1     1.67% / 12.05%            22.5% / 98.8%             0 / 0
capture1           1.78% / 12.05%            15.4% / 98.8%             0 / 0
buffer{m} read     5.35% / 100%              61.7% / 100%              0 / 100%
buffer{m} write    8.56% / 100%              99.7% / 100%              0 / 100%
=================  ========================  ========================  ========================

The four modules give the same shares within 0.01%. At idle every mirror and capture clock is
stopped, and all 16 read clocks and 16 write clocks run.

Expected figure with the 14 gates
---------------------------------

The plan's section on power recovery expects the macros at 134.3 mW with the 14 gates (mirror
21.5, capture 21.5, buffer reads 43.0, buffer writes 43.0, leakage 5.2). Those shares are the
busy window's, and the figure leaves out ``power.macro_mw``. With the whole run's shares above,
a gate open exactly when its group's enable is asserted gives 9.25 mW of macro clock power
(mirror 1.33, capture 0.55, reads 3.69, writes 3.69). Mirror bank gates that open on every beat
cycle at the mirror stage take 1.33 mW more, counting as beat cycles those in which either bank
of the direction is enabled. With leakage and pins (5.30 mW) and
``power.macro_mw`` (88.0 mW) the macros would come to 102.6 to 103.9 mW, and the block to
about 123 to 124 mW with today's standard cells. Most of the saving is at the buffers (65 mW at
the read ports and 39 mW at the write ports), since mirror and capture are already gated 88% of
the workload.

The standard cells are at 20.08 mW on the sign-off's workload (A), under the 44 mW that the
plan's figure leaves them, so the goal needs no standard-cell saving. For full load, the largest
items of the busy window are the trigger's match registers (``match_value`` and ``match_mask``,
8,192 flip-flops, 15.6 mW), which change only on register writes but are clocked whenever the
trigger's root gate is open, the mirror's delay line (``stage_data``, 7,168 flip-flops, 18.9 mW)
and the trees behind those two root gates (13.6 mW).

Commands
--------

Runs B to H read the build and run A's output folder, with OpenROAD on 4 threads. Their timer
script and the two Python scripts below were working files and are not in the repository. One timer
script reads the kit's TT libraries, the layout and a SPEF, then either the sign-off's port file or
``constraints/flm_func.sdc`` with propagated clocks, then the activity, and writes
``sta::instance_power`` of every instance. The timer's VCD reader wants a defined clock, so the
runs with the port file define one virtual clock, which reaches no pin. It also stops on the
bench's real-valued variables (``stoll``), so it read copies of the VCDs without them. Run B's
dump came from the idle check's bench::

   build/flm/checks/power/obj/Vidle_power_tb +test=workload +seed=1 +period_ns=0.625 \
      +verilator+rand+reset+2 +dump_from_ns=0 +dump_to_ns=14480 +dump_file=whole.vcd

A short Python script sums the instance tables by class and unit, and ``macro_shares.py``
reads the enables and clock edges. Run F is the idle check of the record run's ``make
signoff`` in that build, whose log (``build/flm/checks/power/power.log``) gives the figures
quoted above.

Not checked
-----------

Only TT was timed, and glitch power was not counted in any run. The macro figures rest on the
kit's typical-only views, which charge a deselected clock edge in full, so they are estimates.
The gated estimate leaves out the gates' own cells, their enable logic and any enable registered
ahead of its access. The attribution of synthesized logic to units follows its first loads and is
approximate. The cause of the 8.6% difference in wire capacitance between the two extractions
was not traced. The sign-off command was not run over the busy window alone: run C stands in for
it, as run B matched the command's counts over the whole run.
