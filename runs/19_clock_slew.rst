Clock-path transition limit and the trees built to it
=====================================================

Release 1.3 holds every clock tree pin to 100 ps in both modes and at every corner
(``constraints/flm_common.sdc``, derived in the plan under Clock slew). The 1.2 layout would fail
it. Its worst pin read 149.0 ps at SS, 105.6 ps at TT and 84.5 ps at FF, and every other tree pin
read 85.4 ps or less at SS. The worst pins were the inputs of four macro clock buffers
``clkbuf_macro_17`` to ``23`` on net ``_029952_``, which the ``rx_clk2`` mux drives with an
AO22x2. The clock stage had hung those buffers two tree levels above each regfile's nearest
leaf, and in the shallow ``rx_clk2`` tree that level is the mux's own output, which then drove the
tree's root buffer, the data clock gate and the four macro buffers with their wires.

What was tried
--------------

Each trial is a full build at 6 threads from synthesis to the final layout, with the clock tree
check on its extracted wires. Every trial has the revision 0x03 RTL, the shift-mode Gray
exception and the pins of the 1.2 abstract (a worktree of 7e6fa29 with the hold repair change of
802a541). The first trial is a build of the same tree with an earlier clock script of its own. Figures
are at SS, the skew of the worst tree in each mode, and hold cells of the final layout.

====  =========================================  =======  =====  =====  ======  ======  =====
Run   Clock stage                                Slew     Skew   Skew   Core    Setup   Hold
                                                 (ps)     func   shift  insert  (ps)    cells
====  =========================================  =======  =====  =====  ======  ======  =====
A     tree builder aiming at the 100 ps limit,   133.6    66.5   n/a    361.3   +34.3   5,588
      macro buffers resized, BUFx4f delay
      stages in front of early macros
B     as 1.2, but macro buffers on a mux's net   136.5    70.6   70.6   359.7   +51.5   5,130
      hang from a BUFx16f of their own
C     buffer climbs from the leaf's parent       104.1    54.3   58.9   356.2   +42.3   6,770
      while its estimated edge stays within
      30 ps of the leaf's
D     tree aim 80 ps, a feed buffer on every     90.6     62.0   85.6   348.8   +61.3   6,138
      upper net, 80 ps path estimate
E     as D, aimed 40 ps ahead of the latest      88.5     60.1   82.9   351.3   +47.9   6,026
      register of the macro's clock
F     as E, nearest of all levels, the feed      128.3    60.4   90.0   348.5   +51.1   6,122
      driving a mux net's macros itself
G     tree aim 50 ps, 1.2's two levels           138.7    73.5   73.5   379.4   +40.3   5,168
H     tree aim 80 ps, aimed 35 ps ahead of the   88.2     50.9   57.5   365.1   +40.2   5,749
      clock's latest register, no feed on a
      buffer's net, drivers upsized over 80 ps
====  =========================================  =======  =====  =====  ======  ======  =====

Causes
------

The tree builder takes its slew aim from ``set_max_transition -clock_path``. Aimed at the limit
itself (A, B), it built the core tree with one level fewer than release 1.1 (8 against 9, and a
worst register edge of 79 ps against 45.5 ps), and its own nets left routing at up to 100 ps. Two
fixed levels above a leaf then reached a trunk net, ``clknet_2_0_0_core_clk``, with 20 loads and
up to 153 um to the macro buffers. Its edge rose to 136.5 ps, and 28 macros came over 47 ps ahead
of the latest core register, where 1.1 had 5, so the skew failed too. An aim of 50 ps (G) did not
bring back 1.1's tree and left both faults.

A macro buffer's own path, from the upper driver's output to the macro pin, measured 55 to 83 ps
at SS on the routed layout of C, where the clock stage had assumed 30. With that path known, the
level can be chosen from arrivals rather than counted (C to H). A feed buffer on every upper net
(D to F) kept the tree drivers' loads as the tree builder sized them, but the extra stage made the
regfiles on the shallow rx trees 40 ps late, which the shift mode, with all six trees on one
clock, could not absorb (82.9 to 90.0 ps). Letting a feed drive a mux net's macros itself (F) put
long wires behind it, on which later repair inserted buffers (``clkbuf_edge*``) with 128 ps
edges.

Fix
---

H is in ``flow/flm/clock.tcl``. The tree builder aims at 80 ps, a fifth under the limit. Each
macro buffer hangs directly on the upper net where its edge, estimated as the driver's arrival
and a 62 ps path, comes nearest 35 ps ahead of the latest register of the macro's clock, without
climbing onto a net that a mux or a clock gate drives. Only a macro buffer that would hang on such
a net gets a BUFx16f between. After the macro buffers are placed, each tree driver whose net has
an edge over 80 ps on the estimated wires is upsized one step at a time (2 drivers in H). Early
macros still get a BUFx6f or a BUFx8, never a BUFx4f, whose edge at a macro pin reached 100 ps.
The clock tree check of H at the three corners and both modes::

   FIGURE clock_slew_func_ss_ps 88.2
   FIGURE clock_skew_func_ss_ps 50.9
   FIGURE clock_skew_shift_ss_ps 57.5
   FIGURE clock_insertion_shift_ss_ps 369.3
   func ss core      sinks 24512 insertion  365.1 skew  50.9 (registers alone  33.9, ...)

The macros now come nearer their registers than in 1.2, so hold repair gives the macro inputs
more delay cells: 5,749 hold cells against 5,130 in B and 5,524 in 1.2. The setup slack at SS
fell to the repair's own 40 ps margin.

The check itself changed with the limit. It fails when the constraints give no clock-path limit
(``checks_clock_limit.tcl``), and it now also reads the nets from each clock mux input back to its
port, which it had left out (``checks_clock_feed.tcl`` loads the shift feed of the ``rx_clk0`` mux
and fails at 551.8 ps).

What was not checked
--------------------

The trials ran one build each at one thread count, and the trees of B and C show that the tree
builder's result moves a good deal with small changes, so the margins of H (2.5 ps of shift
skew at SS, 11.8 ps of slew) are those of this layout only. The estimates in the clock stage were
not compared pin by pin with the routed figures beyond the macro paths above.
