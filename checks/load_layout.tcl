# Final layout with extracted parasitics, read by the timing and power checks

source $::env(FLOW_SETUP)
set build $::env(BUILD)
set work $::env(CHECK_DIR)
set_thread_count 4
if {[info exists ::env(CHECK_CORNER)]} {
  set corners [list $::env(CHECK_CORNER)]
}

proc fail {message} {
  puts "FAIL $message"
  exit 1
}

source flow/scripts/kit.tcl
read_kit $corners

if {![file exists $build/6_final.def]} {
  fail "no final layout in $build"
}
read_def $build/6_final.def

# Parasitics
# The flow writes no SPEF, so the extraction step writes one for the checks.
# The kit's extraction rules have a single corner, so every corner reads it.
set spef $work/6_final.spef
if {[info exists extract_only]} {
  extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
  write_spef $spef
  return
}
if {![file exists $spef]} {
  fail "no parasitics in $spef"
}
foreach corner $corners {
  read_spef -corner $corner $spef
}
