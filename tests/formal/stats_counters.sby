[tasks]
prove
cover

[options]
prove: mode prove
prove: depth 6
cover: mode cover
cover: depth 16
timeout 240

[engines]
# z3 and not yices, because the installed yices can pass a false property on a sum this wide
smtbmc z3

[script]
# The two kit tie cells of flm_revision get behavioural models.
read_slang --top stats_counters_props stats_counters_props.sv tie_cells.v flm_revision.v flm_stats.v
prep -top stats_counters_props

[files]
stats_counters_props.sv
tie_cells.v
flm_revision.v ${STATS_RTL}/flm_revision.v
flm_stats.v ${STATS_RTL}/flm_stats.v
