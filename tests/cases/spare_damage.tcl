# ============================================================================
# spare_damage.tcl
# Damaged copy of a level's spares for the spare-cell check
# ============================================================================

# One gate resized by a repair, one gate freed of dont_touch, one flop made
# dont_touch, one cluster without its XOR2, and one gate taken by a change
# with one input left on the tie net
set block [ord::get_db_block]
set nand [$block findInst spare_001_nand2]
$nand setDoNotTouch 0
$nand swapMaster [[ord::get_db] findMaster NAND2x2_ASAP7_75t_L]
$nand setDoNotTouch 1
[$block findInst spare_002_inv1] setDoNotTouch 0
[$block findInst spare_003_flop] setDoNotTouch 1
set xor [$block findInst spare_004_xor2]
$xor setDoNotTouch 0
[$block findNet spare_004_tie_lo] setDoNotTouch 0
odb::dbInst_destroy $xor
[$block findNet spare_004_tie_lo] setDoNotTouch 1
set nor [$block findInst spare_005_nor2]
set tie [$block findNet spare_005_tie_lo]
$nor setDoNotTouch 0
$tie setDoNotTouch 0
[$nor findITerm A] disconnect
[$nor findITerm A] connect [$block findNet rst_n]
$tie setDoNotTouch 1
$nor setDoNotTouch 1
