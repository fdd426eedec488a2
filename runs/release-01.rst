Release 1.0
===========

``make signoff THREADS=8`` ran on a clean checkout of the release commit 833007b with an empty build folder,
followed by ``make handoff handoff-readback size-report integration-figures``. Since the closure run on
1b46da5 only the engine's abstract changed (its blockages now leave the notch free), with the documents and
the reports. The layouts, netlists and Liberty views are byte for byte those of the closure run. The verdicts,
with the release bars::

    SIGNOFF PASS tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
    SIGNOFF PASS engine: 31 passed; not applicable: frozen, antenna, faults

``make signoff`` took 1,958 s from the empty build folder, and the hand-off and reports 924 s
more. Every own check passed: floorplan and scan at both levels, utilization, channels, SLVT share, the scan
shift of all 20 chains, the four-state reset simulation and the flat timing (setup +30.4 ps SS, hold +6.8 ps FF).

Record
------

The release bars and ``--record`` do not go together, so the figures were written by a separate whole run of
each level with ``--record`` on the closure checkout (1b46da5): both gave SIGNOFF PASS and left
``runs/signoff.csv`` unchanged, and the release run's record check passed against it.

Hand-off
--------

Each of ``build/handoff/tile`` and ``build/handoff/engine`` holds 17 files: the GDS, the LEF, the netlist, the
Liberty views at SS, TT and FF, the SPEF of each corner, the six stand-alone SDC files (func and shift at SS, TT
and FF), ``signoff.txt`` and ``MANIFEST.txt``. The manifests name commit 833007b and a clean tree. Read back in
fresh sessions, the engine's netlist and SPEF give the sign-off run's port slacks exactly; its Liberty view
differs as ``runs/handoff-01-readback.rst`` explains; the table is the same as that of the closure run. The
integration figures of the release build equal those that the integration notes quote, except that the
abstract now has no blockage over the notch.

CI
--

``.ci/run`` on a clean clone of 833007b with an empty ``HOME`` passed in 599 s, with the engine's whole
sign-off run with ``--record`` going on beside it.
