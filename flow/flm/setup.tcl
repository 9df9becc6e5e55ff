# Settings of the flm block, read by every stage and by the floorplan check

set block flm
set platform_dir $::env(FLOW_HOME)/platforms/asap7
set lib_dir $platform_dir/lib/NLDM
set lef_dir $platform_dir/lef

# Libraries
set tech_lef $lef_dir/asap7_tech_1x_201209.lef
set cell_lefs [list \
  $lef_dir/asap7sc7p5t_28_R_1x_220121a.lef \
  $lef_dir/asap7sc7p5t_28_L_1x_220121a.lef \
  $lef_dir/asap7sc7p5t_28_SL_1x_220121a.lef]
set macro_masters {fakeram_256x128 fakeregfile_64x64}
set macro_lefs [lmap master $macro_masters { string cat $lef_dir/$master.lef }]

# The macros have a typical view only, so every corner reads the same file.
set corners {ss tt ff}
set slow_corner ss
foreach corner $corners {
  set process [string toupper $corner]
  set libs {}
  foreach vt {RVT LVT SLVT} {
    lappend libs \
      $lib_dir/asap7sc7p5t_AO_${vt}_${process}_nldm_211120.lib.gz \
      $lib_dir/asap7sc7p5t_INVBUF_${vt}_${process}_nldm_220122.lib.gz \
      $lib_dir/asap7sc7p5t_OA_${vt}_${process}_nldm_211120.lib.gz \
      $lib_dir/asap7sc7p5t_SIMPLE_${vt}_${process}_nldm_211120.lib.gz \
      $lib_dir/asap7sc7p5t_SEQ_${vt}_${process}_nldm_220123.lib
  }
  foreach master $macro_masters {
    lappend libs $lib_dir/$master.lib
  }
  set corner_libs($corner) $libs
}

# Cells kept out of placement and repair. DFFHQx4 has no scan twin, and
# SLVT waits for timing repair, which holds it under 28% of the cells.
set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* *_ASAP7_75t_SL}

# The kit's delay cells fall under the *xp* pattern above, and only hold
# repair gets them back, the two slowest of them, which keeps the count of
# hold cells down. Hold repair may not use the small buffers below.
set hold_cells {HB3xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_R}
set hold_buffers_barred {}
foreach vt {R L SL} {
  lappend hold_buffers_barred BUFx2_ASAP7_75t_$vt BUFx3_ASAP7_75t_$vt BUFx4_ASAP7_75t_$vt BUFx4f_ASAP7_75t_$vt
}

# Floorplan
set site asap7sc7p5t
set row_height 0.270
set site_width 0.054
set utilization 0.62
# The outline is fixed at RTL freeze, where 62% starting utilization of the
# frozen netlist with the scan swap gave this die: a core of 6,757 sites by
# 838 rows. The floorplan check measures the utilization against it. Every
# signal pin stands where release 1.2's abstract has it, in a table written
# from that LEF by flow/pins_from_lef.py.
set core_sites 6757
set core_rows 838
set pin_table flow/flm/pins.txt
set utilization_tolerance 0.02
set aspect_ratio 1.6
set core_margin 2.16
set south_band_height 50.0
set regfile_base 14.04
set regfile_channel 8.0
set ram_channel 20.0
set ram_column_gap 2.16
set macro_halo 1.08
# Macros never abut. Their obstructions run to their edges on M1 to M4, and
# the router reads two touching ones as a spacing fault, so neighbours keep
# both halos between them.
set macro_gap [expr {2 * $macro_halo}]

# Routing
set signal_layers M2-M7
set clock_layers M4-M7
set top_signal_layer M7

# Taps
set tap_master TAPCELL_ASAP7_75t_R
set tap_distance 25

# Spares
# Groups stand on a grid of columns and rows over the core, and more go
# wherever a row is still over spare_reach (um) from every group. Each
# group holds the cells below, all RVT for their leakage, with every input
# on the group's own TIELO. The kit has no 2:1 mux, so an AOI22 with an
# inverter stands in.
set spare_prefix spare
set spare_columns 9
set spare_rows 6
set spare_reach 50.0
set spare_cells {
  tielo TIELOx1_ASAP7_75t_R  1
  nand2 NAND2x1_ASAP7_75t_R  3
  nor2  NOR2x1_ASAP7_75t_R   3
  inv   INVx1_ASAP7_75t_R    2
  invx2 INVx2_ASAP7_75t_R    1
  buf   BUFx2_ASAP7_75t_R    1
  aoi21 AOI21x1_ASAP7_75t_R  1
  oai21 OAI21x1_ASAP7_75t_R  1
  aoi22 AOI22x1_ASAP7_75t_R  1
  oai22 OAI22x1_ASAP7_75t_R  1
  xor2  XOR2x1_ASAP7_75t_R   1
  dff   DFFHQNx1_ASAP7_75t_R 2
}

# Scan
set scan_keep_plain {*stage1_q*}

# Placement
set place_density 0.70

# Macro clock gates
# Each gated macro group is padded to pad_lead (ps) ahead of the latest
# register of its clock, one BUFx12f of about pad_step (ps) at a time, on
# M5 wire estimates. Release 1.5 judged both on its layout (run record 28).
set pad_lead 15.0
set pad_step 16.0

# Hold margins (ps)
# The final margin is kept on extracted wires after routing, where sign-off
# measures it. The clock stage repairs only the misses that its estimated
# wires make certain, since in release 1.0 it gave hold cells to pins that
# met hold on extracted wires (run record 8), and the global routes aim at
# half the margin. The routed margin stands 3 ps over the grade's 10 ps,
# since sign-off read a scan hop 0.8 ps under the repair's own figure.
set hold_margin_clock -10
set hold_margin_global 5
set hold_margin_routed 13
