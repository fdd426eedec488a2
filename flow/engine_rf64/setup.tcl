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
