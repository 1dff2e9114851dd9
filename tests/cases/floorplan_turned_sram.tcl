# ---------------------------------------------------------------------
# floorplan_turned_sram.tcl    Bad engine floorplan for the check
# ---------------------------------------------------------------------

# The first SA cache SRAM turns back to R0, so that its pins face the
# south die edge, job_valid moves from the east edge to the west, and
# every tenth row of the floorplan goes, which lifts the utilization
# about seven points over its target.
set cache [lindex [lmap inst [$place_block getInsts] {
    if {[[$inst getMaster] getName] ne "RM_IHPSG13_1P_64x64_c2_bm_bist"} continue
    set inst
}] 0]
$cache setPlacementStatus PLACED
$cache setOrient R0

set die [$place_block getDieArea]
set bterm [$place_block findBTerm job_valid]
set bpin [lindex [$bterm getBPins] 0]
set box [lindex [$bpin getBoxes] 0]
set layer [$box getTechLayer]
set width [$box getDX]
set height [$box getDY]
set y [expr {([$die yMin] + [$die yMax]) / 2}]
odb::dbBPin_destroy $bpin
set bpin [odb::dbBPin_create $bterm]
$bpin setPlacementStatus PLACED
odb::dbBox_create $bpin $layer [$die xMin] $y [expr {[$die xMin] + $width}] [expr {$y + $height}]

set index 0
foreach row [$macros_block getRows] {
    if {[incr index] % 10 == 0} {
        odb::dbRow_destroy $row
    }
}
