Release 1.0
===========

Release 1.0 is commit ``2dbca4c``. It holds the tile as signed off and the
top's hand-off from the closure build's third ECO (runs/top_closure.rst),
whose databases the flow of commit ``9f6b6c3`` builds. The top is not
signed off: three attempts have reached sign-off with its setup, slew and
clock-pin slew open, and the release goes ahead from that best routed
database with those items listed in signoff/pending.

Both levels were run with the release bars at ``2dbca4c``:

=====================================================  ===================================================
command                                                verdict
=====================================================  ===================================================
``signoff run signoff/cancale_tile.toml --release``    ``SIGNOFF PASS cancale_tile: 29 passed; not
                                                       applicable: frozen, antenna, rebuilt, levels,
                                                       goals``
``signoff run signoff/cancale_tex.toml --release``     ``SIGNOFF FAIL cancale_tex: 27 passed; failed:
                                                       slack, clocks, electrical; not applicable:
                                                       frozen, antenna, rebuilt, faults``
=====================================================  ===================================================

The release's figures are those of the README's target table: for the top,
setup -19.6 ps at SS on 51 endpoints behind ``tex_ready``, hold met at
every corner, 5 signal pins over the 320 ps slew limit (worst 415.3 ps),
4 clock pins over 60 ps at TT (73.7 ps), DRC 0, LVS pass, IR drop 1.89%,
159.9 mW at TT; for the tile, SIGNOFF PASS with setup +24.4 ps and hold
+5.6 ps at SS. The hand-off views are built by ``make handoff``.
