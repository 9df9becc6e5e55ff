Speed budget of the 1.6 GHz grade
=================================

Before changing anything for the 1.6 GHz grade we timed the release 1.3 final layout (the
fresh clone's build of e1d0a05 that release 1.3 signed off) with the grade's constraints:
``core_clk`` at 625 ps with 18.75 ps of setup uncertainty, everything else as in 1.3. No stage
of the layout was run again. Two runs read it.

- ``signoff run signoff/flm_1600.toml --only slack,clocks,electrical`` with ``build`` pointed
  at the 1.3 build folder, so the sign-off extracted the layout and timed it at all three
  corners in both modes.
- ``make speed_budget`` (``flow/scripts/speed_budget.tcl``), which reads the same layout with
  the sign-off's SS parasitics of release 1.3 and classes every functional endpoint whose
  setup slack is under +10 ps by the cause of its worst path. The classes are listed at the top
  of the script. It reads the parasitics before the constraints, because the port budgets
  count from the clock's mean arrival at the registers, which the constraints compute as they
  are read.

Sign-off at 625 ps
------------------

::

   FAIL  slack        38 of 39 items passed, 213 s
        fail setup/func/SS: -0.007835 ns (at least 0), evt_ready to u_events.trig_wait[0]$_SDFF_PP0_/D;
             19 of 55966 endpoints miss, by 0.04896 ns in all
        pass output_setup/func/SS: 0.035544 ns (at least 0), u_events.shown[37]$_DFFE_PP_/QN to evt_data[49]
   PASS  electrical   13 of 13 items passed, 212 s
   PASS  clocks       25 of 25 items passed, 1474 s

Hold and the shift mode do not depend on the core period and read as in release 1.3.

Classes
-------

The budget script counts 104 endpoints under +10 ps and 27 below zero, against the sign-off's
19. Its worst path is 0.6 ps worse than the sign-off's on the same endpoint. The difference is
traced below (Budget against sign-off).

==================  =====  =======  =======  =====  =======  ==========
Class               Under  Failing  Worst    Logic  Buffers  Hold cells
==================  =====  =======  =======  =====  =======  ==========
event port          29     13       -8.4     5      2        1 (81.7 ps)
pointer loop        13     1        -2.0     4      4        2 (176.8 ps)
statistics carries  13     4        -2.2     11     0        0
beat to CRC         11     6        -2.3     7      1        1 (85.6 ps)
match, compare      4      2        -4.1     14     2        0
event queue         24     0        +2.9     10     0        0
deskew              10     1        -0.5     9      1        1 (111.7 ps)
other classes       0      0        over 10
==================  =====  =======  =======  =====  =======  ==========

The other classes are macro inputs and outputs, the register bridge, the Gray sources and the
ports but the event port. Logic, buffers and hold cells are those of each class's worst path. The worst paths are:

::

   event port      evt_ready -> u_events.trig_wait[0]$_SDFF_PP0_/D
   pointer loop    u_format1.st_valid$_SDFF_PP0_ -> u_mirror1.g_bank[0].g_column[2].u_sram.u_macro/ce_in
   stats counters  u_stats.g_dir[0].g_counter[2].low[0]$_SDFF_PP0_ -> u_stats.g_dir[0].g_counter[2].carry$_SDFF_PP0_/D
   beat to CRC     u_deskew0.beat_valid$_SDFF_PP0_ -> u_format0.field0_q[9]$_DFFE_PP_/D
   match, compare  u_mirror0.compare_bank[0]$_DFF_P_ -> u_mirror0.partial_difference[2]$_DFF_P_/D
   event queue     u_events.tail[1]$_SDFF_PP0_ -> u_events.slot[2][8]$_DFFE_PP_/D
   deskew          u_deskew1.rptr_a[1]$_SDFFE_PP0P_ -> u_deskew1.rptr_a[6]$_SDFFE_PP0P_/D

The event port's worst path has 340 ps of input delay on top of the mean arrival (326.8 ps),
five gates and one hold cell of 81.7 ps, and its capture register is clocked 50 ps before the
mean (276.7 ps). The hold cell sits behind a NAND2 that the path shares with another start
point. Four of the seven worst paths carry hold cells, 82 to 177 ps of them, which the 1.3
repair could place on shared gates while the 678 ps period left room. The statistics carry
(11 gates) and the mirror's compare (14 gates) are the deepest logic.

Event port budget
-----------------

The port budgets count from the mean clock arrival at the core registers. An output has 625 -
340 - 18.75 = 266 ps from that arrival to the pin, clock-to-output of the launch register
included, and an input has the same from the pin to the capture register's clock, less its
setup time. Against the 1.475 GHz grade each is 51.35 ps shorter.

First layout at 625 ps
----------------------

The 1.3 flow, unchanged but for the constraints, built a layout at 625 ps (build A, the
working tree of this record, 6 threads, 7.7 minutes from synthesis to GDS). The budget script
on it, with its own sign-off parasitics and a 45 ps margin, gives:

==================  =========  ==============
Class               1.3 worst  Build A worst
==================  =========  ==============
event port          -8.4       +28.2
pointer loop        -2.0       +41.1
statistics carries  -2.2       +40.1
beat to CRC         -2.3       +39.0
match, compare      -4.1       +41.2
event queue         +2.9       +41.5
deskew              -0.5       +42.4
register bridge     over +10   +42.6
==================  =========  ==============

The sign-off read setup +28.5 ps at SS on build A (``evt_ready`` to ``u_events.out_queue``)
and hold +5.4 ps at FF, on the scan hop from ``u_events.shown[29]`` to the scan input of
``u_events.crc_count[0][25]``. The repair had made the event output registers SDFHx4 in SLVT
for the 266 ps output budget, so their clock-to-output at FF is 24.6 ps, and the next flop of
the chain stands beside them. Power at TT was 237.6 mW, under the grade's 254.8 mW.

Fixes
-----

Every class met at least +28 ps on build A, so no class needs a change to the RTL. The choice
for each class, with its reason, is in the Speed grade section of the design plan: sizing and Vt
for the deep logic, and hold cells chosen again at the new period where 1.3 had put them on
shared gates. The only RTL change that the event port could use, a register behind
``evt_ready``, would add a cycle to the ready handshake that the interface fixes. The hold
miss on the scan hops is a matter of repair margins, taken up in the closure runs.

Budget against sign-off
-----------------------

The budget script times in the router and the sign-off in OpenSTA, and the two timers differ
in three ways on the same layout, parasitics, libraries and constraints. Reading the sign-off's
17 library files (it drops one ``when`` from the clock gate's fall arcs), or reading the SPEF a
second time after the constraints as the sign-off does, left the report unchanged. The
sign-off's SPEF differs from the one that the budget read only in its ``*DATE`` line. The
budget also counts output ports with the registers, where the sign-off lists them under a
separate ``output_setup`` item. The runs below are scratch copies of the script on the 1.3
layout, and were not committed.

- **Tied inputs.** By default the router times gate inputs that share a net as switching
  together, and the sign-off one at a time. ``_085773_`` (AO32x1) has A2 and A3 on
  ``net9661``. Its delay is 59.82 ps by default and 51.81 ps with the router's setting for one
  input at a time, the setting that the views use (``tools/views_timing.tcl``).
- **Reference pin.** The constraints time the port budgets from the register whose clock
  arrival is nearest the mean, through the sign-off's ``at_mean_arrival``. In the router that
  procedure is built from public commands, and it chose
  ``u_mirror0.stage_data[4][160]$_DFF_P_/CLK`` (326.82 ps), where the sign-off chose
  ``u_mirror0.stage_data[7][190]$_DFF_P_/CLK`` (326.16 ps). That moves every event input by
  about 0.6 ps.
- **Output delay against a reference pin.** For ``evt_data[49]`` the router takes the early
  clock path to the reference pin (``903.05 ^ ... /CLK``) and gives back 10.06 ps of
  reconvergence pessimism, for a required time of 554.36 ps. OpenSTA takes the late path
  (``951.16 ^ ... /CLK``, no reconvergence credit), for 592.41 ps. The event outputs read
  about 38 ps worse in the router. We found no router setting that changes this.

===================================  ======  ===================  ======================  ========
Endpoint (slack, ps)                 As run  One input at a time  And the sign-off's pin  Sign-off
===================================  ======  ===================  ======================  ========
``u_mirror0.partial_difference[1]``  -2.21   +5.81                +5.81                   +5.82
``u_events.shown[42]``               -3.42   +1.18                +1.74                   +1.79
``u_events.shown[33]``               -0.97   -0.36                +0.20                   +0.22
``evt_data[49]`` (output)            -2.70   -2.70                -2.08                   +35.54
``u_events.trig_wait[0]`` (worst)    -8.44   -8.44                -7.88                   -7.835
Failing endpoints                    27      24                   22                      19
===================================  ======  ===================  ======================  ========

The same script run in OpenROAD, reading the final DEF, gave 19 failing endpoints, worst
-7.8 ps, and the sign-off's 95 endpoints under +10 ps, each within 0.1 ps of the sign-off's
slack file. So the three timer differences account for all eight extra endpoints. The script
is left as it is. Its classes and depths serve the budget, and the sign-off's count is the one
that decides. The closure report and the case path script also time in the router without the
one-input setting, which we did not measure.

