# ODB=DATABASE REPORT=FILE openroad -exit runs/strip_drc.tcl
# The router's design-rule check on the western strip of the block (x under 62.976 um), on a gcell grid of
# 17/7 um, as sign-off's routing check lays it for its first strip; prints the marker count. Written for
# the run record of c5961fe (runs/flow-ports.rst), to compare the final database with the stage databases
# before it; it is not part of the flow or of CI.
read_db $::env(ODB)
set block [ord::get_db_block]
$block setMaxRoutingLayer [[ord::get_db_tech] getRoutingLayerCount]
if {[$block getGCellGrid] eq "NULL"} { odb::dbGCellGrid_create $block }
set grid [$block getGCellGrid]
set die [$block getDieArea]
set step [expr {min(int(17 * [$block getDbUnitsPerMicron] / 7), [$die dx] / 2, [$die dy] / 2)}]
$grid resetGrid
$grid addGridPatternX [$die xMin] [expr {[$die dx] / $step}] $step
$grid addGridPatternY [$die yMin] [expr {[$die dy] / $step}] $step
drt::check_drc -box [list -1000000000 -1000000000 62976 1000000000] -output_file $::env(REPORT) -marker_name strip
puts "MARKERS [[$block findMarkerCategory strip] getMarkerCount]"
