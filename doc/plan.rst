=======================================
Flit link monitor design specification
=======================================

The flit link monitor (``flm``) watches both directions of a x32 UCIe die-to-die link on our
interposer analyzer chip. Each direction arrives as two x16 modules, so four PHYs outside the
block feed it, and each PHY delivers one 256-bit word per receive clock (16 lanes at 16 GT/s).
The monitor puts the two modules of a direction back together on flit boundaries, checks the
CRC-16 of every 256-byte flit, mirrors the last 128 flits so that each go-back-N replay can be
compared beat for beat with its original, and triggers a 64-flit capture on masked matches.
Events leave on a valid/ready port to the chip's event recorder, and a request/acknowledge
register port reads the captures and statistics.

The block is one flat level in ASAP7 with about 84,000 placed instances (an estimate that the
first synthesis in the run records replaces) and 40 SRAM macros, closed at 1.475 GHz at the
slow corner (SS, 0.63 V, 100 C). A 1.6 GHz speed grade of the same function, outline and pins
follows from release 1.4 on (see Speed grade). What is seen at the ports and registers is specified in the
Flit link monitor interface document, and the hand-off to the chip in the Integration notes.


Units and data flow
===================

Each direction (direction 0 is modules 0 and 1 in the west half, direction 1 is modules 2
and 3 in the east half) has its own chain of units. The event queue, the counters and the
register bridge are shared.

.. list-table::
   :header-rows: 1
   :widths: 22 10 14 54

   * - Unit
     - Instances
     - Clock
     - Job
   * - ``flm_front_end``
     - 4
     - ``rx_clk{m}``
     - input registers at the pins, continuous write pointer, marker address and toggle,
       write port of the elastic buffer, Gray write pointer
   * - ``flm_elastic_buffer``
     - 4
     - both
     - four 64x64 two-clock regfile macros side by side (64 words of 256 bits), Gray pointers
       and their synchronizers
   * - ``flm_deskew``
     - 2
     - core
     - per-module read pointers, alignment on markers, release point, skew, missing-marker and
       overrun checks, 512-bit beats
   * - ``flm_format``
     - 2
     - core
     - CRC-16 of each 128-byte half, header fields, sequence numbers, flit status
   * - ``flm_replay_mirror``
     - 2
     - core
     - last 128 flits by sequence number in eight 256x128 macros, replay classification,
       beat-for-beat compare
   * - ``flm_trigger``
     - 2
     - core
     - ``MATCH_ENTRIES`` masked 256-bit matches on each first beat, trigger decision
   * - ``flm_capture``
     - 2
     - core
     - 64-flit circular capture in four 256x128 macros, post-trigger count, read-back
   * - ``flm_events``
     - 1
     - core
     - trigger slots and an 8-entry queue onto ``evt_*``
   * - ``flm_stats``
     - 1
     - core
     - 48-bit counters, global registers
   * - ``flm_reg_port``, ``flm_reg_bridge``
     - 1 each
     - cfg, core
     - register port and its four-phase crossing into the core

SRAMs, clock gates, clock muxes and synchronizers sit behind the wrappers ``flm_sram_256x128``,
``flm_regfile_64x64``, ``flm_clock_gate``, ``flm_clock_mux``, ``flm_sync`` and
``flm_reset_sync``.

A flit is 256 bytes. Each module carries 128 bytes of it as four 256-bit words, and a core beat
joins one word of each module into 512 bits, so a flit is four beats. In beat k (bytes 64k to
64k+63) module 0 or 2 supplies bytes 64k to 64k+31 in bits [255:0], module 1 or 3 supplies the
rest in bits [511:256], and byte b of the beat sits in bits [8b+7:8b].

The link sends a flit every 4 ns, which is 6.4 core cycles (5.9 in the 1.475 GHz grade). The core takes one beat per cycle,
so it can take a flit every 4 cycles, and the elastic buffers normally run almost empty.


Elastic buffer and deskew
=========================

Writing
-------

Each front end counts valid words with a 7-bit write pointer once it has seen its first marker
after reset, and writes word ``wptr`` at buffer address ``wptr`` mod 64. The pointer never
jumps. A marker (``phy_sof`` with ``phy_valid``) does not move it. The front end instead keeps
the marker's write address as held data (``mark_addr``) and flips a toggle, which the core
synchronizes before it reads the address. The write pointer crosses as Gray code through two
flops, and the deskew's read pointer comes back the same way.

We keep the pointers continuous because the core only ever sees them through a synchronizer.
If a marker reset the pointer to 0, a drained buffer at 124 would appear to hold 4 new words
(0 - 124 mod 128), and the deskew would release a flit that was read 64 words earlier. Several
Gray bits would also change at once, so the core could sample a pointer value that never
existed. With continuous pointers every change is a single Gray step, and a new marker only
tells the deskew where the next flit starts.

Aligning and reading
--------------------

The deskew keeps one read pointer per module. Each module's new markers wait in arrival order
for their partners, and when both modules of a direction have one waiting, the deskew sets each
read pointer to the address of its module's oldest waiting marker. Because each module counts
from its own marker, the two pointers then address words of the same flit whatever the skew.
Markers 16 rx cycles apart with 16 words of skew put the leading module's next marker in the core
before its partner's current one, so each module keeps two waiting addresses. Pairing the newest
instead would join the leading module's flit k+4 with the partner's flit k.
While aligned, the deskew reads a whole flit (both buffers at their own pointer, four beats on
four consecutive core cycles) whenever both modules have at least four words available
(``avail[m] = wptr_sync[m] - rptr[m]`` mod 128) at a flit boundary, and it keeps reading flits
back to back while both have four.

This release point plays the part of a receive FIFO watermark (MC9328MXL SSI clock configuration
and FIFO watermarks, Section 3.1), set to one flit so that the four beats always leave together.

Skew and errors
---------------

The core samples both write pointers on the same edge, but either may resolve one word low, and
the phase between the two receive clocks adds up to one word. A true skew of 16 words therefore
reads as 15 to 18, and one of 19 words as 18 to 21. The thresholds follow from that.

.. list-table::
   :header-rows: 1
   :widths: 20 40 40

   * - Condition
     - Detected when
     - Action
   * - skew error
     - aligned and ``|avail[0] - avail[1]| > 18``
     - report, drop alignment, wait for new markers on both modules
   * - missing marker
     - one module has a new marker, the other none, and the marked module has written more than
       22 words since its oldest waiting one
     - report, discard that marker, wait for new markers on both
   * - overrun
     - aligned and ``avail`` of either module at least 48
     - report, advance both read pointers by 32 words (8 flits), stay aligned
   * - new marker while aligned
     - a toggle from either module
     - finish the current flit, drop alignment, wait for the partner's marker

So 16 words of skew are always accepted, and 19 or more are reported at the first reading above
18, which comes within a few cycles as the clock phases move.

As a backstop, each front end raises ``overwrite`` when its own view of the distance,
``wptr - rptr_sync`` mod 128, reaches 60. The read pointer it sees can only lag, so the flag is
raised before any unread word is overwritten. It crosses as a level and sets a sticky status bit.
The read pointer jumps at alignment and overrun, and a synchronized sample of a jump can decode to
any value, so the front end raises the flag only when two samples in a row show the condition.
While the direction is out of alignment the read pointers follow the write pointers, so no
overwrite is flagged.

Occupancy
---------

The leading module of a direction holds at most the measured skew (18), the release point (4),
the pointer synchronizer lag (about 3 words) and one flit in flight (4), so it stays under about
30 of its 64 words. The overrun threshold of 48 leaves 18 words above that, and the 60-word
backstop still sits below the 64 words that would overwrite unread data.

Realigning after a core reset
-----------------------------

The front ends keep their markers through a core reset, so after release a direction can
realign by itself. It does so only from the pair of markers that it was last aligned on, since
any other held marker may have no partner. A flag in the deskew, which the core reset leaves
alone, is set when an alignment leaves no marker waiting, and cleared by a reset of either
module, by every new marker and by a skew error. The marker toggles are followed through the core
reset for this, so a marker that arrives while the core is held also clears the flag. The deskew
first counts 32 cycles, which covers the round trip of its cleared read pointer to the front ends
and of their overwrite levels back, and keeps its read pointers on the write pointers meanwhile.
If the flag is still set, both modules hold a marker and neither has a new one, it takes
``since[m] = wptr_sync[m] - mark_addr[m]`` (mod 128) and picks the lagging module as the one
whose ``since`` is smaller in a signed comparison of the two, because a marker held for a long
time can have wrapped at 128 in one module and not yet in the other. With
``k = since[lagging] >> 2`` it sets ``rptr[m] = mark_addr[m] + 4k`` and is aligned again
33 cycles after the core leaves reset, with a realign pulse that empties the mirror.

That is the lagging module's last flit boundary. The flit that the module is still writing
there began after the reset, so no flit delivered before the reset appears again, while the
flits that arrived during the reset and the wait are skipped. For example, with both markers
at 0, module A at 86 words and module B at 83, k is 20 and both pointers restart at word 80,
the flit that module B is still writing. As 128 is a multiple of 4, the wrap of ``since``
keeps the result on a flit boundary even for a marker older than the buffer.

A marker that arrives before the restore is complete stops it, and the direction then waits for
new markers on both modules, as it does whenever the flag is clear.


Core pipeline
=============

Cycle 0 is a beat in the deskew output register. The table gives the cycle of each register,
counted from the cycle 0 of the beat named.

.. list-table::
   :header-rows: 1
   :widths: 45 15 40

   * - Register
     - Cycle
     - Counted from
   * - beat in the deskew output register
     - 0
     - each beat
   * - CRC per-beat partial remainder
     - 1
     - each beat
   * - half syndrome
     - 2
     - beat 1 (half 0), beat 3 (half 1)
   * - first-beat transport register for the matches
     - 1
     - beat 0
   * - match result, held until the flit status
     - 2
     - beat 0
   * - flit status (``st_*``) and trigger fire (``trig_fire``)
     - 3
     - beat 3
   * - ``evt_valid`` of a trigger event (second of two in one cycle)
     - 4 (5)
     - beat 3
   * - mirror slot lookup, on the number the flit gets if good
     - 2
     - beat 3
   * - mirror decision, beat k at the macros (taken at the end of the cycle)
     - 6 + k
     - beat 0
   * - mirror outcome pulses (``m_*``) to events and counters
     - 10
     - beat 3

The CRC engine sits beside the deskew and takes the beat straight from its output register, so
no XOR tree spans a whole cycle. Other consumers get the beat through transport registers placed
beside them. The trigger limit of the specification holds with one cycle in hand: a trigger
event shows on ``evt_valid`` at most 5 cycles after the flit's last beat is in cycle 0, provided
``evt_ready`` is high.

The mirror works on each beat 6 cycles after the deskew, because in the standard format with the
header at the end the sequence number only arrives in beat 3 and is usable only once the flit's
CRC status is known. A delay line of 512-bit registers holds the beats until then and carries
them to the mirror columns. The mirror addresses a flit's first beat in the cycle in which the
flit's status is registered, and back to back that is the cycle right after the previous flit's
last access. That is the one-cycle path of the specification, from the syndrome through format
select, sequence compare and pointer mux into the macro address. We look up the slot a cycle
early, on the number the flit gets if its CRC is good, so only the syndrome's zero test and a
2:1 select remain in that cycle.

The flit status that the format unit registers at cycle 3 (``st_*``), and the combinational
copy that the trigger reads a cycle earlier (``pre_*``), treat a raw flit as good
(``st_good`` and ``pre_good`` are 1) with no bad half and no number. ``st_seq`` reads 0 for
every flit without a number, so the event records and TRIG_STATUS carry 0 there.


Flit formats
============

The four formats and their names follow the UCIe Specification Revision 1.1, Sections 3.3.3
and 3.3.4. The byte positions below and the header bit fields are this block's own definition,
and the link partner must agree to them. The ``FORMAT`` register of each direction selects one.
The format is latched with each flit's first beat, so a write applies to every flit whose beat 0
reaches the deskew output register after the core cycle of the write, and never inside a
flit.

.. list-table::
   :header-rows: 1
   :widths: 8 24 20 24 24

   * - Format
     - Name
     - Header bytes
     - CRC0 bytes (covers)
     - CRC1 bytes (covers)
   * - 0
     - raw
     - none
     - none
     - none
   * - 1
     - standard, start header
     - 0-1
     - 250-251 (0 to 127)
     - 252-253 (128 to 249)
   * - 2
     - standard, end header
     - 236-237
     - 250-251 (0 to 127)
     - 252-253 (128 to 249)
   * - 3
     - latency-optimized
     - 0-1
     - 126-127 (0 to 125)
     - 254-255 (128 to 253)

Bytes 254 and 255 of formats 1 and 2 are reserved and not covered. In beat bits, the start header
is beat 0 bits [15:0], the end header beat 3 bits [367:352], the CRC fields of formats 1 and 2
beat 3 bits [479:464] and [495:480], and those of format 3 beat 1 bits [511:496] and beat 3 bits
[511:496].

The header H is 16 bits, its first byte in H[7:0]. H[9:0] is the sequence field, and H[10] is
the explicit flag (1: H[9:0] is this flit's number, 0: the number is implied as the previous
number plus one and H[9:0] means something else). H[15:11] are ignored.

CRC-16
------

The generator polynomial x^16 + x^15 + x^2 + 1 and the initial value 0 are those of the UCIe
Specification Revision 1.1, Section 3.7 CRC Computation. Its reference code was not available
to us, so the order in which the bits enter and the placement of the result are this block's
definition and must be checked against that code with the link partner. Each half's message is
the 128 bytes of that half with the bytes that the format does not cover set to 0. The bits
enter a non-reflected shift register one at a time, byte 0 first and bit 0 of each byte first:

.. code-block:: text

   crc = 0
   for each byte B of the 128-byte message, in order
       for j = 0 to 7
           feedback = bit 15 of crc XOR bit j of B
           crc = (crc << 1) & 0xFFFF
           if feedback: crc = crc XOR 0x8005

The CRC field's first byte holds ``crc[7:0]`` and its second ``crc[15:8]``. A half is good when
the computed value equals the field, and a flit is good when both halves are. Raw flits have no
CRC and no number. They are counted, captured and can trigger on a match, and the mirror ignores
them.


Sequence numbers and replay
===========================

Numbers are 10 bits and compared modulo 1024. The format unit numbers the non-raw flits in
arrival order, and a raw flit leaves the numbering as it is:

* a good flit with the explicit flag set takes H[9:0],
* a good implied flit takes the previous non-raw flit's number plus one, if that flit had one,
* a flit with a CRC error gets no number, and neither does an implied flit after a non-raw flit
  without a number, nor the first non-raw flit after a core reset or a realignment unless it is
  good and explicit.

A number is never taken from a flit with a CRC error, and a good explicit flit restores the
numbering. Without the first rule a bit error in flit 150's number field (read as 182) would pass
183 on to an implied flit 151, and the next 32 originals would all look like replays. Without the
second, a replay that fails its CRC would push the count one ahead, because the replay repeats a
number that was already counted. Flits without a number are counted, captured and can trigger,
but the mirror neither stores nor compares them.

The mirror keeps a valid bit for each of its 128 slots and the highest stored number ``top``.
For a good flit with number n in slot s = n mod 128 and ``back = (top - n)`` mod 1024:

.. list-table::
   :header-rows: 1
   :widths: 40 40 20

   * - Flit
     - Action
     - Counter
   * - no ``top`` yet, or n beyond ``top`` (``n - top`` in 1 to 511)
     - original: write its four beats, slot s = n, clear the slots of the numbers between the old
       ``top`` and n, ``top`` = n
     - ORIGINALS
   * - at or below ``top``, ``back`` < 128, slot s holds n
     - replay: read each beat and compare it with the stored one, leaving out the fields that a
       transmitter regenerates (below)
     - REPLAYS_MATCHED or REPLAY_MISMATCHES
   * - at or below ``top``, ``back`` < 128, slot s empty
     - store it, ``top`` unchanged
     - REPLAYS_STORED
   * - ``back`` of 128 or more
     - outside the window, nothing stored
     - OUTSIDE_WINDOW

A transmitter rewrites the sequence field of a replayed flit, because explicit and implied flits
alternate in the retry scheme of the UCIe Specification Revision 1.1, Section 3.8, and with it the
CRC. So the compare leaves out H[10:0] and both CRC fields of the replay's format and takes every
other bit, H[15:11] and bytes 254 and 255 of formats 1 and 2 included. A replay that differs in
any of those is a mismatch.

Because ``top`` clears every slot that it skips (at cycle 4 of the original's last beat), a valid
slot inside the window always holds its own number, so the slot keeps no number at all. The
pipeline model checks this. Without the clearing, a slot whose later flits were all missed would
still hold the flit from one lap of 128 earlier, and a replay would be compared with it.

A core reset or a realignment empties the mirror, and so does its age counter. While ``top`` is
valid, the counter counts every non-raw flit that is not an original writing ``top``: bad flits,
unnumbered flits and replays of every kind. Raw flits do not count, and an original clears the
counter. The 256th counted flit is classified against the mirror as it stands, and the mirror
empties in the cycle after that decision. Without the counter, a long run of missed originals
could leave ``top`` so far behind that every new number reads as an old replay. The limit stays
below 512 less the link's window of 128.

Two cases show the rules at work, with explicit numbers. Flits 99, 100 (CRC error), 101 to 103
and then a go-back-N replay of 100 to 104 give originals 99 and 101 to 103, a stored replay 100,
compares for 101 to 103 and an original 104. After flits 0 to 149, a CRC error on 150 and good
flits 151 and 152, the move of ``top`` from 149 to 151 clears slot 22, so the replayed 150 is
stored there and a second replay of 150 is compared.

Each direction's mirror uses eight 256x128 macros as two banks of 256 entries (bank = s[6]),
entry ``{s[5:0], beat}``, with macro j holding bits [128j+127:128j]. The 128 valid bits and
``top`` are in flops. The replay rules were model-checked before the mirror's RTL was
written, and the Replay rule model document records the cases that changed them and what the
model leaves out.


Trigger and capture
===================

Each match entry holds a 256-bit value and mask compared against bits [255:0] of the first beat.
The result waits for the flit's status, and an armed trigger fires for the lowest enabled
matching entry on a good or raw flit, or on a CRC error when that is enabled. Firing disarms the
trigger. The capture writes every beat of every flit into a 64-flit circular buffer while it
runs, notes the trigger flit, and stops after the programmed number of further flits. The rules
and the register view are in the interface document.


Clocks and modes
================

.. list-table::
   :header-rows: 1
   :widths: 16 26 16 42

   * - Clock
     - Source
     - Period
     - Contents
   * - ``core_clk``
     - chip PLL, north edge
     - 625 ps (678 ps in the 1.475 GHz grade)
     - deskew, format, mirror, trigger, capture, events, statistics, bridge
   * - ``rx_clk0`` to ``rx_clk3``
     - PHY m, south edge
     - 1000 ps
     - front end m, write port and write-side Gray logic of its buffer
   * - ``cfg_clk``
     - control processor, north edge
     - 10 ns
     - register port

All clocks are asynchronous to each other. Setup uncertainty is 3% of each period (18.75 ps,
20.4 ps in the 1.475 GHz grade, 30 ps, 300 ps and 150 ps in shift) and hold uncertainty 8 ps. Timing uses 5% OCV on cells and
nets and 10% on the macros, whose Liberty is a typical view only, so figures that rest on it are
estimates.

There are two modes. In functional mode (``func``) ``test_mode`` is 0. In scan shift
(``shift``) ``test_mode`` and ``scan_en`` are 1 and ``core_clk`` carries the 200 MHz shift
clock. A clock mux behind a wrapper at the root of each receive domain and of the cfg domain then
selects ``core_clk``, the reset synchronizers pass the reset pins straight through, and
``scan_en`` opens every clock gate. The core domain has no mux in its root, which keeps its
insertion delay down. Each domain has its own scan chains, and no synchronizer's first stage
is scanned. The chains are stitched on the placed database in the order of their flops'
locations, 11 in the core domain split west to east into strips of equal count, one in each
receive domain and one in the cfg domain. Both ends of every chain pass through an AND with
``scan_en``, which keeps the scan ports out of functional timing. The chain lengths are in the
Integration notes.

Eight Gray pointer buses cross between the domains (one write and one read pointer per module,
7 bits each). Each must reach its first synchronizer flop within 550 ps of its source flop with
at most 120 ps spread, so the source and synchronizer flops are placed side by side next to
their buffer. The other crossings are the reset synchronizers, the register bridge's request and
acknowledge levels with their held data, and the front ends' marker toggles with held addresses
and overwrite levels.


Resets
======

Every domain has its own active-low reset and its own reset synchronizer (``flm_reset_sync``).
Its first two flops clear asynchronously when the pin falls and release through two edges, and
two further plain flops follow, so synchronous logic sees assertion and release alike on a
clock edge and never inside a setup window. Logic uses the synchronized reset synchronously,
because no ASAP7 scan flop has an asynchronous reset, and datapath registers have no reset. The
same synchronizer serves ``core_clk``, each ``rx_clk{m}`` and ``cfg_clk``, and each
``rx_rst_n{m}`` also has one on ``core_clk`` whose output (``rx_hold[m]``) holds module m in the
core.

Counting the rising edges of the receiving clock from the pin's change, the synchronized reset
rises after the second edge, so registers take their reset values at the third edge, and it
falls after the fourth edge, so the fifth edge is the first that runs normally. When the pin
changes within the first edge's setup or recovery window, each figure may be one edge later.
The statistics unit retimes the core reset once more and is one edge later on both sides.

.. list-table::
   :header-rows: 1
   :widths: 22 22 56

   * - Pin
     - Seen by
     - From the fall, until after the rise
   * - ``core_rst_n``
     - every core unit
     - third to fourth ``core_clk`` edge (statistics fourth to fifth)
   * - ``rx_rst_n{m}``
     - front end m
     - third to fourth ``rx_clk{m}`` edge, then 8 more cycles of its own
   * - ``rx_rst_n{m}``
     - module m's pointer synchronizers and its direction's deskew (``rx_hold[m]``)
     - third to fourth ``core_clk`` edge
   * - ``cfg_rst_n``
     - register port
     - third to fourth ``cfg_clk`` edge

.. list-table::
   :header-rows: 1
   :widths: 14 14 72

   * - Reset
     - Minimum
     - Effect of this reset alone
   * - ``core_rst_n``
     - 16 core_clk cycles
     - Every core register returns to its reset value: registers, match entries (0 and
       disabled), counters, mirror (empty), capture (idle), event queue (empty, ``evt_valid``
       low). After release each direction realigns from the markers its front ends still hold.
       A register request waits and is carried out after release.
   * - ``rx_rst_n{m}``
     - 16 rx_clk{m} cycles
     - Front end m returns to waiting for a marker. Its direction stops delivering beats within
       8 core cycles of the pin falling, never leaving part of a flit, and stays out of service
       until both its modules have seen a new marker. The other direction carries on.
   * - ``cfg_rst_n``
     - 4 cfg_clk cycles
     - The register port returns to idle with ``reg_ack`` low from the third ``cfg_clk`` edge.
       A transfer in progress is abandoned on the cfg side, and its core access may still
       complete with its result dropped.

The lengths are set by what each reset must clear with every clock running. A core reset opens
every root clock gate while it is asserted, so the 16 cycles cover the four synchronizer stages
and the deepest pipeline behind a gate (the mirror's, 10 stages after the last beat). A
receive reset must outlast the front end's delayed pointer clear. The front end holds its Gray
write pointer and its marker record (address, toggle and seen level) for 8 rx cycles after the
reset asserts, then clears them and keeps them at 0 until 8 rx cycles after release. By then the
core has held that module for several cycles, so it never samples a pointer that jumps, and 16
cycles leave 8 in hand. The cfg reset only has to clear the port's synchronizer stages, its
handshake state and its read data register.

A core reset leaves the register bridge waiting 63 core cycles (39.4 ns, nearly four ``cfg_clk``
cycles) before it serves a request. A dropped request needs two ``cfg_clk`` edges and two core
cycles, about 21 ns. A request whose acknowledge the cfg side had already taken has been
dropped by then, so it is never served twice, and the bridge never reloads its read data while
the cfg side samples it.

Resets together act as each does alone. A direction whose front ends were reset waits for new
markers on both modules whether or not the core was reset too, and with the core reset alone it
realigns by itself from the marker pair it was last aligned on, unless a marker came after that
pair or a skew error was reported.


Clock gating and idle power
===========================

Standard-cell power with the link trained and ``phy_valid`` low on all modules must stay at or
below 15% of full load, measured from the idle and workload bench runs. Per direction, format,
mirror, trigger and capture each sit behind one root clock gate (eight gates), enabled by

* ``pipe_busy`` of the direction's deskew, high from at least one cycle before a beat reaches
  cycle 0 until 16 cycles after the last beat, so the last flit before an idle period is
  checked, triggered, mirrored and compared at once,
* a register access to any unit of that direction,
* the core reset, so that every unit clears.

The front end's input register loads only with ``phy_valid``, through its own gate, and the
match entries load through a gate on their write enable. The deskew, events, statistics and the
bridge are not behind a root gate. The event queue in particular must keep its clock while
events wait and ``evt_ready`` is low, or it would show one record for many cycles. What stays
clocked at idle is the four receive trees up to their gates, the core trunk up to the root
gates, and about 3,000 ungated core flops, the largest group being the deskew's beat register,
which therefore loads through its own gate on its read enable. The idle run gives the measured
ratio.


Macro clock gates
=================

The 40 macros take most of the block's power, and their clock pins are where it goes. The kit's
macro views charge 1.345 pJ on every clock edge whatever ``ce_in``, ``ren_in`` or ``wen_in``
say, so a macro that is clocked but not selected costs as much as one that is accessed. On the
sign-off's workload, release 1.4.1 drew 237.7 mW at TT, 217.6 mW of it in the macros (run
record 27). Mirror and capture were already behind their root gates for 88% of the workload,
but the 16 buffer read clocks and 16 write clocks ran in every cycle and took 112 mW between
them. From release 1.5 on, each group of macros that is accessed together has its own clock
gate, 14 in all, each an ``flm_clock_gate`` with ``scan_en`` as its test enable.

.. list-table::
   :header-rows: 1
   :widths: 26 14 16 26 18

   * - Gate
     - Clock
     - Macros
     - Enable
     - Cleared by
   * - ``u_mirror{d}.g_bank[b].u_bank_gate``
     - ``core_clk``
     - the four fakerams of bank b
     - root gate enable and ``bank_open[b]``
     - core reset
   * - ``u_capture{d}.u_memory_gate``
     - ``core_clk``
     - the four capture fakerams
     - root gate enable and ``memory_enable``
     - core reset
   * - ``u_buffer{m}.u_read_gate``
     - ``core_clk``
     - read clocks of the module's four regfiles
     - ``rd_en`` of the direction's deskew
     - core reset
   * - ``u_buffer{m}.u_write_gate``
     - ``rx_clk{m}`` after its mux
     - write clocks of the module's four regfiles
     - ``wr_en`` of the front end
     - the front end's reset

The macros' own enables are unchanged and still decide every access. A gate only has to be
open in every cycle in which its group may be accessed. For capture and the buffers the enable
is the macros' own registered enable (``memory_enable``, ``rd_en``) or, for the write port,
``valid_q`` qualified by the front end's start, so those gates are exact. Capture reads from
the register port issue through ``memory_enable`` like writes and get their edge.

A mirror bank is harder. Whether a beat is written or compared is settled only between cycles
6 and 7, by the registered CRC status and the slot lookup, so an exact enable would become a
second endpoint of the one-cycle pointer loop, timed at the gate's early clock pin. The bank's
gate therefore opens on every beat of a numbered flit in that bank at the mirror stage, from
``bank_open``, a register loaded a cycle ahead from the delay line (``stage_valid[5]``), the
format's ``pre_status_valid`` and ``pre_numbered``, and bit 6 of the flit's number. Only flits
with a CRC error or outside the window get an edge that is not used. An assertion in the
mirror checks that every bank access finds its gate open. A planted fault that opens one
bank's gate a cycle late fails that assertion, and when the assertion still read the enable
register rather than the gate's enable, the bench's compare events failed on it as well.

Every enable comes from registers that the gate's own domain resets, so every new gate is
closed from the first reset edge on, whatever state the registers powered up in. At idle no
macro clock pin toggles, which the ``idle_clocks`` check counts on the final netlist.

Mirror and capture gates take ``core_clk`` beside the unit's root gate rather than behind it,
with the root gate's enable ANDed into their own. The edges that reach the macros are the same
as behind the root gate, but the clock stage can hang the gate at any depth of the core tree.
Each gate is taken off its tree before the trees are built and hung back on afterwards. It
stands among its macros with a BUFx12f for each macro beside it, and a chain of buffers of its
own brings the clock from the tree, because the tree's upper levels lie near the die's middle
and the macro columns at its edges. The gate hangs where its macros' edge is estimated nearest
the latest register of their clock, and each group is then padded, one buffer at a time, to
15 ps ahead of that register on M5 wires. In release 1.5 the core macros see their edge within
the registers' own span, and the core skew is 40.2 ps in both modes, every sink counted (run
record 28). The lead is smaller than the 35 ps that the ungated macros of earlier releases had,
so the macro inputs take more hold cells (4,162 against 3,612).

The expected figures below rest on the kit's typical-only macro views and are estimates. A
compiled SRAM charges far less for a deselected edge than these views do, so on silicon the
saving would be smaller. Run record 27 gives the enable shares they come from.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Macro power on the sign-off's workload (TT)
     - Release 1.4.1
     - With the gates (estimate)
     - At idle with the gates (estimate)
   * - clock edges, mirror and capture
     - 12.4 mW
     - 1.9 to 3.2 mW
     - 0
   * - clock edges, buffer read ports
     - 68.9 mW
     - 3.7 mW
     - 0
   * - clock edges, buffer write ports
     - 43.0 mW
     - 3.7 mW
     - 0
   * - leakage and data pins
     - 5.3 mW
     - 5.3 mW
     - 5.2 mW
   * - ``power.macro_mw`` of the limits
     - 88.0 mW
     - 88.0 mW
     - 88.0 mW
   * - all 40 macros
     - 217.6 mW
     - 102.6 to 103.9 mW
     - 93.2 mW

With the standard cells at the workload's 20.1 mW, the block comes to about 124 mW, well under
the grade's limit of 178 mW. No standard-cell saving is needed for it. The idle share is judged
on the standard cells alone and does not change.


Floorplan
=========

Outline
-------

The die is 1.6 times as wide as it is high, and the core inside it starts at 62% utilization
of standard cells and macros together. The floorplan stage takes both areas from the
synthesized netlist, counting every plain flop that scan will replace at its scan twin's area,
so the figure holds for the database that the later stages read. Synthesis at
``MATCH_ENTRIES = 8`` gives 80,278 cells, which count 13,725 um² in this way, and the 40 macros
take 37,453 um² (24 fakerams of 16.72 x 84 um and 16 regfiles of 8.36 x 28 um). The plan's
estimate of 17,800 um² was about a third high.

.. list-table::
   :header-rows: 1
   :widths: 46 22 32

   * - Item
     - Size
     - Derivation
   * - core width x height
     - 364.88 x 226.26 um
     - (13,725 + 37,453) / 0.62 = 82,545 um²
   * - die width x height
     - 369.20 x 230.58 um
     - core and a 2.16 um margin, at 1.6:1
   * - south band
     - 50 um high
     - input rows, regfiles 14.04 um up (28 um), deskew and CRC rows
   * - macro columns
     - 170.16 um high
     - two fakerams of 84 um and a 2.16 um gap (eight rows)
   * - stack
     - 220.16 um
     - 50 + 170.16, leaving 6.1 um under the north pins
   * - smallest cell area that fits the stack
     - about 11,900 um²
     - the floorplan stops below a core height of 222.16 um
   * - module slice
     - 91.2 um wide
     - a quarter of the core
   * - regfile group
     - 49.44 um wide
     - two face-to-face pairs, 4 x 8.36 um and two 8 um channels
   * - fakeram column pair
     - 53.44 um wide
     - 2 x 16.72 um and a 20 um channel
   * - one direction's columns
     - 160.3 um wide
     - three pairs back to back from the core edge
   * - centre strip
     - 44.3 um wide
     - 364.88 less two directions
   * - macro keep-out
     - 1.08 um
     - the tap cells' row cut, which doubles as the halo

South band
----------

The band is split into four module slices of 91.2 um, west to east, each under its own PHY
pins. Input registers sit in the first rows. Both macro types have all signal pins on their west
edge, so a module's four regfiles stand above its input rows as two face-to-face pairs, the
western macro of each pair flipped (MY) and an 8 um channel between them for the write-side
logic, the Gray flops and the synchronizers. Each direction's deskew, CRC engine and match
entries sit where its two slices meet.

Macro columns
-------------

Above the band, direction 0's twelve fakerams stand in the west half and direction 1's in the
east half, mirrored. Each column holds two macros of the same 128-bit slice (the two banks for
the mirror). Columns face each other in pairs across a 20 um channel, the western column flipped
(MY) so that both face the channel with their pins. From the outer edge inwards each direction has
two mirror pairs, whose channels hold the delay line, transport registers and compare logic of
256 bits each, and then its capture pair, whose channel holds the capture data registers. The
centre strip between the directions holds the register port, bridge, events and statistics under
the north pins, with the core clock entry.

Pins and layers
---------------

.. list-table::
   :header-rows: 1
   :widths: 16 14 70

   * - Edge
     - Pins
     - Placement
   * - south
     - 1040
     - module m's 260 pins (data, valid, marker, reset) inside its slice less 4 um at each end,
       west to east, with ``rx_clk{m}`` at the slice centre
   * - north
     - 187
     - event port, register port, resets and test pins within 180 um around the centre,
       ``core_clk`` at the centre and ``cfg_clk`` 2 um east of it

Pins are on M5. The pin placer chose the positions within these regions once, for release 1.1,
and release 1.2 kept that abstract. From release 1.3 every pin is placed from a table written
once from the 1.2 abstract (``flow/flm/pins.txt``, by ``flow/pins_from_lef.py``), so a new
layout keeps each pin's layer and rectangle and the chip needs no new pin routes. The abstract
check holds each new LEF to that table. The router uses M2 to M7 for signals and M4 to M7 for clocks, inside the
specification's M1 to M7. The macros block M1 to M4 only, so the 512-bit beats run north over
them on M5 and M7 with M6 across, and each half of the block offers about 3,750 M5 and 2,850 M7
tracks for about 1,100 vertical beat wires per direction.

Power grid
----------

The grid uses M1 and M2 rails with straps up to M9, and the block's supply pins are its M9
straps. The drop must stay within 2.5% of each rail (17.5 mV at the 0.7 V typical supply) with
3.0 mW per 256x128 macro and 1.0 mW per 64x64 macro. The drop analysis adds these figures to the
power that the macro Liberty already states (1.345 pJ per clock edge), so we design for the sum,
which is the safe side.

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - Macros
     - Liberty
     - Added
     - Per macro
   * - fakeram, on ``core_clk``
     - 3.97 mW
     - 3.0 mW
     - 6.97 mW
   * - regfile, read on ``core_clk``, write on ``rx_clk``
     - 6.66 mW
     - 1.0 mW
     - 7.66 mW

The workload run puts the block at about 231 mW, 211 mW of it in the macros. The mirror's
fakerams see few clock edges there and draw about 3.6 mW each, while every regfile draws 7.8 mW,
about 11 mA, from 234 um². A module's four regfiles thus take 31 mW inside 50 x 28 um, about
eight times the block's mean current density, so the south band sets the grid.

.. list-table::
   :header-rows: 1
   :widths: 14 16 14 18 38

   * - Layer
     - Grid
     - Width (um)
     - Pitch per net (um)
     - Job
   * - M1, M2
     - core
     - 0.018
     - 0.54
     - cell rails
   * - M5
     - core
     - 0.12
     - 2.7
     - rail vias, fakeram pins
   * - M6
     - core
     - 0.288
     - 5.4
     - M5 to M7
   * - M7
     - core
     - 0.544
     - 10.8
     - M6 to M8
   * - M8, M9
     - core
     - 1.6
     - 5.4
     - spreading from the bumps, block pins on M9
   * - M5
     - regfile
     - 0.12
     - 2.16
     - regfile pins
   * - M6
     - regfile
     - 0.288
     - 2.7
     - M5 to M7
   * - M7
     - regfile
     - 0.288
     - 2.16
     - down to the core M8

The regfile grid is where most of the drop was. A regfile takes its current through eighteen M4
pins per rail, 96 nm wide, and a pin carries current only where an M5 strap of its net crosses
it. At a 5.4 um pitch one core strap of each net crossed a regfile, so each V4 cut carried 0.6 mA
through 11.8 ohm, 7 mV before the current even reached M5. The regfile grid puts four straps of
each net across every regfile and takes them up through its own M6 and M7 to the core M8. It covers
the halo beside each regfile but not above or below it, so that the core M5 still reaches the
rails of the rows under and over the band's regfiles.

The rails are 18 nm wide and lose about 28 ohm per um on M1 and M2 together, so a strong cell
halfway between two M5 vias loses several millivolts on the rails alone. That sets the core M5
pitch at 2.7 um, where it takes about an eighth of the M5 tracks. M8 and M9 carry no signals,
and their 1.6 um straps stand 1.1 um apart, close to the densest that the 2 um width limit and
the 1 um spacing of wide straps allow. The kit gives M8 and M9 no lower resistance than M4 to M7
(about 0.4 ohm per square), and the current must spread out from the bumps on these two layers.

The drop analysis feeds each rail at the chip's micro-bumps, not at every strap. We take each
rail's bumps on a 50 um square grid, VSS offset from VDD by 25 um in both directions, so the two
rails form a checkerboard with 35 um between neighbouring bumps, and the first VDD bump at
(12.5, 12.5) um from the block's origin. A bump is a 16 um pad that lands on every M9 strap of
its net beneath it (two or three), and sign-off takes each such strap at three points along the
pad. The points stand in the sign-off configuration. Once the block is placed in the chip, the
points must be moved to the real bump positions, and the drop checked again.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Drop at the workload's power
     - VDD
     - VSS
   * - at the bumps above
     - 1.45% (10.2 mV)
     - 1.48% (10.4 mV)
   * - worst of five other alignments of the bump grid
     - 1.94% (13.6 mV)
     - 2.31% (16.2 mV)

The worst alignment puts a row and a column of VSS pads on the block's edges, half off the block.
In every case the worst nodes are the band's regfiles or the cells beside them.

Clock trees
-----------

Each domain gets its own tree, with insertion at most 380 ps and skew at most 60 ps in both
modes, root gates included. ``core_clk`` enters at the north centre and runs as a trunk on M6 and
M7 down the centre strip and across the block to the eight root gates and to the deskew and buffer
read sides in the south band, about 410 um from the pin at the far corners. The receive trees are
small and local to their slices.

Clock slew
----------

Every pin of every clock tree, from the clock ports through the muxes, gates and buffers to the
register and macro clock pins, is held to 94 ps in both modes and at every corner (100 ps in the
1.475 GHz grade). We take the limit from the core period. A clock edge of about 15% of the
625 ps period (94 ps) costs a register about 13 ps of clock-to-output against a 40 ps edge,
which the grade's setup repair aim of 20 ps can carry, while a slower one would eat into it
quickly. The limit also keeps every clock pin in
the lower half of the range that the flops and macros are characterized for, so their tables
are read inside their measured points.

.. list-table::
   :header-rows: 1
   :widths: 46 22 32

   * - Item
     - Figure
     - Source
   * - clock pin of the DFF, SDF and ICG cells, table range
     - 5 to 320 ps
     - Liberty index, every Vt and corner
   * - the same pins, max_transition
     - 320 ps
     - Liberty, every Vt and corner
   * - ``clk`` of fakeram_256x128, ``wclk`` and ``rclk`` of fakeregfile_64x64
     - 9 to 227 ps
     - Liberty index and default max_transition
   * - SDFHx1 clock to QN at SS, 1.44 fF
     - 91, 105, 114 ps
     - at 40, 100 and 149 ps clock slew
   * - SDFHx1 setup at SS, 40 ps data slew
     - 33, 25 ps
     - at 40 and 100 ps clock slew

The macros' timing tables are flat in clock slew, so their model says nothing about a slow edge,
and we keep their clock pins at less than half the 227 ps that the model was made for. The
slowest edges are at SS, so the limit binds there. On the release 1.2 layout the worst pin read
149 ps at SS, 106 ps at TT and 85 ps at FF, at the input of a macro clock buffer that hung on the
``rx_clk2`` mux's output, which would not pass. Note that the sign-off's own clock check is a
different one, 60 ps at register clock pins at TT only.

The tree builder aims at 80 ps, which leaves 14 ps of the limit for the routed wires. In
release 1.3, built to the same aim, the worst clock pin read 88.2 ps at SS. The
macro clock buffers hang on the trees after they are built, each on the net where its macro's
edge comes nearest 35 ps ahead of the latest register of its clock, and a tree driver whose net
then has an edge over 80 ps on the estimated wires is upsized. A mux or a clock gate never drives
a macro buffer itself, and a BUFx16f of its own stands in between where one would
(``flow/flm/clock.tcl``).

Spare cells
-----------

A logic fix after tape-out must be possible in the metal layers alone, so the floorplan fixes
groups of spare cells in the rows before placement, and every later stage leaves them where
they are. A fix takes its gates from the nearest group. Every point of the rows must lie within
50 um of a group, measured as a straight line to the centre of the group's cells.

Each group holds 18 cells, about 1% of the logic in all. They are RVT for their low leakage,
and fill two neighbouring rows for 3.83 um. The kit has no 2:1 mux, so a mux is built from the
AOI22 and an inverter.

.. list-table::
   :header-rows: 1
   :widths: 20 30 12 38

   * - Kind
     - Cell
     - Count
     - Use
   * - ``nand2``, ``nor2``
     - NAND2x1, NOR2x1
     - 3 each
     - gating and decoding
   * - ``inv``, ``invx2``
     - INVx1, INVx2
     - 2, 1
     - inversion, a mux select
   * - ``buf``
     - BUFx2
     - 1
     - a repeater or a delay
   * - ``aoi21``, ``oai21``
     - AOI21x1, OAI21x1
     - 1 each
     - an enable or a clear
   * - ``aoi22``, ``oai22``
     - AOI22x1, OAI22x1
     - 1 each
     - a mux, with an inverter
   * - ``xor2``
     - XOR2x1
     - 1
     - a polarity or parity fix
   * - ``dff``
     - DFFHQNx1
     - 2
     - a pipeline stage
   * - ``tielo``
     - TIELOx1
     - 1
     - holds every input of the group low

The groups stand on a grid of 9 columns by 6 rows, 54 groups and 972 cells. A grid cell is
364.88 / 9 = 40.5 um wide and 226.26 / 6 = 37.7 um high, so a row point lies at most half its
diagonal, 27.7 um, from the grid point. A grid point that falls on a macro or its halo moves to
the nearest free place in the rows, and the worst row point of the floorplan is 32.4 um from a
group. A coarser grid would also meet 50 um (6 by 4 leaves 41.5 um at the corners of its
cells), but we wanted about 1% of the cells as spares and short wires to them. Where a row point is still farther than 48.5 um
from every group, one more group goes there. The grid above needs none, and a 4 by 3 grid
needed 16 more. The groups take about 112 um² and raise the floorplan's utilization from 62.0% to
62.1%.

Every input of a group, the flip-flops' data and clock pins included, is held by the group's
own TIELO, and every output is open. The gates and tie cells are kept from repair. The
flip-flops are not, because the tree builder stops at a kept register. Their tied clock keeps
them off every clock tree, and since they are plain flops added after the scan swap, the
scan stage never stitches them. The floorplan check counts the groups and their cells and
measures the largest distance on the floorplan, the placed and the final layout.

The floorplan also keeps the 16 tie cells of the revision field (``u_stats.u_revision``) with
their nets, for the same kind of metal-only change. Without that, placement's repair folded
three of the tied bits into their loads and removed their tie cells.

Placement
---------

Placement ends with setup repair at a 10 ps margin and legalizes again. Slew and capacitance
repair alone left the weakest cells that synthesis chose on long wires, and the synchronous
reset tree too deep, so the repair may copy reset registers to split that tree near its loads.
The run records give the figures.


Budgets
=======

The budgets below are those of the 1.475 GHz grade. The 1.6 GHz grade's are in Speed grade.

.. list-table::
   :header-rows: 1
   :widths: 36 18 46

   * - Item
     - Figure
     - Derivation
   * - core flop to flop, logic and wire
     - about 480 ps (420 ps with 60 ps skew)
     - 678 - 20.4 - 93 (scan flop clock-to-Q) - 36 (setup) = 529, less 5% OCV on data and
       clock
   * - from a macro output
     - about 340 ps
     - 218 ps access plus 10% derate, then as above
   * - into a macro input
     - about 300 ps
     - 50 ps setup plus 10%, with room for about five hold buffers
   * - PHY input to first register
     - about 560 ps
     - 1000 - 350 - 30 - 36, less OCV
   * - event output, clock to pin
     - 318 ps
     - 678 - 340 - 20.4
   * - ``evt_ready`` to first register
     - 282 ps
     - 678 - 340 - 20.4 - 36
   * - register port, each way
     - 5.2 ns
     - 10 - 4.5 - 0.3
   * - trigger latency
     - 4 cycles (5 allowed)
     - second of a simultaneous pair at 5
   * - mirror address path
     - one cycle
     - zero test and 2:1 select after the syndrome register
   * - Gray buses
     - 550 ps, 120 ps spread
     - specification
   * - insertion, skew
     - 380 ps, 60 ps
     - every domain, both modes
   * - elastic buffer occupancy
     - under about 30 of 64 words
     - skew 18, release 4, lag 3, one flit
   * - SLVT cells
     - at most 28%
     - specification
   * - standard cells
     - 80,278 synthesized, about 84,000 placed
     - synthesis at ``MATCH_ENTRIES = 8``, plus repair buffers, clock trees and hold buffers
       at about 4,500 macro inputs. Each entry per direction moves the count by about 1,800
   * - throughput
     - 4 core cycles per flit
     - one beat per cycle, measured by the throughput run


Speed grade
===========

The 1.6 GHz grade runs ``core_clk`` at 625 ps with 18.75 ps of setup uncertainty and keeps every
other clock, port budget and target of the 1.475 GHz grade. It is a drop-in part: same RTL
(revision 0x03), outline, macros and pins. Against 678 ps the core loses 51.35 ps of each
cycle, and the event port, whose budget is counted from the core period, loses the same.

We timed the release 1.3 layout at 625 ps before changing anything (run record 22). Sign-off
read -7.8 ps of setup at SS, with 19 of 55,966 endpoints failing. The table classes every
endpoint under +10 ps by the cause of its worst path. Several of the worst paths carry a hold
cell that the repair had placed on a gate shared with a path that needed the delay, where the
678 ps period left room for it.

.. list-table::
   :header-rows: 1
   :widths: 16 22 22 40

   * - Class
     - Budget at 625 ps
     - 1.3 layout at 625 ps
     - Fix
   * - event port
     - 266 ps mean clock to pin, about 190 ps pin to register (see below)
     - 29 under +10, worst -8.4 ps (``evt_ready``, 5 gates, one 82 ps hold cell)
     - sizing and Vt, hold cells chosen again at 625 ps
   * - pointer loop
     - about 250 ps, since it ends at the mirror SRAMs' address and enables
     - 13, worst -2.0 ps (into an SRAM enable, 4 gates, two hold cells of 177 ps)
     - sizing, hold cells chosen again, macro clocks as in 1.3
   * - statistics counter carries
     - about 430 ps
     - 13, worst -2.2 ps (11 gates)
     - sizing and Vt
   * - beat fan-out to the CRC
     - about 430 ps
     - 11, worst -2.3 ps (7 gates, one 86 ps hold cell)
     - sizing, hold cells chosen again
   * - match and compare
     - about 430 ps
     - 4, worst -4.1 ps (14 gates)
     - sizing and Vt
   * - event queue, deskew
     - about 430 ps
     - 34, worst -0.5 ps
     - sizing
   * - register bridge, other macro inputs and outputs, Gray sources
     - 430 ps, 290 ps from and 250 ps into a macro, 550 ps bound
     - none under +10 ps
     - none needed

The core budget is 625 - 18.75 - 93 (scan flop clock-to-output) - 36 (setup) = 477 ps, less 5%
OCV on data and clock. Into a macro the setup time is 55 ps, and the 50 ps of hold that the
SRAMs need brings hold cells onto the same pins, so we count about 250 ps there as in the other
budgets. For the event port, 625 - 340 - 18.75 = 266 ps remain from the mean clock arrival to
the pin. An input has the same from the pin to the mean arrival, less the capture register's
setup (26 to 36 ps) and however early that register is clocked. On the 1.3 layout the worst
one was clocked 50 ps before the mean, which left about 190 ps.

No class needs a change to the RTL. A first layout at 625 ps with the 1.3 flow met every class
by at least +28 ps at SS (run record 22), the event port binding and every internal class above
+39 ps. The only RTL change that the event port could use, a register right behind
``evt_ready``, would add a cycle to the ready handshake that the interface document fixes, so it
is not made. The statistics carries and the match compare have the deepest logic (11 and 14
gates) and would be the first to restructure at a higher grade.

The clock-path transition limit follows the grade's period (94 ps, see Clock slew). Setup is
repaired to 20 ps at SS on the extracted wires, twice the grade's 10 ps target, which leaves the
hold repair room on paths that are short on both sides, and hold to 13 ps at FF, 3 ps over the
target for the difference between the repair's extraction and the sign-off's. The repair on the
global routes aims at 35 ps but takes itself back where it costs hold, which at 625 ps was the
whole pass (run record 24). The release layout reads +23.7 ps of setup at SS and +12.4 ps of
hold at FF. Release 1.4.1 signs it off, with the bench's throughput run offering flits at the
grade's rate (run record 26). Release 1.5 adds the macro clock gates and reads +24.0 ps of setup
at SS and +14.2 ps of hold at FF (run record 28).


Compact derivative
==================

``flm_compact`` is the 1.6 GHz grade's netlist laid out in a smaller die. RTL, synthesis, clock
gates, ports, the order of the pins along each edge, the bench and the ID register (0x464C4D03)
are release 1.5's, and every limit is the grade's except the die, which must stay at or under
76,000 um², about 11% under the grade's 85,130 um². Both configurations are built from the one
synthesized netlist and share every flow script. The compact settings in
``flow/flm_compact/setup.tcl`` source the grade's and change only the outline, the band, the
fakeram channels and the macro gates' padding, and its layout stands in ``build/flm_compact``.

Outline
-------

The cells do not shrink, so the area comes out of the channels and strips around the macros.
We keep the specification's 1.6:1 rectangle and let the starting utilization give way. The
floorplan check holds ``flm_compact`` to its own figure of 70% (measured 69.8% on its floorplan),
beside the grade's 62%.

.. list-table::
   :header-rows: 1
   :widths: 40 24 36

   * - Item
     - Size
     - Derivation
   * - die width x height
     - 348.62 x 217.89 um (75,961 um²)
     - core and the 2.16 um margin, at 1.600:1
   * - core width x height
     - 344.30 x 213.57 um
     - 6,376 sites by 791 rows, the largest 1.6:1 core whose die stays under 76,000 um²
   * - macros with their halos
     - 43,754 um²
     - 24 fakerams of 18.88 x 86.16 um and 16 regfiles of 10.52 x 28 um (side halos only)
   * - room for standard cells
     - 29,779 um²
     - release 1.5 placed 15,561 um² of cells, hold cells and spares included: 52% (grade 40%)
   * - starting utilization
     - 69.8%
     - (13,865 + 37,453) / 73,533 um² on the floorplan database
   * - south band
     - 41.04 um
     - the lower fakerams at 43.20 um, on the 2.16 um macro grid; regfiles lowered 3.24 um to
       12.96 um so that they end 2.24 um under them
   * - fakeram channel
     - 17.52 um edge to edge
     - release 1.5's cells in its busiest channel at no more than 70% density
   * - one direction's columns
     - 157.2 um wide
     - three pairs of 50.96 um back to back with 2.16 um between them
   * - centre strip
     - 29.83 um wide
     - what the two directions leave of the core (grade 35.5 um)
   * - strip over the upper fakerams
     - 2.13 um
     - the rest of the core height, under the north pins

A channel at 14 um would leave 11.84 um to place in, a third less than the grade's, and the match
and compare logic would need about 90% density there. A 60% density cap already pushed that
logic out of its channels once and cost 0.9 ns, so the channels carry no blockage and are sized
from the cells that release 1.5 placed in them. The fallback of the plan, three fakerams high in
two pairs per direction (about 242 x 311 um), was kept for the case that the first placement
showed the south band or the centre strip unable to hold their logic at 70% or less. It did not
(run record 29), so the derivative keeps the grade's arrangement.

Placement trial
---------------

We placed the 1.6:1 arrangement first and read each region's density from the placed layout
(``make region_density CONFIG=flm_compact``, cell area over row area, fill left out). The
busiest channel holds 66.2% where the grade's holds 62.4%, the band slices 35 to 65% and the
centre strip 59.8%, so every region stays under 70%. The outermost mirror channels, which the
grade leaves nearly empty, take some of the delay line (16 to 25%). The global route showed no
overflow (64 gcell edges over the adjusted capacity, all with free tracks, against 107 in the
grade), and the placement read +32 ps of setup at SS (grade +50 ps) with an HPWL 9% longer.
Run record 29 has the tables and the worst paths.

Pins, grid and clocks
---------------------

The pins keep their edges and their order along each edge, so the chip's wiring to the PHYs, the
event recorder and the control processor keeps its topology. ``flow/pin_table.py`` writes
``flow/flm_compact/pins.txt`` from the outline. Each PHY module's 260 pins move with the centre
of its slice, which is 86.08 um wide here, by whole M5 tracks (0.096 um), module 0 by 2.59 um
west and module 3 by 18.05 um west. The north pins move with the die centre, 10.27 um west. Given
the grade's outline, the script writes the grade's table row for row.

The power grid keeps the grade's straps and pitches, and the drop analysis takes the bumps on
the same 50 um grid from the lower left corner (``make feed_points CONFIG=flm_compact``). The
macros and cells draw what they draw in the grade on about 12% less area.

The trees are built as in the grade, and the macro-group gates are hung and padded the same way.
The padding's step and lead are this layout's own. One pad adds 16.5 ps here on M5 wire
estimates (23 pads in eight groups, 15.9 to 16.8 ps each). Padded to the grade's lead of 15 ps,
the routed groups came between 13.9 ps early and 13.0 ps late against their estimates, and the
latest of them, a read port, became the latest sink of the core tree. The lead is therefore
21.5 ps, the latest error and half a pad, so that no group lands after the latest register.

Three cases arose first in the compact layout, and the flow now handles each in both
configurations. The event port's ready input fans out to event queue registers that are clocked
later against the port's reference here, and the routed repair left five of their ends under the
13 ps hold margin, the worst at +4.8 ps, because a hold cell at the end's own pin costs more
setup than the end has. A scripted ECO in the repair stage (``flow/scripts/routed_eco.tcl``) walks
each such end's hold path back and gives a cell on it a slower threshold or a weaker drive, or an
input pin a BUFx2, wherever the paths through it keep 15 ps of setup. The same ECO repairs the
limits of the scan enable and test mode trees with the case analysis lifted, since the timer
gives a constant net no slew while the sign-off checks it, and a BUFx2 in the compact scan enable
tree read 355 ps against 320 ps. The scan stitch had also hung one Gray source's scan hop 15 um
away, which loaded that pointer bit and spread its bus to 42.6 ps at SS, so a scan hop from a
Gray source further than 12 um now gets a buffer beside the source. In the grade's layout only
the test tree repair changes anything, one BUFx2 of the scan enable tree that becomes a BUFx5.


RTL freeze
==========

The RTL is frozen at commit 89a4c98, with ``MATCH_ENTRIES = 8``. Synthesis gives 80,337 cells
(48,548 um² with the macros), the die is 369.20 x 230.58 um (1.60:1) and the floorplan starts at
62.0% utilization. The final layout holds 97,371 cells without fill, taps and decaps, 5,552 of
them hold buffers. That is about 13,000 more than the plan's estimate of 84,000. Besides the
hold buffers, timing repair adds about 6,800 buffers, the scan enable tree 1,122, the port
buffers about 1,200 and the clock trees about 1,100. From the freeze on, a change to
the RTL needs a reason from a report, a review case or a failing test, written in its commit.
