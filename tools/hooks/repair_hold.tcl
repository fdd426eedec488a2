# Hold repair otherwise pads every end that meets the margin narrowly on wires taken a little
# worse than estimated, which took 1,576 delay cells at the engine's global routes to mend a
# single end that missed by 0.6 ps. The margin alone is kept in hand.
lappend hold_repair_options -hold_missed_only
