cancale-tex interface
=====================

This document states what is seen at the ports of ``cancale_tex`` and of
``cancale_tile`` and in the software-visible registers, fully enough to
verify from. Bit 0 is the least significant bit. All valid/ready ports
transfer on a rising ``clk`` edge at which both valid and ready are high, and
a valid, once raised, stays high with its data unchanged until the transfer.

Top ports
---------

=======================  =====  =====  ======================================
port                     dir    width  function
=======================  =====  =====  ======================================
``clk``                  in     1      core clock, 938 ps
``pclk``                 in     1      APB clock, 10 ns, asynchronous
``rst_n``                in     1      core reset, active low
``presetn``              in     1      APB reset, active low
``test_mode``            in     1      scan test, resets follow their pins
``scan_en``              in     1      scan shift enable
``scan_in``              in     19     scan chain inputs
``scan_out``             out    19     scan chain outputs
``span_valid``           in     1      span request valid
``span_ready``           out    1      span request ready
``span_data``            in     96     span request
``l1_req_valid``         out    1      L1 line request valid
``l1_req_ready``         in     1      L1 line request ready
``l1_req_data``          out    48     L1 line request
``l1_ret_valid``         in     1      L1 line return valid
``l1_ret_data``          in     512    L1 line return data
``l1_ret_credit``        out    1      one return credit per cycle high
``tex_valid``            out    1      texel beat valid
``tex_ready``            in     1      texel beat ready
``tex_data``             out    480    sixteen pixels
``apb_psel``             in     1      APB select
``apb_penable``          in     1      APB enable
``apb_pwrite``           in     1      APB write
``apb_paddr``            in     12     APB byte address
``apb_pwdata``           in     32     APB write data
``apb_prdata``           out    32     APB read data
``apb_pready``           out    1      APB ready
``apb_pslverr``          out    1      APB error
=======================  =====  =====  ======================================

Either clock may run slower than its period above. ``pclk`` may stop between
APB accesses, and ``clk`` while no span, line or beat is in flight. A commit
then stays busy until ``clk`` runs.

Span request
------------

=========  =============  ===================================================
bits       field          meaning
=========  =============  ===================================================
15:0       ``x``          first pixel, bit 0 ignored (taken as 0)
31:16      ``y``          row
47:32      ``length``     pixels, bit 0 ignored (taken as 0)
49:48      ``surface``    surface descriptor index 0 to 3
50         ``group_end``  closes the group after this span
95:51      reserved       ignored
=========  =============  ===================================================

Spans form groups. A group ends after its eighth span, or after a span with
``group_end`` set. Span n of a group (n from 0) is converted by tile n. The
group's pair count N is ``length[15:1]`` of its first span. Every tile emits
exactly N pairs for the group: the first ``min(length/2, N)`` pairs of its
own span, then zero pixels for the rest. A tile without a span (after an
early ``group_end``) emits N zero pairs. A group whose first span has length
0 emits nothing, and its other spans are accepted and produce nothing. Output
beat k of a group carries pair k of every tile, so a group gives N beats.

The pixels taken from a span are pixels ``x`` to ``x + 2m - 1`` of row ``y``,
where m is ``min(length/2, N)``. The row is not wrapped: addresses past the
row's end follow the layout formula below.

``span_ready`` is low while ``rst_n`` is low and for three ``clk`` cycles
after it rises (four where the release meets a ``clk`` edge), so the first
span after a core reset is taken at the fourth ``clk`` edge after the release
at the earliest. After that, a span is refused only while a tile's dispatch
queue is full, while the padding of a group closed early is sent, or while a
commit is copied and its matrix messages are sent.

Surfaces and layouts
--------------------

Each of four surfaces has a descriptor (see Registers): format, layout, two
plane bases and a pitch. Bases are 64-byte line addresses (byte address
bits 47:6). The pitch P is given in 64-byte units.

Formats:

======  ================  ====================================================
code    format            bytes of pixel pair k (pixels 2k, 2k+1) in a row
======  ================  ====================================================
0       packed 8-bit      bytes 4k to 4k+3: Y0, Cb, Y1, Cr
1       packed 10-bit     16-byte groups of six pixels, see below
2       two-plane 10-bit  luma plane: bytes 4k to 4k+3 hold Y0 and Y1 as
                          16-bit little-endian words; chroma plane: bytes 4k
                          to 4k+3 hold Cb and Cr likewise. The sample is in
                          bits 15:6 of its word, bits 5:0 are ignored.
3       as code 0
======  ================  ====================================================

The packed 10-bit format stores pixels 6g to 6g+5 in bytes 16g to 16g+15 as
four little-endian 32-bit words w0 to w3, each with three 10-bit components
in bits 9:0, 19:10 and 29:20 and bits 31:30 ignored:

====  ======  ======  ======
word  9:0     19:10   29:20
====  ======  ======  ======
w0    Cb0     Y0      Cr0
w1    Y1      Cb2     Y2
w2    Cr2     Y3      Cb4
w3    Y4      Cr4     Y5
====  ======  ======  ======

Pair 0 of the group is (Y0, Y1, Cb0, Cr0), pair 1 (Y2, Y3, Cb2, Cr2) and
pair 2 (Y4, Y5, Cb4, Cr4). An 8-bit sample s is widened to the 10-bit
value 4s.

Byte offset of byte b of a row (b counted from the start of the row) in a
plane with base B and pitch P:

- linear layout: ``64*B + y*64*P + b``
- tiled layout (code 1): the plane is made of tiles of 128 bytes by 32 rows,
  each stored as 4096 consecutive bytes, row by row. With T = ``P[15:1]``
  tiles per tile row, the byte is at
  ``64*B + ((y>>5)*T + (b>>7))*4096 + (y&31)*128 + (b&127)``.

Addresses are computed modulo 2^48 and requested as line addresses (byte
address bits 47:6). A tile requests, in order of increasing b, each line of
each plane that holds a byte of a pixel that it takes, and no other line.
When the two planes overlap, the same line can be requested once for each
plane. In the two-plane
format it requests the luma line and then the chroma line of the same b, and
so on, alternating.

Chroma and colour conversion
----------------------------

For pair i of a span (i from 0 to m-1) with co-sited chroma C[i] (Cb or
Cr), pixel 2i takes C[i] and pixel 2i+1 takes

``clamp((-C[i-1] + 9*C[i] + 9*C[i+1] - C[i+2] + 8) >> 4, 0, 1023)``

where ``>>`` is an arithmetic shift, and C[j] for j < 0 is C[0] and for
j > m-1 is C[m-1]. Luma Y0 goes with pixel 2i and Y1 with pixel 2i+1.

Each pixel (Y, Cb, Cr) is converted with the active matrix: with
``u = (Y - IN_Y, Cb - IN_CB, Cr - IN_CR)`` as signed values,

``R = clamp((c_RY*u0 + c_RCb*u1 + c_RCr*u2 + (OUT_R << 12) + 2048) >> 12, 0, 1023)``

and likewise G and B with their rows. Coefficients are signed 16-bit values
with 12 fraction bits, output offsets signed 12-bit values.

A pixel is 30 bits, ``{R, G, B}`` with R in bits 29:20 and B in bits 9:0.
A zero pixel is 0. Tile t's pair fills ``tex_data[60t+59:60t]``, pixel 2t in
the low 30 bits and pixel 2t+1 in the high 30 bits.

L1 ports
--------

``l1_req_data``:

=======  =============  =====================================================
bits     field          meaning
=======  =============  =====================================================
41:0     ``line``       line address (byte address bits 47:6)
44:42    ``tile``       requesting tile
45       ``plane``      0 packed or luma, 1 chroma
47:46    ``surface``    surface index of the span
=======  =============  =====================================================

The L1 must return lines in the order of their requests, each as
``l1_ret_data`` with byte j of the line in bits 8j+7:8j. The block raises
``l1_ret_credit`` for one cycle for each line that it can take, in request
order, and only for a request that the L1 has already accepted. The L1 may
return a line only against a credit that it has not yet used, at the
earliest in the cycle after the credit. Returns are never refused. The L1
shares ``rst_n``: a core reset clears the L1's queue of this block's requests
and its count of unused credits.

The throughput stated below assumes that the L1 returns a line within four
cycles of its credit. Slower returns are legal and lower the throughput of
the two-plane format first.

``l1_req_valid``, ``l1_ret_credit``, ``span_ready`` and ``tex_valid`` are
forced low combinationally by ``rst_n`` low, so they fall as soon as the
reset asserts, before any clock edge.

Filter output
-------------

``tex_valid`` and ``tex_data`` come from the output register. A beat is
presented until it is taken. ``tex_ready`` may change in any cycle, and no
beat is repeated or dropped.

Registers
---------

APB accesses follow AMBA 3 APB. Every access completes in its first access
cycle except two. A write to ``CTRL`` waits with ``apb_pready`` low while
the core is in reset, after either reset is released, and while a commit is
busy. With no commit busy, a ``CTRL`` write held by a reset completes at the
seventh ``pclk`` edge after that reset's pin rises (the eighth where the
release meets a ``pclk`` edge). An access whose setup phase falls
within two ``pclk`` edges after ``presetn`` rises waits, with at most two
wait cycles, until the APB side has left reset, and then completes
normally. An address that is not listed
completes with ``apb_pslverr`` high, reads as 0 and changes nothing. An
address whose two low bits are not zero is not listed. Reserved bits read
as 0 and are ignored on writes, and a write to STATUS is ignored without an
error.

==============  =============  ====  ===========================================
address         name           type  fields
==============  =============  ====  ===========================================
0x000           CTRL           W     0: COMMIT, write 1 to commit the shadow set
0x004           STATUS         R     0: COMMIT_BUSY, 1: DEFAULTS, 2: GROUP_ERROR
0x100 + 0x20s   SURF_FORMAT    RW    1:0 format, 4: layout (1 tiled)
0x104 + 0x20s   SURF_BASE0_LO  RW    31:0 plane 0 line address bits 31:0
0x108 + 0x20s   SURF_BASE0_HI  RW    9:0 plane 0 line address bits 41:32
0x10C + 0x20s   SURF_BASE1_LO  RW    31:0 plane 1 (chroma) line address 31:0
0x110 + 0x20s   SURF_BASE1_HI  RW    9:0 plane 1 line address bits 41:32
0x114 + 0x20s   SURF_PITCH     RW    15:0 pitch in 64-byte units
0x200 + 4k      MATRIX_COEF    RW    15:0 coefficient k, signed, 12 fraction bits
0x240           IN_OFFSET_Y    RW    9:0
0x244           IN_OFFSET_CB   RW    9:0
0x248           IN_OFFSET_CR   RW    9:0
0x250           OUT_OFFSET_R   RW    11:0 signed
0x254           OUT_OFFSET_G   RW    11:0 signed
0x258           OUT_OFFSET_B   RW    11:0 signed
==============  =============  ====  ===========================================

s is the surface index 0 to 3. Coefficient k, 0 to 8, is in the order RY,
RCb, RCr, GY, GCb, GCr, BY, BCb, BCr. The shadow registers reset to the
defaults: every field 0, except coefficients 0, 4 and 8, which are 0x1000
(1.0). The active set in the core has the same defaults.

CTRL reads as 0. STATUS bits:

- COMMIT_BUSY is set by a write of COMMIT = 1 and cleared when the core's
  acknowledge has crossed back to ``pclk``.
- DEFAULTS is 1 while the active set holds the defaults because of a core
  reset, and is cleared by the next completed commit. It is 0 after an APB
  reset alone if the core was not reset.
- GROUP_ERROR is set when the collector finds that the eight pairs of one
  beat do not all mark the group's last pair alike. It is cleared by a core
  reset only. It is never set in normal operation.

DEFAULTS and GROUP_ERROR are core state seen through a synchroniser, so an
APB reset alone does not clear them.

Commit
~~~~~~

A commit copies every shadow register into the active set at once. The copy
happens when the dispatcher stands between groups, that is, before the first
span of a group has been dispatched. A commit requested in the middle of a
group waits until the group is closed, however long that takes, so software
should close a group (``group_end``) before it commits. Every span of a group is expanded with
one set, and every group dispatched after the copy is converted with the new
matrix while every earlier group keeps the old one. Software must not write a
shadow register while COMMIT_BUSY is 1. A write of 0 to COMMIT does nothing.

Resets
------

Both resets are active low, assert asynchronously and must stay low for at
least 40 ns and for four periods of each clock. They may assert in any
cycle, together or alone.

Core reset alone (``rst_n``):
  Every core register, tile and queue returns to its reset state, in-flight
  spans, lines and beats are dropped, and the active set returns to the
  defaults with STATUS.DEFAULTS set. The L1 is reset with the block. A commit
  whose request had not been copied is not carried out, and its COMMIT_BUSY
  is cleared. After release the core ignores the commit toggle for one
  synchroniser delay and takes its current value as seen, so a core reset
  never causes a commit. The first span taken after a core reset starts a
  new group, and ``span_ready`` rises as given under Span request.

APB reset alone (``presetn``):
  The shadow registers return to their defaults and COMMIT_BUSY clears. The
  active set is unchanged. A commit request already seen by the core is
  either carried out whole or not at all, never in part, because the shadow
  clears only on the second ``pclk`` edge after ``presetn`` falls and the
  core stops copying as soon as it sees ``presetn`` low. After release the
  APB side ignores the acknowledge toggle for one synchroniser delay and
  takes its current value as seen. Spans and pixels are not disturbed.

Both together:
  As a core reset, with the shadow also at its defaults.

No port accepts a transfer while the logic behind it is in reset:
``span_ready``, ``l1_req_valid``, ``l1_ret_credit`` and ``tex_valid`` are low
during a core reset, and a write to CTRL waits during a core reset. APB
accesses during an APB reset are not allowed.

Tile ports
----------

Every tile port except ``clk``, ``test_mode``, ``scan_en`` and the scan chain
ends is registered inside the tile, so no combinational path crosses the tile
boundary. ``rst_n`` is the top's synchronised core reset, registered once in
the tile and used synchronously.

===================  =====  =====  ==========================================
port                 dir    width  function
===================  =====  =====  ==========================================
``clk``              in     1      core clock
``rst_n``            in     1      synchronised core reset, active low
``test_mode``        in     1      scan test
``scan_en``          in     1      scan shift enable
``scan_in``          in     2      scan chain inputs
``scan_out``         out    2      scan chain outputs
``disp_valid``       in     1      dispatch entry for this tile
``disp_data``        in     170    dispatch entry, shared by all tiles
``disp_credit``      out    1      one dispatch queue entry freed
``req_valid``        out    1      line request
``req_data``         out    45     {surface, plane, line}
``req_credit``       in     1      one request queue entry freed in the top
``ret_valid``        in     1      line for this tile
``ret_data``         in     512    line data, shared by all tiles
``ret_free``         out    1      one staging entry freed
``pix_valid``        out    1      pixel pair
``pix_last``         out    1      last pair of the group
``pix_data``         out    60     two pixels
``pix_credit``       in     1      one receive buffer entry freed in the top
===================  =====  =====  ==========================================

Credits: the tile's dispatch queue has four entries, the top's request queue
for each tile two, the staging two and the receive buffer four. After reset
every sender holds the full count. A sender sends only with a credit, and
the receiver returns one credit pulse for each entry that it frees.

``disp_data`` bits 169:168 give the kind of entry:

====  ===================  =====================================================
kind  entry                payload
====  ===================  =====================================================
0     span or padding      15:0 x, 31:16 y, 47:32 length (at most 2N), 62:48 N,
                           64:63 format (0 to 2), 65 layout, 107:66 base 0,
                           149:108 base 1, 165:150 pitch, 167:166 surface
1     matrix coefficients  16k+15:16k coefficient k, k from 0 to 8
2     matrix offsets       9:0 IN_Y, 19:10 IN_CB, 29:20 IN_CR, 41:30 OUT_R,
                           53:42 OUT_G, 65:54 OUT_B
====  ===================  =====================================================

Bit 0 of x and of length is ignored, as at the span port, and payload bits
that a kind does not list are ignored. Each tile gets exactly one kind 0
entry per group, and the dispatcher sends the two matrix messages to all
tiles together, kind 1 then kind 2. A tile ignores an entry of kind 3. After
reset the tile converts with the default matrix (see Registers) until matrix
messages take effect. The tile registers its ``rst_n``, so it leaves
reset one cycle after the top, and the top sends nothing to a tile in the
first cycle after release. The top
maps format code 3 to 0 before dispatch.

``pix_data`` holds pixel 2t in bits 29:0 and pixel 2t+1 in bits 59:30.
``pix_last`` marks the group's pair N-1.

Throughput and workload
-----------------------

With lines used in full, the block sustains 16 pixels per clock in every
format, provided that ``tex_ready`` is high and the L1 accepts a request
every cycle and returns each line within four cycles of its credit. The
two-plane format uses the whole L1 return bandwidth at that rate. Spans that
start or end inside a line fetch more lines per pixel, and short groups pay
the group-start wait, so they run slower. That rate is not specified.
