source [file join [file dirname [file normalize [info script]]] .. engine setup.tcl]

# ECO 1
# The change is made on the released engine's final database. Start cells keep their places:
# new cells go into the gaps beside the cells that they connect to, and a start cell is resized
# only where its new size fits in its place.
set eco_start $::env(ECO_START)
set eco_edits $::env(ECO_EDITS)
set eco_prefix eco1_

# A new flop takes the clock leaf and the scan chain of the nearest flop of its own unit, found
# by these patterns on the instance names.
set eco_neighbours {
  u_twist.*          u_twist.*
  u_ingress_feeder.* u_ingress_feeder.cfg_*
}

# The hub's tightest paths start at the multiplier's operand flops, so their leaves take no new
# flop, which would delay their clock. No leaf takes more than a few new flops.
set eco_avoid_leaves_of {u_twist.twist_factor*}
set eco_flops_per_leaf 4

# Gaps are sought this far from a new cell's wanted place, in sites and rows.
set eco_search_sites 400
set eco_search_rows 20
