# Read the kit and one stage's design, then the functional constraints

source flow/flm/setup.tcl
set build_dir $::env(BUILD_DIR)
set_thread_count $::env(THREADS)

source flow/scripts/kit.tcl
read_kit $corners

proc load_design {stage} {
  global build_dir block
  if {$stage eq "synth"} {
    read_verilog $build_dir/synth.v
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

# Hold repair on estimated wires
# The small buffers are barred while hold is repaired, since the repair
# otherwise strings several of them where one delay cell serves.
proc repair_hold {margin} {
  global hold_cells hold_buffers_barred dont_use_cells
  unset_dont_use $hold_cells
  set_dont_use $hold_buffers_barred
  repair_timing -hold -hold_margin $margin
  unset_dont_use $hold_buffers_barred
  set_dont_use $dont_use_cells
}
