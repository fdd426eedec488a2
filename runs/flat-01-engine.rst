Flat timing across the hierarchy
================================

The project's flat timing script read the engine's and the tile's final netlists and the parasitics that
sign-off extracted (the engine's first whole run and the tile's passing run), with the tile's parasitics under
each of the eight instances, and timed the whole engine in func and shift at SS and FF. It passed::

    func   SS  dsl_engine   setup slack   30.8  hold slack  18.9 ps
    func   FF  dsl_engine   setup slack  188.3  hold slack   7.1 ps
    shift  SS  dsl_engine   setup slack  739.4  hold slack  18.9 ps
    shift  FF  dsl_engine   setup slack  809.0  hold slack   7.1 ps
    PASS flat timing: engine, modes func shift at corners SS FF

The tile's port budgets hold in the flat run. The tightest paths into a tile are the inputs of ``u_tile_7`` at SS
(+69.1 ps setup) and ``u_tile_4`` at FF (+7.4 ps hold); the tightest out of a tile are the outputs of
``u_tile_7`` at FF (+8.6 ps hold). Flat setup at SS is 11 ps below the engine's own figure (+41.9 ps), because
the engine's run times the tiles by their Liberty views and leaves out the paths inside them. The run took about
25 minutes in OpenROAD.
