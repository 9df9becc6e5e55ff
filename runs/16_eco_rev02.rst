Revision 0x02 as a metal-only ECO
=================================

Revision 0x02 adds CAP_STATUS[25], trigger taken, to each direction and reads 0x464C4D02 in
ID. We made it on the routed 1.1 layout (``build/flm/6_final.odb`` of de5f2ae's flow) with spare
cells only, by ``eco/rev02.tcl`` (``make eco``). The RTL change is ``eco/rev02_rtl.patch``,
which make applies to a copy of the sources together with the bench patch
(``make eco_source``). The frozen design's RTL, constraints and flow scripts are unchanged, so
``make gds`` still builds the 1.1 layout.

How the gates were derived
--------------------------

The patched RTL gives each direction one register, ``trigger_taken``, with the next state
``~rst & ~start & (taken | take & ~control_write)``, and bit 25 of the CAP_STATUS read term.
Its synthesis (``make eco_synth``) builds both from its own gates (an AOI221 and an OR4 for the
register), so we did not copy that netlist. The 1.1 netlist already holds every term that the
bit needs. The trigger index register loads through an OR3 of ``take & ~control_write``,
``start`` and ``rst``, and bit 24 (``wrapped``) is read through an OAI22 whose other term is the
CAP_STATUS select. The script finds these nets through the registers that they feed
(``trigger_flit[0]``, ``creg_rdata[24]``, ``wrapped``) and checks each gate's kind and source
before it uses the net. The ECO then builds, for each direction:

* the register from a spare DFFHQNx1, whose QN is the inverted bit;
* ``AOI21(taken_n, take_n, start)`` gives ``~start & (taken | take & ~control_write)``, and an
  inverter and ``NOR2(., rst)`` close the next state;
* an inverter on the old D net of ``creg_rdata[25]`` and ``OAI21(select_n, taken_n, old_n)``,
  which gives ``old | select & taken`` on the register's D pin.

``make eco_cones`` follows the cones of the four changed registers back to registers and ports
in the synthesized patched RTL and in the ECO netlist. Both read the same 24 registers and
ports in every cone. A netlist with direction 0's read gate on direction 1's bit
(``tests/cases/eco_cones_crossed_read.py``) fails it.

Change list
-----------

From ``build/flm_eco/reports/eco.txt`` of the development checkout (the release build's is in
run record 17):

.. list-table::
   :header-rows: 1
   :widths: 18 20 62

   * - Direction
     - Group
     - Spare cells used
   * - 0
     - 31
     - ``spare_31_dff_1`` (register), ``spare_31_aoi21_0``, ``spare_31_inv_1``,
       ``spare_31_nor2_2`` (next state), ``spare_31_inv_0``, ``spare_31_oai21_0`` (read)
   * - 1
     - 32
     - ``spare_32_dff_1`` (register), ``spare_32_aoi21_0``, ``spare_32_inv_1``,
       ``spare_32_nor2_0`` (next state), ``spare_32_inv_0``, ``spare_32_oai21_0`` (read)

Each cell came from the group nearest the point it serves with a free cell of its kind, and
both directions found all six in one group. Revision bits 0 and 1 moved to their other tie
cells. The router took 29 nets again: the 12 new nets, the two bits, the old D nets of
``creg_rdata[25]``, the CAP_STATUS selects, the take, start and reset nets that gained a load,
the two tie nets of groups 31 and 32 and the two clock leaves. Those nets held 178.5 um of
wire before and 629.7 um after (451.3 um added). No cell was added, removed, moved or
resized, and the router reported no violation. The stage took 68 s, of which 12 s edit and
routing.

Clock of the new registers
--------------------------

The first version clocked each new register from the leaf net of its direction's state
register. Our clock tree check did not count spare flip-flops at all, so it read the core
tree as 1.1's (it now counts a spare whose clock pin left its tie net). Counted, direction
1's new register was the latest sink: the core tree went from 368.1 to 374.6 ps of insertion
and from 46.9 to 51.9 ps of skew at SS, against the target of 2 ps over 1.1. The leaf was
stretched about 30 um to the spare group. The script now takes the leaf of the same gated
tree whose buffer is nearest the spare flip-flop (``clknet_leaf_28__029948_`` and
``clknet_leaf_31__029949_``), behind the same root gate as the state registers. The core tree
then reads 368.1 ps and 46.9 ps at SS with 24,512 sinks, as in 1.1.

New paths
---------

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Endpoint (ps)
     - Setup, SS
     - Hold, SS
     - Hold, FF
   * - ``u_capture0.creg_rdata[25]``
     - 122.1
     - 97.7
     - 41.3
   * - ``u_capture1.creg_rdata[25]``
     - 71.9
     - 97.8
     - 40.7
   * - ``spare_31_dff_1`` (direction 0's bit)
     - 192.6
     - 107.7
     - 46.2
   * - ``spare_32_dff_1`` (direction 1's bit)
     - 116.6
     - 109.3
     - 47.2

These are the worst of both modes on extracted wires in the ECO stage. Every new path met
hold by more than the 15 ps at which the script would add a spare buffer, so none was added.
The block's worst slacks did not move (setup +57.6 ps at SS, hold +12.3 ps at FF in the stage's
own report).

Masks
-----

``make eco_masks`` compares the ECO's GDS with 1.1's layer by layer. Twelve layers differ, all
in the metal stack: V1, M2, V2, M3, V3, M4, V4, M5, V5, M6, V6 and M7. M1 and every base layer
(wells, fins, gates, implants, local interconnect, V0) are equal, and so are V7 to M9. A GDS
with one moved cell fails it. The LEF written from the ECO layout equals 1.1's.

Equivalence
-----------

The sign-off command's equiv check (the ECO netlist against the synthesized patched RTL) and
rtl check (against the patched RTL) passed in run ``eco_logic``. The project's own run
(``make eco_equiv``) first stopped undecided after 13 minutes, because the checker could not
relate the spare flip-flops to the RTL's registers. From the resets it was still searching
after 16 minutes. With the two spare flip-flops given the RTL's register names in the
checker's copy of the netlist, it proved the netlist equivalent in under a minute. On the
crossed read gate it ended undecided after 15 minutes (exit 2), which fails the step but is
no verdict, so CI has no bad case for it.

Scan
----

The two new flip-flops are spare cells without a scan input and stay out of the chains
(``doc/integration.rst``, Test mode and scan, says what the tester loses). The scan shift
check passes through the 16 chains of 1.1 on the ECO netlist.

What was not run
----------------

No test patterns were generated. The hold buffer branch of the script (a spare buffer before
a new D pin under 15 ps) was never taken, so it has not run. The ECO's full sign-off and the
own checks on the release build are in run record 17.
