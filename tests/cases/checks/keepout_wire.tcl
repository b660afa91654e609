# Writes a copy of a top database with one signal net routed on Metal3
# through the keep-out and up to Metal4 by a via there, as a bad input for
# check_final.tcl.
read_db $::env(GOOD_ODB)
set tech [[ord::get_db] getTech]
set block [ord::get_db_block]
set die [$block getDieArea]
set net [$block findNet src_ready]
set x [expr {[$die xMin] + 4 * [$die dx] / 10}]
set y [expr {[$die yMin] + 8 * [$die dy] / 10}]
set half [expr {[$die dy] / 8}]

set wire [odb::dbWire_create $net]
set encoder [odb::dbWireEncoder]
$encoder begin $wire
$encoder newPath [$tech findLayer Metal3] ROUTED
$encoder addPoint [expr {$x - $half}] $y
$encoder addPoint $x $y
foreach via [$tech getVias] {
    if {[[$via getBottomLayer] getName] eq "Metal3"} {
        $encoder addTechVia $via
        break
    }
}
$encoder addPoint $x [expr {$y + $half}]
$encoder end

write_db $::env(BAD_ODB)
