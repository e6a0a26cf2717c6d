cancale-tex verification
========================

The reference model (``model/cancale_model.py``) computes, from a memory
image, the register writes and a span list, the exact output beats, the line
requests of each tile and the lines that the first beat of each group needs.
It is written from :doc:`interface` alone. ``model/generate_cases.py``
writes the testbench's cases into ``tests/cases/``. The files there are
generated and are committed with their generator.

The self-checking testbench ``tb/cancale_tex_tb.sv`` drives the top-level
ports, models the L1 and the APB master, and compares every beat with the
case's expected beats in order. It is written from :doc:`interface` and does
not look inside the design.

Case files
----------

A case is a folder ``tests/cases/NAME/`` of ``$readmemh`` files, one entry a
line, with counts in ``counts.hex``:

==================  =========  ===============================================
file                width      entry
==================  =========  ===============================================
``counts.hex``      32         lines, register writes, spans, beats,
                               requests, groups, segments (seven entries)
``segments.hex``    64         per segment: first beat index (31:0) and
                               flags: 32 core reset before the segment,
                               33 APB reset before it, 34 commit after its
                               writes, 35 that commit may be lost, 36 wait
                               until every earlier beat has left before
                               starting, 39:37 the figure that the segment
                               counts toward (0 none, 1 packed8,
                               2 packed10, 3 planar10, 4 latency)
``groups.hex``      32         first beat index of each group (groups with
                               N = 0 have no beat and repeat the next index)
``mem_addr.hex``    42         line address of each line of the image
``mem_data.hex``    512        that line's data, byte j in bits 8j+7:8j
``regs.hex``        64         segment (63:48), address (43:32), data (31:0)
``spans.hex``       128        segment (127:112), span_data (95:0)
``beats.hex``       480        expected beats, in output order
``beats_alt.hex``   480        the same, with every commit of flag 35 lost
``requests.hex``    64         tile (63:61), plane (45), line (41:0), in each
                               tile's request order, tiles in turn
``first_need.hex``  32         for group g and tile t (entry 8g+t): how many
                               of tile t's requests, counted from the start of
                               the case, must have returned before beat 0 of
                               group g can leave; 0 where the tile needs none
==================  =========  ===============================================

The testbench plays the segments in order. For each segment it writes the
segment's registers, and then, if flag 34 is set, sets ``CTRL.COMMIT`` and
waits until ``STATUS.COMMIT_BUSY`` clears. It then offers the segment's
spans. It commits without waiting for earlier beats to drain, so a commit
always lands while older groups are still in the tiles.

A line request for an address that is not in the image, or out of the
model's order for its tile, fails the run.

A reset flag makes the testbench assert that reset while the previous
segment's traffic is still running, at a random cycle, for the minimum
length or longer. After a core reset the previous segment's outstanding beats
are dropped and the L1 model is reset with the block, so the testbench
continues at the next segment's first beat. An APB reset alone drops nothing.
Flag 35 marks a commit that an APB reset may cut. The segment's beats must
then all equal ``beats.hex`` or all equal ``beats_alt.hex``, and the case
writes every register again in the next segment, so later segments do not
depend on the outcome.

Case contents
~~~~~~~~~~~~~

The cases are written with fixed seeds. Every segment ends on a closed group,
so a commit never waits for a group that the testbench has not yet offered.
Each file begins with one comment line, which ``$readmemh`` skips. The image
holds exactly the requested lines, filled with random bytes, so the bits that
the formats ignore are random as well. A flag-35 commit writes the descriptors
with their active values and changes only the matrix, so the line requests do
not depend on its outcome. Such a segment also carries flag 33, and that APB
reset is the one that cuts the commit, after the segment's writes, which set
every register. In each tile the first line requested after a core reset
does not occur among that tile's requests since the reset before, so the
testbench can find its place in ``requests.hex`` again by searching forward
for that line.

============  ========  ======================================================
case          segments  contents
============  ========  ======================================================
workload      6         one segment for each format in the linear and the
                        tiled layout, each a commit of its own surface and
                        matrix followed by four groups of eight spans on
                        consecutive rows, line-aligned and 256 pixels long
                        (240 in the packed 10-bit format), figures 1 to 3
latency       6         one group of eight spans each, flag 36, figure 4:
                        packed 8-bit linear and tiled, packed 10-bit from
                        phase 0 and from phase 1 of a 16-byte group, two-plane
                        from the start of a line and from its last pair
mixed         8         each a commit of four random surfaces and a matrix,
                        then two to four groups of random size with short and
                        long spans at random even x
groups        3         zero-length first spans, unequal lengths, group ends
                        after spans 0, 3 and 6, spans from a line's last pair,
                        packed 10-bit spans from every phase, one-pair spans,
                        odd x and length, reserved span bits set; then a
                        commit with reserved register bits set, pitch 0 in
                        both layouts, an odd tiled pitch, format 3 and bases
                        that wrap past 2^48; then twelve one-pair groups for
                        each tile in which that tile alone fetches two lines
                        (a two-plane span) and the others one or none, so its
                        dispatch queue stays full while the others run ahead
commit        8         back to back without flag 36: a full set, a
                        matrix-only commit, a descriptor-only commit, a commit
                        without spans followed by a matrix-only commit, shadow
                        writes and a write of 0 to ``CTRL`` without a commit,
                        a commit without writes, and a new full set
reset_core    8         core resets after one and after two commits, each with
                        uncommitted writes in the shadow and followed by a
                        segment on the defaults, and a third reset followed
                        directly by a commit
reset_apb     10        an APB reset followed by a partial commit on the
                        defaults, uncommitted writes lost in an APB reset
                        without a commit, and three flag-35 segments, each
                        followed by a full rewrite and commit
reset_both    6         both resets with uncommitted writes in the shadow,
                        then a partial commit, both resets with a full commit,
                        and both resets without a commit
random        12        random descriptors (every format code, layout, base
                        and pitch), matrices and spans over the whole 16-bit
                        coordinate range, some with reserved span bits set,
                        and some segments without a commit
============  ========  ======================================================

Outside the random case every commit changes the matrix, except the commit
case's descriptor-only commit and the partial commit of the reset_both case,
which change one descriptor each. The second segment of the groups case also
writes the unlisted addresses 0x102, 0x118, 0x17C, 0x224, 0x24C, 0x25C, 0x300
and 0xFFC, which must complete with ``apb_pslverr`` high and change nothing.

Runs
----

==========================  ============  =====================================
run                         case          purpose
==========================  ============  =====================================
``test=workload``           workload      long line-aligned groups in each
                                          format and both layouts; figures
                                          pixels_per_clock_packed8,
                                          _packed10 and _planar10
``test=latency``            latency       single groups in each format with
                                          the pipeline idle between them;
                                          figures return_latency_cycles and
                                          group_start_wait_cycles
``test=backpressure``       mixed         random ``tex_ready`` and
                                          ``l1_req_ready``
``test=toggle``             mixed         ``tex_ready`` toggling every cycle
``test=groups``             groups        zero-length first span, unequal
                                          lengths, early group end, spans that
                                          start at a line's last pair or
                                          inside a 10-bit word, field values
                                          out of range, one tile's dispatch
                                          queue full for a long time
``test=commit``             commit        commits while older groups drain,
                                          two commits in a row
``test=l1slow``             workload      L1 returns four cycles after each
                                          credit; throughput must hold
``test=reset_core``         reset_core    core reset alone in mid-traffic,
                                          after odd and even commit counts,
                                          and a CTRL write held over the
                                          release, which completes no earlier
                                          than the sixth ``pclk`` edge after
                                          ``rst_n`` rises (two synchroniser
                                          edges and three waiting cycles)
``test=ctrl_reset``         reset_core    a ``CTRL`` write whose setup edge
                                          meets the fall of ``rst_n``: before
                                          the case, COMMIT = 1 and COMMIT = 0
                                          with ``rst_n`` falling 0.3 to 9.7 ns
                                          before that edge or after it, ten
                                          offsets; in the case, the commit of
                                          the third core reset at a random
                                          one of them, in mid-traffic
``test=reset_apb``          reset_apb     APB reset alone in mid-traffic, and
                                          in three commit transfers, at a
                                          random point of the first, second
                                          and last third
``test=reset_both``         reset_both    both resets, random start state
``test=random``             random        random spans, formats and layouts
``test=tile_kind3``         none          a tile of its own, driven at its
                                          ports from a random start: an entry
                                          of kind 3 between two equal spans
==========================  ============  =====================================

The top's sign-off runs every row but ``test=tile_kind3``, which the tile's
sign-off runs with ``test=workload`` (``designs/cancale_tile.json``).
``test=ctrl_reset`` plays the reset_core case with seed 2 and every other
segment as ``test=reset_core`` does, so it is also that case's second seed.

In ``test=ctrl_reset``, ``rst_n`` falls in the ``pclk`` cycle before the
setup edge of the write or in the cycle after it, stays low for 40 ns or
longer, and rises at least 1 ns from any ``pclk`` edge. The write must never
complete while ``rst_n`` is low, and must complete at exactly the seventh
``pclk`` edge after ``rst_n`` rises. After a write of COMMIT = 1, STATUS
must read COMMIT_BUSY as 1 and later as 0, with DEFAULTS at 0, and in the
case the segment's beats must equal ``beats.hex``, which the model gives for
the committed set. A write of COMMIT = 0 must leave COMMIT_BUSY at 0 and
DEFAULTS at 1.

In ``test=tile_kind3`` the testbench holds the design idle and drives a
second ``cancale_tile`` (``u_single_tile``, LANES = 2) whose clock runs in
this run alone. A line responder and a pixel sink of the testbench stand in
for the top at the tile's ports and keep to its credits. Every flop starts
at a random value (``+verilator+rand+reset+2``). The tile shares ``rst_n``
with the design, which is held low for the first 40 ns and released just
after a ``clk`` edge. The tile then gets, each against a dispatch credit,
a kind 0 entry (x 0, y 0, length 16, N 8, packed 8-bit, linear, surface 0),
an entry of kind 3 with a random non-zero payload, and the first entry
again. The responder answers both spans' requests with the
same random line. Both spans must give the eight pairs that the default
matrix gives for the line's samples, computed in the testbench from
:doc:`interface`, with ``pix_last`` on the eighth. The kind 3 entry must
return its dispatch credit before the second span is sent, and nothing more
may come out.

Every run but ``test=tile_kind3`` checks, in every cycle, that no control
output is unknown after reset, that no line returns without a credit, that
``l1_req_valid``, ``l1_ret_credit``, ``span_ready`` and ``tex_valid`` are
low during a core reset, and that a presented beat is held until it is
taken. Each run ends with ``BENCH PASS`` or ``BENCH FAIL`` and has a
watchdog.

Reset sweep
-----------

The runs above assert each reset at a random cycle. The reset sweep puts it
in every cycle of the commit transfer instead. It is a bench run of its own
(``make reset-sweep``, ``scripts/reset_sweep.py``), which neither CI nor
``make signoff`` runs. The script builds the testbench with Verilator from
the files that ``design.json`` lists, in ``build/reset_sweep/``, and runs it
four at a time. It takes about five minutes, most of it the build.

A sweep run is one of ``+test=sweep_core``, ``sweep_apb`` and ``sweep_both``,
which play the reset_core, reset_apb and reset_both cases with these
changes:

- The design powers up with random values in every flop and memory
  (``+verilator+rand+reset+2``, with a seed of its own for each run), and
  the first reset is both pins together.
- Every reset lasts exactly 40 ns, the specification's minimum.
- Three segments of each case are cut: those with a core reset (reset_core
  and reset_both) and those with flag 35 (reset_apb). As soon as the spans
  of the segment before have been taken, with its beats still coming out,
  the testbench writes ``CTRL.COMMIT`` and asserts the segment's reset, or
  both resets at once, at a set offset from the ``pclk`` edge that takes the
  write (the toggle edge). Where the commit that is cut is the segment's own,
  its register writes are made before the spans of the segment before.
- With ``+sweep_clock=clk +sweep_offset=K`` the reset asserts after exactly
  K rising ``clk`` edges from the toggle edge: halfway to the first edge for
  K = 0, a quarter period after edge K otherwise. With ``+sweep_clock=pclk``
  it asserts 2.5 ns after the K-th ``pclk`` edge. Both edges of the reset are
  kept at least 10 ps from every clock edge.
- From the instant of the release, the segment's first span is presented
  unless the segment waits for a commit of its own, and an APB access is
  started whose setup phase is the first ``pclk`` edge after the release, or
  the second in every other cut. After an APB reset the access is a write to
  a shadow register (``0x174``, ``0x220``, ``0x258`` and ``0x10C`` in turn),
  read back and restored. After a core reset alone it is a STATUS read, or
  in the segment that commits the write to ``CTRL``, which must complete no
  earlier than the sixth ``pclk`` edge after the release.
- After each cut STATUS must read COMMIT_BUSY 0, and DEFAULTS 1 after a
  core reset until the next commit. Every shadow register must read as
  written, or at its default after an APB reset. The rest of the segment is
  then played as in its case.

Everything else is judged as in the other runs. After a core reset every
beat must be the one that the model gives for the defaults, so a commit
that the core carried out after the release would show. After an APB reset
alone the beats of the segment must all match ``beats.hex`` (the commit was
carried out) or all ``beats_alt.hex`` (it was lost).

The script first runs each case once with the reset 2.5 ns after the first
``pclk`` edge that follows the STATUS read that returns COMMIT_BUSY at 0.
This gives the window of each cut, from the toggle edge to that read's setup
edge. STATUS is read every second ``pclk`` edge, so the window ends up to two
edges after the acknowledge has crossed back. The sweep then runs every
``clk`` offset from 0 to the longest window plus one ``pclk`` period (11
edges), and every ``pclk`` offset from 0 to the longest window plus one
edge, for traffic seeds 1 and 2. A run is a miss when the simulator does not
exit with 0, runs past its time-out (300 s), does not end with
``BENCH PASS``, prints an error, makes fewer or more cuts than the measuring
run, or puts a reset or the first access on another edge than asked. Every
miss is listed with its offset in the summary and in
``build/reset_sweep/results.csv``, and the sweep then fails. The last sweep
is recorded in the run record *Reset sweep*.

Figures
-------

A segment with figure 1 to 3 gives its throughput as 16 times its beat
count less one, over the cycles from its first beat to its last. The
figures ``pixels_per_clock_packed8``, ``_packed10`` and ``_planar10`` are the
lowest over the segments of that format. A segment with figure 4 gives, for
each of its groups, the latency from the return of the last line that
``first_need.hex`` names for the group to the group's first beat, and the
group-start wait from the first of those returns to the last. The figures
``return_latency_cycles`` and ``group_start_wait_cycles`` are the highest
over those groups. Each figure is printed as ``FIGURE name value``.

Mutants
-------

The mutant draw of ``signoff --only mutants`` leaves three survivors that no
test at the ports can catch, because none changes a port in any cycle that
the specification fixes:

=========================================  =====================================
mutant                                     reason
=========================================  =====================================
Booth digit of the Cr difference in one    for the window 111 it sets the
matrix lane (``window[1] & window[0]``     negative flag with a zero magnitude,
stuck at 0)                                which adds an all-ones row and the
                                           carried +1, the same sum modulo 2^28
STATUS synchroniser bit 1 stuck at 0       bit 1 is GROUP_ERROR, which no input
                                           can set
``reader_distance == 3`` stuck at 1 in     the word reader leaves a span when it
the pair sequencer                         issues the span's last word, always
                                           before the span's last pair
=========================================  =====================================

Two earlier survivors got tests: a CTRL write held over a core-reset release
must complete no earlier than the sixth ``pclk`` edge after ``rst_n`` rises,
and the third segment of the groups case keeps a tile's dispatch queue full
while the dispatcher holds the next group.

Limitations
-----------

These parts of the specification are tested only in part:

- CI asserts the APB reset at three points of a commit transfer in each
  run, and the core reset at none. Every cycle of the transfer is covered
  only by the reset sweep, which runs outside CI.
- The sweep's window is measured in a run whose resets come after each
  transfer. The second and third cuts of a sweep run follow an earlier cut,
  so their transfers may differ. The 18 measured windows (three cuts of
  three cases with two seeds) end at 53 or 54 ``clk`` edges.
- A core reset returns the active set to the defaults whether the cut
  commit was copied or not, so the copy itself cannot be seen at the ports
  in the core sweeps. What is checked is that no commit follows the release.
- The flag-35 commits rewrite the descriptors with their active values and
  change only the matrix, so a commit that copied part of the descriptors
  would not show.
- One reset alone is never applied from a random start state, because the
  other domain would keep its random state, which the specification does
  not define. The random start is cleared by both resets together.
- In the reset_both sweep, the beats of the segment before segment 4 have
  all been taken at most of the later offsets (91 of 145 runs), so that cut
  is not in mid-traffic there.
- The tile of ``test=tile_kind3`` has LANES = 2 only, because a bench may
  not override the parameters of the design that it tests, and the tile's
  bench tests ``cancale_tile``.
- Resets longer than the minimum are in the CI runs only, and the sweep
  runs on RTL only. The sign-off's gate-level check repeats the CI runs on
  the netlists, not the sweep.
