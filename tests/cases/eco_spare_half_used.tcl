# Bad input for the spare check after an ECO: one input of a spare NAND2 taken
# off its tie net while the other stays, so the cell is neither free nor used
set block_db [ord::get_db_block]
set cell [$block_db findInst spare_0_nand2_0]
set pin [$cell findITerm A]
$pin disconnect
$pin connect [$block_db findNet spare_1_low]
