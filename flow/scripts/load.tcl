# Read the kit and one stage's design, then the functional constraints

source $::env(FLOW_SETUP)
set build_dir $::env(BUILD_DIR)
set_thread_count $::env(THREADS)

source flow/scripts/kit.tcl
read_kit $corners

# Both configurations start from the one synthesized netlist in SYNTH_DIR.
proc load_design {stage} {
  global build_dir block
  if {$stage eq "synth"} {
    read_verilog $::env(SYNTH_DIR)/synth.v
    link_design $block
  } else {
    read_db $build_dir/$stage.odb
  }
}

proc write_stage {stage} {
  global build_dir
  write_db $build_dir/$stage.odb
  write_def $build_dir/$stage.def
}

# Both modes
# Once the trees exist, repairs and reports see the functional and the
# shift mode together, each at every corner, so that hold repair in one
# keeps setup in the other. The functional scenes keep the corner names.
proc scene_of {mode corner} {
  expr {$mode eq "func" ? $corner : "${mode}_$corner"}
}

proc read_modes {parasitics} {
  global corners corner_libs
  set ::clock_tree_built 1
  set_mode func
  set_mode shift
  foreach corner $corners {
    define_scene [scene_of shift $corner] -mode shift -liberty $corner_libs($corner)
  }
  set_mode func
  {*}$parasitics

  read_sdc constraints/flm_func.sdc
  set_propagated_clock [all_clocks]
  read_sdc -mode shift constraints/flm_shift.sdc
  set_mode shift
  set_propagated_clock [all_clocks]
  set_mode func
}

# Routed layout on extracted wires
# The kit's wire values and the report procs are read at the top level, as
# a script's own source would. The extraction rules stay in rules for a
# later extraction.
proc load_routed {stage} {
  global platform_dir rules
  uplevel #0 {source flow/scripts/report.tcl}
  load_design $stage
  uplevel #0 [list source $platform_dir/setRC.tcl]
  set rules $platform_dir/rcx_patterns.rules
  read_modes [list extract_parasitics -for_timing -ext_model_file $rules]
}

# Hold repair on estimated wires
# The small buffers are barred while hold is repaired, since the repair
# otherwise strings several of them where one delay cell serves.
# Setup repair also pads hold where its own moves shortened a path, with
# the buffers it may use then (BUFx2 and BUFx4), and names them hold<N>
# too. Those buffers are taken out first, so that every end they served is
# repaired again with the delay cells.
proc repair_hold {margin} {
  global hold_cells hold_buffers_barred dont_use_cells
  set setup_hold_buffers {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match hold* [$inst getName]] && [[$inst getMaster] getName] ni $hold_cells} {
      lappend setup_hold_buffers [$inst getName]
    }
  }
  if {[llength $setup_hold_buffers]} {
    remove_buffers [get_cells $setup_hold_buffers]
    puts "hold: [llength $setup_hold_buffers] buffers of setup repair taken out"
  }

  unset_dont_use $hold_cells
  set_dont_use $hold_buffers_barred
  repair_timing -hold -hold_margin $margin
  unset_dont_use $hold_buffers_barred
  set_dont_use $dont_use_cells
}
