# Global routing capacity

# Lower the reserve on Metal2 and Metal3
# Placement keeps the reserves of fastroute.tcl, so that it spreads cells for
# pin access as before. With those reserves the global router ended with 673
# to 717 tracks of overflow at the mouths of the grid channels, every edge
# with free tracks, and detailed routing was clean. With 0.4 and 0.2 here it
# leaves 4, all on single edges at the west corner of the middle pairs'
# mouths.
set_global_routing_layer_adjustment Metal2 0.4
set_global_routing_layer_adjustment Metal3 0.2
