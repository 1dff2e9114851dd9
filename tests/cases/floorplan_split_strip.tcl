# ---------------------------------------------------------------------
# floorplan_split_strip.tcl    Bad cluster placement for the check
# ---------------------------------------------------------------------

# The first replay ESN SRAM turns its pins west, away from the bank
# logic. The configuration unit moves into the east strip, as the placer
# left alone had split the top's units. The top engine moves 10 um north,
# and a row is laid into the channel below it.
set replay [lindex [lsort [lmap inst [$place_block getInsts] {
    if {[[$inst getMaster] getName] ne "RM_IHPSG13_1P_256x64_c2_bm_bist"} continue
    $inst getName
}]] 0]
set sram [$place_block findInst $replay]
$sram setPlacementStatus PLACED
$sram setOrient R270

set die [$place_block getDieArea]
foreach inst [$place_block getInsts] {
    if {[string match u_config.* [$inst getName]]} {
        $inst setLocation [expr {[$die xMax] - 300 * $dbu}] [[$inst getBBox] yMin]
    }
}

set engine [$place_block findInst u_engine3]
lassign [$engine getLocation] x y
$engine setPlacementStatus PLACED
$engine setLocation $x [expr {$y + 10 * $dbu}]

set row [lindex [$place_block getRows] 0]
set below [[$place_block findInst u_engine2] getBBox]
odb::dbRow_create $place_block channel_row [$row getSite] [expr {[$below xMin] + 100 * $dbu}] \
    [expr {[$below yMax] + 12 * $dbu}] R0 HORIZONTAL 100 [[$row getSite] getWidth]
