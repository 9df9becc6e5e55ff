# Cut direction 1's gated units, its deskew and the register bridge out of the flm top
# yosys -c scope.tcl: FLM_V is the top's source, SCOPE_JSON the result,
# RTL_FILES and KIT_LIBS the remaining sources and the Liberty files for cells
yosys -import

set rtl_files [lmap file $::env(RTL_FILES) {expr {$file eq "rtl/flm.v" ? $::env(FLM_V) : $file}}]
read_liberty -lib {*}$::env(KIT_LIBS)
read_slang --top flm --keep-hierarchy --no-implicit-memories --ignore-assertions {*}$rtl_files

# The scope, with the logic of the root gate enable
select -set scope flm/u_reg_bridge flm/u_deskew1 \
  flm/u_format_gate1 flm/u_mirror_gate1 flm/u_trigger_gate1 flm/u_capture_gate1 \
  flm/u_format1 flm/u_mirror1 flm/u_trigger1 flm/u_capture1 \
  flm/w:unit_enable1 %ci*:+\$or,\$buf
submod -name flm_scope @scope

hierarchy -top flm_scope
yosys proc
flatten
opt_clean
dffunmap
tee -o $::env(SCOPE_JSON).stat stat
write_json $::env(SCOPE_JSON)
