Functional ECO patches
======================

This folder holds no patch. Release 2.0 merged release 1.4's change, the two-cycle done pulse, into
``rtl/``, ``tb/`` and ``models/``: the RTL patch into ``rtl/engine``, the model and bench patches into
``tb/``, whose bench is 1.4's. Release 1.4 had no change in ``models/``.

The metal-only ECO of 1.4 (level ``engine_eco2``, ``make eco2`` and the scripts under ``flow/eco2``)
was removed with its level. Its edit finds release 1.3's registers, nets and spare clusters by name on
1.3's routed engine, so it cannot serve the 2.0 database, whose sources already hold the change.
Release 1.4's commit 0ffaee3 keeps those scripts and rebuilds ``engine_eco2``. The spare list's
marking of used cells (``scripts/spare_list.py --used``) and the check of a used list
(``scripts/check_spares.py --used``, ``make spares-sample``) stay for the next ECO that takes spares.

``make eco1-source`` and ``make eco1`` are the tooling of release 1.2's ECO, which resynthesizes
patched RTL and copies the changed cones into the layout. With no patch here they apply nothing, and
no level uses them.
