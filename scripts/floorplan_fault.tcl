# Bad floorplan for the check's own test: bank 3 turned to S and pushed 5 um east, hsel moved to the north
# edge, the die one row taller
read_db build/flow/place.odb
set block [ord::get_db_block]

# Bank 3 macro
foreach inst [$block getInsts] {
  if {[string match {g_bank\\\[3\\\]*u_macro} [$inst getName]]} {
    set bad $inst
  }
}
lassign [$bad getLocation] x y
$bad setPlacementStatus PLACED
$bad setOrient R180
$bad setLocation [expr {$x + [ord::microns_to_dbu 5.0]}] $y
$bad setPlacementStatus FIRM

# hsel on the north edge
set pin [lindex [[$block findBTerm hsel] getBPins] 0]
set die [$block getDieArea]
odb::dbBox_destroy [lindex [$pin getBoxes] 0]
set x0 [ord::microns_to_dbu 100.0]
odb::dbBox_create $pin [[ord::get_db_tech] findLayer M5] $x0 [expr {[$die yMax] - 500}] [expr {$x0 + 24}] [$die yMax]

# Die one row taller
set die [$block getDieArea]
$block setDieArea [odb::new_Rect [$die xMin] [$die yMin] [$die xMax] [expr {[$die yMax] + 270}]]

write_db build/flow/bad_place.odb
