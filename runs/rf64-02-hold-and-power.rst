Hold and power of the engine on 64-word files
=============================================

The first layout of the accepted plan (commit 57a366b) passed a whole sign-off run except the record, with
setup +28.4 ps and hold +0.6 ps, 190.73 mW on the workload and 1.953 nJ a site. It had 775 hub hold cells
against the bar of 630. By cause at FF (``make hold-causes`` on that run) the memory pins took 464 cells, 446 of
them at the ingress files' write side over 562 endpoints, so most data bits were padded once for each half. The
power left 0.5 mW to the bar of 191.2 mW, half the margin that the plan asks.

We then tried the changes below, one or two at a time, in build folders of their own at 4 to 8 threads. Each was
built from the working files between commits 57a366b and 0351d5a and judged by sign-off's power, slack and
electrical groups (``signoff run ... --only power,slack,electrical``). The hold cells are counted by
``scripts/added_cells.py`` on the final DEF. Only the last row is committed, as 0351d5a.

.. list-table::
   :header-rows: 1

   * - Run
     - Change against the run before
     - Hub hold cells
     - Power (mW)
     - Setup / hold at sign-off (ps)
   * - 57a366b
     - first layout, whole sign-off run
     - 775
     - 190.73
     - +28.4 / +0.6
   * - S
     - stall replicas fixed at their tiles; ECO power recovery by sizing (``repair_timing -recover_power``)
     - 742
     - 191.43
     - +10.9 / +3.4
   * - Q
     - as S, with placement and setup repair spending spare slack on power instead of the sizing step
     - not counted
     - 191.44
     - +32.2 / +3.2
   * - T
     - as S without the sizing step; a delay cell before each ingress fork; the scan enable repair held to
       its tree
     - 662
     - 191.39
     - +22.6 / +4.0
   * - U
     - T with the ECO's design repair held to the nets that miss a limit
     - 657
     - 191.27
     - +22.5 / +4.0
   * - X
     - U without the stall replica rule
     - 585
     - 191.43
     - +30.3 / +1.2
   * - d
     - U with timing repair buffers removed where setup keeps 150 ps and hold 20 ps
     - 832
     - 190.54
     - +20.9 / +4.0, 18 pins over the slew limit
   * - e
     - d with hold kept at 40 ps and the merged nets repaired to a 20% slew margin
     - 665
     - 191.54
     - +22.3 / +3.7
   * - f
     - e with the removals held to drivers as wide as the buffer and six loads, forks also at the egress read
       ports, and the widest clock gates on the fabric port
     - 655
     - 190.94
     - +17.7 / +3.9, one fork cell over the slew limit
   * - h (0351d5a)
     - f without the egress forks, the wide gates and the stall rule; the tree stage's hold repair held to
       misses beyond 45 ps; the routing stage's design repair held to the nets that miss a limit
     - 604
     - 190.78
     - +32.3 / +4.8

What we learned from the rows:

* The sizing step changed no cell on the first layout and 8,202 cells on run S, with no gain in power. Spending
  spare slack in placement gave none either. Neither stayed.
* Whenever a limit is missed, the design repair of the routing and ECO stages also buffers every net that crosses
  a macro for sharper edges, 700 to 1,000 buffers at this level, which no limit asks for. Held to the nets that
  miss, it saved 0.12 mW in the ECO (T to U). The routing stage found no miss on these layouts, so holding its
  repair changed nothing there.
* Removing timing repair buffers gains up to 0.7 mW (U to d), but only where the driver can take the load: the
  first cut broke the slew limit on 18 pins, and repairing every merged net gave the buffers back. With the
  drive and load rules 1,597 to 2,042 buffers go, for 0.3 mW (U to f) to 0.65 mW (X to h).
* The fixed stall replicas cost 0.25 mW in the clock tree, which must reach eight flops at the hub edges, and
  run X without them drew 0.26 mW less clock power than U. The rule was withdrawn, and the three south replicas
  are known misses of ``make stall-replicas``, as two are at the L.
* A delay cell before each ingress fork took the memory-pin cells from 464 to about 290. The tree stage's repair
  had added about 80 more, because placement reads the files' clocks 35 ps late against the stage registers where
  sign-off reads 5 ps; from 45 ps on it leaves them to routing. Forks at the egress read ports and wider clock
  gates saved nothing.
* Layouts that differ only in such details spread by about 0.5 mW and 80 hold cells, so no single run fixes a
  figure to better than that.

The layout of 0351d5a is the release candidate. It meets the bar of 1.958 nJ with 0.45 mW to spare, under the
1 mW that the plan asks, and the hold bar with 26 cells to spare. Its whole sign-off run gives the released
figures.
