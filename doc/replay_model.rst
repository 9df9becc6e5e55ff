Replay rule model
=================

The replay mirror's numbering and replay rules, as first written in the specification
(Units and data flow, Replay mirror), were model-checked in Murphi before the mirror's RTL. ``make model``
builds and runs the model with four threads and stops it after five minutes.

The link model
--------------

``murphi/replay_link.m`` holds a go-back-N transmitter, a forward wire, a receiver that
answers with Ack and Nak, a return wire, and the monitor, which sees each flit as it is
sent because it taps the wires through its own PHY. Every flit either passes cleanly, fails
its CRC at both the receiver and the monitor, fails at the monitor only, or fails at the
receiver only. Each flit is sent with an explicit or implied number, and a replayed flit
can carry data that differs from its original. The transmitter has a replay timer, so a
lost Nak cannot stop the link. A flit's data is a tag that counts its number over two
laps, so a compare with a flit of another lap shows up as different data. The tag stands for
the flit without its sequence field, explicit flag and CRC fields, which the mirror leaves out of
its compare, so a replay sent implied after an explicit original is still honest. The monitor
can realign (core reset or new markers) at any time.

We chose the smallest sizes at which the cases meet:

============================== =====
item                           size
============================== =====
sequence numbers               16
mirror slots (window)          2
flits unacknowledged at most   3
flits on the forward wire      2
replies on the return wire     2
flits before an idle top ages  4
============================== =====

The transmitter window is larger than the mirror window, so replays outside the window
occur. The run explores 4,416,833 states and fires 26,887,962 rules in 19 s on four
threads, with 132 bits per state.

Properties
----------

A message that a state does not expect is an error, as is a state with no enabled rule.

============================================ ==============================================
property                                     check
============================================ ==============================================
ownership                                    a replay is compared only with a stored flit
                                             of the same number and lap
data                                         where the stored flit is an original, a
                                             compare differs exactly when the replay's
                                             data was altered
order                                        every good original that gets a number is
                                             stored, and top only moves forward
no overwrite                                 a replay is stored only in an empty slot
deadlock                                     some rule is always enabled
============================================ ==============================================

Cover points show that the run reaches wrap-around of top, an altered replay, a matching
honest replay, a stored replay, a replay outside the window, an implied flit left without a
number, and a numbered implied replay.

When the monitor missed an original and stores its replay instead, a later compare is
against that replay. If the stored replay was the altered one, the honest replay after it
is reported as a mismatch. The monitor cannot tell which copy was right, so the model
checks data only against stored originals.

Rules the model changed
-----------------------

The first rules failed in three ways, and the link itself needed one more rule. Each trace below is in flit numbers as sent, and
each is a testbench case.

Numbers after a bad flit. The first rules numbered a bad flit as the previous number plus one.
In the trace, 0 is good, 1 fails at the monitor, 2 fails at both ends, the receiver sends
Nak 1, the replay of 2 (explicit) fails at both ends, and then 3 arrives good with an
implied number. The monitor numbers it 4 and stores it in the wrong slot. The fix is to
give no number after a CRC-bad flit. An implied flit that follows a bad flit, or the first
flit after reset or realignment, is neither stored nor compared until a good explicit flit
restores the numbering. Raw flits are unaffected.

Slots that top skips. A slot can hold a flit from exactly one lap of numbers earlier when
every later flit of that slot was missed. In the trace, 0 is stored, every even flit up to
14 is missed, 16 fails at both ends, 17 is stored, and the replay of 16 compares with the
old flit 0, because both carry number 0. The fix is that when top moves from t to n, the
slots of t+1 to n-1 are cleared. With this change the case "slot empty or holding another
number" of rule 3b reduces to "slot empty", which the model asserts.

Top that falls behind. When many originals in a row are missed, the next good number can
lie half the number space ahead of top, where it reads as an old replay and is reported as
outside the window. The fix is that the mirror is emptied when top has not moved for a
fixed count of flits. The count must stay below half the number space less the
transmitter window. The model uses 4 of 16 numbers with a window of 3, and we propose 256
for the block (512 less at most 128, with margin).

Replays cut short. A transmitter that receives an Ack during a replay skips ahead, and its
next flit must then carry an explicit number. This is a rule of the link, not of the
monitor, and the model assumes it, as it assumes that the first flit of every replay is
explicit.

What the model leaves out
-------------------------

Raw flits, format changes, the four beats of a flit, and the pipeline timing are not in
this model. Sequence numbers are 16 instead of 1024 and the window is 2 instead of 128, so
the figures above scale. Only one direction is modelled. The pipeline model below checks
the cycle-by-cycle mirror against these rules.

The pipeline model
------------------

``murphi/replay_pipeline.m`` follows one direction of the format unit and the replay mirror
clock by clock, register by register, as the RTL builds them. Cycle 0 is the beat in the
deskew output register. The format unit takes the header at cycle 1 of the last beat, looks
the number up at cycle 2 (``pre_seq``, ``pre_numbered``) before the CRC result is known, and
registers the flit status at cycle 3. The mirror registers its slot lookup at cycle 2 and
decides at cycle 3, when beat 0 reaches the end of the delay line. Beat 0 is written or read
in that cycle and beats 1 to 3 from the held action in the next three. Skipped slots are
cleared at cycle 4, the age counter empties the mirror at cycle 4 after the flit that brings
it to the limit, and a realignment empties it four cycles after the pulse (five in the RTL
when the direction's root clock gate was shut, which the model leaves out). The compare runs
three cycles behind each read, and the outcome pulse is registered four cycles after the
last access. The RTL states no stall and no bypass, and the model has none.

Beside the logic, the model keeps a sequential reference of the numbering and replay rules
(Flit formats, Sequence numbers and replay, in the design specification). It applies them to
every flit, in order, at the flit's decision, and the flit carries the expected outcome down
the pipeline to its outcome pulse. Fields that the logic does not read in a cycle are left
undefined, so reading one is an error. This is how the model shows that no decision uses a
lookup, a held action or a macro output of another flit.

Every cycle the deskew delivers nothing, the next beat of the current flit, or the first beat
of a new one. A new flit follows the last beat of the previous flit at once, or comes on an
idle pipeline, or comes in the first cycle that the deskew allows after a realignment (five
cycles after the pulse). The deskew can raise realign with the last beat of a flit. Each flit
is raw or not, good or bad, explicit or implied, and its first beat carries one of two data
values, which stand for an honest and an altered copy.

The sizes are scaled from the block as follows.

============================== ========== =========
item                           block      model
============================== ========== =========
sequence numbers               1024       16
slots and window               128        4
top ahead at most              511        7
age limit                      256        4
data values per beat           any        2
============================== ========== =========

The window is a quarter of the number space here, against an eighth in the block. A space
of 32 numbers would keep the block's proportion, but we chose 16 to keep the run within five
minutes, and 16 still leaves numbers outside the window. Explicit numbers are drawn
from one of each kind of distance to top: at top, two ahead (one slot skipped), four ahead
(every slot cleared), eight away (half the numbers), three behind (the window's last) and four
behind (the first outside). When the mirror is empty, numbers 0 to 3 are drawn.
Implied numbers give the step of one. A bad flit's header field does not matter to the rules,
so it is fixed. Every rule is unchanged when all numbers move by four, so the model stores
each state with top in 0 to 3.

============================================ ==============================================
property                                     check
============================================ ==============================================
decisions                                    every flit's outcome pulse (original, matched,
                                             mismatch, stored, outside) and its number
                                             equal the reference, and a flit that the
                                             reference leaves alone gives no pulse
no write and compare                         no flit both writes and reads a slot
slot contents                                every macro entry that a replay reads was
                                             written by the flit with the number being
                                             compared, which shows that a valid slot in
                                             the window holds its own number
pipeline loop                                no lookup is registered in a cycle that
                                             writes the tables (decision, clearing,
                                             emptying), and no decision is lost to
                                             emptying
beat alignment                               beat 0 is at the end of the delay line
                                             exactly when the flit's status is
============================================ ==============================================

Cover points show that the run reaches each of the five outcomes, a replay with an implied
number that is compared, a jump that clears every slot, a clearing that wraps past slot 0,
emptying by age, and a numbered flit after a realignment.

Results
-------

The run explores 16,457,181 states and fires 39,946,531 rules in 208 s on four threads, with
454 bits per state, and finds no error. Every cover point is reached.

We checked that the model finds faults by changing one line at a time. Without the clearing
of skipped slots, a replay is compared with a flit one lap older within 82,277 states. With
the age limit one flit short, an original is reported where the rules still see a replay
after 2,943,173 states.

No counterexample remains against the RTL. While the units were being revised, the model
found that a mirror that accepts every good non-raw flit takes the first good implied flit
after reset as an original with a stale number. The mirror now qualifies its decision with
``pre_numbered`` from the lookup cycle. The testbench case is a good implied flit first after
reset, then a good explicit flit, and the mirror must count only the second.

What the pipeline model leaves out
----------------------------------

The CRC datapath is not modelled. The CRC result of the flit is an input at cycle 2, and the
CRC itself is checked by the testbench. The format register, the header position of each
format, the two macro banks, event and counter outputs, and core reset are left out. Flits
that follow the previous flit after a gap of one to eight cycles, a realignment on an idle
pipeline, the other distances to top, and data that differs in beats 1 to 3 are not drawn,
to keep the run within five minutes. Back-to-back flits are the tightest case for every
register that a flit writes and the next one reads, because the next lookup comes three
cycles after the decision, and a longer gap only widens that.
