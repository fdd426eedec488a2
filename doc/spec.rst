Engine specification
====================

The engine applies the inverse twisted term times the hopping term to one parity of a twisted-mass flavor
doublet, for a block of the local lattice held in on-chip banks. Eight identical hopping tiles each take one of
the eight directions. All tiles work on the same output site in lockstep, and the top level (the hub) sums their
results, applies the twist and streams the result out. Each run chooses its own twist (the configured factor, its
opposite or none), so that a solver can alternate the operator with its conjugate or with the hopping term alone
without draining the pipeline. The engine is one of 32 on the node chip. It is hardened in ASAP7 and closed at
1.2 GHz (833 ps) at SS 0.63 V 100 C as three levels: the tile, the engine in the L outline of the first node
chip, and the same engine in a rectangular outline for a second node chip (level ``engine_rect``, new in 2.1).

Release 2.0 is the 1.2 GHz speed grade of release 1.4 (new in 2.0). It has 1.4's function and drops into 1.4's
place on the chip with the same outline, pins and abstract. Release 1.4 closed at 1.125 GHz (889 ps). Release
2.0's RTL changes are listed in the section RTL freeze and releases. Release 2.1 adds the rectangular level
and leaves the tile and the L as released in 2.0 (new in 2.1). Release 2.2 adds level ``engine_rf64``, the L's
engine on register files of 64 words for the first node chip's second production lot (new in 2.2).

This document is the specification that the reference model, the RTL and the testbench are written from. The
port-level view for an integrator is in the interface description.

Levels, clocks and modes
------------------------

.. list-table::
   :header-rows: 1

   * - Item
     - Name
     - Notes
   * - Top level
     - ``engine``, module ``dsl_engine``
     - L-shaped outline, 8 tile instances, 18 SRAM macros
   * - Rectangular top level (new in 2.1)
     - ``engine_rect``, module ``dsl_engine``
     - the engine's netlist on a 303.264 x 347.76 um rectangle for a second node chip (see Rectangular
       derivative)
   * - Top level on 64-word register files (new in 2.2)
     - ``engine_rf64``, module ``dsl_engine``
     - the L's engine, outline, pins and abstract, with each FIFO register file built of two
       ``fakeregfile_64x64`` (see Engine on 64-word register files)
   * - Partition
     - ``tile``, module ``dsl_tile``
     - one hardened block, 8 instances, mirrored copies allowed
   * - ECO level of release 1.4
     - ``engine_eco2``, module ``dsl_engine``
     - retired in 2.0, since the sources now hold 1.4's function; the release 1.4 commit (0ffaee3) rebuilds it
   * - Core clock
     - ``clk_core``, 0.833 ns at every level (new in 2.0; 0.889 ns in 1.4)
     - port ``clk_core`` at the engine, port ``clk`` at the tile
   * - Fabric clock
     - ``clk_fab``, 1.333 ns
     - asynchronous to ``clk_core``, used only by the fabric side of the six FIFOs and of the reset control
   * - Modes
     - ``func``, ``shift``
     - ``shift`` runs every clock at 10 ns with ``scan_en`` = 1
   * - Resets
     - ``rst_core_n``, ``rst_fab_n``
     - active low, asynchronous at the engine; the tile gets a synchronous ``rst_n`` and registers it (new in
       2.0)

Uncertainty is 27 ps for setup and 8 ps for hold, with 5% OCV on cells and nets. Hold is signed off at FF and SS.

Number formats
--------------

.. list-table::
   :header-rows: 1

   * - Quantity
     - Format
     - Bits
   * - Spinor component (real or imaginary)
     - Q1.14, two's complement
     - 16
   * - Link component
     - Q0.15
     - 16
   * - Twist factor ``a``
     - Q0.15
     - 16
   * - Projected half-spinor component
     - Q2.14
     - 17
   * - Tile result component
     - Q4.19, saturated to +/-(2^23 - 1)
     - 24
   * - Sum across tiles
     - Q7.19
     - 27
   * - Output component
     - Q1.14, rounded to nearest even and saturated
     - 16

A complex value is packed with the real part in the low half and the imaginary part in the high half (for
example bits [15:0] real and [31:16] imaginary of a 32-bit complex value).

A quarter-turn code ``q`` (2 bits) stands for the factor i^q: 0 is 1, 1 is i, 2 is -1 and 3 is -i. Multiplying
by a quarter turn negates or swaps the real and imaginary parts and is exact in every format above, because the
values that it is applied to are held one bit wider or are saturated symmetrically.

Data layout
-----------

Spinor rows
~~~~~~~~~~~

A spinor bank row (128 bits) holds one flavor and one color of one site: four spin components, spin ``s`` at
bits [32s+31:32s]. A doublet site occupies six rows, ``row = 6 * slot + 2 * color + flavor``, so the flavors are
interleaved. The low 64-bit beat of a row holds spins 0 and 1, the high beat spins 2 and 3. Beat ``b`` (0 to 11)
of a site is row ``b / 2``, low half when ``b`` is even and high half when it is odd.

Block and box coordinates
~~~~~~~~~~~~~~~~~~~~~~~~~

The block extents ``L[mu]`` (mu = 0 to 3 for x, y, z, t) are 2 or 4, with at most 64 sites, so at most two
extents are 4. Block coordinates run from 0 to ``L[mu] - 1``. Box coordinates ``C[mu] = x[mu] + 1`` run from 0 to
``L[mu] + 1`` and include the one-site halo. A run computes the output sites of parity ``p`` (the sum of the block
coordinates modulo 2), and reads source sites of the other parity, in the block and in its halo. The block's
faces must lie on the lattice's own block grid, so every hop that leaves the block either stays inside the
lattice or crosses the lattice boundary at that face.

Bank function and row address
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A source site with box coordinates ``C`` is stored in bank ``n mod 8`` at slot ``n div 8``, where ``n`` is an index
over the source sites of the box. The dimensions are taken in the order ``d0, d1, d2, d3``: first those with
extent 4, then those with extent 2, each group in the order x, y, z, t. Then

::

   n = ((C[d3] * Q2 + C[d2]) * Q1 + C[d1]) * 3 + (C[d0] >> 1)
   Q1 = L[d1] + 3
   Q2 = L[d2] + 2

The strides are padded (3 in place of 2 or 3, and ``Q1`` one more than the box extent) so that the eight
neighbors of any output site fall into at least five different banks and no bank serves more than two tiles.
The halving of ``C[d0]`` is dense because the source sites alternate in parity along ``d0``.

.. list-table:: Bank use for every legal shape (both output parities, every output site)
   :header-rows: 1

   * - Extents (x y z t)
     - Order
     - Q1, Q2
     - Largest row of the box (read by runs)
     - Most tiles on one bank
   * - 2 2 2 2
     - x y z t
     - 5, 4
     - 179 (167)
     - 2
   * - 2 2 2 4
     - t x y z
     - 5, 4
     - 179 (167)
     - 2
   * - 2 2 4 2
     - z x y t
     - 5, 4
     - 179 (167)
     - 2
   * - 2 2 4 4
     - z t x y
     - 7, 4
     - 251 (233)
     - 2
   * - 2 4 2 2
     - y x z t
     - 5, 4
     - 179 (167)
     - 2
   * - 2 4 2 4
     - y t x z
     - 7, 4
     - 251 (233)
     - 2
   * - 2 4 4 2
     - y z x t
     - 7, 4
     - 251 (233)
     - 2
   * - 4 2 2 2
     - x y z t
     - 5, 4
     - 179 (167)
     - 2
   * - 4 2 2 4
     - x t y z
     - 7, 4
     - 251 (233)
     - 2
   * - 4 2 4 2
     - x z y t
     - 7, 4
     - 251 (233)
     - 2
   * - 4 4 2 2
     - x y z t
     - 7, 4
     - 251 (233)
     - 2

In every shape the two tiles that share a bank are served by that bank in 12 reads per site, which fits the
18-cycle site at two multipliers with room to spare, and fills the 12-cycle site at three.

The configuration bit ``plain_map`` selects a plain mapping that exists to exercise the stall: the order is
x, y, z, t with ``n = ((C[t] * (L[z] + 2) + C[z]) * (L[y] + 2) + C[y]) * ((L[x] + 2) / 2) + (C[x] >> 1)``, the
same bank and slot rule, and up to five tiles on one bank. Five tiles need 30 reads of a bank in a site, which fit
the 36-cycle site at one multiplier, so there the plain mapping causes no stall.

Link rows
~~~~~~~~~

Each dimension mu has a link bank. A link is a 3x3 complex matrix ``U`` of Q0.15 elements. Element ``e = 3 * row +
col`` is stored in row ``j = e / 4`` of the link, at bits [32k+31:32k] with ``k = e mod 4``. For the output site
with walk index ``s`` (see Runs), the link bank of dimension mu holds ``U_mu(x)`` at rows ``6s`` to ``6s + 2`` and
``U_mu(x - mu)`` at rows ``6s + 3`` to ``6s + 5``. The highest row used is 191.

Gamma basis
-----------

We use a chiral basis with gamma5 = diag(1, 1, -1, -1) and gamma_mu = [[0, B_mu], [B_mu^dagger, 0]], where

.. list-table::
   :header-rows: 1

   * - mu
     - B_mu
   * - x (0)
     - [[0, -i], [-i, 0]]
   * - y (1)
     - [[0, -1], [1, 0]]
   * - z (2)
     - [[-i, 0], [0, i]]
   * - t (3)
     - [[1, 0], [0, 1]]

Every row of ``B_mu`` has one nonzero entry, a quarter turn, so projection and reconstruction are exact.

Hopping term
------------

The engine computes, for each output site ``x`` of parity ``p`` and each flavor,

::

   D psi(x) = sum over mu of  (1 - gamma_mu) U_mu(x) psi(x + mu) phase(x, +mu)
                            + (1 + gamma_mu) U_mu(x - mu)^dagger psi(x - mu) phase(x, -mu)

and then applies the twist (see Twist and output). ``phase(x, d)`` is the configured quarter turn of face ``d``
when the hop from ``x`` in direction ``d`` leaves the block through that face, and 1 otherwise.

A tile with direction code ``dir`` (bits [2:1] the dimension mu, bit 0 the sign: 0 forward, 1 backward) computes
one term. With sign factor ``sigma`` = +1 (forward) or -1 (backward):

* Projection, for each flavor ``f``, color ``c`` and ``a`` in {0, 1}:
  ``h[f][c][a] = psi[f][c][a] + kappa[a] * psi[f][c][2 + perm[a]]``, exact in 17 bits.
* Product: ``r[f][c][a] = sum over c' of M[c][c'] * h[f][c'][a]``, where ``M[c][c'] = U[c][c']`` forward and
  ``M[c][c'] = conj(U[c'][c])`` backward. Products and sums are exact (29 fraction bits, 36 bits).
* Phase: ``r`` is multiplied by the hop's quarter turn, exactly.
* Rounding: ``r24 = sat(round_half_even(r / 2^10))``, saturated to +/-(2^23 - 1), each part separately.
* Reconstruction: the result spins 0 and 1 are ``r24[f][c][0]`` and ``r24[f][c][1]``; spin ``2 + b`` is
  ``lambda[b] * r24[f][c][perm[b]]``.

The coefficients, as quarter-turn codes for the forward sign (add 2 modulo 4 to every code for the backward
sign), are

.. list-table::
   :header-rows: 1

   * - mu
     - perm
     - kappa[0], kappa[1]
     - lambda[0], lambda[1]
   * - x
     - 1, 0
     - 1, 1 (i, i)
     - 3, 3 (-i, -i)
   * - y
     - 1, 0
     - 0, 2 (1, -1)
     - 2, 0 (-1, 1)
   * - z
     - 0, 1
     - 1, 3 (i, -i)
     - 3, 1 (-i, i)
   * - t
     - 0, 1
     - 2, 2 (-1, -1)
     - 2, 2 (-1, -1)

These follow from ``h = psi_upper - sigma * B psi_lower`` and ``lower = -sigma * B^dagger * upper``. Note that
``perm`` is its own inverse in every row, so the same entry serves projection and reconstruction.

Each tile computes the term of its own code. The eight codes should be a permutation of the eight directions;
if two tiles share a code, both compute that term and the sum counts it twice, which the model reproduces.

Twist and output
----------------

The hub sums the eight tile results of each spin component into ``X`` (27 bits per part, 19 fraction bits). For
flavor ``f`` and spin ``s``, ``g = +1`` for spins 0 and 1 and -1 for spins 2 and 3, ``t = +1`` for flavor 0 and -1
for flavor 1, and ``sign = g * t``. With ``a`` the configured signed twist factor and ``w`` the run's twist
selection (+1 by default, -1 for a run with ``negate_twist``, 0 for a run with ``hop_only``, see Packets and
Twist selection):

::

   Yr = Xr * 2^15 + w * sign * a * Xi
   Yi = Xi * 2^15 - w * sign * a * Xr
   out = sat16(round_half_even(Y / 2^(20 + shift)))

``Y`` has 34 fraction bits and ``out`` is Q1.14, saturated to [-32768, 32767]. ``shift`` (0 to 15) is the
configured output shift. This is ``x - i w a gamma5 tau3 x``, with the factor 1/(1 + a^2) left to the field scale.
A run with ``negate_twist`` gives the operator with the opposite twist, and a run with ``hop_only`` gives the
hopping term alone (``Y = X * 2^15``). Rounding, shift and saturation are the same for every selection.

For ``w = -1`` the sign of the product term is flipped and ``a`` itself is never negated, so a = -32768 is exact.
``|X|`` is below 2^26 and ``|a|`` at most 2^15, so ``|a * X| < 2^41`` and ``Y`` fits in 44 bits for every
selection.

Packets
-------

The host sends packets over the 256-bit ingress. ``in_first`` is high on the first beat of every packet. The
first beat is the header, with the packet type in bits [3:0]. Unused header bits must be zero and are ignored.

.. list-table::
   :header-rows: 1

   * - Type
     - Name
     - Header fields
     - Payload
   * - 1
     - Configuration
     - [69:4] see below
     - none
   * - 2
     - Spinor load
     - [6:4] bank, [15:8] first row, [24:16] row count N (0 to 256)
     - ceil(N / 2) beats
   * - 3
     - Link load
     - [5:4] dimension, [15:8] first row, [24:16] row count N (0 to 256)
     - ceil(N / 2) beats
   * - 4
     - Run
     - [6:4] see below
     - none

A load payload beat ``j`` carries row ``first + 2j`` in bits [127:0] and row ``first + 2j + 1`` in bits
[255:128]; the upper half of the last beat is ignored when N is odd. Row addresses wrap modulo 256. A header
with any other type is dropped as a one-beat packet. The packet length comes from the header alone, so a packet
must be sent whole. ``in_first`` is used only at acceptance (see Ingress FIFO), so a flag inside a payload is
ignored.

.. list-table:: Configuration header
   :header-rows: 1

   * - Bits
     - Field
     - Reset value
   * - [3i+6:3i+4], i = 0 to 7
     - direction code of tile i
     - i (x+, x-, y+, y-, z+, z-, t+, t-)
   * - [43:28]
     - twist factor ``a``
     - 0
   * - [2j+45:2j+44], j = 2 mu + side
     - quarter turn of face j (side 0 the upper face, left by +mu; side 1 the lower face, left by -mu)
     - 0
   * - [63:60]
     - output shift
     - 0
   * - [67:64]
     - extents, bit mu set for ``L[mu]`` = 4, clear for 2
     - 0 (2x2x2x2)
   * - [68]
     - ``plain_map``
     - 0
   * - [69]
     - ``long_done``, new in 1.4 (see Done pulse)
     - 0

Bits [255:70] of a configuration header are unused, must be zero and are ignored.

.. list-table:: Run header
   :header-rows: 1

   * - Bits
     - Field
     - Effect on the run
   * - [4]
     - output parity ``p``
     - the run computes the output sites of parity ``p``
   * - [5]
     - ``negate_twist``
     - the run uses -a (``w = -1``)
   * - [6]
     - ``hop_only``
     - the run uses no twist (``w = 0``), and bit 5 has no effect

Bits [255:7] of a run header are unused. A run with bits [6:5] both zero uses the configured ``a`` (``w = +1``).

A configuration or load packet waits until every earlier run has written its last word into the egress FIFO.
By then every earlier run has also left the selection queue (see Twist selection), so a
configuration never changes the factor or the selection of a run already accepted. A run packet starts as soon
as the walker has issued the previous run's last site, so consecutive runs go back to back whatever their
selections. Packets take effect in order.

Loads of no rows (new in 2.0)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A spinor or link load header may give a row count of 0. Such a load is a packet of the header alone. It takes
no payload beat and writes no row, and its bank and first-row fields have no effect, so the beat after the
header is taken as the next header. It waits behind earlier runs like any load, so the packet behind it takes
effect only after every earlier run has written its last word into the egress FIFO.

Runs
----

A run walks the output sites of parity ``p`` in lexicographic order of their block coordinates, x fastest, then
y, z and t. The walk index ``s`` counts these sites from 0 to ``V / 2 - 1``, with ``V`` the block's volume. For
each site and direction the address generator computes the neighbor's box coordinates, its bank and row, and
the face phase of the hop.

The results leave as six egress words a site, in walk order. Word ``r`` (0 to 5) of a site holds color ``r / 2``
and flavor ``r mod 2``, spin ``s`` at bits [32s+31:32s], each a Q1.14 complex value. ``done`` pulses once a run,
in run order, after the last word of the run has left the egress FIFO (see Done pulse).

Done pulse
----------

The egress feeder keeps the write position just past the last word of each finished run, and raises its run-done
register (``run_done``) for one cycle when the read pointer, as the core side sees it, reaches that position. The
read pointer counts the words taken at the egress port and crosses to ``clk_core`` in Gray code through a two-flop
synchronizer. The port register ``done`` follows ``run_done`` one edge later. ``done`` therefore rises at the
fifth ``clk_core`` edge after the ``clk_fab`` edge that takes the run's last word at the port, or at the sixth
when the synchronizer samples the pointer as it changes.

With ``long_done`` clear, ``done`` is high for one ``clk_core`` cycle, as in release 1.3.

Long pulse (new in 1.4)
~~~~~~~~~~~~~~~~~~~~~~~

The node's event unit samples ``done`` at every second ``clk_core`` edge, so it misses a one-cycle pulse half of
the time. With ``long_done`` set, ``done`` is high for two ``clk_core`` cycles, and the first of them is the cycle
in which the one-cycle pulse is high. A register ``run_done_delayed`` holds ``run_done`` for one more cycle, and
the done register takes

::

   done <= run_done | long_done & run_done_delayed

under its existing clear. ``long_done`` is set and cleared like the rest of the configuration. A core reset clears
it, and a fabric reset keeps it.

``done`` is still driven by its register, with no gate after it. Only the register's output inverter (the scan
flop has only a QN output) and the port buffer lie between it and the pin. We keep it so for three reasons:

* the node's event unit samples ``done`` as a register output on ``clk_core``
* the chip times the port as a register output against its 400 ps output budget
* an OR of two registers after the flops could glitch low between the two cycles, where one register falls and
  the other rises at the same edge

Spacing of pulses (new in 1.4)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Two runs' pulses never touch. The shortest run is a 2x2x2x2 block of 8 output sites, which gives 48 egress words.
Each word leaves in a ``clk_fab`` cycle of its own, so the last word of a run leaves at least 48 x 1.333 = 64.0 ns
after the last word of the run before it. That is 76 whole ``clk_core`` cycles of 0.833 ns (71 of 0.889 ns in
1.4). The synchronizer may see the first run's pointer one cycle late and the second run's on time, so the rising
edges of two runs' pulses are at least 75 ``clk_core`` cycles apart. A long pulse takes two of them, which leaves
at least 73 low cycles between two long pulses, where one is needed. These figures are bounds derived from the RTL
at the specified clock periods, not measurements.

Configuration and a pending pulse (new in 1.4)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A configuration takes effect once every earlier run has written its last word into the egress FIFO (see
Packets), but a run's ``done`` comes only after that word has left the FIFO and its pointer has crossed back to
the core side. A configuration that changes ``long_done`` can therefore take effect while the pulses of one or
more earlier runs are still to come.

The rule is that a pulse takes the value of ``long_done`` in force during its first cycle. The register equation
gives it, since the second cycle is decided at the edge that ends the first. A configuration applied at the edge
at which ``done`` rises, or earlier, sets the length of that pulse, and one applied at the edge that ends the first
cycle does not.

This is the usual case for a configuration packet that waits behind a run. It takes effect at the edge after the
run's last word is written. That word is taken at the port after the sixth ``clk_core`` edge from its write at the
earliest, and ``done`` rises at the fifth edge after that, so the new value sets the length of that run's pulse.
With ``out_ready`` held low a pulse waits without bound, and the new value sets the length of every earlier pulse
still to come, provided the words of every earlier run fit in the egress FIFO together (128 words). Otherwise the
run ahead of the configuration cannot write its last word until the host takes words, so earlier pulses can come
with the old length. A host that needs a known length for the pulse of each run changes ``long_done`` only after it
has seen the pulses of all earlier runs.

Reset during a pulse (new in 1.4)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A reset request drops ``done`` at the next ``clk_core`` edge in either cycle of a long pulse, as it drops the
one-cycle pulse, so ``done`` is low from the third ``clk_core`` edge of a reset. The same request clears
``run_done_delayed``, so a pulse that a reset cuts gets no second cycle after the reset.

Tile operation
--------------

A tile handles one doublet site in a slot of ``P = 36 / k`` enabled cycles, where ``k`` is the parameter
``MULTIPLIERS`` (1 to 3, planned 2). An enabled edge is a ``clk`` edge that the compute pipeline sees, that is,
one that ``stall`` did not suppress. The hub keeps a copy of this schedule.

.. list-table::
   :header-rows: 1

   * - Port
     - Width
     - Meaning
   * - ``clk``
     - 1
     - ``clk_core``
   * - ``rst_n``
     - 1
     - reset from the hub, active low
   * - ``cfg_dir``
     - 3
     - direction code (bits [2:1] the dimension mu, bit 0 the sign)
   * - ``site_start``
     - 1
     - start of a slot
   * - ``stall``
     - 1
     - the next edge is not an enabled edge
   * - ``spin_valid``
     - 1
     - a spinor beat is on ``spin_beat``, ``spin_phase`` and ``spin_data``
   * - ``spin_beat``
     - 4
     - beat number ``b`` of the site, 0 to 11
   * - ``spin_phase``
     - 2
     - quarter-turn code of the hop, taken with beat 0
   * - ``spin_data``
     - 64
     - beat ``b``, that is spins ``2(b mod 2)`` and ``2(b mod 2) + 1`` of row ``b / 2`` in bits [31:0] and [63:32]
   * - ``link_valid``
     - 1
     - a link element is on ``link_beat`` and ``link_data``
   * - ``link_beat``
     - 4
     - element number ``e = 3 row + col`` of U as stored in the link bank, 0 to 8. A backward tile transposes
       the matrix itself.
   * - ``link_data``
     - 32
     - element ``e``, real part in bits [15:0]
   * - ``res_valid``
     - 1
     - a result beat is on ``res_data``
   * - ``res_data``
     - 96
     - result beat (see below)
   * - ``scan_en``, ``scan_in``, ``scan_out``
     - 1, 2, 2
     - scan enable and two chains

* ``stall`` is registered in the hub. When it is high before an edge, the compute pipeline does not see that
  edge. The input registers, the ring's write side and the link buffer's write side see every edge.
* ``site_start`` is sampled at enabled edges only. The enabled edge at which it is seen high, while the tile is
  idle or at the end of a slot, is edge ``E0`` of the slot, and the slot's enabled edges are ``E0`` to ``E(P-1)``.
  The next slot can start at the next enabled edge.
* Every data input (``spin_*`` and ``link_*``) is captured in an input register at the tile's edge, and written
  into the ring or the link buffer at the next edge. A beat is usable by an enabled edge that comes at least two
  edges after its capture. ``site_start`` and ``stall`` drive the start and clock-gate logic directly, because the
  hub's copy of the schedule counts the edge at which the port itself is high.
* ``rst_n`` is registered at the tile's edge (``rst_n_q``, new in 2.0) ahead of its fan-out to the eleven
  clock-gate enables and the control, because at 833 ps that fan-out does not fit behind the hub's share of the
  period. The reset follows no schedule, so the register costs only one cycle of reset latency (see Resets).
* Row ``r`` of the ring is read at edge ``E(r * R)``, with ``R = 6 / k``. A write to ring row ``r`` for the next
  site may land at that edge or later.
* Link elements are read in three groups at edges ``E(2g * R)``, g = 0 to 2. Group g holds elements
  ``g, 3 + g, 6 + g`` for a forward tile and ``3g, 3g + 1, 3g + 2`` for a backward tile. A write to an element
  of group g for the next site may land at that edge or later.
* The twelve result beats of a site leave in beat order after its slot, one per enabled cycle, in the same
  cycles in every tile. Beat ``b`` is loaded into the result register at enabled edge ``E(P + b)`` of its slot,
  so at three multipliers the beats of back-to-back sites are continuous. ``res_valid`` comes from a register outside the gated clock, so each beat is valid for
  exactly one cycle however long a stall lasts. Beat ``b`` holds spins ``2(b mod 2)`` and ``2(b mod 2) + 1`` of
  row ``b / 2``, the first in bits [47:0] and the second in bits [95:48], each a 24-bit complex value.
* While ``rst_n_q`` is low every clock-gate enable is forced on.
* In simulation the tile asserts the rules of its ports once it has seen a reset of the hub. Its units arm their
  checks at the first low ``rst_n_q`` from their third ``clk`` edge on, because the two reset registers ahead of it
  can start low in a random start state while the hub runs. The checks are ``spin_beat`` below 12 and
  ``link_beat`` below 9 with their valid bits, ``site_start`` at an enabled edge of a busy tile only in the last
  cycle of its slot, ``res_valid`` only after an enabled edge of the emit cycles, and no two result beats in a row
  with the same beat number. Synthesis drops them.
* Each lane half selects its link operand by a register of its own (``operand_high``, new in 2.0), which holds
  the value of ``cycle[1]`` and is loaded at the same edges. At three multipliers these are six registers in
  place of one signal with a buffer tree ahead of the multipliers. The schedule does not change.

Gather and stall
----------------

The gather reads each tile's six rows through the crossbar into its ring, in row order. It has four register
stages from the bank address register to the tile input register, and the crossbar has no stage of its own.

.. list-table::
   :header-rows: 1

   * - Edge
     - Low beat (spins 0, 1)
     - High beat (spins 2, 3)
   * - 0
     - bank address register (row, chip enable) at the SRAM pins
     -
   * - 1
     - SRAM samples the address
     -
   * - 2
     - bank data register, 128 bits
     -
   * - 3
     - tile input register, through the 16-to-1 select
     - bank hold register, 64 bits
   * - 4
     -
     - tile input register, through the 16-to-1 select

Rules:

* Each bank reads at most one row a cycle.
* Each tile receives at most one row grant in any two consecutive cycles, so its port carries one beat a cycle.
* A tile's requests are granted in row order. The request for row ``r`` of the next site becomes eligible once
  row ``r`` of the current site has been read by the tile.
* Each bank grants the oldest eligible request whose tile port is free. Between requests of equal age the
  lower tile number wins.
* The gather runs at most one site ahead of the tiles.

The stall register is set before an enabled edge at which the tiles would read a ring row that is not complete
in every ring, or a link group that is not complete in every link buffer, or start a site while the egress FIFO
has fewer free words than the words still in flight plus six. The hub replicates the stall register once per
tile (``tile_stall``). The gather, the write sides of the ring and the link buffer, the sum, the twist and the
egress feeder carry valid bits and do not stop during a stall.

The link feeder of dimension mu reads the three rows of ``U_mu(x)`` for the forward tile of that dimension and the
three rows of ``U_mu(x - mu)`` for the backward tile, and sends the elements in group order. Each tile selects
the stream of its own direction code, so any permutation of the codes is served.

Words in flight
~~~~~~~~~~~~~~~

The gather control counts the egress words in flight (``in_flight``). A site's start adds six, and each write into
the egress FIFO takes one away. Beat ``b`` of a site is loaded into the tile's result register at ``E(P + b)``. The
sum (capture, half sums, final sum), the twist (product, twist, rounding, saturation) and the egress feeder's
packing never stall, so word ``w`` of the site, which holds beats ``2w`` and ``2w + 1``, is written nine
``clk_core`` edges after ``E(P + 2w + 1)``.

We derive the largest count again for release 2.0 (new in 2.0). At k = 3 and without stalls, word ``w`` is written
22 + 2w edges after its site's start, and sites start every 12 edges. The third site therefore starts at the edge
that writes the second word of the first, and at most three sites have words in flight. Just before that edge the
count is 5 + 6 = 11, so the start needs 17 free words, and after it the count is 16. A stall holds the tiles but
not the hub's pipeline, so it can only lower these figures. At most 16 of the FIFO's 128 words are in flight, and
no site needs more than 17 free words to start. No stage was added to the tile, the sum or the twist in release
2.0, so the figures are those of 1.4 and do not depend on the clock period.

Placement of the crossbar registers and stall replicas (new in 2.0)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

No placement constraint holds the bank data and hold registers or the stall replicas. Timing-driven global placement
puts the data and hold registers in and around the two crossbar channels, near the mean height of the tiles' ports,
rather than at the bank pins. The SRAM read has time to spare for the wire from the pins. Placement puts each stall
replica on the hub edge that faces its tile, at x of about 79 um for the west column and about 217 um for the
southeast tiles. What holds these paths at 833 ps is the flat timing of the release run, which times every
``spin_*`` and ``stall`` end at SS against the tile port budgets (see Tile port budgets).

Twist selection
---------------

The twist unit takes one summed beat a cycle and has four register stages: product (``a`` times the partner part,
and the beat's sign), twist (``Y``), rounding and saturation. None of them stalls. A run has 12 summed beats a
site and ``V / 2`` sites, so 96, 192 or 384 beats for a volume of 16, 32 or 64. The configured ``a`` is shared by
every run, while the selection belongs to one run, so the twist unit tracks where each run starts
and ends at the product stage.

The product stage keeps each product as two partial products (new in 2.0). ``product_high`` is the signed high byte
of ``twist_factor`` times the partner part, ``product_low`` the unsigned low byte times the partner part, 35 bits
each, and the twist stage adds ``product_high * 2^8 + product_low`` to the scaled sum. At 833 ps the full multiply
from the sum's output register did not fit the period. The split adds no stage and no latency. The factor still
enters at the product edge, the selection still pops there, and ``product_negative`` and ``delayed_sum`` travel
with their beat as before, because no edge moved.

* Selection queue. The ingress feeder holds the run header and presents bits 5 and 6 as ``run_negate`` and
  ``run_hop_only`` beside ``run_parity`` while ``run_valid`` is high. The twist unit keeps a queue of two entries
  (``select_valid``, ``select_negate``, ``select_hop_only``). A run pushes its selection at the edge at which it
  is accepted (``run_valid`` and ``run_ready``), the same edge at which the egress feeder counts it as open.
  Entry 0 belongs to the run whose beats reach the product stage. A 9-bit counter ``run_beat`` counts the summed
  beats at the product stage, and the product edge of the run's last beat (``run_beat`` 95, 191 or 383) pops
  entry 0. The run length comes from two flops that follow the configured extents one cycle late, which no run
  can see, since a configuration is applied only while no run is busy. A free entry holds zeros, the default
  selection.
* ``hop_only`` acts on the factor register. ``twist_factor`` (16 bits), a register of the twist unit, is the
  multiplier's operand. It is loaded at every edge with zero if the entry at the head of the queue, once that
  edge's pop is done, has ``hop_only``, and with the configured ``a`` otherwise. It therefore changes at the
  product edge of a run's last beat, or one edge after a run enters an empty queue, and holds the run's factor
  from at least one cycle before the run's first beat at the product stage to its last. A run that enters an
  empty queue reaches the product stage many cycles later (see Runs). No gate lies on either operand of the multiplier,
  because the paths from the factor into the products are the hub's tightest. With ``hop_only`` the product is
  zero, so bit 5 has no effect.
* ``negate_twist`` acts at the product edge. ``product_negative``, the sign that the twist stage applies one edge
  later, is loaded with the beat's own sign XOR ``select_negate[0]``. The negation therefore travels with its
  beat through the twist stage, and the last beat of a run takes its own run's sign although its entry is popped
  at the same edge.

Two entries are enough, and the queue never refuses a run, so it adds no condition to ``run_ready``. A run stays
in the queue from its acceptance to its last summed beat, and in the egress feeder's count of open runs
(``runs_open``) from the same acceptance to its last word written, five cycles after the pop. The queue therefore
never holds more runs than are open, and at most two are open:

* The walker takes a run only after it has issued the previous run's last site, and at that point the address
  generator's three stages still hold that run's last three sites, with two more in the gather's request queues
  (head and tail). For the shortest run (8 sites) the gather has taken every row of site 2, which it may request
  only as the tiles read the same row of site 1.
* A third run is therefore accepted at the earliest 4 cycles after the tiles read row 5 of the second run's
  site 1. At k = 3 that is at least 22 enabled cycles (12 for site 0 and 10 to row 5 of site 1) after the slot of
  the first run's last site, and more at smaller k.
* The first run's last beat leaves its tile 11 enabled cycles after that slot, and its last word is written 9
  cycles later, because the sum, the twist and the egress feeder do not stall. The first run has thus left at
  least 6 cycles before a third is accepted.

The twist unit asserts that no run is accepted while two selections are queued.

Runs with different selections follow each other exactly as runs with one selection do, with no drain and no
extra cycle. The next run's first beat can reach the product stage in the cycle after the last beat of the run
before it, and finds its own factor and sign there.

Ingress FIFO
------------

The ingress FIFO carries beats from ``clk_fab`` to ``clk_core``. It holds 128 beats of 256 bits in four 128x64
two-clock register files, one 64-bit lane each. Its 8-bit pointers cross between the clocks in Gray code through
two-flop synchronizers.

A beat is accepted at a ``clk_fab`` edge at which ``in_valid`` and ``in_ready`` are both high. Every accepted
beat is pushed into the FIFO, except those that the alignment rule drops after a reset (see Resets). ``in_first``
is used at acceptance only and is not stored.

* A pushed beat is taken into the ingress stage, a register on ``clk_fab`` that holds ``in_data`` and a valid bit
  (``stage_valid``). The 256 data flops are clock-gated by the push, as every register array is, through 16 clock
  gates of 16 flops each. They have no reset, since a beat is written only while its valid bit is set.
* At the next ``clk_fab`` edge the four register files are written from the stage, so their write enable, address
  and data all come from registers. The stage takes the next beat at the same edge, and the FIFO accepts one beat
  a ``clk_fab`` cycle while it has room.
* The write pointer, and the Gray pointer that the core side samples, move only with the write into the register
  files and never at acceptance. The core side cannot read a row before it is written.
* Fullness is kept by a separate 8-bit count of pushed beats (``accepted``) and its Gray copy. The count is the
  words written plus the staged beat, and is compared with the read pointer as the fabric side sees it. ``full`` is
  a register, set at the edge that pushes the beat that fills the 128 entries. ``in_ready`` is ``full`` inverted
  and gated by ``fab_open``, which the reset control lowers to close the ports. The host therefore sees a capacity
  of 128 beats, and no beat is accepted without a free entry. Beats dropped by the alignment rule are not counted.
* A read frees its entry for the fabric side at the third ``clk_fab`` edge after the read, when ``full`` can
  clear.

The stage adds one ``clk_fab`` cycle to the path of every beat. The table gives the path of a beat into an empty
FIFO in func mode, with the core side free to read. The ``clk_core`` edges are counted from the write, and the
times from the acceptance edge. When the synchronizer's first flop samples the Gray pointer as it changes, the
core side can see the word one ``clk_core`` cycle later.

.. list-table:: Ingress path of one beat
   :header-rows: 1

   * - Edge
     - Event
     - Time (ns)
   * - ``clk_fab``, acceptance
     - beat into the stage, count of pushed beats advanced
     - 0
   * - next ``clk_fab``
     - register files written from the stage, write pointer advanced
     - 1.333
   * - second ``clk_core``
     - synchronized write pointer reaches the core side, FIFO not empty
     - 2.166 to 2.999
   * - third ``clk_core``
     - register-file read, the first read on the core side
     - 2.999 to 3.832
   * - fourth ``clk_core``
     - word caught in an output slot and offered to the packet parser
     - 3.832 to 4.665

Resets
------

* ``rst_core_n`` and ``rst_fab_n`` are each synchronized into both clocks by two-flop synchronizers. In each
  domain the reset request is the OR of the two.
* The fabric side closes ``in_ready`` and ``out_valid`` as soon as its request is seen, and resets its logic one
  ``clk_fab`` cycle later.
* The core side stops popping the ingress FIFO, pushing the egress FIFO and writing banks as soon as its request
  is seen, and resets its logic four ``clk_core`` cycles later. The core logic therefore enters reset after the
  fabric side has closed both ports (at the earliest 6 cycles or 5.0 ns after the raw reset falls, against at most
  4.0 ns in func mode). ``done`` falls with the request too, so it is low from the third ``clk_core`` edge of a
  reset, also after power-up.
* The hub drives each tile's ``rst_n`` from a register of its own, one edge after the core reset, and the tile
  registers it once more (new in 2.0). The tile logic therefore enters and leaves reset two ``clk_core`` cycles
  after the hub's core logic, where release 1.4 took one. It enters reset at the earliest 8 cycles (6.7 ns) after
  the raw reset falls.
* Either reset clears both sides of every FIFO, the packet parser and the run in progress. Only the core reset
  request clears the configuration, and a fabric reset leaves it. No reset clears a bank.
* The fabric reset clears the ingress stage with the write pointer, so a staged beat is lost with the FIFO, as any
  beat accepted before the ports close may be. Because the fabric logic resets one cycle after the ports close,
  the stage has written its last beat into the register files by then.
* Either reset also clears the twist unit's selection queue, its ``run_beat`` counter and ``twist_factor``, so
  every selection still queued is lost with its run. One cycle after the core logic leaves reset the queue is
  empty and ``twist_factor`` holds the configured ``a`` again, which is zero after a core reset and the kept value
  after a fabric reset. The first run after a reset uses only the selection in its own header.
* The ports reopen only when both sides have left reset. After any reset the fabric side accepts and drops beats
  until it sees ``in_first``, so a sender that was not reset cannot deliver the tail of a cut packet as a header.
* While the core reset is active every clock-gate enable is forced on, so registers behind a closed gate see it.
  The ingress stage's gates are the exception. The push alone enables them, and the data flops behind them have
  no reset.
* A load that a reset cuts has written a prefix of its rows, in row order, and no other row.
* Each raw reset must be held low for at least four cycles of the slower clock: 5.33 ns in func mode and 40 ns in
  shift mode.

Tile reset latency (new in 2.0)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The extra cycle of tile reset changes no outcome at either end of a reset.

* At the start, the tile's control inputs (``site_start``, ``stall`` and the valid bits of the spinor and link
  ports) come from hub registers that are already in reset, so the tile can only run on for two cycles and emit a
  beat or two. The sum is in reset then and drops them.
* At the end, the tile stays in reset for two cycles after the hub has left it, with ``res_valid`` held low. The
  ports reopen only after the core side's ready flag has crossed to the fabric side, and the first site can start
  only after a run packet has crossed the ingress FIFO (see Ingress FIFO). No ``site_start`` or gather beat can
  therefore reach a tile before it has left reset.
* The tile's reset lasts as many cycles as the core request, since every stage from the synchronizer to
  ``rst_n_q`` is a plain register. The tile's reset starts before the hub's ends whenever the request lasts three
  cycles or more. Every tile register with a reset takes it at the first edge of the tile's reset, because every
  clock-gate enable is forced on from that edge.

A raw reset of the minimum length keeps the core request up for at least 6 ``clk_core`` cycles in func mode (5.33
ns at 0.833 ns) and 3 in shift mode (40 ns at 10 ns), which covers the tile's pipeline with room to spare. The
longest handshake is still the exchange of the ready flags between the two sides, and the fabric side's
synchronizers must still see the reset, so the minimum length stays four cycles of the slower clock, as in
release 1.4, and the reset tests run at that length.

Throughput
----------

The figure ``site_cycles`` is the number of ``clk_core`` cycles from the first run packet's arrival at the core
side to the last ``done`` of the workload, divided by the number of output sites of all its runs. The workload is
a series of back-to-back runs on a resident 4x4x2x2 block with the bank mapping above, so fill, drain and conflict
stalls are included and block loads are not. The bound is 1.1 x 36 / k, which is 13.2 cycles at the built
k = 3.

In the bank mapping above the two tiles of each dimension read one bank for every output site, so every site of
the workload is a site with a bank conflict. The workload run counts these sites and fails if there are none, and
it splits the stall cycles of the run by cause: bank conflict, back-pressure and link data.

Time and energy a site (new in 2.0)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The speed grade must shorten the time a site takes, not only the period. The time a site is

::

   site_ns = site_cycles x 0.833

and must be at most 10.38 ns, which is 12.45 cycles at 1.2 GHz, against release 1.4's 12.28 cycles x 0.889 ns =
10.92 ns. The workload run at 833 ps gives 12.292 cycles a site, which is 10.24 ns. The cycle count exceeds 1.4's
only in the fill and drain, whose crossings at the unchanged ``clk_fab`` take more of the shorter core cycles. The
locked bound in cycles still holds (``site_cycles`` x k = 36.9 against 39.6).

The energy a site is the workload power times the time a site,

::

   site_energy_nj = power_mw x site_cycles x 0.833 / 1000

and must be at most 1.03 times release 1.4's 174.11 mW x 10.92 ns = 1.901 nJ, that is 1.958 nJ. At 10.24 ns a site
this allows 191.2 mW on the workload, below the power goal of 209.8 mW. The power comes from the release run's
workload power analysis, and the measured figure is in the release record.

Size
----

The requirements give 27,000 cells a tile and 19,000 at the top as estimates. We build the tile at its largest
sizing parameter (k = 3), and the planned sizes are those of the built design, neither padded nor cut. The hub's
synthesized cells are split by unit in a synthesis run that keeps each module whole with its own ports
(``make engine-unit-cells``). Its total equals that of the flat run that the layout uses. The table gives release
1.4's split.

.. list-table::
   :header-rows: 1

   * - Unit
     - Cells
     - Flops
     - Main content
   * - Link feeder
     - 11,949
     - 3,188
     - the link stream buffers, one link matrix per tile (8 x 9 elements of 32 bits), and the stream selects
   * - Crossbar
     - 7,934
     - 1,864
     - the bank data and hold registers (8 x 192 bits) and the eight 16-to-1 selects
   * - Twist
     - 7,235
     - 660
     - the complex multiply by the run's twist factor, the selection queue, rounding and saturation
   * - Sum
     - 4,600
     - 1,087
     - the adder trees across the eight tile results
   * - Gather control and address generator
     - 5,012
     - 1,027
     - the bank arbitration, replicated stall and neighbor addresses
   * - FIFOs and feeders
     - 6,045
     - 1,815
     - the FIFOs' pointers and synchronizers, the ingress stage, the packet parser, the configuration
       registers, the egress feeder and the register files' clock gates
   * - SRAM clock gates
     - 24
     - 0
     - one clock gate in front of each spinor and link bank, with its tie cell
   * - Resets and top level
     - 86
     - 32
     - the reset synchronizers and sequencing
   * - Hub, synthesized
     - 42,885
     - 9,673
     -

Layout adds buffers and the spare cells to both levels. The figures below are release 1.4's, from the routed
databases of its sign-off run (``make size-report``). The hub's hold repair cells include the 256 delay cells
that serve as the port buffers of ``in_data``, which the port buffer row leaves out.

.. list-table::
   :header-rows: 1

   * - Cells
     - Tile
     - Hub
   * - Synthesized
     - 18,028
     - 42,885
   * - Timing repair buffers
     - 551
     - 7,875
   * - Hold repair cells
     - 79
     - 609
   * - Clock tree
     - 150
     - 579
   * - Port and memory input buffers
     - 215
     - 549
   * - Slew, load and length repair
     - 0
     - 828
   * - Spare cells
     - 192
     - 516
   * - Placed (no taps or fill)
     - 19,052
     - 53,743

The whole engine holds 8 x 19,052 + 53,743 = 206,159 placed cells, against the requirements' figure of about
235,000. Release 1.0 had 213,192, with 1,078 hold buffers in each tile and 2,690 in the hub. Release 1.1 stitches
the scan chains by clock gate and leaf, clocks the memories ahead of the registers, and repairs only the hold
ends under the margin, which removed most of them. Release 1.3 adds the ingress stage, whose inputs and whose
register files need hold delay (see Clocking), and the spare cells.

The ingress stage has 273 flops on ``clk_fab`` in the ingress FIFO, which are 256 for the data, one for the valid
bit and 16 for the count of pushed beats and its Gray code, and 16 clock gates in front of the data flops.

Area and hold repair in release 2.0 (new in 2.0)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The cell area of each level may be at most 5% above release 1.4's: 3,238.7 um2 for the tile (1.4: 3,084.52 um2)
and 8,662.2 um2 for the hub (1.4: 8,249.76 um2). These goals replace release 1.1's bars of 3,135.7 and 8,274.1
um2 in the sign-off configurations, because the 1.2 GHz grade adds registers and timing repair that 1.1 did not
have. We count the growth from 1.4 by cause. The stage flops are counted from the RTL, and every other cause is
measured on the routed databases.

.. list-table::
   :header-rows: 1

   * - Cause
     - Tile
     - Hub
   * - Flops added
     - 7: the reset register and 6 operand select registers, 2.6 um2 as SDFHx1 (0.3645 um2 each)
     - 108: the product registers grow from 4 x 43 to 4 x 70 bits, 39.4 um2 as SDFHx1
   * - Logic changed
     - the operand select split by lane half, no other gate
     - two byte-wide partial multipliers in place of one 16-bit multiplier, and one more term in the twist adder
   * - Clock
     - no clock gate added; 1 sink more on ``clk`` and 6 behind the pipeline gate
     - no clock gate added; 108 sinks more on the twist's leaves
   * - Hold repair
     - at most one cell on the data input and one on the scan input of each new flop; the reset register's data
       comes from a port, and is counted under the port cause
     - at most one cell on the data input and one on the scan input of each new flop
   * - Scan
     - 7 flops more a tile, 1,680 in each of its two chains
     - 108 flops more in the core chains 16 to 18, with the spare flops 123 more
   * - Timing repair at 833 ps
     - measured
     - measured

The hold repair cells by cause, as ``make hold-causes`` counts them at FF on the sign-off parasitics of 1.4's and
2.0's record runs, set the size report's bars. No new flop needed a hold cell of its own but the tile's reset
register, whose data comes from a port. The tile's port cause grew because setup repair at 833 ps puts faster
cells on the input ports, while the input registers see their clock about 100 ps after the tile's clock pin at
FF and take their data with no delay. Its bar is the 2.0 count with a tenth more for the spread between layouts.
The hub's causes are 1.4's, so it keeps the bar of 630 (1.1's 69, one for each of the 304 register file inputs on
``clk_fab`` and one for each of the 257 stage flops).

.. list-table::
   :header-rows: 1

   * - Cause
     - Tile 1.4
     - Tile 2.0
     - Hub 1.4
     - Hub 2.0
   * - Ports
     - 72
     - 116 (90 ends; ``spin_data`` 74, ``link_data`` 22)
     - 261
     - 262 (256 ``in_data`` delay cells)
   * - Memory pins
     - 0
     - 0
     - 307
     - 313
   * - Scan hops
     - 7
     - 25
     - 26
     - 19
   * - Other flop to flop
     - 0
     - 0
     - 15
     - 20
   * - Total, bar
     - 79, 82
     - 141, 156
     - 609, 630
     - 614, 630

The size report (``make size-report``) gives the cells that layout adds by kind and area. Its figures for the
release's layouts are in the release record.

Floorplan
---------

Tile ports sit on one edge and the ASAP7 layers have fixed directions, so tiles are mirrored and never rotated,
and every tile faces the hub along the x axis. The hub is a vertical band between the west tile column and the
southeast tiles. This section gives the L of level ``engine``, and the rectangle of level ``engine_rect`` follows
in Rectangular derivative (new in 2.1).

.. list-table::
   :header-rows: 1

   * - Item
     - Size or place
     - Derivation
   * - Tile
     - 75.60 x 75.60 um (new in 2.0; 74.79 um in 1.4), 217 pins on the east edge at 0.24 um
     - synthesized area with every flop at its scan flop's size, plus 6.3% for the tree, port buffers and
       repair, at 60% of the core; rounded up to whole rows (see Tile outline)
   * - Engine outline
     - an L in a 381.456 x 360.72 um box; the notch is x > 220.32 um and y > 164.16 um
     - release 1.4's abstract, which the floorplan reads from 1.4's LEF and keeps (new in 2.0)
   * - West column
     - ``u_tile_0`` to ``u_tile_3``, R0, ports east, at a pitch of 84.24 um
     - what the notch's south edge leaves for two tiles and their margins
   * - Southeast quarter
     - ``u_tile_4`` to ``u_tile_7``, MY, ports west, two columns at a pitch of 83.376 um (new in 2.0; 83.81 um in
       1.4)
     - channels of 7.78 and 8.64 um (new in 2.0; 9.02 and 9.45 um in 1.4), wires only, at most 10 um
   * - Hub band
     - x from 77.76 to 220.32 um, the full height (new in 2.0; from 76.95 um in 1.4)
     -
   * - Spinor banks
     - two rows of four at y = 45.36 and 183.6 um, mirrored pairs facing two crossbar channels
     - the tile ports' mean height is 123.7 um (123.35 um in 1.4); the corridor between the rows carries the
       traffic between the two channels
   * - Link banks
     - one row of four at y = 274.32 um, pins on the same channels
     -
   * - FIFOs and feeders
     - the six register files at the south end, y = 4.32 um, under the ingress and egress pins, and the ingress
       stage's flops by the ingress pins
     - the stage sits close to the pins, so that its hold from the pins is met by placement first and delay
       cells go only where the margin needs them
   * - Pins
     - ingress and egress on the south edge, ``done`` on the west edge, each tile's scan pins on the edge nearest it
     - every pin placed as in 1.4's LEF (new in 2.0); no pin on the notch edges

Every memory is placed R0 or MY, so its pins (on its left edge) face a logic channel. The notch holds no cell, pin
or wire: it is outside the die polygon, and a placement blockage and routing obstructions on every layer cover it.

Tile outline (new in 2.0)
~~~~~~~~~~~~~~~~~~~~~~~~~

The tile is built at 60% utilization in every release, so its outline is derived again from 2.0's area. The
floorplan takes the side as

::

   side = sqrt(A x 1.063 / (0.60 - 0.0045)) + 2 x 1.08

rounded up to whole rows of 0.27 um, where ``A`` is the synthesized area with every flop at its scan flop's size,
1.063 covers the tree, the port buffers and repair, 0.0045 is the share of the taps and 1.08 um is the core margin.
Release 2.0's tile has ``A`` = 3,008.2 um2, which gives 73.28 + 2.16 = 75.44 um and 280 rows, a side of 75.60 um
and a die of 5,715 um2 against the limit of 5,800 um2. Held at 1.4's 74.79 um, the core would be 72.63 um square
(5,275 um2), and the 3,197.7 um2 expected after routing, with the taps, would fill 61.1% of it.

The tile keeps its pin names, layer (M4), order and pitch (every fifth track, 0.24 um) on the east edge, so the
engine's wiring to it changes only by the growth. The engine's outline, pins and obstructions are release 1.4's,
so the tile pitch is what the fixed outline leaves: 381.456 - 2.16 - 75.60 - 220.32 = 83.376 um in x and 164.16 -
4.32 - 75.60 = 84.24 um in y, each on its placement grid. The larger tile narrows the channels to 7.78 and 8.64 um,
which carry wires only and stay under the 10 um of the requirements.

Power
~~~~~

Tiles route signals on M1 to M5, with M1 and M2 rails and M5 and M6 straps, and the M6 straps are the tile's
supply pins. The engine routes signals on M2 to M7 and carries power on M8 and M9, with M7 straps landing on the
tiles' M6 pins. The grid is fed from a micro-bump array: each rail's bumps on a 50 um square pitch, the other
rail's offset by half a pitch, 16 um pads, each pad feeding the M9 straps of its own net that it covers. The
first bump rows lie at the south edge, beside the register files and feeders, which draw the densest current,
and each register file has five M5 straps a net of its own. The
feed points are written by the floorplan and are the sign-off's power sources. The static drop limit of 2% per
rail is split as 0.5% in the tile and 1.5% at the engine, since the drops add.

Rectangular derivative (new in 2.1)
-----------------------------------

A second node chip keeps its torus-link controller outside the row of engines, so its engine slot is a plain
rectangle. Level ``engine_rect`` lays out the engine of level ``engine`` in that slot: the same synthesized
netlist, the same tile views, constraints and port budgets, and the same bench. Everything in this
specification but the L's floorplan, pins and power grid holds for it unchanged. The rectangle has its own
floorplan, macro placement, pins and power grid, and its ECO stage adds two steps to the L's (see Clock tree
and scan enable, and Hold repair). From global placement to finishing it runs the L's stages with the L's settings.

The L stays as released in 2.0. The rectangle's floorplan files are used by no other level, and a change to a
file that the tile or the L also reads must leave the tile's final DEF, LEF, GDS and three Liberty views and
the L's DEF, LEF and GDS equal to release 2.0's build (``make release-compare``, GDS files but for their date
records). Otherwise every level is signed off again and its figures are recorded again. On the build that the
sign-off run below used, ``make release-compare`` found all nine views equal to those of release 2.0's build.

The figures in this section come from the sign-off run of ``engine_rect`` on commit c533ea4, a ``--record`` run
without the release bars, which gave SIGNOFF PASS, and from the flow's own reports of the layout that it signed
off. The L's figures are those of release 2.0's layout (Release 2.0 in the run records).

Outline and tile columns
~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Item
     - Size or place
     - Derivation
   * - Outline
     - 303.264 x 347.76 um, 105,463.1 um2
     - 702 steps of the 0.432 um column grid by 161 steps of the 2.16 um row grid, under the die-area goal of
       105,500 um2
   * - West column
     - ``u_tile_0`` to ``u_tile_3``, R0, ports east, x = 2.16 um
     - one margin from the west edge
   * - East column
     - ``u_tile_4`` to ``u_tile_7``, MY, ports west, x = 225.504 um
     - one margin from the east edge
   * - Tile rows
     - y = 2.16 + 84.24 n um for tiles n and n + 4 (n = 0 to 3), channels of 8.64 um
     - one margin from the south edge, four rows between tiles
   * - Hub band
     - x from 77.76 to 225.504 um (147.744 um), the full height
     - every standard cell and memory stands in it, and the tiles, channels and margins hold wires only

The width is two tile columns with their margins and the hub band between them:

::

   2 x (2.16 + 75.60) + 147.744 = 303.264 um

The hub band is the widest on the column grid whose area stays within that of the L's band (147.744 x 347.76 =
51,379 um2 against 142.56 x 360.72 = 51,424 um2), so the hub has the room that it has in the L. The height is
the largest on the row grid that keeps the die within its goal, since a 162nd row would give 106,118 um2.

The tile is 35 rows of 2.16 um tall and stands on the row grid, so a channel between tiles is a whole number of
rows. Four rows (8.64 um) is the widest channel under the limit of 10 um, because five rows would be 10.80 um.
The pitch is therefore 84.24 um, as in the L's west column, and a column of four tiles is

::

   4 x 75.60 + 3 x 8.64 = 328.32 um

Both columns start one margin above the south edge, level with the FIFO row, so of the 19.44 um that a column
leaves, 2.16 um lie south of it and 17.28 um north of it, beside the link row.

Every tile faces the hub along x. The tile's 217 signal pins stand on M4 on one vertical edge, and R0, MY, MX
and R180 all keep them on a vertical edge. A tile north or south of the hub would need R90 or R270, which the
layer directions exclude (see Floorplan), so the tiles stand in the two columns alone.

Macro plan
~~~~~~~~~~

The memories keep the L's order from south to north: the FIFO row over the ingress and egress pins, two rows of
spinor banks, and the link row. Each bank row is two mirrored pairs, and each pair faces one of the two crossbar
channels, the western channel serving the west column and the eastern channel the east column. No link bank
needs to stand near particular tiles, because every tile's link register selects any of the eight link streams
in a full cycle (see Gather and stall).

Across the hub band a bank row holds four banks of 16.72 um (``fakeram_256x128`` is 16.72 x 84.0 um) and the two
crossbar channels of 20.736 um, as in the L. The rest is split between the two hub strips beside the bank
columns:

::

   hub strip = (147.744 - 4 x 16.72 - 2 x 20.736) / 2 = 19.696 um

against 17.104 um in the L. The bank columns are then rounded to the column grid, which places them at x =
97.632 (MY), 135.216 (R0), 152.064 (MY) and 189.648 um (R0), leaves channels of 20.864 um and strips of 19.872 um
on the west and 19.136 um on the east.

The FIFO row holds the six register files (``fakeregfile_128x64`` is 8.36 x 33.6 um) as three mirrored pairs with
channels of 21.6 um, as in the L. The row spans 6 x 8.36 + 3 x 21.6 = 114.96 um, centred in the hub band, and
stands at y = 4.32 um, so its top is at 37.92 um.

The height of the stack is fixed from both ends. The link row stands one margin below the north edge, spinor row
1 one gap of 5.4 um below the link row, and spinor row 0 one gap above the FIFO row. Each is rounded to the row
grid away from its neighbour:

::

   link row      floor(347.76 - 2.16 - 84.0)  = 261.36 um
   spinor row 1  floor(261.36 - 5.4 - 84.0)   = 170.64 um
   spinor row 0  ceil(37.92 + 5.4)            =  45.36 um
   corridor      170.64 - (45.36 + 84.0)      =  41.28 um

The corridor between the spinor rows carries the traffic between the two crossbar channels and takes whatever
height is left, 41.28 um against the L's 54.24 um. The L centres its spinor rows on the tiles' mean port height.
Here that height is 165.84 um, and a stack centred on it would end 14.9 um beyond the north margin, so we hold
the rows at the edges and the corridor's centre (150.0 um) lies 15.8 um below it.

We accepted the narrower corridor on its first placed run, whose global route overflowed on 27 gcell edges
against the L's 45 from the same stages and settings (``make route-probe``, Macro plan of the rectangular
engine in the run records). The layout of c533ea4 routes with no router violation, no open and no short, and
sign-off's DRC deck finds no violation outside the rules that stock blocks break too, on the 217 of 1,085
windows that it draws.

Pins
~~~~

The rectangle keeps the ports of the L's abstract, release 1.4's LEF, which the L keeps: their names, layers and
sizes, and their order and steps along each edge. The L's hub band ends at the notch (x = 220.32 um) and the
rectangle's at 225.504 um, so the hub's pins move east with the band's centre, by (225.504 - 220.32) / 2 =
2.592 um on the column grid. The fabric channel's wiring to the NoC router keeps its steps. A pin on the L's
north edge (y = 360.72 um) stands on the rectangle's north edge at the same x, or 2.592 um further east for the
hub's own scan ports.

.. list-table::
   :header-rows: 1

   * - Ports
     - Count
     - Edge and layer
     - Place
   * - ``in_*``, ``out_*``, ``clk_fab``, ``rst_fab_n``
     - 391
     - south, M5
     - the L's, 2.592 um east
   * - ``clk_core``, ``rst_core_n``, ``scan_en``, ``scan_in[16]``, ``scan_out[16]``, ``scan_in[19]``,
       ``scan_out[19]``
     - 7
     - south, M5
     - the L's, 2.592 um east
   * - ``scan_in[17]``, ``scan_out[17]``, ``scan_in[18]``, ``scan_out[18]``
     - 4
     - north, M5
     - the L's x plus 2.592 um
   * - ``done``
     - 1
     - west, M4
     - the L's
   * - ``scan_in[7:0]``, ``scan_out[7:0]`` (tiles 0 to 3)
     - 16
     - south for tile 0, west (M4) for tiles 1 and 2, north for tile 3, M5 on south and north
     - the L's, on the rectangle's north edge for tile 3
   * - ``scan_in[15:8]``, ``scan_out[15:8]`` (tiles 4 to 7)
     - 16
     - south for tile 4, east (M4) for tiles 5 and 6, north for tile 7, M5 on south and north
     - mirrored about x = 151.632 um from the pin of the same chain of tile n - 4, an M4 pin onto the east edge
       and an M5 pin onto the M5 track nearest to its mirrored centre

The 435 ports are all the L's, and no port is added. ``make lef-compare`` holds the rectangle's south row of 391
fabric ports to the L's abstract in names, layers, sizes, order and steps, with the row's offset free.
``make lef-compare-cut`` sees it fail on a copy of the abstract whose row is moved as the rectangle moves it and
whose last pin is one step further.

Clock tree and scan enable
~~~~~~~~~~~~~~~~~~~~~~~~~~

The clock trees are built by the L's stage with its settings (see Clocking): the tiles' ``clk`` pins fed early by
the tile's own insertion delay, the core memories' clock gates hung on tap buffers 50 ps ahead of the hub
registers, and the fabric tree with no delay buffer. The flow's report after routing, at SS on the flow's
extraction, gives these arrivals:

.. list-table:: Clock arrival at SS after routing (ps)
   :header-rows: 1

   * - Sinks
     - Rectangle
     - L, release 2.0
   * - ``clk_core``, hub registers
     - 432.1 to 467.0, mean 457.2 (9,251)
     - 437.9 to 461.4, mean 452.0 (9,249)
   * - ``clk_core``, memories
     - 370.0 to 418.9, mean 395.1
     - 359.2 to 410.0, mean 387.0
   * - ``clk_core``, tile registers (``clk`` pin and the tile's own tree)
     - 444.5 to 461.8, mean 450.2 (pins 270.4 to 287.6)
     - 429.8 to 459.9, mean 447.0 (pins 252.3 to 285.8)
   * - ``clk_fab``, registers
     - 136.2 to 154.7, mean 146.7 (636)
     - 139.7 to 148.9, mean 145.0 (628)
   * - ``clk_fab``, memories
     - 123.5 to 142.4, mean 131.3
     - 128.7 to 148.0, mean 136.3

The memories are clocked 38 to 87 ps ahead of the hub registers' mean, and the tile registers' mean lies 7.0 ps
before it. Every fabric register is under the limit of 170 ps. In the sign-off run the mean arrival at the port
registers is 428.7 ps on ``clk_core`` and 129.7 ps on ``clk_fab`` at SS, and the worst clock slew at TT is 26.0 ps
against 60 ps.

Both modes hold ``scan_en`` constant, so the timer gives the scan enable tree no slew and no repair in the L's
stages sees it, while sign-off judges the slew at every SE pin. Before commit dc93858, sign-off found 45 SE pins
of the crossbar's bank registers in the rectangle at up to 329.8 ps against the limit of 320 ps. The
rectangle's ECO stage therefore repairs that tree after the L's ECO, with the case analysis on ``scan_en``
lifted and a margin of 10 ps for the difference between the flow's extraction and sign-off's, and routes again
only the nets that the new and resized cells change. In the sign-off run no pin is over its slew limit in either
mode at any corner.

Power grid and IR drop
~~~~~~~~~~~~~~~~~~~~~~

The rectangle has the L's grid (see Power) laid over the whole outline: M1 and M2 rails in the hub band, where
the rows are, M5 and M6 straps cut over the tiles, M7 straps over the whole engine landing on the tiles' M6
pins, M8 and M9 straps of 2 um, and five M5 straps a net over each register file. It is fed by the same model of
the node's micro-bumps, each rail on a 50 um square pitch with 16 um pads, the VDD array starting at (12.5, 8.0)
um and the VSS array at (37.5, 33.0) um. The floorplan writes the feed points, which sign-off reads as its
power sources.

.. list-table::
   :header-rows: 1

   * - Figure
     - Rectangle
     - L, release 2.0
   * - Bumps, VDD and VSS
     - 42 and 42
     - 52 and 37
   * - Feed points on M9, VDD and VSS
     - 476 and 504
     - 540 and 444
   * - Static IR drop, worse rail (limit 1.5%)
     - 0.83% (VDD, 5.78 mV), VSS 0.80%
     - 0.61%

Power, time and area
~~~~~~~~~~~~~~~~~~~~

The rectangle runs the same netlist on the same bench, so its cycles a site are the L's, and its power differs
from the L's only by the layout. The power is that of the workload at TT, with every tile at the 10.15 mW of its
own run and the memories estimated from their typical views and the SRAM powers of the requirements.

.. list-table::
   :header-rows: 1

   * - Figure
     - Goal
     - Rectangle
     - L, release 2.0
   * - Setup, func SS
     - at least 0
     - +30.0 ps, ``u_sum.half_sum`` to ``u_sum.sum_data``
     - +8.1 ps, a scan input in func mode
   * - Hold, FF and SS
     - at least 0
     - +3.8 ps FF, +16.7 ps SS
     - +3.9 ps FF, +12.7 ps SS
   * - Cycles a site
     - at most 12.45
     - 12.292
     - 12.292
   * - Time a site
     - at most 10.38 ns
     - 10.24 ns
     - 10.24 ns
   * - Power on the workload, TT
     - at most 209.8 mW
     - 183.69 mW
     - 184.06 mW
   * - Energy a site
     - at most 1.958 nJ
     - 1.881 nJ
     - 1.885 nJ
   * - Hub cell area (``cell_area_um2``), spares included
     - at most 8,662.2 um2
     - 8,415.96 um2
     - 8,462.71 um2
   * - Hub placed cells
     -
     - 55,738
     - 56,345
   * - Whole engine placed cells
     - at most 227,313
     - 215,882
     - 216,489

Of the rectangle's 183.69 mW the eight tiles take 81.18 mW, the memories 68.28 mW, the hub registers 16.41 mW,
its logic 10.37 mW and its clock network 7.46 mW (``make power-breakdown``). The hub's cells that layout adds,
as the size report's script counts them on the final databases, are 8,378 timing repair buffers against the
L's 8,568, 548 clock tree cells against 573, 494 slew, load and length repair cells against 915, and 624 spare
cells in 52 clusters against 564 in 47.

Hold repair
~~~~~~~~~~~

``make hold-causes`` counts the rectangle's hold repair cells by cause at FF on the sign-off run's parasitics,
as it counts the L's. The tile is the same layout and keeps its 141.

.. list-table::
   :header-rows: 1

   * - Cause
     - Hub, L 2.0
     - Hub, rectangle
   * - Ports
     - 262 (256 ``in_data`` delay cells)
     - 261 (256 ``in_data`` delay cells, 5 on scan inputs)
   * - Memory pins
     - 313
     - 318 (301 at the ingress files' write side, 17 at the egress files' read side)
   * - Scan hops
     - 19
     - 16
   * - Other flop to flop
     - 20
     - 27, the worst into the crossbar's hold registers
   * - Total, bar
     - 614, 630
     - 622, 630

The L's stages left the rectangle 642 cells, 12 over the bar. The growth was in the other cause, 44 cells of
which 39 sat on the hops from the crossbar's bank data registers to its hold registers, and those hops kept 12.1
to 44.3 ps of hold at FF with the cells in place. Hold repair on the tree and on global routes pads ends by
estimates that the routed wires later beat, so the rectangle's ECO stage ends with a hold recovery. A lone delay
cell is removed where every end behind it keeps 10 ps of hold at FF without it, by the flow's extraction of the
routed layout, which leaves room for sign-off reading hold a few picoseconds worse. The port delay cells stay,
and a chain of cells is left whole. The recovery removed 20 cells, hold stayed at +5.3 ps FF in the flow and
+3.8 ps in sign-off, and the size report's hold goal holds at both engines.

Stall replicas
~~~~~~~~~~~~~~

No placement constraint holds the stall replicas in the rectangle either. Timing-driven placement puts all eight
on the hub edge that faces their tile and level with it, those of the west column 1.19 um and those of the east
column 2.59 to 2.70 um from the edge (``make stall-replicas``). In the L six of the eight stand so.
``make stall-replicas-cut`` moves the rectangle's replica of ``u_tile_5`` into the middle of the hub, where the
check must fail.

Engine on 64-word register files (new in 2.2)
---------------------------------------------

The second production lot of the first node chip takes its two-clock register files from a memory compiler whose
largest two-clock file is 64 words of 64 bits (``fakeregfile_64x64``, 8.36 x 28.0 um, 229.3 um2 in the kit's
views). It offers no 128-word file. Level ``engine_rf64`` is the L's engine (level ``engine``, release 2.0's
layout) with each of the six 128x64 FIFO register files built of two 64-word halves, and it drops into the L's
slot on the chip. Everything in this specification holds for it as written, except the register files, the
floorplan and the hold and power figures that this section gives.

.. list-table::
   :header-rows: 1

   * - Item
     - L (``engine``)
     - ``engine_rf64``
     - Reason
   * - FIFO register files
     - 6 ``fakeregfile_128x64`` (8.36 x 33.6 um)
     - 12 ``fakeregfile_64x64``, two for each file
     - the compiler's largest two-clock file
   * - Register file wrapper
     - one macro behind two clock gates
     - two halves behind four clock gates, and a read select
     - the FIFOs see a 128-word file at the wrapper's ports
   * - FIFO rows
     - one, at y = 4.32 um
     - two, at y = 4.32 and 34.56 um
     - twelve halves do not fit across the hub band in one row
   * - Spinor rows and corridor
     - y = 45.36 and 183.6 um, corridor 54.24 um
     - y = 69.12 and 183.6 um, corridor 30.48 um
     - the FIFO stack ends at 62.56 um, 24.64 um above the L's
   * - Stall replicas
     - no rule, two known misses
     - no rule, three known misses
     - a rule cost 0.25 mW in the clock tree
   * - Register file inputs on ``clk_fab``
     - 304
     - 596
     - each half has its own data, address and enable pins
   * - Register file power in the sign-off configuration
     - 1.5 mW a file
     - 1.25 mW a half
     - scaled by area (see Power)
   * - Hold cells before the forks
     - none
     - one on each ingress data and write address net
     - each such net reaches two halves (see Hold repair)
   * - Design repair in routing and ECO
     - on every net once a limit is missed
     - on the nets that miss a limit
     - the halves' power (see Power)
   * - ECO stage
     - the L's
     - the L's, the rectangle's scan enable repair held to its tree, a power recovery and the hold recovery
     - the halves' power (see Power)

One source file differs from the L's: the register file wrapper ``dsl_regfile_128x64`` in ``rtl/engine_rf64``,
which the design file ``designs/engine_rf64.json`` names in place of the one in ``rtl/common``. The FIFOs, their
pointers and the feeders are the L's. The L and the rectangle keep the one-macro wrapper, so their netlists do not
change. The derivative is synthesized separately, and its floorplan, macro placement, power grid and ECO stage
stand in ``flow/engine_rf64``, whose scripts find the halves and the other memories by query. Its outline, pins and
tiles are the L's, and from global placement to routing it runs the L's stages with the L's settings.

The shared constraints and scripts find the memories by master pattern (``fakeram_*``, ``fakeregfile_*``), so the
halves get the 10% memory derate and the timing scripts see them as they see the L's files (design review, H4).
That change reaches inputs of the tile, the L and the rectangle, so their final views must equal a build of
release 2.1 byte for byte (``make release-compare``, GDS files but for their date records), or every level is
signed off again and its figures are recorded again.

Register file wrapper
~~~~~~~~~~~~~~~~~~~~~

The wrapper keeps the module name and ports of the one-macro wrapper, and the FIFOs use it as before.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Function
   * - ``write_clk``
     - in
     - 1
     - write clock, ``clk_fab`` in the ingress FIFO and ``clk_core`` in the egress FIFO
   * - ``write_enable``
     - in
     - 1
     - writes row ``write_address`` at the rising edge
   * - ``write_address``
     - in
     - 7
     - row 0 to 127
   * - ``write_data``
     - in
     - 64
     - word to write
   * - ``write_mask``
     - in
     - 64
     - bits to write, tied to ones by both FIFOs
   * - ``read_clk``
     - in
     - 1
     - read clock, ``clk_core`` in the ingress FIFO and ``clk_fab`` in the egress FIFO
   * - ``read_enable``
     - in
     - 1
     - reads row ``read_address`` at the rising edge
   * - ``read_address``
     - in
     - 7
     - row 0 to 127
   * - ``read_data``
     - out
     - 64
     - the row of the last enabled read, from the access time after its edge until the access of the next
       enabled read

Address bit 6 chooses the half. Rows 0 to 63 are in the low half (``u_macro_low``) and rows 64 to 127 in the high
half (``u_macro_high``). The write data, the mask and address bits [5:0] go to both halves.

* Write. A half's write enable and write clock gate are open only for a write to that half, that is when
  ``write_enable`` is high and ``write_address[6]`` names the half.
* Read. A half's read enable and read clock gate are open only for a read from that half, in the same way.
* Select. A register on ``read_clk`` (``read_select_high``) is loaded with ``read_address[6]`` at an enabled read,
  at the edge that reads the half, and holds otherwise. It chooses the half whose output is
  ``read_data``.

A macro's output changes only at an enabled read of its half, and the select changes only at an enabled
read. The read data therefore holds the last word read between reads, as the one macro's output does, and
neither a write to either half nor an idle read edge changes it. A half's output is never chosen after the other
half was read, because that read moves the select at its edge.

Each half's clocks run only in the cycles that use it, so the two halves see between them the edges that the one
macro saw. The cost is one idle clock gate more on each port of each file.

The select has no reset. Before the first read its output is unknown, as the one macro's read data is, and no
reset changes it, so after a reset the read data is the word last read, again as with one macro. The FIFOs take
read data only after a read. The select is a scan flop on a chain of its read clock, a core chain for the ingress
files and the fabric chain for the egress files.

The read data passes the 2:1 select after the macro's access (218 ps, 240 ps with the memory derate) into a
``clk_core`` register in the ingress FIFO or a ``clk_fab`` register in the egress FIFO. The select register
switches at the read edge, long before the access ends, so the path grows by one 2:1 select, on a path that is
not among the hub's worst in the L.

The diagram shows a read of row 63, a read of row 64, two idle read edges and a read of row 0. The enables and
addresses come from registers on ``read_clk``, and each half's read clock is the gated clock at its macro.

::

   read_clk edge               1         2         3         4         5         6
                                ____      ____      ____      ____      ____      ____
   read_clk                ____|    |____|    |____|    |____|    |____|    |____|    |____
                           _______________                     _________
   read_enable                            |___________________|         |__________________
   read_address            = 63 X== 64 ===X-------------------X== 0 ====X------------------
                                ____                                    ____
   low half read clock     ____|    |__________________________________|    |______________
                                          ____
   high half read clock    ______________|    |____________________________________________
                                           _____________________________
   read_select_high        _______________|                             |__________________
   low half read data      -------X=============== row 63 ================X==== row 0 =====
   high half read data     -----------------X================== row 64 ====================
   read_data               -------X row 63 =X======= row 64, held ========X==== row 0 =====

The project's model of ``fakeregfile_64x64`` (``models/fakeregfile_64x64.sv``) is written from the macro's LEF
pins and Liberty arcs, as the models of the other two macros are. It writes under the mask at the write clock and
loads its output only at an enabled read.

Equivalence at the ports
~~~~~~~~~~~~~~~~~~~~~~~~

We hold the wrapper of two halves equal to the one-macro wrapper at its ports by simulation. The testbench
``tb/dsl_regfile_split_tb.sv`` drives both wrappers, the one-macro wrapper from a renamed copy, from the same
random traffic on two unrelated clocks. From the first enabled read on it compares ``read_data`` at every edge of
either clock and at points between the edges, so a word that differs for part of a cycle is seen.

The traffic runs in segments. Each segment picks periods from 0.6 to 3.0 ns for each port (ratios from 1:5 to
5:1, some equal or nearly equal, some near the engine's 1.333 and 0.833 ns), and for each port an enable pattern
(idle, every edge, at random, or the clock stopped) and an address pattern (random, counting up or down, the rows
at the half boundaries 63, 64, 127 and 0, the other port's row or the same row of the other half, or the row last
read). Masks are all ones, random, or at times none. Every fourth segment ends in a read gap of at least 100
read edges in which both halves and the row last read are written, and alternate gaps stop the read clock. A
seed fails unless all 128 rows were written and read, all four pairs of write and read enables occurred, a write
and a read of one row met in consecutive edges in both orders, a read of one row met a write of the same row of
the other half, and a long gap followed a read of each half and one stopped the read clock.

``make regfile-split-equivalence`` runs seeds 1 to 8, and each must end in BENCH PASS.
``make regfile-split-equivalence-cut`` runs seed 1 on a copy whose select loads at each read clock edge, which
must end in BENCH FAIL with a difference between clock edges. This is a simulation over random traffic, not a
proof. It shows the two wrappers equal on the sequences that the eight seeds reach, and the reach conditions above
are its only measure of coverage.

Inside the FIFO, the ingress FIFO's unit bench also runs on the halves (``make ingress-bench-rf64``). A checker
bound to each macro requires its enables and gated clocks to open only for an access to its half, because
such a fault changes nothing at the ports and shows only in power. ``make ingress-halves-cut`` runs the halves
test on eight copies with one fault each, and ``make ingress-mutants-rf64`` draws sign-off's mutants in the FIFO
and the wrapper.

Floorplan
~~~~~~~~~

The L's south end is the hub band between the west tile column (east face at 77.76 um) and the notch (220.32 um),
142.56 um wide. Twelve halves in one row as mirrored pairs, each pair facing a channel of 21.6 um for the hold
cells of its lane, need 12 x 8.36 + 6 x 21.6 = 229.9 um, and the eight ingress halves alone need 153.3 um. The
halves therefore stand in two rows in the L's FIFO columns. The low halves take the L's FIFO row and the high
halves stand above them in the same columns and orientations, so each pair of halves faces one of the L's FIFO
channels. The columns are x = 91.584, 121.392, 130.032, 159.84, 168.48 and 198.288 um, three pairs of 114.96 um
centred in the band, with the R0 halves half an M5 pitch east of the grid as in the L. The bank columns are the
L's, x = 95.04, 132.624, 149.472 and 187.056 um.

Each row is rounded to the 2.16 um row grid away from its neighbour, as in the rectangle. The gap between the two
FIFO rows is 2.16 um, the halos of the two rows, and the gaps above the FIFOs and below the link row are the L's
5.4 um:

::

   FIFO row 0     the L's                           =   4.32 um
   FIFO row 1     ceil(4.32 + 28.0 + 2.16)          =  34.56 um, top at 62.56 um
   spinor row 0   ceil(62.56 + 5.4)                 =  69.12 um
   link row       floor(360.72 - 2.16 - 84.0)       = 274.32 um
   spinor row 1   floor(274.32 - 5.4 - 84.0)        = 183.60 um
   corridor       183.60 - (69.12 + 84.0)           =  30.48 um

The corridor carries the traffic between the two crossbar channels. At 30.48 um it is narrower than the 32.4 um
at which the L's first floorplan still overflowed 43 gcells, so it is the plan's main risk (design review, H1).
The L's spinor row 0 already stands on the FIFO stack, and the ingress halves alone stand two high, so the only
plans that widen it lower the stack's top or cut the gaps. A plan is accepted when its global route at placement
overflows on no more gcell edges than the L's from the same stages (45) and its setup at SS after placement is
within 5% of the period.

.. list-table:: Global route at placement (``make route-probe``, layouts of commit 57a366b)
   :header-rows: 1

   * - Plan
     - Corridor (um)
     - Overflowed gcell edges
     - Markers south / middle / north third
     - Setup SS (ps)
     - Hold FF (ps)
   * - L (``engine``)
     - 54.24
     - 45
     - 37 / 7 / 1
     - +16.3
     - -13.6
   * - A, the stack above
     - 30.48
     - 18
     - 9 / 9 / 0
     - +6.0
     - -10.8
   * - B, both 5.4 um gaps cut to 2.16 um
     - 39.12
     - 36
     - 9 / 27 / 0
     - +5.3
     - -10.1

Plan A was accepted on its first run. Plan B, with spinor rows at 64.8 and 187.92 um, was run beside it for the
record. Its wider corridor overflows on twice as many edges, the extra ones in the middle third at the channel
mouths, so the narrower corridor stands. Hold before the tree is mended on the tree and on global routes, as in
the L. The run is recorded as Macro plan of the engine on 64-word files in the run records. The routing and DRC of
the accepted plan are judged in the release run.

The power grid is the L's, with five M5 straps a net over each half as over each of the L's files.

Stall replicas
~~~~~~~~~~~~~~

The derivative has no placement rule for the tiles' stall replicas (``u_gather.u_gather_control.tile_stall[n]``),
as the L has none. The two FIFO rows fill the south of the hub beside ``u_tile_0``, ``u_tile_4`` and ``u_tile_6``,
so placement puts those three replicas on the facing hub edge but north of their tiles, 45 to 85 um from their
stall pins on the layout of commit 0351d5a. ``make stall-replicas`` lists them as known misses, as it lists two at
the L. A rule that fixed all eight at the hub edge level with their tiles' stall pins placed them as asked, but
the clock tree that must reach eight flops at the hub edges drew 0.25 mW more, which the power bar cannot spare
(see Power).

Hold repair
~~~~~~~~~~~

The halves' inputs on ``clk_fab`` are the write side of the ingress files and the read side of the egress files.
The ingress side has 4 files x 2 halves x 71 pins (64 data, 6 address and the enable), 568 pins, and the egress
side 2 x 2 x 7 pins (6 address and the enable), 28 pins. The write mask is tied and needs no repair.

.. list-table:: Register file inputs on ``clk_fab``
   :header-rows: 1

   * - Inputs
     - L, pins
     - ``engine_rf64``, pins
     - ``engine_rf64``, nets in the RTL
   * - Ingress write data
     - 256
     - 512
     - 256
   * - Ingress write address
     - 28
     - 48
     - 6
   * - Ingress write enables
     - 4
     - 8
     - 8
   * - Egress read address
     - 14
     - 24
     - 6
   * - Egress read enables
     - 2
     - 4
     - 4
   * - Total
     - 304
     - 596
     - 280

Each data bit forks to the two halves of its lane, which stand one above the other in one column, and each
pointer bit forks to all halves on its side (8 pins at the ingress files, 4 at the egress files). Each half's
enable is a separate net. A hold cell before a fork delays every pin behind it, so one cell serves them all
where they need about the same delay.

We derived the count by cause before layout, at the L's rate of 313 memory-pin cells for 304 pins (1.03 a pin) and
with the L's other causes (262 port, 19 scan hop and 20 other cells, see Area and hold repair in release 2.0):

* repaired pin by pin, as the L's stages do: 596 x 1.03 = 614 memory-pin cells, about 915 in all
* data repaired before the fork, the 84 address and enable pins pin by pin: 340 x 1.03 = 350, about 651 in all
* each fork repaired before it: 280 x 1.03 = 288, about 589 in all

The bar stays 630 (design review, H3), which only the third way meets. Hold cells must therefore go before the
forks, and the files' clocks must not arrive late against the registers that launch into them. The twelve
fabric-side clock gates (the write gates of the eight ingress halves and the read gates of the four egress
halves) hang on the ``clk_fab`` port net as the L's six do, the earliest point of the fabric tree (see Fabric
clock).

We counted the hold cells by cause on a trial after the clock tree, before routing, on wires estimated from
placement (``make hold-causes-trial`` on the layout of commit 57a366b):

.. list-table:: Hold cells by cause
   :header-rows: 1

   * - Cause
     - Trial after the tree, 57a366b
     - Rectangle, sign-off
   * - Ports
     - 259
     - 261
   * - Memory pins
     - 346 (ingress write side 328 over 296 endpoints, egress read side 18)
     - 318
   * - Scan hops
     - 8
     - 16
   * - Other flop to flop
     - 0
     - 27
   * - Total, bar
     - 613, 630
     - 622, 630

On the trial the ingress files' write clock arrives on average 37.5 ps after the clock of the registers that
launch into them, where the rectangle's signed-off layout has it 3.2 ps ahead. Most of that is the estimate,
which takes the wires from the clock port to the files' clock gates as longer than they route (see Clocking, Hold
repair). The trial came from a first layout that repaired each pin on its own branch, and that layout's sign-off
run counted 775 hub hold cells, 464 of them at memory pins.

The released layout therefore does two things. After placement, ``flow/engine_rf64/fork.tcl`` puts one delay cell
(``HB4xp67``, named ``hold_fork_<n>``) on each net that reaches two or more ingress halves' data, address or enable
pins, at its driver, so that the net forks to the halves behind it: 276 cells, for the 256 data bits and the
write address, of which the ECO's hold recovery removed 8. The tree stage then mends only the misses beyond 45 ps (the L's stage 30 ps), since placement reads
the files' clocks about 35 ps late against the stage registers where sign-off reads 4 ps. Routing mends the rest
on global routes. The files' clock gates stay on the fabric port net, the earliest point of the tree. A wider gate
there (``ICGx8DC``) and forks at the egress read ports were tried and saved nothing (see Hold and power of the
engine on 64-word files in the run records).

.. list-table:: Hold cells by cause at FF (``make hold-causes`` on the sign-off runs)
   :header-rows: 1

   * - Cause
     - ``engine_rf64``, 0351d5a
     - L (2.0)
   * - Ports (the 256 ``in_data`` delay cells among them)
     - 260
     - 262
   * - Memory pins, ingress write side (fork cells among them)
     - 275 over 562 endpoints
     - 301 over 270 endpoints
   * - Memory pins, egress read side
     - 24
     - 12
   * - Scan hops
     - 22
     - 19
   * - Other flop to flop
     - 23
     - 20
   * - Total, bar
     - 604, 630
     - 614, 630

On the release layout the ingress files' write clock arrives 4.0 ps after the stage registers' on average
(-14.8 to +9.0 ps), and the egress files' read clock 8.1 ps after the registers that launch the read address.
The worst hold end of the hub at FF is +4.6 ps, a write address pin behind its fork cell.

Power
~~~~~

Each ``fakeregfile_64x64`` counts 1.25 mW in the locked limits, which sign-off uses for the power and the static
drop. It is the 1.5 mW that the requirements give the 128x64 file, scaled by the areas of the kit's views
(229.3 / 275.2 um2), since the compiler gives no figure. The twelve halves count 15.0 mW against the six files'
9.0 mW. Each half's view also leaks 128.9 uW, so the six more macros add 0.77 mW, and the write data and address
toggle the idle half's pins too, about 0.5 mW. From the L's 184.06 mW on the workload the derivative is estimated
at

::

   184.06 + 6.0 + 0.77 + 0.49 = 191.3 mW
   191.3 mW x 10.24 ns = 1.959 nJ a site

against the bar of 1.958 nJ, which allows 191.2 mW at 10.24 ns (design review, H2). No limit is eased. The
derivative recovers the power in its stages with at least 1 mW of margin, so it must draw at most 190.2 mW on
the workload (1.948 nJ a site). These figures rest on the register files' typical views and the estimated macro
power, so they are estimates.

The derivative's own stages recover what they can. The release layout was reached in the runs recorded as Hold and
power of the engine on 64-word files, which give each step's gain against its neighbours:

* Design repair held to the nets that miss a limit. Whenever a slew, load or fanout limit is missed, the repair of
  the routing and ECO stages also buffers every net that crosses a macro for sharper edges, 700 to 1,000 buffers
  here, which no limit asks for. At this level the repair may change only the nets that miss a limit and their
  drivers (``flow/engine_rf64/held_repair.tcl``), and the rectangle's scan enable repair only the scan enable
  tree. The ECO's part saved 0.12 mW.
* Power recovery in the ECO stage. A timing repair buffer goes where the worst setup paths through it and through
  its driver keep 150 ps at SS on the routed wires, its hold paths keep 40 ps, its driver is at least as wide as
  it is and it drives at most six pins, and of two buffers in series only the first goes. On the release layout
  2,042 of 9,677 timing repair buffers went, for 0.3 to 0.65 mW.
* No stall replica rule (see Stall replicas), which saves 0.25 mW of clock power.
* Hold recovery, as in the rectangle (see Rectangular derivative, Hold repair). A lone delay cell is removed where
  every end behind it keeps 10 ps of hold at FF without it; 29 went on the release layout.

Two more steps gave nothing and were dropped: sizing down and slower threshold voltages by
``repair_timing -recover_power`` in the ECO, and placement and setup repair that spend spare slack on power.

.. list-table:: Power on the workload at TT (sign-off runs)
   :header-rows: 1

   * - Figure
     - ``engine_rf64``, 0351d5a
     - L (2.0)
   * - Workload power
     - 190.78 mW
     - 184.06 mW
   * - Energy a site (bar 1.958 nJ)
     - 1.953 nJ
     - 1.885 nJ
   * - Register files, Liberty and locked power
     - 26.10 mW (12 halves: 11.10 + 15.0)
     - 19.34 mW (6 files: 10.34 + 9.0)
   * - SRAMs
     - 48.97 mW
     - 48.99 mW
   * - Tiles
     - 81.18 mW
     - 81.18 mW
   * - Clock network, registers, logic
     - 7.50, 16.72, 10.31 mW
     - 7.52, 16.34, 10.68 mW
   * - Static drop, worse rail (limit 1.5%)
     - 0.71%
     - 0.61%

The derivative meets the bar of 1.958 nJ with 0.45 mW to spare, under the 1 mW margin that this section asks.
Layouts that differ only in such details spread by about 0.5 mW, so the margin is not held, and the item stays
open with this figure.

The workload power, the energy a site and the power by unit (``make power-breakdown``) come from the sign-off run
of ``engine_rf64``, and the static drop from the same run against 1.5% at the engine. The release record gives
them with the gain of each recovery step.

Clocking
--------

``clk_core`` reaches the tile registers through each tile's own tree, with an insertion delay of about 170 ps at
SS. The engine's tree feeds each tile's ``clk`` pin early by that delay, so that the tile registers and the hub
registers see one balanced clock.

Tile port budgets (new in 2.0)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A tile port budget is the hub's share of the 833 ps period at that port, given as the input or output delay at
the tile and counted from the mean clock arrival at the tile's registers. The tile gets the rest of the period
less the 27 ps of uncertainty. We derived every budget again at 833 ps from the hub's share measured on release
1.4's layout, timed flat at 833 ps at SS in func mode. The flat timing splits each path at the tile pin by the hub
registers that launch it. The hub's share runs from the mean clock arrival at the launching copy's registers to
the first cell input inside the tile, and the tile's share from there to the capture register's input.

.. list-table:: Tile port budgets at 833 ps, with the worst shares measured on 1.4's layout
   :header-rows: 1

   * - Port
     - Hub share (ps)
     - Tile share (ps)
     - Budget 1.4 (ps)
     - Budget 2.0 (ps)
   * - ``spin_data``, from the bank selects
     - 614.4 (``u_tile_6``)
     - 125.6
     - 578
     - 615
   * - ``spin_data``, low beat from the bank data register
     - 561.7
     - 123.5
     - 578
     - 615
   * - ``spin_data``, high beat from the bank hold register
     - 563.3
     - 125.6
     - 578
     - 615
   * - ``spin_valid``, ``spin_beat``, ``spin_phase``
     - 314.5
     - 113.1
     - 578
     - 615
   * - ``link_*``
     - 360.0
     - 113.5
     - 578
     - 578
   * - ``cfg_dir``
     - 504.5
     - 111.8
     - 578
     - 578
   * - ``rst_n``, registered in the tile in 2.0
     - 132.5
     - 142.9
     - 578
     - 578
   * - ``stall``
     - 155.8
     - 230.2
     - 355
     - 300
   * - ``site_start``
     - 128.1
     - 129.9
     - 578
     - 300
   * - ``res_*`` (outputs)
     -
     -
     - 533
     - 533

* The spinor port takes 615 ps, because the bank select of the far column (``u_tile_6``) takes 614.4 ps of the
  hub, most of it the wire from the banks. That leaves the tile 833 - 615 - 27 = 191 ps, of which its worst input
  path takes 125.6 ps before setup. Both beats and the spinor controls come from registers and need less.
* The link, configuration and reset inputs keep 578 ps, above their hub shares (at most 504.5 ps).
* ``stall`` and ``site_start`` drive clock-gate enables. The gates are clocked ahead of the registers that they
  feed and need about 65 ps of setup, so these ports leave the tile more of the period. With ``site_start`` at
  578 ps its paths to ``u_gate_link`` missed by 54 ps. At 300 ps both keep the hub's shares (155.8 and 128.1 ps)
  with room and give the tile 506 ps.
* The results keep 533 ps after the output, for the wire to the hub's capture registers, which take the result
  streams before any logic.

The worst slack of these paths on 1.4's layout at 833 ps was +30.8 ps, at the bank select into ``u_tile_6``. The
flat timing of the release run holds every budget across the hierarchy, every ``spin_*`` end included.

Memory clocks
~~~~~~~~~~~~~

Every memory clock pin is driven by a clock gate of its own (ICGx4), enabled by the SRAM's ``chip_enable`` or by
the register file port's enable, because a memory draws its clock power on every edge, selected or not. The
memories' inputs need 50 ps of hold and have over 250 ps of setup to spare, so we clock them ahead of the
registers that drive them, and their reads gain that time. The tree builder would balance the gates against the
registers, so their clock pins are taken off the clock nets before the tree is built and hung on the tree once it
stands.

On ``clk_core`` each gate is fed through a tap buffer (BUFx8) from the latest tree net that should bring the
memory's clock 50 ps ahead of the hub registers' mean arrival at SS. The tap drives the long wire to its gate, and
at x4 it left the gate's clock slew over its limit. The tree levels are coarse, so the memories come out unevenly
early. In release 1.4's routed engine they are clocked 44 to 90 ps ahead of the hub registers' mean at SS (313.1 to
359.2 ps against 403.6 ps).

Fabric clock
~~~~~~~~~~~~

``clk_fab`` has its own tree, three buffers deep, and reaches only the fabric side of the six FIFOs, the ingress
stage among them, and of the reset control. It has no delay at its root and no buffer whose only job is delay. The
ingress write is not clocked early either, because it takes its data, address and enable from the stage registers
(see Ingress FIFO). The clock latency of the fabric registers must stay at or under 170 ps at SS. In release 1.4's
routed engine it is 116.3 to 126.7 ps (mean 122.9 ps) at SS and 68.8 ps at FF, against 259 ps and 153 ps in release
1.2.

The six fabric memory clock gates hang on the ``clk_fab`` port net itself. They are the write gates of the four
ingress register files and the read gates of the two egress register files. Each gate is placed by the clock pin
and drives the long wire to its memory alone, which keeps the port's load light, and it is swapped to the LVT
ICGx4, since these memories still come late. A memory clock gate costs about 75 ps at SS and the tree is shallow,
so these memories are clocked only a little ahead of the fabric registers. In release 1.4's routed engine they
arrive at 109.8 to 129.0 ps at SS (mean 117.5 ps, 5.4 ps ahead of the registers' mean) and at 64.7 ps at FF (4.1 ps
ahead), short of the 50 ps of hold. The rest of the hold at the 304 register-file input pins on ``clk_fab`` is repaired by delay cells, and
each repair cell is counted by its cause. These pins are the write data, address and enable of the four ingress
register files (72 each) and the read address and enable of the two egress register files (8 each).

The ingress stage takes its data from the pins with no register in front of it, so its inputs need hold, which
the register-file inputs that the stage drives can spare. Its 16 clock gates are therefore also taken off the
clock net before the tree is built. They are swapped to the LVT ICGx4, so that each drives its 16 flops with no
buffer below it, and they hang on a tap buffer of their own (BUFx12f) on the port net, placed amid them. The stage
is thus clocked ahead of the other fabric registers, and its gates load no tree buffer. The stage flops sit by the
ingress pins (see Floorplan).

Even so, each ``in_data`` pin's path to its stage flop is short of hold at FF by about 20 ps, because the port
budget counts from the mean fabric register arrival and the variation on the clock path is not shared with the
port. Placement cannot give that delay, so the port buffer of each ``in_data`` pin is a delay cell (HB4) in place
of a buffer, where a buffer and a delay cell would otherwise stand in series. These 256 cells are counted with
the hold repair, under the port cause.

Hold repair
~~~~~~~~~~~

In the engine, setup repair before the tree pads hold against ideal clocks, mostly at memory inputs that the tree
then clocks early. These hold cells are removed before the tree is built, and hold is repaired on the built tree.

The engine's tree stage repairs only the hold misses beyond 30 ps, and routing repairs the rest. Placement
estimates take the wires from the fabric clock pin to the register files' clock gates as longer than they route,
and overstate the misses at the files' inputs by 20 to 40 ps at FF.

Hold repair in the engine uses only the two longest delay cells (HB3 and HB4). Most of its misses are the register
files' fabric inputs, each short by 10 to 30 ps at FF, and one long cell mends each of them where the shorter cells
took two.

Scan
~~~~

Scan uses SDFHx1 flops, whose chains invert at each stage, and ICG clock gates with their test pin on
``scan_en``. The tile has two chains. The engine has 20: chains 0 to 15 through the tiles, 16 to 18 the hub's
core chains, and 19 the fabric chain. Chains are stitched by location, the flops of each clock gate together,
and regrouped by leaf net once the tree stands, so that a hop seldom joins two branches of the tree. Each chain
ends on the flop nearest its scan output. No chain mixes clocks, and no chain ends on the first stage of a
synchronizer.

The ingress stage's flops are on ``clk_fab`` and join the fabric chain. The spare flops are on the chains too (see
Spare cells). In release 1.4 each tile chain holds 1,676 or 1,677 flops, the hub's core chains 16 to 18 hold 3,042
each and the fabric chain 632, so a full load takes 3,042 shift cycles. The chains hold 36,582 flops in all.
In release 2.0 (new in 2.0) each tile chain holds 1,680 flops, the hub's core chains 3,083 each and the fabric chain
628, 36,757 flops in all. Each tile adds 7 flops. The hub's core chains add 123, of which 108 are the twist's product
bits and the rest spare flops, whose clusters follow the cell count.

Spare cells
-----------

Every level carries spare cells for metal-only ECOs, in clusters that all hold one fixed mix of 12 LVT cells. The
mix follows the changes that an ECO of this design is likely to need: an inverted or gated enable, a multiplexer
select, a parity or compare bit, and a bit retimed through two flops.

.. list-table:: Cluster mix
   :header-rows: 1

   * - Role
     - Cell
     - Count
     - Use in an ECO
   * - ``flop_0``, ``flop_1``
     - SDFHx1
     - 2
     - a retimed bit, or one bit delayed by two cycles, on the design's own scan flop
   * - ``xnor``
     - XNOR2x1
     - 1
     - a parity or compare bit
   * - ``ao22``
     - AO22x1
     - 1
     - a 2-to-1 multiplexer, with one of the inverters on its select, since the library has no multiplexer
   * - ``ao21``, ``oa21``
     - AO21x1, OA21x2
     - 1 each
     - an enable gated by a condition, or a set or clear term
   * - ``nand``, ``nor``
     - NAND2x1, NOR2x1
     - 1 each
     - an inverted or gated enable
   * - ``inv``, ``invx2``
     - INVx1, INVx2
     - 1 each
     - an inverted signal, the multiplexer's select
   * - ``buf``
     - BUFx2
     - 1
     - a signal carried to a farther load
   * - ``tie``
     - TIELOx1
     - 1
     - ties every input of the cluster

A spare cell is named ``spare_<cluster>_<role>``. The hand-off lists every spare cell of each level with its type,
cluster, lower left corner and orientation (``dsl_tile_spare_cells.txt`` and ``dsl_engine_spare_cells.txt``),
written from the final layout by ``scripts/spare_list.py``.

Ties and wiring
~~~~~~~~~~~~~~~

The tie cell's output is one net that ties every gate input of the cluster and the D pin of both flops, and no
cell outside the cluster uses it. Gate outputs are left open. The gates, the tie cell and the tie net are
``dont_touch``, and the gates and the tie cell are fixed on free sites clear of the tap cells, so that
legalization moves the logic around them. Any spare pin is therefore reconnected by a change of metal and vias
alone.

The spare flops stay movable, because the tree builder must reconnect their clock pins and repair may resize
them. Before the tree is built, each flop's clock pin is joined to the root clock net of the register nearest to
it, that is, the port net above that register's buffers and clock gates. The tree builder then clocks it from a
leaf like any other sink, so an ECO that uses a spare flop needs no clock wiring. Note that a spare flop sits
behind no clock gate and loads at every edge. An ECO that needs a load enable builds a hold multiplexer from the
cluster's AO22 and an inverter.

Every spare flop has its scan enable on ``scan_en`` and is stitched into a chain of its own clock, like every
other flop. The scan therefore reaches it, no chain holds a flop without a clock, and a flop taken into use by an
ECO keeps its place in the chain, so the ECO rewires only its D and Q. The scan shift simulation shifts through
the spare flops with the rest.

Placement
~~~~~~~~~

The flow places the clusters right after global placement and finds the rows, macros and blockages by query. No
cluster sits in a macro halo or in the notch, which the rows leave out.

* The tile takes a 4 x 4 grid over its 73.4 um core, each cluster at the legal place nearest to its grid point.
  The grid pitch is 18.4 um, so no cell is more than 13.0 um from a grid point. That leaves room in the 20 um
  reach for a cluster's shift to a legal place and for legalization.
* The hub first takes one cluster in each of the two crossbar channels at the mid-height of each bank row (the
  two spinor rows and the link row), six in all. The memory input buffers and crossbar registers at the bank pins
  are over 30 um from any place outside the channels, and each channel holds its own cluster and no other.
* The hub's other clusters follow where global placement put the logic. The placed cells are counted in 4.32 um
  squares, and of the legal places the one that reaches the most cells not yet reached is taken, until every
  square is reached. A square counts as reached within the 30 um reach less 4 um, which covers the square's size,
  legalization and repair. The port buffers come later, so each signal pin counts as a cell on the row nearest to
  it. The soft blockages at the channel mouths keep out global placement alone and may hold clusters.

The tile therefore has 16 clusters (192 spare cells). The hub has 43 clusters (516 spare cells), six of them in
the crossbar channels.

Rules
~~~~~

The project's spare cell check measures these rules on the routed layout of each level (``make spares-tile`` and
``make spares-engine``).

.. list-table::
   :header-rows: 1

   * - Rule
     - Tile
     - Engine (hub)
   * - Share of the level's placed cells
     - 0.5 to 2%
     - 0.5 to 2%
   * - Distance from every placed logic cell to the nearest complete cluster
     - at most 20 um
     - at most 30 um
   * - Clusters in the crossbar channels
     -
     - exactly one in each of the six, its centre within 2.16 um of the bank row's mid-height
   * - Spare cells in a macro or its 1.08 um halo
     - none
     - none

Placed cells are the level's standard cells, spare cells included, without fill, decap and tap cells. Logic cells
are the placed cells that are not spare cells. Distances run in a straight line from the centre of a logic cell to
the centre of a cluster, the mean of its cells' centres. A cluster is complete when it holds every role of the
mix on a cell of its kind, every gate input and both D pins are on its own tie net, every gate output is open and
both flops are clocked. The check is seen to fail on a copy of the engine layout without the cluster of one
channel (``make spares-cut``).

An ECO layout is judged by a rule of its own (new in 1.4). The ECO stage writes the list of the spare cells that
it uses, with their connections. On the ECO layout the check judges that those cells are connected as listed and
that every other spare cell is still tied and open, and it reports the distance from every logic cell to the
nearest cluster that still holds a full set of free cells. The 20 and 30 um bars belong to the base layout, since
every ECO uses up clusters. In release 1.4 ``make spares-eco2`` ran this check on the ``engine_eco2`` layout, and
``make spares-eco2-cut`` saw it fail on a cut copy of that layout. Release 2.0 retires that level and its targets
(new in 2.0), and the release 1.4 commit (0ffaee3) rebuilds them.

The other checks that count cells count the spare cells with the rest (the Vt share, the scan flops of the
floorplan check and the scan shift). The report of the cells that layout adds lists them as a class of their
own, so no repair count holds them.

Use in release 1.4
~~~~~~~~~~~~~~~~~~

Release 1.4 builds its three new registers and their logic from three of the hub's clusters, and a fourth drives
the output slots' bit 69 up to the header (new in 1.4). Each
register is a spare SDFHx1 whose clock pin is on ``clk_core``, which the ECO stage checks by query. A spare flop
sits behind no clock gate and has only a QN output, so each enabled register is built as a hold multiplexer,
clear included, from the cluster's gates. The header and configuration registers take a cluster each, because a
cluster holds one AO22 and one NOR2.

The 1.3 netlist has no net that carries ``fifo_data[69]``. Its only reader in release 1.3 is bit 69 of the load
data register, and synthesis merged the select between the ingress FIFO's two output slots into that register's
input multiplexer, one gate in all. The ECO therefore builds the bit with the AO22 of cluster c09 from bit 69 of the
two output slots and the slot select.

.. list-table:: Use of the hub's spare cells in release 1.4
   :header-rows: 1

   * - Cluster
     - Register
     - Cells
     - Use
   * - c09
     - header bit 69
     - a flop, ``ao22``, ``nor``, ``ao21``
     - The AO22 selects the head slot's bit 69 (``fifo_data[69]``), and the NOR2 and the AO21 form the header
       register's hold multiplexer.
   * - c12
     - none
     - ``buf``, ``invx2``
     - The cluster lies beside the output slots, about 130 um below the header. The buffer drives slot 0's bit 69
       and the inverter, on slot 1's QN, drives slot 1's bit 69 up to the AO22 of c09, which the slots' own
       inverters could not drive within the 320 ps slew limit.
   * - c01
     - ``cfg_long_done``
     - a flop, ``ao21``, ``ao22``, ``inv``, ``invx2``, ``buf``
     - The AO21 serves as an AND, the AO22 is the hold multiplexer, and the inverters give its select and data the
       polarity they need. The buffer drives the flop's QN down to the OA21 of c14, 110 um away.
   * - c14
     - ``run_done_delayed``
     - a flop, ``nor``, ``oa21``
     - The stage takes the nearest cluster whose spare flop already sits on the run-done register's own leaf net,
       so the new hop has no skew and no clock pin moves. The NOR2 applies the clear. The OA21 forms the inverse of ``run_done | long_done & run_done_delayed`` from the three
       registers' QN outputs and drives the done register's existing NOR2 in place of the run-done register's QN.

A used cell loses its tie only on the pins that it now uses, so the B input of the AO21 that serves as an AND
stays on the tie net. Used cells keep their names, because sign-off's frozen check would count a renamed cell as
removed and added, and the equivalence check matches them to the RTL registers. Each used flop keeps its place in
its scan chain, so the chains and their lengths are those of release 1.3. The hub keeps 39 complete clusters.

Release 2.0 builds these registers from the sources by the full flow, like every other register, so its layouts
use no spare cell (new in 2.0).

RTL freeze and releases
-----------------------

The RTL of release 1.0 is frozen at commit 3840c50, with three multipliers a tile. From then on an RTL change needs
a reason from a report, a review or a failing test, and is recorded in the run records. Release 1.1 made two such
changes, both recorded in the power and area recovery record. The memory clock gates come from the power breakdown
of release 1.0. The ``done`` register now clears as soon as a reset request is seen, after a gate-level simulation
raised it before the first reset had acted. Neither changes a latency or a behaviour at the ports that this
specification states.

Release 1.2 came as a functional ECO on the 1.1 layout. The frozen sources stayed as they were, and the twist
selection was applied as a patch to a copy. Release 1.3 merges that change into the sources and is built from RTL
by the full flow. It also registers the ingress write (see Ingress FIFO), because the unregistered write could
meet the register files' hold only with eight delay buffers at the root of the fabric tree, which delayed every
fabric register. The stage adds one ``clk_fab`` cycle (1.333 ns) to the ingress latency and changes nothing else
at the ports. A host that sends zeros in run header bits [6:5], as release 1.1 requires, gets the 1.1 results
bit for bit.

Release 1.4 adds ``long_done`` as a metal-only ECO on the 1.3 engine (new in 1.4). The frozen sources stay those of
1.3, so ``make`` rebuilds 1.3, and the RTL change is a patch that the build applies to a copy. The layout change is
a stage on the 1.3 engine's final database (level ``engine_eco2``). It uses only the hub's spare cells, adds,
removes, moves and resizes no cell, and routes only the new branches, on M2 to M5, so the wiring on M6, M7, the vias
V5 to V7 and everything above them stays as it is. The tile does not change. With ``long_done`` clear the engine
behaves at its ports exactly as release 1.3 does.

Release 2.0 (new in 2.0)
~~~~~~~~~~~~~~~~~~~~~~~~

Release 2.0 closes the same engine at 833 ps. Its first step merged the ECO's RTL, model and bench patches into
the sources, so they hold 1.4's function, ``long_done`` included, and the locked 1.4 bench runs on them. Level
``engine_eco2`` is retired with its ECO scripts and targets (among them ``make spares-eco2``), and the release 1.4
commit (0ffaee3) rebuilds 1.4 with them. The RTL of release 2.0 is frozen at commit 9769d39, the last of its
three changes, and the release commit 2e20d61 builds it.

Three RTL changes were needed at 833 ps, each called for by a timing report from a synthesis and layout at that
period. They are recorded in the run records.

.. list-table::
   :header-rows: 1

   * - Unit
     - Change
     - Reason
     - Latency
   * - Tile (``dsl_tile``)
     - ``rst_n`` is registered in the tile (``rst_n_q``) ahead of its fan-out to the eleven clock-gate enables and
       the control
     - ``rst_n`` to the enable of ``u_sequencer.u_gate_product`` at -49.4 ps after routing (the flow's
       extraction, SS) and -63.6 ps after the tree, at the 578 ps budget
     - one more cycle of reset latency inside the tile at each edge of the reset (see Resets), none on data
   * - Tile sequencer and multiplier
     - ``operand_high``, one copy of ``cycle[1]`` for each lane half (6 registers at k = 3), selects the link
       operand in place of ``cycle[1]``
     - ``cycle[1]`` through its buffer tree, the operand select, the Booth encoding and the carry-save tree at
       -54.5 ps in synthesis, and 2,900.7 um2 synthesized, which routed at 77.22 um square, over the die-area
       limit of 5,800 um2; after the change 2,765.7 um2 and 75.60 um
     - none, beat ``b`` still at ``E(P + b)``
   * - Twist (``dsl_twist``)
     - each product kept as two partial products, of the factor's signed high byte and unsigned low byte, which
       the twist stage adds to the scaled sum (see Twist selection)
     - ``u_sum.sum_data`` to ``u_twist.product`` at -5.0 ps on 14 ends after routing; +8.4 ps after the change
     - none, the factor, the pop and the sign keep their edges

No stage was added anywhere. The sum's adder (``capture_part`` to ``half_sum``) had +10 to +23 ps after routing at
833 ps, so no report called for a stage in the sum, and the tile's multiply closed without one. The latencies of
the tile, the sum and the twist, the result schedule, the hub's copy of the schedule and the egress credit rule
are therefore those of 1.4. At the engine's ports release 2.0 differs from 1.4 only in its clock period and its
timing views.
