# ============================================================================
# compare_damage.tcl
# Damaged copy of the channel for the layout comparison
# ============================================================================

set block [ord::get_db_block]

# Pattern SRAM one site west
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set inst [$block findInst u_pattern.u_macro]
lassign [$inst getLocation] x y
$inst setPlacementStatus PLACED
$inst setLocation [expr {$x - $site_width}] $y

# Pin rx0_tdata[3] one track north
set bterm [$block findBTerm rx0_tdata\[3\]]
set box   [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
set layer [$box getTechLayer]
set pitch [$layer getPitch]
set rectangle [list [$box xMin] [expr {[$box yMin] + $pitch}] [$box xMax] [expr {[$box yMax] + $pitch}]]
odb::dbBPin_destroy [lindex [$bterm getBPins] 0]
set bpin [odb::dbBPin_create $bterm]
odb::dbBox_create $bpin $layer {*}$rectangle
$bpin setPlacementStatus FIRM
