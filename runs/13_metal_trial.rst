Metal-only trial on the 1.1 layout
==================================

The next release is planned as a metal-only change of the 1.1 database, so we tried one on a
scratch copy of the routed layout. ``make metal_trial`` (``eco/metal_trial.tcl``) reads
``build/flm/6_final.odb`` and writes its result to ``build/flm_metal``. It makes two edits:

* Revision bit 1 moves from its TIELO cell to its TIEHI cell. Its one load leaves the net
  ``u_stats.u_revision.revision[1]`` and joins the TIEHI cell's open output net, so the field
  reads 0x03. ``eco/revision_bit1.patch`` is the RTL side of the same change.
* The spare buffer ``spare_49_buf_0`` is untied from its group's TIELO and put in series on
  a net of four loads with 9.35 ns of setup slack at SS (the cfg reset's fan-out, which is
  functionally neutral).

Only the touched nets lose their wires and are routed again (incremental global route, then
detailed routing). No cell is added, moved or resized, and the fill stays. The trial's sign-off
configuration ``signoff/flm_metal_trial.toml`` has the same limits, modes and macros as the
block's, and a ``[frozen]`` table that starts from the routed 1.1 DEF and keeps
``base_layers``, ``pins`` and ``outline``. The trial is not released.

Results
-------

The trial ran at 4 threads on the layout of the committed 1.1 flow in the development
checkout, whose final DEF is byte for byte the one of the release build (run 16).

======================================  ============================================
Figure                                  Trial
======================================  ============================================
instances before and after              249,088 and 249,088
cells_added, removed, moved, resized    0, 0, 0, 0 (sign-off ``frozen``)
nets_rerouted                           5 (the bit's two nets, the spare's tie net
                                        and output, and the net that it joins)
router violations                       0 (the router's count and sign-off's)
edit and routing                        11.7 s, 55.5 s for the whole stage
setup slack through the spare, SS       9,353.6 ps before, 9,247.5 ps after
revision field                          0x03 (``make metal_trial_revision``, against
                                        the patched RTL)
sign-off ``--only frozen,routing``      frozen pass (157 s), routing pass (652 s),
                                        at ``-j 3``
======================================  ============================================

The frozen check was seen to fail once, on the V1 layout: ``make metal_trial
CASE=tests/cases/metal_trial_moved_cell.tcl`` also moves the spare buffer by one site, and
the sign-off run then failed ``frozen`` on ``base_layers`` (cells_moved 1). The revision check
of the trial layout against the unpatched RTL fails as well (0x03 against 0x01), which CI runs
as a bad case.

What was not checked
--------------------

The trial's sign-off ran ``frozen`` and ``routing`` only, not slack, antenna, DRC, LVS or the
equivalence checks. The edit script picks the net with the most setup slack and skips
synchronizer nets by name, and ``crossings`` was not run on the trial. An earlier trial on the layout of an
intermediate flow (V1 in run record 12) gave the same five nets, no violation and passing
frozen and routing checks.
