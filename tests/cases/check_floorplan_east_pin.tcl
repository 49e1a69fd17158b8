# Bad input for the floorplan check: the globally placed DEF with one pin,
# drain_valid, moved from the north edge to the east edge

set block $::env(BLOCK)
source flow/lib/kit.tcl
source flow/$block/setup.tcl

read_kit_lefs $flavours
read_def build/$block/global_place.def
set design [ord::get_db_block]
set die [$design getDieArea]
# M4 runs east-west, as a pin on that edge needs
set layer [[[ord::get_db] getTech] findLayer M4]

set bterm [$design findBTerm drain_valid]
foreach bpin [$bterm getBPins] {
    odb::dbBPin_destroy $bpin
}
set bpin [odb::dbBPin_create $bterm]
set middle [expr {([$die yMin] + [$die yMax]) / 2}]
odb::dbBox_create $bpin $layer [expr {[$die xMax] - 48}] $middle [$die xMax] [expr {$middle + 24}]
$bpin setPlacementStatus PLACED

write_def build/$block/tests/east_pin.def
