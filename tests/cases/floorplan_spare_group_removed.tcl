# Bad input for the floorplan check: spare group 20 taken out of the layout,
# so a group is missing although every row point is still in reach
foreach inst [[ord::get_db_block] getInsts] {
  if {[string match spare_20_* [$inst getName]]} {
    odb::dbInst_destroy $inst
  }
}
