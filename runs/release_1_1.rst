Release 1.1
===========

Release 1.1 is commit ``ac06d76``. It holds the tile as signed off (its
ECO variant, built by the flow of commit ``58dc196``) and the top's
hand-off from the closure build's eighth attempt (runs/top_closure.rst),
the eco_branch variant, whose databases the flow of commit ``7aa4567``
builds. Both levels give ``SIGNOFF PASS``, and ``signoff/pending`` has no
row.

Both levels were run with the release bars on the databases of that
commit:

==========================================================  ===================================================
command                                                     verdict
==========================================================  ===================================================
``signoff run signoff/cancale_tile.toml --release -j 6``    ``SIGNOFF PASS cancale_tile: 29 passed; not
                                                            applicable: frozen, antenna, rebuilt, levels,
                                                            goals``
``signoff run signoff/cancale_tex.toml --release -j 7``     ``SIGNOFF PASS cancale_tex: 30 passed; not
                                                            applicable: frozen, antenna, rebuilt, faults``
==========================================================  ===================================================

Their logs are in ``build/signoff_runs/release_1_1_tile`` and
``build/signoff_runs/release_1_1_top``.

The release's figures are those of the README's target table: for the top,
setup +3.55 ps at SS (``tex_ready`` to ``tex_data[299]``), hold +19.0,
+13.1 and +7.0 ps at SS, TT and FF, port registers within 43.5 ps of the
mean (limit 46.9 ps), worst signal slew 315.7 ps at SS, clock-pin slew
40.7 ps at TT, DRC 0 in the deck's 202 windows, LVS pass, IR drop 1.89%,
159.9 mW at TT; for the tile, setup +24.4 ps and hold +5.6 ps at SS. The
project's own checks pass on both levels' hand-off databases (README,
*Targets and results*). The hand-off views are built by ``make handoff``;
``make handoff-top`` was run on the eco_branch variant.

Not done for this release: one ``make signoff`` of both levels from an
empty build folder in one go (the databases were built stage by stage over
several sessions, each stage again when its inputs' content changed), and
DRC on every window of the die (the deck's draw, and further draws named
in the README). The top's margins are thin: +3.55 ps of setup at SS and
3.4 ps inside the port-register window.
