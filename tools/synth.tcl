# Synthesis of flm at the slow corner: tools/synth.tcl BUILD MATCH_ENTRIES THREADS RTL_FILES...

lassign $argv build match_entries threads
set rtl_files [lrange $argv 3 end]
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM

set_thread_count $threads

# Libraries: LVT first, so flops and clock cells come in LVT; macros last,
# because the first file sets the time unit and theirs is in ns.
foreach vt {L R} {
    foreach group {INVBUF SIMPLE AO OA} {
        read_liberty [glob $lib_dir/asap7sc7p5t_${group}_${vt}VT_SS_nldm_*.lib.gz]
    }
    read_liberty $lib_dir/asap7sc7p5t_SEQ_${vt}VT_SS_nldm_220123.lib
}
read_liberty $lib_dir/fakeram_256x128.lib
read_liberty $lib_dir/fakeregfile_64x64.lib

# No scan twin for DFFHQx4, and the xp33 sizes are too weak for this clock.
# Scan flops and clock gates come later or by instance.
set_dont_use {*DFFHQx4* *xp33* *x1p*_ASAP7* SDF* ICG* DFFL* DHL* DLL*}

read_rtl -top flm -parameter MATCH_ENTRIES=$match_entries $rtl_files

# Registers keep their names and stay even where constant or equal, so that
# the netlist can be proved register by register against the RTL.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Both tie cells of every revision bit stay, the open one too, so that a
# metal-only edit can change the bit.
set_dont_touch [get_cells u_stats.u_revision]

read_sdc -read_dir /opt/signoff constraints/flm_func.sdc

synthesize -effort medium -stages $build/synth_stages

write_netlist $build/synth.v
report_cell_usage > $build/synth.stat
report_checks -path_count 20 > $build/synth_timing.rpt
