# ----------------------------------------------------------------------------
# floorplan_faults.tcl
# Deliberate floorplan faults for the check's self-test
# ----------------------------------------------------------------------------

set block [ord::get_db_block]

# Bank 2 turned upside down
set bank [lindex [macros_matching {^g_bank\[2\]\.}] 0]
$bank setPlacementStatus PLACED
$bank setOrient R180

# A row left in the back-to-back gap between banks 0 and 1
set lower [[lindex [macros_matching {^g_bank\[0\]\.}] 0] getBBox]
set upper [[lindex [macros_matching {^g_bank\[1\]\.}] 0] getBBox]
set site  [[lindex [$block getRows] 0] getSite]
set y     [expr {([$lower yMax] + [$upper yMin] - [$site getHeight]) / 2}]
odb::dbRow_create $block gap_row $site [$lower xMin] $y R0 HORIZONTAL 100 [$site getWidth]

# desc_valid moved from the west edge to the north edge
set die [$block getDieArea]
place_pin -pin_name desc_valid -layer Metal2 -pin_size {0.3 1.0} -force_to_die_boundary \
    -location [list [expr {[$die xMax] / 2000.0}] [expr {[$die yMax] / 1000.0}]]

# The die of the outline before freeze (2,416.80 by 1,617.84 um)
set old_die [odb::Rect]
$old_die init 0 0 [expr {round(2416.80 * [$block getDbUnitsPerMicron])}] \
    [expr {round(1617.84 * [$block getDbUnitsPerMicron])}]
$block setDieArea $old_die
