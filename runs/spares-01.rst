Spare clusters at both levels
=============================

The spare clusters are placed right after global placement. The tile takes a 4 x 4 grid over its core. The hub
takes one cluster at the mid-height of each crossbar channel, and then clusters chosen greedily until every
placed cell is reached. Both levels were built to the final layout four times, from 23cfb08 with the spare
cell flow on top, and the spare cell check was run on each final DEF.

- The first engine layout missed the 30 um reach by far: ``input10284``, the port buffer of ``scan_in[17]``
  at (219.00, 359.50), was 60.9 um from the nearest cluster. Port buffers are added after global placement,
  so the cover did not see them. Each signal pin now counts as a cell on the row nearest to it.
- The second missed by 14 um, at the port buffers of ``scan_out[18]`` and ``scan_out[19]`` north of the link
  channels. Those channels run up to the die edge, and the soft blockages at their mouths had been kept free
  of clusters. Clusters may now use the soft blockages, and the cover tries every fourth row, so the strip of
  four rows between the link banks' top and the core edge gets clusters too.
- The third reached every cell (worst 26.1 um), but legalization had pushed the clusters at three channel
  mouths a few rows into the channels, which then held two clusters each. The gates and the tie are now
  fixed on free sites clear of the taps, so legalization moves the logic around them. The flops stay movable
  because the tree builder reconnects them and repair may resize them (3 of 86 hub flops went above x2).
  The check counts a cluster as inside a channel when its centre is.

The fourth build passed the check at both levels, and its figures stand against the same commit without
spares below. The difference in hub hold buffers is larger than the spares explain and comes from placement.

::

    PASS spares tile: 224 spare cells in 16 clusters, 1.18% of 19051 placed cells, every logic cell within 20 um of a complete cluster
    PASS spares engine: 602 spare cells in 43 clusters, 1.12% of 53887 placed cells, every logic cell within 30 um of a complete cluster
      ok    distance: worst 25.47 um from _047924_ at (99.33, 1.49) to cluster c21 at (84.35, 22.08), over 53285 logic cells, limit 30 um centre to centre
      ok    channels: 6 channels, clusters at mid-height offsets channel0 +0.04, channel1 +0.06, channel2 +0.04, channel3 +0.06, channel4 +0.02, channel5 +0.06 um

.. list-table::
   :header-rows: 1

   * - Level
     - Spares
     - Cells
     - Cell area (um2)
     - Setup SS (ps)
     - Hold SS (ps)
     - Hold FF (ps)
     - Hold buffers
   * - tile
     - none
     - 18,911
     - 3,064.06
     - +15.3
     - +19.7
     - +8.3
     - 82
   * - tile
     - 224
     - 19,051
     - 3,076.35
     - +9.3
     - +27.6
     - +6.9
     - 74
   * - hub
     - none
     - 53,800
     - 8,354.76
     - +25.3
     - +22.4
     - +4.2
     - 872
   * - hub
     - 602
     - 53,887
     - 8,264.37
     - +28.9
     - +20.9
     - +4.5
     - 480

Cells and areas are the added-cells report's final figures, slacks the flow's final report. The sign-off
command was not run on these layouts, and no ECO has yet reconnected a spare cell.

Later changes
-------------

The figures above are those of the 14-cell mix. The release build takes a mix of 12: one NAND and one NOR in
place of two of each, which saves about 8 um2 of the hub's cell area, and a hub margin of 4 um in place of 6,
which gives fewer clusters. The tile's sign-off then found one V0.M1.AUX.3 violation inside a spare AOI21x1,
whose three inputs share the tie net: the router widened the cell's M1 pin with two 7 nm patches over a V0. With
AO21x1 and OA21x2 for the AND-OR and OR-AND gates the tile's DRC passed. The release record gives the figures of
that build.
