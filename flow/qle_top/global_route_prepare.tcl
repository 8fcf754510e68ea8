# Hold margin at global route
# Global routing reads the top's own clock tree 20 to 40 ps later, against the partitions' branches, than
# the extracted wires do, so a hold repair at the routed margin here would buffer hundreds of paths out of
# the partitions that meet hold once routed. Only misses beyond that are repaired here, and the repair on
# extracted wires after detailed routing takes the rest to the routed margin.
set ::env(HOLD_SLACK_MARGIN) $::env(GLOBAL_ROUTE_HOLD_SLACK_MARGIN)
