Functional ECO patches
======================

The patches here are release 1.4's change, the two-cycle done pulse. ``make eco2-source`` applies
them to a copy of ``rtl/``, ``tb/`` and ``models/`` under ``build/eco2/src``, so that ``rtl/``,
``tb/`` and ``models/`` stay those of release 1.3 and ``make`` rebuilds 1.3's layouts. ``make eco2``
builds the change from the hub's spare cells on the 1.3 engine's final database.

``make eco1-source`` and ``make eco1`` are the tooling of release 1.2's ECO, which resynthesizes the
patched RTL and copies the changed cones into the layout. No level uses it now.

.. list-table::
   :header-rows: 1

   * - Patch
     - Change
   * - ``rtl.patch``
     - Header bit 69, the configuration bit ``cfg_long_done``, the delayed run-done register and
       the done register's new next state
   * - ``model.patch``
     - The reference model's configuration bit 69 and its model of the done port, cycle by cycle
   * - ``bench.patch``
     - Every cycle of ``done`` held to the model, the half-rate sampler, the ``long_done`` test and
       a last reset check run with ``long_done`` set
