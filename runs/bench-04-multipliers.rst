Bench at one and two multipliers
================================

The requirements accept one to three multipliers a tile. Every layout has three, and every bench, gate-level and
sign-off run elaborated the tile with ``dsl_pkg::MULTIPLIERS`` at 3. The branches that one and two multipliers
build were never simulated: the link register's turns in the sequencer (``link_pairs``, ``link_every``) and the
multiplier (``turn``, ``first``), the projector's half-spinor register at two multipliers (``hold``) and the half
clock gate at one. A fault in ``link_turn`` at one multiplier (``cycle[3] || cycle[5]`` written as
``cycle[3] && cycle[5]``) passed every test in CI.

Fix
---

``make multipliers-bench`` (in CI) copies the sources twice, sets ``MULTIPLIERS`` to 1 and to 2 in the copies'
package, and runs each of the engine bench's twelve tests on both at seed 1. A run passes only when it ends in
BENCH PASS, its first line names the count and its exit status is zero. ``make multipliers-bench-cut`` (in CI)
requires the workload run to fail on a copy at one multiplier with the fault above and on a copy at two with
``link_turn`` stuck low.

The conflict test at one multiplier
-----------------------------------

At one multiplier a bank serves the 30 reads of five tiles within the 36-cycle slot, so the plain mapping causes
no conflict stall and takes the time of the skewed one. The engine bench's conflict test requires the plain mapping
to be more than half a cycle a site slower than the skewed one at two and three multipliers, and the two to be
within half a cycle a site of each other at one.

The first form of the target ran against a bench whose conflict test required the plain mapping to be slower at
every count, so at one multiplier it ended in BENCH FAIL with one error on correct RTL. The bench is locked, and a
copy corrected in the project failed the sign-off command's lock check. The target therefore took that run as a
listed miss that had to end in BENCH FAIL with exactly that one error. The locked bench now has the rule above.
The project's bench is equal to it again, and the target requires every run to pass, with no listed miss.

.. list-table::
   :header-rows: 1

   * - Multipliers
     - Plain mapping (cycles a site)
     - Skewed mapping
     - Plain conflict stall cycles
     - Conflict test
   * - 1
     - 36.430
     - 36.430
     - 0
     - BENCH PASS (BENCH FAIL with 1 error, a listed miss, before the locked bench had the rule at one)
   * - 2
     - 25.352
     - 18.430
     - 875
     - BENCH PASS
   * - 3
     - 25.352
     - 12.438
     - 1,642
     - BENCH PASS

Results
-------

.. list-table::
   :header-rows: 1

   * - Run
     - Before
     - After
   * - ``make multipliers-bench``
     - not run
     - 24 of 24 runs BENCH PASS (23 of 24 and the conflict test at one multiplier a listed miss before the
       locked bench had the rule at one)
   * - ``link_turn_pairs`` cut, one multiplier
     - passed every test in CI
     - BENCH FAIL (672 errors)
   * - ``link_turn_every`` cut, two multipliers
     - passed every test in CI
     - BENCH FAIL (896 errors)

The target was seen to fail on a package whose count line had been changed and on the sources with the first
cut's fault (12 of 24 runs passed). In its present form it fails with the earlier bench, whose conflict test fails
at one multiplier (23 of 24 runs passed), and passes with the bench now locked (24 of 24).

Sign-off
--------

No sign-off input changed. ``make signoff THREADS=8`` on 6962555, on a build of the same sources, gave SIGNOFF PASS
at ``tile``, ``engine``, ``engine_rect`` and ``engine_rf64`` with the release bars and passed every own check, in
6,290 s::

    SIGNOFF PASS tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
    SIGNOFF PASS engine: 31 passed; not applicable: frozen, antenna, faults
    SIGNOFF PASS engine_rect: 31 passed; not applicable: frozen, antenna, faults
    SIGNOFF PASS engine_rf64: 31 passed; not applicable: frozen, antenna, faults

Faults that no port shows
-------------------------

A probe outside the repository ran 22 one-line faults in the branches that only one or two multipliers build,
each through the workload and random tests at seed 1. 18 failed both. Four passed both:

* ``link_turn`` without ``active``, at one and at two multipliers (``1'b1`` at two), and ``half_turn`` without
  ``active`` at one. These enable the link or half-spinor register's clock in idle cycles, where its load select
  is high and it loads its input again. The first edge of every slot loads it as well, so the data that reaches
  the products is the same and only the clock power differs.
* ``half_load`` stuck at ``!active`` at two multipliers, where no register reads ``half_load``.

That no port shows the first three rests on this reasoning and on the two tests, not on a proof.
