source $::env(FLOW_DIR)/kit.tcl
read_db $::env(STAGE_IN)

# one spare moved, one resized and one removed, past the fixed status and dont_touch that guard them in the flow
set block [ord::get_db_block]
set moved [$block findInst spare_c00_nand0]
$moved setPlacementStatus PLACED
lassign [$moved getLocation] x y
$moved setLocation [expr {$x + 540}] $y
$moved setPlacementStatus FIRM
[$block findInst spare_c01_dff0] swapMaster [[ord::get_db] findMaster SDFHx2_ASAP7_75t_R]
set removed [$block findInst spare_c02_xor0]
$removed setDoNotTouch 0
[$block findNet spare_c02_low] setDoNotTouch 0
odb::dbInst_destroy $removed

check_spares test
