Functional ECO patches
======================

Patches here are applied by ``make eco1-source`` to a copy of ``rtl/``, ``tb/`` and ``models/``, and
``make eco1`` takes the patched RTL to the engine's final database as a scripted stage. The folder holds
no patch at present: the changes of release 1.2's ECO are part of the sources since release 1.3.
