# Floorplan stage: outline, macros, pins, taps, grid, the scan swap and the spares

source flow/scripts/load.tcl
load_design synth

source flow/flm/floorplan.tcl
source flow/scripts/scan_swap.tcl
source flow/scripts/spares.tcl

# Revision tie cells
# Both tie cells of every revision bit are kept with their nets, the open
# one too, so that a metal-only edit can change the bit. Placement's repair
# had folded three of the tied bits into their loads and removed the cells.
set revision_cells 0
foreach inst [[ord::get_db_block] getInsts] {
  if {![string match u_stats.u_revision.* [$inst getName]]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] eq "SIGNAL" && [$iterm getNet] ne "NULL"} {
      [$iterm getNet] setDoNotTouch 1
    }
  }
  $inst setDoNotTouch 1
  incr revision_cells
}
if {$revision_cells != 16} {
  error "$revision_cells revision tie cells, not 16"
}

# The constraints come after the swap, which replaces the flops they name.
read_sdc constraints/flm_func.sdc

set_routing_layers -signal $signal_layers -clock $clock_layers
write_stage 2_floorplan
