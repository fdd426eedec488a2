Tile outline from the routed utilization
========================================

The first real tile (two multipliers) routed clean at 82.08 um square, the size of the plan, but at 41%
utilization, because the plan's size assumed 27,000 cells.

The floorplan now derives the side from the synthesized area: every flop is counted at the size of its scan
flop, 6.3% is added for the clock tree, port buffers and repair, and the sum is divided by 0.60 less the share of
the taps. The side is rounded up to whole rows and is never shorter than the pin column. The pin step went from
six to five M4 tracks (0.24 um), so the 217 pins take 58.2 um of the east edge.

.. list-table::
   :header-rows: 1

   * - Run
     - Multipliers
     - Side (um)
     - Routed utilization
     - Setup SS (ps)
     - Hold FF (ps)
   * - tile-02-first
     - 2
     - 82.08
     - 41%
     - +18.9
     - +4.0
   * - tile-03-k3-sized
     - 3
     - 74.79
     - 59.9%
     - +12.3
     - +9.6

The second row comes from sign-off's timing run on the routed tile. Its layout and decks run passed as well
(placement, grid, routing with 0 router violations, DRC with no marker outside the stock rules, LVS), and its
power run gave 9.29 mW on the workload with a static drop of 0.24% on VDD and 0.26% on VSS against the tile's
share of 0.5%. The function, logic and project groups were not part of these runs.

Lines from the timing report::

    setup_slack_func_SS_ns 0.012303    hold_slack_func_FF_ns 0.00962
    clock_slew_ps 23.175               port_skew_ns 0.0040
