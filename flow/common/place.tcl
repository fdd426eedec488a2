read_stage global_place
read_constraints

# PORT BUFFERS
# Every port that switches gets a buffer of its own, so that its load and slew at the block
# edge do not hang on the logic inside.
buffer_ports

# DESIGN REPAIR
estimate_parasitics -placement
repair_design
connect_supplies

# LEGALIZATION
detailed_placement

# TIMING REPAIR
estimate_parasitics -placement
repair_timing -setup
detailed_placement
connect_supplies
check_placement

write_stage place
report_stage place
