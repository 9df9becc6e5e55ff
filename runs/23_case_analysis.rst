Scan enable case analysis and the synchronizer resets
=====================================================

Release 1.3 left two doubts about the pointer synchronizers. The first was whether the
functional mode's ``set_case_analysis 0`` on ``scan_en`` turns off the timer's checks on the
D pins of scan flops, the second stages of the synchronizers among them. The second was why
the netlist tags the write pointer's first stages ``$_SDFF_PP0_`` and most read pointer first
stages ``$_DFF_P_``, which read as if synthesis had dropped the synchronous reset of the
latter. Both were settled on the release 1.3 final layout, timed with the release 1.4
constraints (``core_clk`` at 625 ps) and the sign-off's SS and FF parasitics of that layout.
No stage of the layout was run again.

Data pins under the scan_en case analysis
-----------------------------------------

Every scan flop is an SDFH cell. Its Liberty gives the D pin three setup and three hold checks
against CLK: one pair under ``!SE*SI``, one under ``!SE*!SI`` and one pair without a
condition. In the functional mode ``scan_en`` is 0 at every SE pin, and all three pairs stay
on at the chosen pins. In the shift mode ``scan_en`` is 1, which turns off the two ``!SE``
pairs, and the pair without a condition is left. In the kit's SS and FF libraries its tables
are the worst of the two ``!SE`` tables, entry by entry, in all 128 D tables of the SDFH cells
(x1 to x4 in every Vt), so the D pin keeps a check that is no weaker than the functional one.

``flow/scripts/case_paths.tcl`` times one write pointer pair in the core domain, one read
pointer pair in the rx1 domain, and the worst path into a scan flop of the format and of the
trigger unit. Setup is read at SS and hold at FF (ps):

=======================================  ========  =======  =========  ========  =======
Capture pin (D)                          func SS   func FF  shift SS   shift FF  D on
=======================================  ========  =======  =========  ========  =======
``u_buffer0.u_wptr_sync.stage2_q[0]``    +464.7    +28.9    +4711.9    +28.9     3 / 1
``u_buffer1.u_rptr_sync.stage2_q[0]``    +788.2    +39.5    +4669.2    +39.5     3 / 1
``u_format0.count_q[0]``                 +157.8    +58.4    +4485.1    +58.4     3 / 1
``u_trigger0.trig_fire``                 +60.9     +58.4    +4306.0    +58.4     3 / 1
=======================================  ========  =======  =========  ========  =======

The last column gives the D checks of the corner's kind left on in the functional and in the
shift mode. The two synchronizer rows are timed from their own first stage. The rx1 pair at
SS in the functional mode reads:

::

   Startpoint: u_buffer1.u_rptr_sync.stage1_q[0]$_DFF_P_
   Endpoint: u_buffer1.u_rptr_sync.stage2_q[0]$_DFF_P_
   Path Group: rx_clk1
      0.0  167.1 ^ u_buffer1.u_rptr_sync.stage1_q[0]$_DFF_P_/CLK (DFFHQNx3_ASAP7_75t_R)
    111.4  278.5 v u_buffer1.u_rptr_sync.stage1_q[0]$_DFF_P_/QN (DFFHQNx3_ASAP7_75t_R)
     26.4  304.9 ^ _124779_/Y (NOR2xp67_ASAP7_75t_R)
      0.0  304.9 ^ u_buffer1.u_rptr_sync.stage2_q[0]$_DFF_P_/D (SDFHx1_ASAP7_75t_R)
   -36.8 1093.2   library setup time
          788.2   slack (MET)

and the same pair in the shift mode, where the ``!SE`` checks are off:

::

   read pointer, rx1      4669.2   1    1/3  u_buffer1.u_rptr_sync.stage1_q[0]$_DFF_P_ -> u_buffer1.u_rptr_sync.stage2_q[0]$_DFF_P_/D
                                             off when !SE*!SI: SE=1
                                             off when !SE*SI: SE=1
   5000.0 5000.0   clock shift_clk (rise edge)
    -35.9 5148.1   library setup time
          4669.2   slack (MET)

The first to second stage path is therefore timed in both modes: at the functional period
(625 ps in the core, 1,000 ps in the rx domains) and at the 5,000 ps shift clock. A capture
cycle, with ``scan_en`` low between shifts, has ``test_mode`` high and the shift clock in every
domain, which is the shift mode's clocking, and there the D pin meets the check without a
condition, which is at least as strict as the ``!SE`` check that the capture uses. So the
capture into the second stages is covered by the shift mode at 200 MHz. No mode holds
``scan_en`` low with ``test_mode`` high, so logic that only acts in a capture (clock gate
enables on the shift clock, for example) is timed in no mode.

Register D pins without a check
-------------------------------

The script also follows every register with a D pin (SDFH, DFF and DFFASR masters, 25,954 in
all) and counts those where no path with a check reaches D, and those where a constant turns
off any of their checks. In the functional mode 310 have no setup check at SS and the same 310
no hold check at FF. None of them is caused by the case analysis:

=====================================================  =====  =======================
D pins without a check (func SS and FF)                Pins   Cause
=====================================================  =====  =======================
Spare flops (``spare_*_dff_*``)                        108    CLK on the group's TIELO
``u_format*.creg_rdata``, 30 bits each                 60     D on TIELO
``u_deskew*.deskew_creg_rdata``, 24 bits each          48     D on TIELO
``u_mirror*.creg_rdata``, 21 bits each                 42     D on TIELO
``u_trigger*.control_word``, 14 bits each              28     D on TIELO
``u_events.below``                                     14     D on TIELO
Reset synchronizer first stages (``u_*_rst*_sync``)    10     D on TIEHI
=====================================================  =====  =======================

The tied bits are the constant bits of register read words and the reset synchronizers' ``1``,
which the register policy keeps. A constant also turns off the ``!SE*SI`` pair on 16 more scan
flops, the heads of the 16 chains, whose SI is ``scan_in`` gated by ``scan_en`` (an AND2) and so
0 in the functional mode. Their ``!SE*!SI`` pair and the pair without a condition stay on, and
these are the checks that apply while SI is 0.

The shift mode adds D pins that its constants leave untimed, as intended: at SS 33 more (the 32
``u_front_end*.assert_delay`` bits and ``u_stats.local_reset``, whose D is 0 while the resets are
held), and at FF another 56, the Gray first stages, whose only data path is the one that the
shift constraints set false for hold. ``scan_en`` turns off the ``!SE`` pairs of 25,531 scan
flops in the shift mode, and the other 225 have a constant D.

Synchronous reset of the first stages
-------------------------------------

Both synchronizers are ``flm_sync`` with an active-high synchronous reset. Neither reset is
constant in the functional mode, and both come from the AOI22 select of a ``flm_reset_sync``:

==================  ==========  =============================  ===========================
Instance            Clock       Reset                          Shared with
==================  ==========  =============================  ===========================
``u_wptr_sync``     core_clk    ``core_rst || rx_hold[m]``     mark and overwrite syncs
``u_rptr_sync``     rx_clk[m]   ``rx_rst[m]``                  ``rptr_sync``, front end
==================  ==========  =============================  ===========================

Synthesis kept the reset on all 56 first stages. The data logic of each, followed back from its
D pin to registers and reset selects, was evaluated in ``synth.v`` and again in ``6_final.v``:
every read pointer first stage is ``NOR2(rd_gray QN, rx_rst[m])`` and every write pointer first
stage is 0 while ``core_rst`` or ``rx_hold[m]`` is high. The tag is therefore a name, not a
function, and it does not split the write from the read pointer: ``u_buffer0``'s read pointer
stages are ``$_SDFF_PP0_`` too. It splits module 0 from modules 1 to 3. Every rx register with
a synchronous reset in module 0 carries an ``S`` tag (``rptr_sync``, the front end's
``valid_q``, ``wptr``, ``started``, ``near_full_q`` and others), and none in modules 1 to 3 does.

::

   synth.v    DFFHQNx1_ASAP7_75t_R \u_buffer0.u_rptr_sync.stage1_q[0]$_SDFF_PP0_  (... .D(_070389_));
   synth.v    DFFHQNx1_ASAP7_75t_R \u_buffer1.u_rptr_sync.stage1_q[0]$_DFF_P_  (... .D(_070396_));
   synth.v    NOR2xp67_ASAP7_75t_R _124773_ (.Y(_070396_), .A(_023838_), .B(_060207_));
              _023838_ = u_buffer1.rd_gray[0] QN, _060207_ = u_rx_rst_sync1.u_select/Y through a buffer

The netlists that synthesis writes after each of its steps show where the tags part. As read,
both buffers have the same ``$dff`` behind a ``$mux`` that selects 0 on their rx reset. After
the word-level optimization ``rx_rst[0]``'s muxes are folded into ten ``$sdff`` cells, while
those of ``rx_rst[1]`` to ``rx_rst[3]`` stay ``$dff`` and ``$mux``. Each register is named after
that cell, and the mapper then builds both kinds the same way, as a gate on D.

We synthesized the RTL again in small tops, with the project's libraries, dont-use list and
register settings at 2 threads, holding N receive slices of clock mux, reset synchronizers,
front end and elastic buffer:

================================  ==================  ==================
Top                               wptr first stages   rptr first stages
================================  ==================  ==================
``flm_elastic_buffer`` alone      ``$_SDFF_PP0_``     ``$_SDFF_PP0_``
1 slice                           ``$_SDFF_PP0_``     ``$_SDFF_PP0_``
2 slices                          ``$_SDFF_PP0_``     ``$_DFF_P_``
3 slices                          ``$_DFF_P_``        ``$_DFF_P_``
4 slices                          ``$_DFF_P_``        ``$_DFF_P_``
4 slices, registers not kept      ``$_DFF_P_``        ``$_DFF_P_``
================================  ==================  ==================

In the 4 slice top the ``$_DFF_P_`` first stages still have their reset in the gates on D. The
tag follows the design around the register, not the synchronizer's text or the register
settings, and the synthesis documentation does not say what decides the fold. Nothing needs fixing.
Scripts and constraints must find these registers by name without the tag, as the
constraints' ``*stage1_q*`` patterns and ``case_paths.tcl`` do.

Commands
--------

From the checkout, with the release 1.3 layout in ``BUILD`` and the sign-off's parasitics of
that layout in ``CASE_SPEF_DIR``:

::

   make case_paths BUILD=... CASE_SPEF_DIR=.../parasitics THREADS=2

Each of the four runs took 6 to 10 s and 1.0 to 1.2 GB, and all four passed. The bad case
``CHECK_CASE=tests/cases/case_paths_scan_en.tcl`` holds ``scan_en`` at 1 in the functional
mode, and the run fails at the first chosen pin (``make case_paths CASE=tests/cases/case_paths_scan_en.tcl``):

::

   FAIL write pointer, core: SE is held at 1, which turns off the setup checks of
        u_buffer0.u_wptr_sync.stage2_q[0]$_SDFF_PP0_/D when !SE*!SI, !SE*SI

A chosen register that the layout lacks (``stage3_q[0]``), a corner other than SS and FF, and
a missing SPEF each failed as well.

On the release 1.4 layout
-------------------------

``make case_paths`` on the 1.4 layout (trial C of run record 24, whose final DEF the release
build repeated byte for byte) with its sign-off parasitics passed in all four runs:

=======================================  ========  =======  =========  ========
Capture pin (D)                          func SS   func FF  shift SS   shift FF
=======================================  ========  =======  =========  ========
``u_buffer0.u_wptr_sync.stage2_q[0]``    +463.1    +32.3    +4708.2    +32.3
``u_buffer1.u_rptr_sync.stage2_q[0]``    +810.1    +34.9    +4692.6    +34.9
``u_format0.count_q[0]``                 +158.9    +35.3    +4464.0    +35.3
``u_trigger0.trig_fire``                 +77.7     +80.9    +4321.5    +80.9
=======================================  ========  =======  =========  ========

Not checked
-----------

The TT corner was not read. The first tables are of release 1.3's layout, built for 678 ps,
against the 625 ps constraints, and the last of the 1.4 layout. The timer's own
treatment of conditional checks was read from its disabled arcs and reports, and the Liberty
comparison covers the SDFH D tables of the SS and FF SEQ libraries only. No capture mode
exists to time logic that depends on ``scan_en`` being low under ``test_mode``. The rule by
which the word optimizer folds a reset mux was not found, and the small tops were not proved
against their RTL by the equivalence checker (synthesis's own self-check passed on each).
