source [file join [file dirname [file normalize [info script]]] .. engine setup.tcl]
set flow_level [file dirname [file normalize [info script]]]

# FIFO STACK
# Two rows of register file halves under the first spinor row. Each row is rounded up to the
# row grid from the one below it.
set fifo_row 4.32
set fifo_row_gap 2.16
set fifo_channel 21.6
set fifo_gap 5.4
set link_gap 5.4

# HOLD CELLS BEFORE THE FORK
# The ingress files' fabric-clock inputs, whose nets fork to both halves.
set fork_inputs {u_ingress_fifo.* {wdata_in waddr_in wen_in}}
set fork_delay_cell HB4xp67_ASAP7_75t_L

# HOLD ON THE TREE
# Placement estimates the wires from the fabric port to the files' clock gates longer still than
# at the L, since the high halves stand a row further north: at the tree stage the files' clocks
# read about 35 ps late against the stage registers, and 5 ps at sign-off. The tree stage mends
# only the misses beyond that, and routing mends the rest on global routes.
set cts_hold_margin -45
