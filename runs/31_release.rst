Release 1.7
===========

Release 1.7 is revision 0x04 (ID 0x464C4D04), with four RTL defects of revision 0x03 mended
and both configurations laid out again from one new synthesis. Outlines, pins, flow and
constraints are release 1.6's.

Defects and tests
-----------------

Each defect got a test in the bench first (commit ecefd45), inside the existing runs, since
the bench has its twelve. On revision 0x03's RTL the bench of each configuration was OPEN with
16 of 20 items, the four runs below failing and listed in ``tb/pending``:

.. list-table::
   :header-rows: 1
   :widths: 24 20 56

   * - Defect
     - Run, BENCH FAIL lines
     - First failing line
   * - restore after a core reset (review R27)
     - ``reset_alone``, 283
     - unexpected event 5000000000000000 (type 5 dir 0 field 0 number 0 count 0)
   * - marker pairing (R28)
     - ``skew``, 351
     - direction 0 DESKEW_STATUS 0x00000100, aligned 1 expected
   * - replay compare (R29)
     - ``replay``, 85
     - unexpected event 3002b0000000000b (type 3 dir 0 field 0 number 21 count 11)
   * - ``reg_rdata`` in a cfg reset (R30)
     - ``reset_handshake``, 13
     - reg_rdata 0x464c4d03 with reg_ack low at edge 4 after the cfg reset fell (read of
       0x0000, fall in cycle 1, phase 0)

In ``reset_alone`` all 16 lone-marker cases failed, half with a false skew error and half
with 30 flits delivered as CRC errors (each joined two flits' halves). In ``skew`` both 16-word
variants failed at all three phases, and skew 15 and the 17-cycle spacing with module B 0.70 or
0.50 ns after module A. In ``replay`` every honest replay with regenerated fields was a
mismatch, in every format and direction, and every altered one was a mismatch as it should be.
In ``reset_handshake`` the 12 reads whose reset fell in the cycle after the request failed.

The mends (commit 4a0e59d):

* **Restore.** A flag in the deskew that the core reset leaves alone is set by an alignment
  that leaves no marker waiting, and cleared by a reset of either module, by every marker
  toggle and by a skew error. The elastic buffer's marker synchronizer and a toggle follower
  now run through the core reset, so a marker that arrives while the core is held clears the
  flag as well. The restore needs the flag and stops if a marker comes before its last step.
* **Pairing.** Each module keeps two waiting marker addresses, and an alignment pairs the
  oldest of each. The missing-marker test measures from the oldest.
* **Compare.** The mirror takes each flit's format from the format unit and leaves H[10:0]
  and both CRC fields of that format out of the compare.
* **Read data.** The port's read data register clears with the acknowledge pulse on a reset
  edge.

With them the bench passes for both configurations (20 of 20). Planted faults in copies of
the mended mirror (H[15:0] left out, bytes 254 and 255 left out, the start header left out in
every format) each failed the altered replays of the formats concerned. On the working tree of
4a0e59d, coverage was 98.61% of lines and 97.56% of branches, the gate-level runs passed 24 of
24, and mutants 29 of 30 (control 20 of 20), survivor 17 as before, for ``flm_1600``.

Not reached by the bench: the restore's abort, for a marker that arrives between the restore
decision and its last step (``rtl/flm_deskew.v`` lines 243 to 245 in the coverage list). In
the skew bursts the mended RTL delivered none of the flits before the last marker pair, so
the check that each delivered one is whole only bites on an RTL that delivers them, and the
skew field after a burst is not checked.

Layouts
-------

Both layouts come from one synthesis (81,089 cells in its report, against 80,648 in release
1.6) in one ``make signoff`` of a fresh clone of fa5aa73 at 6 threads, side by side. Their final
DEFs are byte-identical to those of a first fresh clone of 8e946d0, whose record run is
described below. The routed ECO and the clock stage were at work in both::

   flm_1600:    hold eco: 17 changes, 2 pads, 0 ends still under 13 ps
                routed eco: 17 cells changed, 45 nets routed again
                cts: 1 scan hops from Gray sources buffered
   flm_compact: hold eco: 19 changes, 4 pads, 0 ends still under 13 ps
                routed eco: 16 cells changed, 39 nets routed again
                cts: 2 scan hops from Gray sources buffered

Both abstracts are byte-identical to release 1.6's, so the pins did not move.

Hold cells by endpoint class, from ``make closure_report`` at FF, run on the final layouts of
the 8e946d0 clone (byte-identical to this run's). The README's pictures were drawn there too,
with ``make layout_doc``:

====================  =============  ============
Class                 ``flm_1600``   compact
====================  =============  ============
macro data inputs     3,969          3,856
scan chains (SI)      449            489
crossings             81             82
port inputs           2,135          2,055
port outputs          26             0
others                435            293
total                 7,095          6,775
====================  =============  ============

Sign-off
--------

A first fresh clone of 8e946d0 ran ``make signoff THREADS=6 SIGNOFF_FLAGS=--record``. Its
``flm_1600`` sign-off passed every check but one::

   ERROR faults       3 of 4 items passed, 209 s
           error deskew_stall_each_flit: patch exited with 1: ...
   SIGNOFF FAIL flm_1600 (not signed off): 29 passed; failed: faults

The throughput fault's patch no longer applied to the new deskew. fa5aa73 brings it to the new
RTL, and ``--only faults`` then passed (4 of 4, the patched design failing the bench on core
cycles per flit as before). That clone's compact sign-off was killed for memory when a second
record run started beside it, and is not counted.

A fresh clone of fa5aa73 ran the same command from an empty build folder (88 minutes). Its
compact sign-off passed, and its ``flm_1600`` sign-off was killed by the kernel for memory while
the first clone's compact sign-off shared the machine (14 to 16 GB in one check each). The
``flm_1600`` sign-off was run again alone on the same build with ``make signoff_config
CONFIG=flm_1600 SIGNOFF_FLAGS=--record`` (50 minutes)::

   SIGNOFF PASS flm_compact: 30 passed; not applicable: frozen, antenna, levels, record
   PASS every check
   PASS every view check
   SIGNOFF PASS flm_1600: 30 passed; not applicable: frozen, antenna, levels, record
   PASS every check
   PASS every view check

Its figures equal those of the first clone's ``flm_1600`` run except the bench's simulation
time. ``runs/signoff.csv`` as the command wrote it is commit 366f426. On that commit
``signoff run signoff/flm_compact.toml --release`` and ``signoff run signoff/flm_1600.toml
--release`` gave, one after the other on the record clone's build::

   SIGNOFF PASS flm_compact: 31 passed; not applicable: frozen, antenna, levels
   SIGNOFF PASS flm_1600: 31 passed; not applicable: frozen, antenna, levels

and ``make equiv_final`` passed for both (EQUIVALENT, exit 0).

=======================================  =================  =================  =================
Figure                                   1.6 ``flm_1600``   1.7 ``flm_1600``   1.7 compact
=======================================  =================  =================  =================
die area                                 85,130 um²         85,130 um²         75,962 um²
power at TT, sign-off workload           122.63 mW          122.76 mW          123.34 mW
of which macros                          102.72 mW          102.71 mW          102.72 mW
setup at SS                              +23.9 ps           +16.3 ps           +12.1 ps
hold at SS / TT / FF                     +33.8/+22.7/+14.2  +27.8/+20.5/+13.5  +30.8/+20.3/+10.9
IR drop, VDD / VSS                       0.93 / 0.56%       0.77 / 0.63%       0.63 / 0.55%
Gray delay / spread at SS                174.3 / 18.6 ps    142.2 / 13.1 ps    139.4 / 16.1 ps
core insertion / skew at SS              334.9 / 40.2 ps    343.6 / 36.5 ps    363.4 / 41.7 ps
worst clock-path slew, SS                86.3 ps            85.6 ps            92.4 ps
idle share (standard cells)              11.19%             11.23%             11.47%
macro clock edges in the idle window     0                  0                  0
hold cells                               7,228              7,095              6,775
standard cells other than spares         98,484             99,473             100,123
cell area (sign-off)                     15,561 um²         15,679 um²         15,863 um²
wire length                              1.045 m            1.076 m            1.105 m
=======================================  =================  =================  =================

Both setup ends are ``evt_ready`` into the event queue (``u_events.out_queue``). The compact
hold end at FF is a PHY input register in shift mode (``phy2_data[110]`` to
``u_front_end2.data_q[110]``), +10.9 ps against the kept +10 ps, and the grade's is
``evt_ready`` into ``u_events.trigger_lost[0]`` (+13.5 ps). The compact insertion is the shift
mode's core tree (363.4 ps, func 362.9 ps).

Not run: capture-cycle simulation and test pattern generation, as before. The power by macro
group was not broken down again.
