Reset sweep
===========

The CI runs assert the APB reset at three random points of a commit
transfer and the core reset at none, so a hazard that lives in one cycle of
the transfer could pass CI. The testbench got three sweep runs
(``sweep_core``, ``sweep_apb`` and ``sweep_both``) and ``make reset-sweep``
runs them over every ``clk`` and every ``pclk`` offset of the transfer, from
a random power-up state and with every reset at its 40 ns minimum. The
runs are described in *cancale-tex verification*, section *Reset sweep*.

The sweep ran with the testbench and scripts of this record, on the RTL,
model and cases of commit ``98a241a`` (the same as at ``ce9ff2c``), with
four threads::

    make reset-sweep
    testbench built in 248 s
    core seed 1: 3 cuts, COMMIT_BUSY read 0 at 53/5, 54/5, 53/5 clk/pclk edges after the toggle
    apb seed 1: 3 cuts, COMMIT_BUSY read 0 at 54/5, 54/5, 54/5 clk/pclk edges after the toggle
    both seed 1: 3 cuts, COMMIT_BUSY read 0 at 53/5, 53/5, 53/5 clk/pclk edges after the toggle
    442 simulations in 33 s, results in /work/main/build/reset_sweep/results.csv
    RESET SWEEP PASS

Results
-------

Each run cuts three commits at the same offset. Seeds 1 and 2 set the
traffic, and every run has a power-up seed of its own.

=====  ==========  ==========  ====  ====  =====
reset  segments    clock       runs  pass  miss
=====  ==========  ==========  ====  ====  =====
core   2, 5, 7     clk 0-65    132   132   0
core   2, 5, 7     pclk 0-6    14    14    0
APB    4, 6, 8     clk 0-65    131   131   0
APB    4, 6, 8     pclk 0-6    14    14    0
both   2, 4, 5     clk 0-65    131   131   0
both   2, 4, 5     pclk 0-6    14    14    0
=====  ==========  ==========  ====  ====  =====

The clk range ends at 64 for the seeds whose longest window was 53 edges.
The six measuring runs passed as well, 442 simulations in all, each under
0.5 s. The acknowledge had crossed back well inside the swept range. The
measuring runs read COMMIT_BUSY at 0 at the fifth ``pclk`` edge after the
toggle edge (53 or 54 ``clk`` edges), and STATUS is read every second edge.

After an APB reset alone, every cut lost its commit at ``clk`` offsets 0 to
2 and carried it out whole from offset 3 on, at every cut and seed. The
``pclk`` offsets, 2.5 ns after each edge, all carried it out except one cut
at offset 0. No run matched neither file.

The beats still to come from earlier segments when the reset asserted show
that the cuts were made in mid-traffic:

=====  =======  ================  =======================  =====================
reset  segment  beats to come     line requests in the L1  runs with no beat left
=====  =======  ================  =======================  =====================
core   2        40 to 88          0 to 8                   0 of 146
core   5        19 to 58          0 to 6                   0 of 146
core   7        9 to 50           0 to 5                   0 of 146
APB    4        9 to 54           0 to 5                   0 of 145
APB    6        4 to 38           0 to 7                   0 of 145
APB    8        5 to 51           0 to 5                   0 of 145
both   2        14 to 51          0 to 5                   0 of 145
both   4        0 to 13           0 to 2                   91 of 145
both   5        1 to 48           0 to 3                   0 of 145
=====  =======  ================  =======================  =====================

Segment 4 of reset_both follows a short segment whose beats have mostly left
by the later offsets, so that cut is not in mid-traffic there.

Check on a bad input
--------------------

A copy of ``cancale_commit_core.sv`` in ``build/reset_sweep/broken/``
loads the active offsets one ``clk`` cycle after the coefficients and drops
that load when the APB reset is seen, so a reset in that one cycle leaves a
partial commit::

    python3 scripts/reset_sweep.py --work build/reset_sweep/broken_run \
      --replace rtl/top/cancale_commit_core.sv=build/reset_sweep/broken/cancale_commit_core.sv
    apb       1 clk        0-65    66    65     1  3
    apb       1 pclk        0-6     7     6     1  0
    miss apb seed 1 clk 3: no BENCH PASS; ERROR 4576.971 ns: beat 226 (segment 4) matches neither
      beats.hex nor beats_alt.hex all through its segment: pixel 0 RGB 715,0,0 expected 720,0,0; ...
    RESET SWEEP FAIL: 4 of 442 simulations missed

The four misses are ``clk`` offset 3 and ``pclk`` offset 0 of both seeds.
The twelve CI runs all pass with the same copy.

A run with ``--timeout 0`` fails at its first simulation
(``bench ran past 0 s``), and the sweep is not run for that reset.

What was not run
----------------

- The sweep runs on RTL only.
- Resets longer than 40 ns, and one reset alone from a random power-up
  state, are not part of the sweep.
- The sweep is not part of CI or of ``make signoff``.

The testbench change leaves the twelve CI runs as they were. ``signoff run
signoff/cancale_tex.toml --only lock,design,bench -j 4`` passed with it,
and the runs' logs equal those of an earlier bench run line for line.
