Engine static drop at the register files
========================================

The first whole run of the engine read a static drop of 1.76% on VDD and 2.25% on VSS against the engine's share
of 1.5%, both at the ingress register files by the die's south edge.

The segment currents in the run's ``ir`` folder showed the cause. The memory grid joined each register file's M4
supply pins only to the hub's M5 straps that happened to cross it (0.12 um wide at a 5.4 um pitch), one or two per
net on an 8.36 um wide file. A file draws about 9.6 mA a rail, which left through six M5-to-M6 vias carrying up
to 1.55 mA each (2.0 mA on VSS). The drop followed the strap count: 9.9 to 12.3 mV on VDD over files with one
strap a net, 8.4 to 10.9 mV over those with two. Setting one layer's resistance near zero at a time cut the
worst drop most for M5 and M6, so it built up in the lone strap's wire and the straps above, not in the vias. On
VSS the first bump row also lay 37.5 um from the south edge, against 12.5 um for VDD.

Changes, all in the grid script:

* each register file gets five M5 straps a net of its own, joined to its M4 pins and to M6, without a halo so that
  the hub's M5 straps still reach the rails below the files;
* M8 at a 6.08 um pitch and M9 at 50/7 um, so that every 16 um bump pad is centred on a strap of its own net and
  covers three;
* the bump array keeps its 50 um pitch per rail and its half-pitch offset between rails, with its first rows moved
  to the south edge (VDD from (12.5, 8.0) um, VSS from (37.5, 33.0) um).

.. list-table::
   :header-rows: 1

   * - Step
     - VDD
     - VSS
   * - first whole run
     - 1.76%
     - 2.25%
   * - register-file straps
     - 1.22%
     - 1.68%
   * - and denser M8/M9
     - 0.93%
     - 1.26%
   * - and the bump origin (sign-off power and IR run)
     - 0.94%
     - 1.06%

The intermediate rows come from the grid's own analysis on the earlier database, the last from sign-off's power
and IR run. Routing, grid and macros passed again on the rebuilt engine, with 0 router violations.

Electrical check on the rebuilt engine
--------------------------------------

The next whole run failed one electrical item::

    fail port_buffers: 1 ports meet logic with no buffer or pad between: rst_core_n

The resynthesized hub fed the three synchronizers of ``rst_core_n`` straight from the pin, because the port
buffering leaves out inputs whose outside the constraints give. The engine's placement now gives every data input
that reaches logic directly a buffer of its own (two ports), and the flow's timing stayed met (setup +29.9 ps at
SS, hold +7.3 ps at FF).
