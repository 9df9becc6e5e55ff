# Revision bit 3 moved to its high tie cell, as a metal-only edit would do
set block_db [ord::get_db_block]
set high [[$block_db findInst {u_stats.u_revision.g_bit\[3\].u_high}] findITerm H]
set low [[$block_db findInst {u_stats.u_revision.g_bit\[3\].u_low}] findITerm L]
set bit_net [$low getNet]
set loads {}
foreach iterm [$bit_net getITerms] {
  if {[$iterm getIoType] eq "INPUT"} {
    lappend loads $iterm
  }
}
if {[$high getNet] eq "NULL"} {
  $high connect [odb::dbNet_create $block_db revision_bit3_high]
}
foreach iterm $loads {
  $iterm disconnect
  $iterm connect [$high getNet]
}
