============================
Flit link monitor interface
============================

This document gives everything that is seen at the ports and in the registers of ``flm``, with
the outcome wherever two requests can meet on one address or resource, or a statement that
their order is free. The flit formats, the numbering and the replay rules, which decide what the
CRC and mirror counters count, are given once in the Flit link monitor design specification
(Flit formats, Sequence numbers and replay).


Ports
=====

All ports are plain scalars or packed vectors. Budgets are functional-mode input and output
delays against the mean clock arrival at the registers. In scan shift every input and output
has 2 ns of the 5 ns period outside the block. Data and control inputs are constrained as driven
by a ``BUFx4_ASAP7_75t_R`` and clock inputs by a ``BUFx8_ASAP7_75t_R``, and every output as
loaded with 4 fF (about four gate inputs and 20 um of wire), because the PHYs and the chip's own
logic drive and receive these pins from just outside the block.

.. list-table::
   :header-rows: 1
   :widths: 24 6 7 16 8 11 28

   * - Port
     - Dir
     - Width
     - Clock
     - Edge
     - Budget
     - Notes
   * - ``core_clk``
     - in
     - 1
     -
     - north
     -
     - 625 ps (678 ps in the 1.475 GHz grade), in scan shift the 5 ns shift clock
   * - ``core_rst_n``
     - in
     - 1
     - async
     - north
     -
     - active low
   * - ``cfg_clk``
     - in
     - 1
     -
     - north
     -
     - 10 ns
   * - ``cfg_rst_n``
     - in
     - 1
     - async
     - north
     -
     - active low
   * - ``rx_clk0`` to ``rx_clk3``
     - in
     - 1
     -
     - south
     -
     - 1000 ps each, asynchronous
   * - ``rx_rst_n0`` to ``rx_rst_n3``
     - in
     - 1
     - async
     - south
     -
     - active low
   * - ``phy0_data`` to ``phy3_data``
     - in
     - 256
     - ``rx_clk{m}``
     - south
     - 350 ps
     - one word per valid cycle
   * - ``phy0_valid`` to ``phy3_valid``
     - in
     - 1
     - ``rx_clk{m}``
     - south
     - 350 ps
     - word valid
   * - ``phy0_sof`` to ``phy3_sof``
     - in
     - 1
     - ``rx_clk{m}``
     - south
     - 350 ps
     - start-of-flit marker, meaningful only with valid
   * - ``evt_data``
     - out
     - 64
     - ``core_clk``
     - north
     - 340 ps
     - event record
   * - ``evt_valid``
     - out
     - 1
     - ``core_clk``
     - north
     - 340 ps
     -
   * - ``evt_ready``
     - in
     - 1
     - ``core_clk``
     - north
     - 340 ps
     -
   * - ``reg_req``, ``reg_write``
     - in
     - 1
     - ``cfg_clk``
     - north
     - 4.5 ns
     -
   * - ``reg_addr``
     - in
     - 16
     - ``cfg_clk``
     - north
     - 4.5 ns
     - word address
   * - ``reg_wdata``
     - in
     - 32
     - ``cfg_clk``
     - north
     - 4.5 ns
     -
   * - ``reg_rdata``
     - out
     - 32
     - ``cfg_clk``
     - north
     - 4.5 ns
     -
   * - ``reg_ack``
     - out
     - 1
     - ``cfg_clk``
     - north
     - 4.5 ns
     -
   * - ``test_mode``
     - in
     - 1
     - static
     - north
     -
     - 1 in scan shift
   * - ``scan_en``
     - in
     - 1
     - static
     - north
     -
     - 1 through shift, changed only while the shift clock is stopped
   * - ``scan_in``, ``scan_out``
     - in, out
     - 16
     - shift clock
     - north
     - 2 ns (shift)
     - 16 chains, both ends gated by ``scan_en``, so ``scan_out`` is 0 in functional mode

The parameter ``MATCH_ENTRIES`` sets the match entries per direction (8, range 2 to 10).


PHY input
=========

Each module's word is taken on ``rx_clk{m}`` when ``phy{m}_valid`` is high. A marker
(``phy{m}_sof`` with valid) makes its word the first word (bytes 0 to 31 of beat 0 for modules 0
and 2, bytes 32 to 63 for modules 1 and 3) of a flit. Words before a module's first marker after
its reset are ignored. Markers must be at least 16 rx cycles apart, and the two modules of a
direction must mark the same flits with at most 16 words of skew between them. Every later marker
realigns the direction, as after a retraining. The markers of the two modules are paired in the
order they came, so the leading module may mark its next flit before its partner has marked the
one before.


Register port
=============

Protocol
--------

The host raises ``reg_req`` with ``reg_write``, ``reg_addr`` and ``reg_wdata`` and holds all four
until it samples ``reg_ack`` high. ``reg_ack`` is high for exactly one ``cfg_clk`` cycle, and
``reg_rdata`` is valid in that cycle (0 after a write). ``reg_rdata`` is 0 in every other cycle.
The host drops ``reg_req`` in the cycle after it sees ``reg_ack``. The block starts a new
transfer only after it has seen ``reg_req`` low for at least one cycle after an acknowledge, and
after its own acknowledge level has returned low, which takes two cycles.

The request crosses into the core through two flops, and the owner of the address answers a
fixed number of core cycles after the request reaches it.

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - Registers
     - Owner's answer, core cycles
   * - FORMAT, CAP_CTRL, CAP_POST, CAP_STATUS, CAP_ADDR, MIRROR_STATUS, DESKEW_STATUS
     - 1
   * - global registers, counters, STAT_CLEAR
     - 3
   * - TRIG_CTRL, MATCH_ENABLE, TRIG_STATUS, match entries
     - 4
   * - CAP_DATA
     - 5, plus every cycle in which a capture write keeps the macros busy
   * - unmapped addresses
     - 0 (the bridge answers in the request's first cycle)

Crossing, decode and answer take at most 11 core cycles (6.9 ns, 7.5 ns in the 1.475 GHz grade) and the acknowledge needs two
``cfg_clk`` edges back, so ``reg_ack`` is high in cycle 4 or 5 when the host raises ``reg_req``
in cycle 0, for every owner. After a core reset the bridge waits 63 core cycles before it serves
a request, so a request raised while ``core_rst_n`` is already high can take until cycle 10 in
the first 60 ns after the rise. A
``CAP_DATA`` read while the capture runs waits for a cycle without a capture write, and a
request raised while ``core_rst_n`` is low waits for the core as well.

Addresses are 32-bit word addresses. An unmapped address reads 0, ignores writes and is
acknowledged. Write-only registers read 0. Reserved bits read 0 and ignore writes.

Example
-------

A read of ``COUNT_LO 0`` of direction 0 (address 0x1060) on an idle link, followed by a write.

.. list-table::
   :header-rows: 1
   :widths: 12 44 44

   * - cfg_clk cycle
     - Host
     - Block
   * - 0
     - raises ``reg_req``, ``reg_write`` 0, ``reg_addr`` 0x1060
     -
   * - 1
     - holds
     - registers the request and passes it to the core
   * - 2 to 3
     - holds
     - the core reads the counter and latches bits [47:32], the acknowledge crosses back
   * - 4
     - sees ``reg_ack``
     - ``reg_ack`` high, ``reg_rdata`` = bits [31:0]
   * - 5
     - drops ``reg_req``
     - ``reg_ack`` low
   * - 6
     - raises ``reg_req``, ``reg_write`` 1, ``reg_addr`` 0x1030, ``reg_wdata`` 1
     - has seen ``reg_req`` low, may start
   * - 10
     - sees ``reg_ack``
     - ``reg_ack`` high, ``reg_rdata`` 0, the trigger is armed

The cycles of the acknowledge depend on the clock phases and on what the core is doing, so the
bench checks the protocol and the bound above rather than these exact cycles.


Register map
============

Global registers
----------------

.. list-table::
   :header-rows: 1
   :widths: 12 20 10 14 44

   * - Address
     - Name
     - Access
     - Reset
     - Bits
   * - 0x0000
     - ID
     - RO
     - 0x464C4D04
     - [31:8] 0x464C4D, [7:0] revision (see the revision table below)
   * - 0x0001
     - PARAMS
     - RO
     - ``MATCH_ENTRIES``
     - [3:0] ``MATCH_ENTRIES``
   * - 0x0003
     - GLOBAL_CLEAR
     - WO
     -
     - any write clears EVT_DROPPED
   * - 0x0004
     - EVT_MASK
     - RW
     - 0x000000FC
     - bit t enables event type t (t = 2 to 7), bits 0 and 1 read 0
   * - 0x0010
     - EVT_DROPPED_LO
     - RO
     - 0
     - bits [31:0] of a 48-bit counter
   * - 0x0011
     - EVT_DROPPED_HI
     - RO
     - 0
     - [15:0] holding register, see counters

The low byte of ID is the silicon revision. Each of its bits is wired in metal to one of two
tie cells of its own, a TIEHI and a TIELO that both stay in the layout (``u_stats.u_revision``),
so a later revision that changes only metal layers also changes the value that software reads.

.. list-table::
   :header-rows: 1
   :widths: 12 44 44

   * - Revision
     - Difference from the one before
     - How it was made
   * - 0x01
     - the first layout
     - full layout (releases 1.0 and 1.1)
   * - 0x02
     - CAP_STATUS[25], trigger taken (see capture)
     - metal-only change of the 0x01 layout on spare cells, whose two new flip-flops are not
       scanned (release 1.2)
   * - 0x03
     - none in function, 0x02's function with ID 0x464C4D03
     - new layout with the same outline and pins as 0x02 (release 1.3), in which the trigger-taken
       flip-flops are in the RTL and in the scan chains
   * - 0x04
     - a core reset realigns a direction only from its last aligned marker pair, markers are
       paired oldest first, a replay's compare leaves out H[10:0] and the CRC fields, and
       ``reg_rdata`` is 0 in a cfg reset
     - new layouts of both configurations, the 1.6 GHz grade and the compact derivative,
       with their outlines and pins unchanged (release 1.7)

Direction registers
-------------------

Direction 0 is at D = 0x1000 and direction 1 at D = 0x2000. Module A is module 0 or 2, module B
is module 1 or 3.

.. list-table::
   :header-rows: 1
   :widths: 14 18 10 8 50

   * - D +
     - Name
     - Access
     - Reset
     - Bits
   * - 0x000
     - FORMAT
     - RW
     - 1
     - [1:0] flit format (0 raw, 1 standard start header, 2 standard end header, 3
       latency-optimized)
   * - 0x010
     - CAP_CTRL
     - RW
     - 0
     - [0] write 1: clear the write position and run, write 0: stop. Reads 1 while running or in
       post-trigger
   * - 0x011
     - CAP_POST
     - RW
     - 32
     - [5:0] flits written after the trigger flit
   * - 0x012
     - CAP_STATUS
     - RO
     - 0
     - [1:0] state (0 idle, 1 running, 2 post-trigger, 3 done), [13:8] index of the trigger
       flit, [21:16] next flit index to write, [24] wrapped, [25] trigger taken (from revision
       0x02, reads 0 in 0x01)
   * - 0x013
     - CAP_ADDR
     - RW
     - 0
     - [7:0] entry {flit index [5:0], beat [1:0]}
   * - 0x020 to 0x02F
     - CAP_DATA0 to 15
     - RO
     -
     - word k is bits [32k+31:32k] of the beat at CAP_ADDR
   * - 0x030
     - TRIG_CTRL
     - RW
     - 0
     - [0] armed (clears when the trigger fires), [1] also fire on a CRC error
   * - 0x031
     - MATCH_ENABLE
     - RW
     - 0
     - bit e enables entry e (bits from ``MATCH_ENTRIES`` up read 0)
   * - 0x032
     - TRIG_STATUS
     - RO
     - 0
     - [0] fired since the last arm, [7:4] entry (15: CRC error), [25:16] number of the
       trigger flit (0 for a flit without a number)
   * - 0x040
     - MIRROR_STATUS
     - RO
     - 0
     - [9:0] highest stored number, [16] valid
   * - 0x050
     - DESKEW_STATUS
     - RO, W1C
     - 0
     - [0] aligned, [12:8] skew at the last alignment (the difference of the words that the
       two modules had written since their markers, at most 31), [16] module A overwrite
       seen, [17] module B overwrite seen (sticky, write 1 clears)
   * - 0x060 + 2c
     - COUNT_LO c
     - RO
     - 0
     - c = 0 to 7, bits [31:0]
   * - 0x061 + 2c
     - COUNT_HI c
     - RO
     - 0
     - [15:0] holding register, see counters
   * - 0x07F
     - STAT_CLEAR
     - WO
     -
     - any write clears the direction's eight counters
   * - 0x100 + 0x20e + w
     - MATCH_VALUE e, word w
     - RW
     - 0
     - w = 0 to 7, bits [32w+31:32w] of entry e's value
   * - 0x108 + 0x20e + w
     - MATCH_MASK e, word w
     - RW
     - 0
     - w = 0 to 7, mask bits (1: compared)

Match addresses for entries from ``MATCH_ENTRIES`` up are unmapped.

Counters
--------

Each direction has eight 48-bit wrapping counters. FLITS wraps after about 13 days at the
link's rate.

.. list-table::
   :header-rows: 1
   :widths: 8 24 68

   * - c
     - Counter
     - Counts
   * - 0
     - FLITS
     - every flit delivered by the deskew
   * - 1
     - CRC_ERRORS
     - non-raw flits with a bad half
   * - 2
     - ORIGINALS
     - originals written to the mirror
   * - 3
     - REPLAYS_MATCHED
     - replays equal to their original in every bit but H[10:0] and the CRC fields
   * - 4
     - REPLAY_MISMATCHES
     - replays that differ from their original in a bit other than H[10:0] and the CRC fields
   * - 5
     - REPLAYS_STORED
     - replays stored because their slot was empty
   * - 6
     - OUTSIDE_WINDOW
     - replays 128 or more below the highest stored number
   * - 7
     - LINK_ERRORS
     - skew errors, missing markers and overruns

A low-word read (COUNT_LO or EVT_DROPPED_LO) returns bits [31:0] of the counter and copies bits
[47:32] of the same value into one holding register shared by every counter of the block. Every
high-word read (any COUNT_HI of either direction, or EVT_DROPPED_HI) returns that holding
register, so a low-word read followed by a high-word read gives one coherent 48-bit value even
across a carry. A clear leaves the holding register as it is.

A counter adds the carry out of its low 32 bits to its upper 16 bits a cycle later. A low-word
read copies that pending carry along with bits [47:32], and the high-word read returns their sum,
so the pair stays coherent in the cycle where the low word has wrapped and the upper bits have
not yet moved. A count reaches its counter two cycles after the pulse that causes it.


Mirror status
-------------

MIRROR_STATUS gives the highest number that the mirror has stored (``top``) and whether it holds
one. A flit's decision changes it at the end of the third core cycle after the flit's last beat
left the deskew, so a read that reaches the mirror from the fourth cycle on includes that flit.

A realignment on new markers empties the mirror and restarts the numbering, so the mirror stays
empty until the first good flit with an explicit number after the realignment has been stored.
Here the core cycles are counted from the one in which the realignment takes effect (cycle 0).
On a direction that was out of alignment, cycle 0 is the first in which a DESKEW_STATUS read
returns bit 0 at 1 (a request reaches the deskew and the mirror in the same cycle), and the first
beat of the first new flit leaves the deskew in cycle 5 at the earliest. A MIRROR_STATUS read
that reaches the mirror around a realignment returns the following.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Cycle of the read
     - MIRROR_STATUS
   * - up to 4
     - The value before the realignment, as the flits delivered before it have left it
   * - 5
     - Free, the value before the realignment or 0
   * - 6 and later
     - 0, until the first good flit with an explicit number after the realignment is stored
       (a read sees it from cycle 12 at the earliest)

Cycle 5 is free because the mirror empties at the end of cycle 4 or of cycle 5. Which one
depends on whether the direction's root clock gate is open in cycle 1, and so on the flits and
register accesses of that direction in the cycles before. A host cannot aim a read at a given
cycle, because the markers and the request both cross into the core through synchronizers, so
software should take a read that overlaps a realignment as either value.


Trigger and capture
===================

Entry e matches when ``((beat0[255:0] ^ VALUE_e) & MASK_e) == 0``, where ``beat0[255:0]`` is
bytes 0 to 31 of the flit. The trigger fires for a flit when it is armed and either the lowest
enabled matching entry exists and the flit is good or raw, or TRIG_CTRL[1] is set and a non-raw
flit has a CRC error. Firing clears TRIG_CTRL[0], sets TRIG_STATUS, and sends a trigger event.
Arming clears TRIG_STATUS[0]. The decision uses TRIG_CTRL as it stands two cycles after the
flit's last beat left the deskew. A TRIG_CTRL write in that same cycle wins over the fire's
clearing. The flit still fires, TRIG_CTRL keeps the written value and TRIG_STATUS[0] shows the
fire, so a re-arm is never lost.

While the capture runs, every beat of every flit is written to entry {flit index, beat}, with the
flit index counting 0 to 63 and wrapping (``wrapped`` is set at the first wrap). Writing 1 to
CAP_CTRL clears the flit index, ``wrapped`` and the trigger index, drops a flit in progress and
starts again at the next first beat, so a run never holds part of a flit. Writing 0 stops at once
and returns the capture to idle, with the contents and indices kept. A flit in progress is not
finished and its index is not counted, so its partial beats sit at the next index to write.

The first trigger fire while running records the trigger flit's index and enters post-trigger,
provided the trigger flit was captured whole. CAP_POST further flits are then written, and the
capture is done once the last of them has ended. The fire comes three cycles after the trigger
flit's last beat, so with flits back to back the next flit has already started, and it counts as
the first post-trigger flit. With CAP_POST at 0 the trigger flit is the last one written, except
that a flit already started is finished and written after it. A flit has started when its first
beat has left the deskew by the cycle of the fire.

A stop wins over every other change of the capture state in the same core cycle, but a beat that
arrives in that cycle is still written. When it is a flit's last beat, the entry at the next
index to write holds the whole flit, which is not counted either. A trigger fire that
reaches the capture in that cycle is not taken. TRIG_STATUS shows the fire and the trigger event
is sent, but CAP_STATUS keeps its trigger index (0 from the start when the capture was
running). A stop during post-trigger returns the capture to idle as well, with the trigger
index kept and the remaining post-trigger flits not written.

After a stop, CAP_STATUS therefore reads state 0 whether or not the run took a trigger, and a
trigger index of 0 may be real. In revision 0x01, software that needs the trigger flit should
read CAP_STATUS before it stops the capture. If it first writes 0 to TRIG_CTRL and waits for that
acknowledge, no fire is still on its way, and a state of 2 or 3 in the read means that the
trigger index holds. After any stop, the entry at the next index to write should be treated as
invalid.

From revision 0x02, CAP_STATUS[25] (trigger taken) tells software whether the trigger index
belongs to the run. The bit is set by the core cycle in which the capture takes a fire and
enters post-trigger. It is cleared by a write of 1 to CAP_CTRL (the start of a run) and by the
core reset, and it is kept through done and through a stop. It therefore reads 1 in
post-trigger and done and 0 while running. In idle it belongs to the last run since the core
reset (0 if there has been none), and it reads 1 exactly when that run took a trigger, in which
case the trigger index holds. The bit, the state and the trigger index change on one core
edge and are read together, so no read returns state 2 or 3 with the bit at 0, or state 1 with
the bit at 1.

A fire whose trigger flit was not captured whole sets TRIG_STATUS[0] but leaves the capture
running with the bit at 0, and a fire in idle, post-trigger or done changes neither the bit,
the state nor the trigger index. The register port serves one transfer at a time, so a
CAP_STATUS read never meets a CAP_CTRL write. Where other requests meet, the outcome is:

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - In one core cycle
     - CAP_STATUS[25] afterwards
   * - start (CAP_CTRL written with 1) and a fire
     - 0. The start wins and the fire is not taken, as for the state and the trigger index.
   * - stop (CAP_CTRL written with 0) and a fire
     - The fire is not taken. A stop of a running capture leaves the bit at 0. In
       post-trigger, done or idle the bit and the trigger index keep their values.
   * - a CAP_STATUS read and the fire that sets the bit
     - The read returns state 1, the bit at 0 and trigger index 0. A later read returns the
       taken fire (state 2 or 3 and the bit at 1) unless a stop, a start or a core reset
       came between.
   * - a core reset in post-trigger or done
     - 0, with the state and the trigger index


Event port
==========

A record transfers on a ``core_clk`` edge with ``evt_valid`` and ``evt_ready`` both high.
``evt_data`` is stable while ``evt_valid`` is high and ``evt_ready`` low.

.. list-table::
   :header-rows: 1
   :widths: 14 86

   * - Bits
     - Field
   * - [63:60]
     - type: 1 trigger, 2 CRC error, 3 replay mismatch, 4 outside window, 5 skew error, 6
       missing marker, 7 overrun
   * - [59]
     - direction
   * - [58:55]
     - trigger: entry (15 for a CRC-error trigger), CRC error: [56:55] bad halves {half 1,
       half 0}, others 0
   * - [54:45]
     - flit number when [44] is 1, otherwise 0
   * - [44]
     - 1 when [54:45] holds a flit number: types 1 and 2 when the flit has one (never for a raw
       flit or a flit with a CRC error, so a type 2 record always has 0), types 3 and 4 always,
       types 5 to 7 never
   * - [43:32]
     - 0
   * - [31:0]
     - the direction's flit count for that flit (0 for the first flit after a core reset,
       counting every delivered flit and wrapping, not cleared by STAT_CLEAR), 0 for types 5
       to 7

Trigger records
---------------

A trigger event shows on ``evt_valid`` 4 core cycles after its flit's last beat left the
deskew, or 5 for direction 1 when both directions fire in one cycle. This limit of 5 cycles holds
when ``evt_ready`` has been high since that last beat. Each direction has one trigger slot, and
whenever the output register is free it takes, in this order, direction 0's trigger record,
direction 1's, and the head of the queue. A trigger record is never dropped. A fire while the
direction's previous trigger record still waits, in its slot or shown with ``evt_ready`` low, is
lost and counted in EVT_DROPPED instead.

Queued records
--------------

Records of types 2 to 7 go through one queue of 8 places. Each event arises in one cycle, as a
pulse from its unit: a CRC error 3 cycles after the flit's last beat left the deskew, a mirror
outcome (types 3 and 4) 10 cycles after it, and a deskew error in the cycle after the unit
decides it. The record is written into the queue at the end of the second cycle after it arose
and can show on ``evt_valid`` from the fourth, so a CRC-error record is seen 7 cycles after the
last beat at the earliest. Records that arise in one cycle enter in a fixed order: direction 0
before direction 1, and within a direction types 2 to 7 in turn. Across cycles they keep the
order in which they arose.

The queue is full when 8 records wait, counting the output register while it shows a queued
record. A record that transfers frees its place from the cycle after the transfer. When fewer
places are free than records arrive in a cycle, the records first in the order above enter and
the rest are dropped. A dropped record is counted in EVT_DROPPED, where a read sees it from 6
cycles after its event arose (4 after the fire for a lost trigger record). A record of a type
whose EVT_MASK bit is 0 when its event arises is discarded and not counted. The event unit takes
its own copy of EVT_MASK, so a change applies from the cycle after the register changes, and it
does not remove queued records.

The event unit is never behind a clock gate, so every record transfers exactly once, also when
the link stops while records wait.


Where requests meet
===================

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - Case
     - Outcome
   * - CAP_DATA read while the capture writes
     - The read waits for a cycle without a capture write. While the capture runs, the order
       between the read and new writes is free, and the 16 words of one beat may come from two
       flits. Stop the capture or wait for done before reading.
   * - counter read while it counts
     - The low word and the latched upper bits come from one value of the counter. Whether an
       increment in the cycle of the read is included is free.
   * - STAT_CLEAR or GLOBAL_CLEAR while counting
     - The counters read 0 after the clear, and an increment in the cycle of the clear is lost.
   * - match entry written while flits are matched
     - A flit whose first beat leaves the deskew after ``reg_ack`` uses the new word. Flits in
       flight during the transfer may use old or new words, mixed across the entry. Disable the
       entry first.
   * - FORMAT, TRIG_CTRL, MATCH_ENABLE or CAP_POST written while flits flow
     - As for match entries, the new value applies to every flit whose first beat leaves the
       deskew after ``reg_ack``, and the order is free for flits in flight. FORMAT is latched
       with a flit's first beat, so a change never applies inside a flit.
   * - TRIG_CTRL written in the cycle of a fire
     - The write wins. The flit fires and sends its record, TRIG_CTRL holds the written value
       and TRIG_STATUS[0] shows the fire, so a re-arm is kept.
   * - CAP_CTRL written while a flit is captured
     - The flit is dropped, and a new run starts at the next first beat. A write in the very
       cycle of a first beat still writes that beat to entry {next index, 0}, which after a
       wrap held the oldest flit's first beat.
   * - EVT_MASK written while events arise
     - Records that arise from the cycle after ``reg_ack`` follow the new mask. Queued records
       stay.
   * - overwrite seen and W1C in one cycle
     - The sticky bit stays set.
   * - event while the queue is full
     - The record is dropped and EVT_DROPPED counts it. Several records in one cycle enter in the
       order above until the queue is full.
   * - trigger fire while that direction's trigger record waits
     - The new fire is counted in EVT_DROPPED, and the waiting record is kept. A trigger record
       is never dropped.
   * - two triggers in one cycle
     - Direction 0 shows first, direction 1 one cycle later (with ``evt_ready`` high).
   * - EVT_DROPPED counted and GLOBAL_CLEAR in one cycle
     - The increment is lost.
   * - MIRROR_STATUS read against a realignment
     - The value before the realignment or 0, with one core cycle in which either may come (see
       Mirror status).

Resets at the ports
===================

The minimum reset lengths are 16 ``core_clk`` cycles for ``core_rst_n``, 16 ``rx_clk{m}``
cycles for ``rx_rst_n{m}`` and 4 ``cfg_clk`` cycles for ``cfg_rst_n``, with every clock
running. The logic behind a port is in reset from the third rising edge of its clock after the
pin falls until the fourth after it rises, and runs normally from the fifth (each one edge later
when the pin changes within the first edge's setup or recovery window). No port accepts a
transfer while that logic is in reset, and in the edges before the third a transfer in progress
can still complete.

.. list-table::
   :header-rows: 1
   :widths: 22 26 52

   * - Reset
     - Case
     - Outcome
   * - ``core_rst_n``
     - during the reset
     - ``evt_valid`` is low after the third ``core_clk`` edge from the pin's fall, and a
       whole record may still transfer on one of those three edges. Every core register is at
       its reset value from then on, the counters from the fourth edge.
   * - ``core_rst_n``
     - register transfer pending or in progress
     - Carried out on the reset state once the core has left reset and waited 63 cycles, then
       acknowledged once. A write that the core had done before the reset, but whose
       acknowledge had not reached the cfg side, is thus done a second time. A transfer whose
       acknowledge had reached the cfg side is acknowledged without the wait, also while
       ``core_rst_n`` is low, and for a write the reset clears what it wrote.
   * - ``core_rst_n``
     - first cycle after release
     - ``evt_valid`` is low. A direction realigns by itself (DESKEW_STATUS[0] is 1 from the
       37th ``core_clk`` edge after the rise) if both front ends still hold the marker pair that
       it was last aligned on, with no reset of either module, no later marker on either module
       and no skew error since, before or during the core reset. The mirror is then empty and
       numbering waits for a good explicit flit. Its first flit is the one that the lagging
       module was writing at the restart, and no flit delivered before the reset appears
       again. Any other direction stays out of alignment and delivers nothing until both
       modules have new markers. A waiting register access goes ahead.
   * - ``rx_rst_n{m}``
     - during the reset, mid-traffic
     - The direction delivers no beat later than 8 core cycles after the pin falls and never
       part of a flit. The other direction and the register port carry on.
   * - ``rx_rst_n{m}``
     - register transfer
     - Not affected. DESKEW_STATUS[0] reads 0 once the direction is out of alignment.
   * - ``rx_rst_n{m}``
     - words after release
     - The front end samples the PHY again from the 13th ``rx_clk{m}`` edge after the pin
       rises, and ignores words and markers before it. A flit marked before that edge can be
       taken on the partner module alone and is then reported as a missing marker, so the next
       marked flit must come at least ten flits later. The first marker from then on is taken,
       and the direction realigns once its partner module has a new marker as well.
   * - ``cfg_rst_n``
     - during the reset
     - ``reg_ack`` is low from the third ``cfg_clk`` edge after the fall, and no request is
       taken. Before that edge a transfer can still be acknowledged.
   * - ``cfg_rst_n``
     - register transfer in progress
     - Abandoned on the cfg side. Its core access may complete, and its result is never returned
       for a later request.
   * - ``cfg_rst_n``
     - request high at release
     - Taken at the fifth ``cfg_clk`` edge after the rise, as if newly raised.
