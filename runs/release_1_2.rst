Release 1.2
===========

Release 1.2 is commit ``59af252``. It holds the RTL with the mends of
``585d10c`` (a tile took an entry of kind 3 as a matrix message, and a
write to CTRL could complete with the core in reset) and the SRAM check
derate of ``2d355b8``, the tile as signed off (its ECO variant, built from
an empty build folder at ``ba383e9``; its sources are unchanged since
``2d355b8``), and the top's hand-off, the eco_hold_vt variant of the build
at that RTL (runs/repaired_build.rst), whose databases the flow of
``59af252`` builds. Both levels give ``SIGNOFF PASS``, and
``signoff/pending`` has no row.

Both levels were run with the release bars on the databases of that
commit:

==========================================================  ===================================================
command                                                     verdict
==========================================================  ===================================================
``signoff run signoff/cancale_tile.toml --release -j 5``    ``SIGNOFF PASS cancale_tile: 29 passed; not
                                                            applicable: frozen, antenna, rebuilt, levels,
                                                            goals``
``signoff run signoff/cancale_tex.toml --release -j 9``     ``SIGNOFF PASS cancale_tex: 30 passed; not
                                                            applicable: frozen, antenna, rebuilt, faults``
==========================================================  ===================================================

Their logs are in ``build/signoff_runs/release_1_2_tile`` and
``build/signoff_runs/release_1_2_top``.

The release's figures are those of the README's target table: for the top,
setup +0.51 ps at SS (``tex_ready`` to ``tex_data[261]``), hold +19.7,
+12.3 and +3.9 ps at SS, TT and FF, port registers within 45.6 ps of the
mean (limit 46.9 ps), worst signal slew 316.0 ps at SS, clock-pin slew
43.8 ps at TT, DRC 0 in the deck's 202 windows, LVS pass, IR drop 1.93%,
160.9 mW at TT; for the tile, setup +10.7 ps and hold +3.4 ps at SS. The
project's own checks pass on both levels' hand-off databases, the flat
timing of both levels among them (README, *Targets and results*). The
hand-off views were built by ``make handoff-top`` at ``cb604f8`` and
``make handoff-tile`` at ``59af252`` from the databases that sign-off
reads.

Not done for this release: one ``make signoff`` of both levels from an
empty build folder in one go (the databases were built stage by stage,
each stage again when its inputs' content changed), and DRC on every
window of the die (the deck's draw and one further draw, ``--seed 2``,
whose overlap was not counted). The top's margins are thin: +0.51 ps of
setup at SS, 1.3 ps inside the port-register window, and +1.48 ps of hold
at FF in the flat timing of both levels.
