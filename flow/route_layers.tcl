# Routing layers and global routing capacity, for the global routing stage, detailed routing and the route
# ECO. Sourced by flow/route.tcl and flow/route_eco.tcl.

# the notch is the placement blockage that reaches the die's north-east corner (flow/floorplan.tcl)
proc notch_box {} {
  set block [ord::get_db_block]
  set die [$block getDieArea]
  foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    if {[$box xMax] == [$die xMax] && [$box yMax] == [$die yMax]} {
      set dbu [$block getDbUnitsPerMicron]
      return [list [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] \
        [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
    }
  }
  error "no blockage reaches the die's north-east corner"
}

# signals on M2 to M7 and the clock on M4 to M7; M1 holds the cells' pins and rails, and M8 and M9 are the
# modem's. M2 also carries the followpins and the pin access of 300,000 cells, so it is reserved more than
# the stock 0.25, and the upper layers keep more of their tracks for the long nets round the L.
#
# The global router's gcells are 0.57 um, and the column of them that holds the notch's west edge
# (168.72 to 169.29 um) lies 0.19 um in the die and 0.38 um in the notch's obstruction. The router counted
# the tracks of that slice and sent long vertical runs down it: net119 ran 35 um on M5 there, and every
# detailed route from 89678f9 on left it within 0.061 um of the obstruction against the 0.072 um that a
# wide shape needs (runs/route-eco.rst). Above the notch's foot no cell stands in that column, since the
# core keeps a row clear of the edge, and the edge pins are on M4; so the column gives no capacity to any
# other layer there. The region covers the column and no other (global routing of the clock stage's
# database of 41c65ff: no guide of more than one gcell on those layers in the column above the foot, net119
# on M7 one column west, no overflow)
proc route_layers {} {
  set_routing_layers -signal M2-M7 -clock M4-M7
  set_global_routing_layer_adjustment M2 0.40
  set_global_routing_layer_adjustment M3 0.25
  set_global_routing_layer_adjustment M4-M7 0.15
  lassign [notch_box] x y x1 y1
  foreach layer {M2 M3 M5 M6 M7} {
    set_global_routing_region_adjustment [list [expr {$x - 0.6}] $y [expr {$x + 0.6}] $y1] \
      -layer $layer -adjustment 1.0
  }
}

# The incremental router routes again only the nets that a repair touched, and cannot move the others to make
# room. In the global routing of the RTL of 9d9c5d2 it stopped on an overflow (GRT-0116) after the repair
# design step, which a session on the same routes, repaired again, did not show. So the incremental mode is
# closed with any overflow it leaves, and every net is routed again, as in the stage's first routing (about
# 6 minutes); an overflow then stops the stage
proc route_every_net {report} {
  global_route -end_incremental -allow_congestion
  global_route -congestion_iterations 50 -congestion_report_file $report -verbose
}
