source [file join [file dirname [info script]] setup.tcl]

# SIGN-OFF DRC MARKERS
# V0.M1.AUX.3 on the routed tile at 833 ps: the router put a VIA12 on an XOR2x2's input A 54 nm from
# the cell's own V0, and its landing widens the input's M1 there. The XOR2x1 has its pins elsewhere.
set drc_swaps {
  {55.593 49.005 XOR2x1_ASAP7_75t_L}
}

source $flow_common/eco.tcl
