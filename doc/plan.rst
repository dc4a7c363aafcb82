Rosario-CRE specification
=========================

Rosario-CRE is the Retinex contrast restoration engine of a single-camera
automotive image processor. It sits between HDR merge and demosaic, takes raw
Bayer lines at two 16-bit pixels per cycle and returns them as 12-bit pixels
after a local gain that restores contrast in shadows and highlights. The block
is one flat hard macro in IHP SG13G2, clocked at 120 MHz (8.33 ns), with eight
512x64 single-port SRAMs.

This document is the reference for the RTL, the Python reference model and the
testbench. The ports, the configuration line and the rules for conflicting
requests are in the interface specification (doc/interface.rst).

Function
--------

The engine follows the multiscale Retinex of "A 92-mW Real-Time Traffic Sign
Recognition System With Robust Illumination Adaptation and Support Vector
Machine", Section II.A, equation (3): the output is a weighted sum of log
ratios between a pixel and its surround at three scales. We use three fixed
surrounds instead of recursive Gaussians of a chosen scale, because scale
selection is left to firmware. The reference paper's Section III.B reports
that 16-bit fixed point held the accuracy of the Gaussian stage, which is the
width we use for every log value.

For each output pixel at row ``y`` and column ``x`` of a frame of ``W`` by
``H`` pixels:

* the centre luma ``Yc`` and the fine-scale surround ``F`` are taken from a
  7x7 window of raw pixels around the pixel,
* the 64-pixel and 256-pixel surrounds ``M64`` and ``M256`` are log-luma
  means of the previous frame, interpolated at the pixel,
* the transmission ``T`` comes from the previous frame's dark channel,
  interpolated at the pixel,
* the log gain is limited, converted by exp2 and applied to the raw sample.

All arithmetic is on integers. ``>>`` is an arithmetic shift (floor), ``&``
a bit mask, and ``clamp(v, lo, hi)`` is ``min(max(v, lo), hi)``. Every
intermediate value fits the widths given, so nothing wraps unless stated.

Frame and mirroring
~~~~~~~~~~~~~~~~~~~

``P(r, c)`` is the raw 16-bit sample at row ``r`` and column ``c``. Outside
the frame the window is mirrored about the first and last row and column,
without repeating the edge:

* ``mirror(k, N) = -k`` for ``k < 0``, ``2(N-1) - k`` for ``k >= N``, else ``k``.
* ``Pm(r, c) = P(mirror(r, H), mirror(c, W))``.

Mirroring keeps the Bayer phase, because ``k`` and ``-k`` have the same
parity. ``W`` and ``H`` are multiples of 128, with ``256 <= W <= 1920`` and
``256 <= H <= 1280``.

Centre luma and fine scale
~~~~~~~~~~~~~~~~~~~~~~~~~~

The centre luma is the mean of the four 2x2 quads that contain the pixel,
which is a 3x3 binomial. Every 2x2 quad holds one R, two G and one B sample,
so the estimate does not depend on the Bayer phase.

::

    b3 = [1, 2, 1]
    Yc = (sum_{i,j=-1..1} b3[i+1] * b3[j+1] * Pm(y+i, x+j) + 8) >> 4          (16 bits)

The fine scale is a separable binomial Gaussian over the luma of every 2x2
quad in the window. A 2x2 box followed by the 6-tap binomial is the 7-tap
binomial on the raw samples:

::

    b7 = [1, 6, 15, 20, 15, 6, 1]
    V(c) = sum_{i=-3..3} b7[i+3] * Pm(y+i, c)                                  (22 bits)
    F = (sum_{j=-3..3} b7[j+3] * V(x+j) + 2048) >> 12                          (16 bits)

The vertical sums ``V`` come first and the horizontal sum second, as in the
hardware. The result is at most 65535.

log2
~~~~

``log2q(v)`` maps an unsigned 16-bit value to Q5.11 (signed 16 bits, 11
fraction bits) by a 65-entry table and linear interpolation:

::

    v  = max(v, 1)
    k  = index of the leading one of v                  (0..15)
    m  = (v << (15 - k)) & 0x7FFF                       (15 bits)
    i  = m >> 9                                         (0..63)
    t  = m & 0x1FF                                      (0..511)
    LOG2_TABLE[n] = round(2048 * log2(1 + n/64)),  n = 0..64,  round half up
    r  = (k << 11) + LOG2_TABLE[i] + (((LOG2_TABLE[i+1] - LOG2_TABLE[i]) * t + 256) >> 9)
    log2q(v) = min(r, 32767)

The clamp is needed at the top of the range, where ``k = 15``, ``i = 63`` and
a large ``t`` would give 32768. With the rounding of the table entries and of
the interpolation, the result is within one least significant bit (4.9e-4) of
the exact logarithm.

::

    Lc = log2q(Yc)
    Lf = log2q(F)

Statistics
~~~~~~~~~~

Statistics are gathered on aligned 2x2 quads (rows ``2a, 2a+1``, columns
``2b, 2b+1``). The Bayer phase register ``bayer_phase`` gives the colour of
``P(0, 0)``: 0 is RGGB, 1 is GRBG, 2 is GBRG, 3 is BGGR. Within a quad, with
``q00 = P(2a, 2b)``, ``q01 = P(2a, 2b+1)``, ``q10 = P(2a+1, 2b)`` and
``q11 = P(2a+1, 2b+1)``:

=============  ======  ======  ============
bayer_phase    R       B       G pair
=============  ======  ======  ============
0 (RGGB)       q00     q11     q01, q10
1 (GRBG)       q01     q10     q00, q11
2 (GBRG)       q10     q01     q00, q11
3 (BGGR)       q11     q00     q01, q10
=============  ======  ======  ============

::

    Yq   = (q00 + q01 + q10 + q11 + 2) >> 2                 (16 bits)
    Lq   = log2q(Yq)                                        (15 bits, unsigned)
    G    = (sum of the two G samples of the quad) >> 1
    Dq   = min(R, G, B)                                     (16 bits)

A tile is 64x64 pixels (32x32 quads), tile ``(ty, tx)`` covering rows
``64ty .. 64ty+63`` and columns ``64tx .. 64tx+63``. There are ``NTX = W/64``
by ``NTY = H/64`` tiles, every one whole.

::

    tile_sum(ty, tx)  = sum of Lq over the tile's 1024 quads        (25 bits)
    tile_mean(ty, tx) = (tile_sum + 512) >> 10                      (15 bits)
    tile_dark(ty, tx) = min of Dq over the tile's quads             (16 bits)

A cell is 256x256 pixels, so 4x4 tiles. There are ``NCX = ceil(W/256)`` by
``NCY = ceil(H/256)`` cells. Because W and H are multiples of 128, the last
cell column or row can be half a cell, 128 pixels (2 tiles) wide or high. A
cell's quad count is ``(cw/2) * (ch/2)`` with ``cw, ch`` of 128 or 256, which
is ``2^s`` with ``s`` of 12, 13 or 14.

::

    cell_sum(cy, cx)  = sum of tile_sum over the cell's tiles       (29 bits)
    cell_mean(cy, cx) = (cell_sum + 2^(s-1)) >> s                   (15 bits)

Transmission
~~~~~~~~~~~~

Each tile's dark-channel minimum gives a transmission in Q0.8, from 2 to 256,
with the haze weight ``haze_weight`` (Q0.8, 0 to 255) of the frame that reads
the statistics. The bank holds the dark minimum, and ``cre_recon`` applies the
active ``haze_weight`` as it reads:

::

    tile_trans(ty, tx) = 256 - ((haze_weight * tile_dark) >> 16)      (9 bits)

Reconstruction
~~~~~~~~~~~~~~

The grids of frame ``N-1`` are interpolated bilinearly at every pixel of frame
``N``. Grid points lie on the pixel grid: tile ``tx`` at column ``64tx + 32``,
cell ``cx`` at column ``256cx + 128``. A half cell keeps its point on the
256-pixel pitch, past the frame edge, so every weight is a multiple of 1/64 or
1/256. Outside the outermost points the value is held (clamp to edge).

For a grid of pitch ``p`` (64 or 256), ``n`` points across and ``m`` down,
and values ``G[row][col]``:

::

    u   = x - p/2,  i0 = u >> log2(p),  a = u - p*i0        (a in 0..p-1)
    v   = y - p/2,  j0 = v >> log2(p),  b = v - p*j0
    ia  = clamp(i0, 0, n-1),  ib = clamp(i0+1, 0, n-1)
    ja  = clamp(j0, 0, m-1),  jb = clamp(j0+1, 0, m-1)
    h0  = (p - a) * G[ja][ia] + a * G[ja][ib]
    h1  = (p - a) * G[jb][ia] + a * G[jb][ib]
    interp = ((p - b) * h0 + b * h1 + p*p/2) >> (2*log2(p))

The shifts are arithmetic, so ``i0 = -1`` left of the first point. Then

::

    M64  = interp over tile_mean,  p = 64,  n = NTX, m = NTY     (15 bits)
    M256 = interp over cell_mean,  p = 256, n = NCX, m = NCY     (15 bits)
    T    = interp over tile_trans, p = 64,  n = NTX, m = NTY     (9 bits, 2..256)

When the statistics of frame ``N-1`` are not valid (see Memories), the
pixel's own log stands for both surrounds and the transmission is neutral:
``M64 = M256 = Lc`` and ``T = 256``.

Restoration
~~~~~~~~~~~

The weights ``weight_fine``, ``weight_tile`` and ``weight_cell`` are unsigned
Q1.7 (0 to 255). ``target_level``, ``gain_high`` and ``gain_low`` are
unsigned Q5.11 (0 to 32767). ``sat16`` clamps to -32768..32767.

::

    r1 = Lc - Lf,  r2 = Lc - M64,  r3 = Lc - M256                      (16 bits, signed)
    R  = sat16((weight_fine * r1 + weight_tile * r2 + weight_cell * r3 + 64) >> 7)
    g0 = sat16(R + target_level - Lc)
    hi = (gain_high * T) >> 8
    g  = clamp(g0, -gain_low, hi)                                      (Q5.11)

The output level is ``2^(R + target_level - 4)`` in 12-bit units, so
``target_level`` sets the mean output brightness. The transmission gates the
upper gain limit: a hazy tile (low ``T``) gets less gain, which keeps haze
and noise from being amplified.

exp2 and gain
~~~~~~~~~~~~~

``g`` is split into an integer part ``n`` and an 11-bit fraction ``f``.
The fraction indexes a 65-entry table of ``2^f`` in Q1.15 with linear
interpolation:

::

    n = g >> 11                                  (-16..15)
    f = g & 0x7FF
    i = f >> 5,  t = f & 31
    EXP2_TABLE[k] = round(32768 * 2^(k/64)),  k = 0..64,  round half up
    M = EXP2_TABLE[i] + (((EXP2_TABLE[i+1] - EXP2_TABLE[i]) * t + 16) >> 5)      (17 bits)

The raw centre sample ``P = P(y, x)`` is multiplied by ``M`` and scaled by
``2^(n - 19)``: 15 bits for the Q1.15 mantissa and 4 bits for the 16-bit to
12-bit range. Rounding is to nearest with ties away from zero, which for a
non-negative product is adding half before the shift, and the result
saturates to 12 bits:

::

    s    = 19 - n                                (4..35)
    prod = P * M                                 (33 bits)
    out  = min((prod + 2^(s-1)) >> s, 4095)

Configuration registers
~~~~~~~~~~~~~~~~~~~~~~~

=====  ================  ======  =========  ======================================
index  name              bits    reset      range
=====  ================  ======  =========  ======================================
0      frame_width       11      1920       256..1920, multiple of 128
1      frame_height      11      1280       256..1280, multiple of 128
2      bayer_phase       2       0          0..3
3      weight_fine       8       43         0..255 (Q1.7)
4      weight_tile       8       43         0..255 (Q1.7)
5      weight_cell       8       42         0..255 (Q1.7)
6      target_level      15      30720      0..32767 (Q5.11, 15.0)
7      gain_high         15      12288      0..32767 (Q5.11, 6.0)
8      gain_low          15      12288      0..32767 (Q5.11, 6.0)
9      haze_weight       8       192        0..255 (Q0.8)
=====  ================  ======  =========  ======================================

Registers are written by configuration lines (doc/interface.rst) into a
pending set and copied to the active set at a start of frame. The datapath
reads only the active set, so a frame is processed with one configuration.

Pipeline
--------

The engine works on words of four pixels (two beats) and produces one output
beat of two pixels per cycle. A word event is the arrival of a live word, a
flush word, or the tail event that closes a row. The pipeline runs every
cycle with a valid bit per stage, and nothing stalls, because there is no
backpressure.

Row timing
~~~~~~~~~~

Output row ``y`` (``y <= H-4``) is processed while input row ``y+3`` arrives.
Window row ``r`` (0..6) holds image row ``mirror(y-3+r, H)``. Rows 0 to 2 of a
frame produce no output. Output rows ``H-3``, ``H-2`` and ``H-1`` are flush
rows: ``cre_frame_ctrl`` generates their word events itself once the last line
of the frame has arrived, at one word every two cycles, with 8 idle cycles
between rows, reading only the line store. The window is then filled from six
stored lines, and mirrored rows below the frame come from stored lines too.

Within a row, the centre word ``c`` (pixels ``4c .. 4c+3``) is processed when
word ``c+1`` has arrived, because the right-hand neighbours of pixel ``4c+3``
reach column ``4c+6``. For the last word of a row the right neighbours are
mirrored from the word itself, so the row drains two cycles after its last
word without waiting for further input. This tail event is why at least 8
idle cycles are needed between the rows of a frame.

Stage budget
~~~~~~~~~~~~

The latency bound counts from the read of the line-store word that holds the
centre pixel to the output beat that carries it. The read of word ``c`` is
issued at the clock edge after the one that registers beat ``2c`` of the live
line.

==============================================  =======  ======================
stage                                           cycles   registered at (beat 0)
==============================================  =======  ======================
SRAM read to DOUT capture register              1        R+1
rotation network to window rows                 1        R+2
right-hand neighbours from the next word        2        R+4
column sums of the next word                    1        R+5
beat slice, horizontal pair sums                1        R+6
weighted sum and rounding, centre luma          1        R+7
log2 (four lanes)                               4        R+11
log ratios and weighted sum                     3        R+14
gain limit                                      1        R+15
exp2                                            3        R+18
gain multiply and rounding                      2        R+20
saturation and output register                  1        R+21
==============================================  =======  ======================

Beat 1 of a word leaves one cycle after beat 0, at R+22. The bound is 24
cycles, so two cycles are spare. The vertical sums are formed once per word,
as the word reaches the window rows, so no stage holds both the beat
selection and a vertical sum. Reconstruction starts from the beat position,
one cycle ahead of the slice, and delivers ``M64``, ``M256`` and ``T`` at
R+11. The statistics take their quads with the slice and have no latency
bound of their own.

Internal interfaces
~~~~~~~~~~~~~~~~~~~

Each datapath unit has a fixed latency and carries a sideband bus of its own
parameter width through it unchanged, so the top aligns valid bits, row flags
and the raw centre samples without delay lines of its own.

==================  ========  ===================================================
unit                latency   carries
==================  ========  ===================================================
``cre_fine_scale``  2         eight ``V`` and four luma column sums in, ``Yc``, ``F`` and centre ``P`` per lane out
``cre_log2``        4         one 16-bit value in, one Q5.11 value out
``cre_recon``       7         row, column and row flags in, ``M64``, ``M256``, ``T`` and the bank's valid bit out
``cre_restore``     4         ``Lc``, ``Lf``, ``M64``, ``M256``, ``T`` per lane in, limited ``g`` out
``cre_exp2``        3         ``g`` in, mantissa ``M`` and exponent ``n`` out
``cre_gain``        3         ``P``, ``M``, ``n`` in, 12-bit output register
==================  ========  ===================================================

The window registers ``V`` and the luma column sum (rows 2 to 4 weighted
1, 2, 1) of each column of a word in the cycle after the word reaches the
window rows, and keeps them for the incoming, centre and older word. It
presents two groups to the datapath:

==============  ================  ================================================================
group           beat 0            content
==============  ================  ================================================================
beat position   cycle after R+4   ``x``, ``y``, row and frame flags, to ``cre_recon``
slice           cycle after R+5   ``V`` and luma column sums, the quad, ``x``, ``y`` and flags, to ``cre_fine_scale`` and ``cre_stats``
==============  ================  ================================================================

The slice of beat ``k`` of centre word ``c`` holds ``V`` of the eight
columns ``4c + 2k - 3`` to ``4c + 2k + 4`` and the luma column sums of
columns ``4c + 2k - 1`` to ``4c + 2k + 2``, mirrored at the left and right
edges as pixel columns are. Its quad is columns ``4c + 2k`` and
``4c + 2k + 1`` of window rows 2 and 3. The row 3 pair is the centre ``P``
of the two lanes, and the statistics use the quad on odd rows ``y``.

Memories
--------

All eight macros are ``RM_IHPSG13_1P_512x64_c2_bm_bist`` (784.48 x 191.34 um,
150,102 um2 each, 1,200,819 um2 together) behind ``cre_sram_512x64``. The
wrapper ties ``A_DLY`` and the bit masks to 1, clocks both ports from ``clk``,
registers ``A_DOUT`` in a capture register that loads in the cycle after each
read, registers the BIST bus once more beside the macro, and compares the
captured word with the expected March value during BIST in two cycles: a
mismatch bit for each byte, then the sticky fail flag. At the slow corner the read access is 6.4 to 6.6 ns, so ``A_DOUT`` feeds
only that register.

Line store
~~~~~~~~~~

Six SRAMs hold the six lines above the live one. Image row ``n`` of a frame is
written to SRAM ``n mod 6`` at word address ``c`` (pixels ``4c .. 4c+3``, pixel
``4c+i`` in bits ``16i+15 : 16i``), so a 1920-pixel line takes 480 words.
While live word ``c`` arrives, all six SRAMs read word ``c`` at the edge after
beat ``2c`` is registered (an odd edge of the word), and the SRAM that holds
the oldest stored row writes live word ``c`` at the next edge. Every SRAM is
therefore accessed at most once a cycle. Flush rows read only.

The rotation network fills window row ``r`` from one of seven sources, the six
captured words and the live word delayed to the capture cycle. Row
``m = mirror(y-3+r, H)`` comes from the live word when ``m = y+3`` and the row
is not a flush row, and otherwise from SRAM ``m mod 6``. The choice depends
only on ``y`` and ``H``, and is computed once per row and registered, so the
cycle from the capture registers to the window rows holds only the 7:1
multiplexer and wire. Rows above the frame are never read from the line store.

Statistics banks
~~~~~~~~~~~~~~~~

Two SRAMs hold the statistics of one frame each. One bank accumulates the
current frame while the other is read by reconstruction, and they swap at
every start of frame. Addresses are on fixed strides so that no multiplier is
needed:

==============  =====================================  =======================================
words           content                                layout
==============  =====================================  =======================================
0 .. 319        finished tiles, two a word             ``16*ty + tx/2``; tile ``tx`` even in bits 30:0, odd in bits 62:32; each as ``{dark[15:0], mean[14:0]}``
320 .. 339      finished cells, two a word             ``320 + 4*cy + cx/2``; even cell in bits 14:0, odd in bits 46:32
340 .. 369      partial tile sums of the tile row      ``340 + tx``; ``{dark[15:0], sum[24:0]}`` in bits 40:0
370 .. 377      partial cell sums of the cell row      ``370 + cx``; sum in bits 28:0
==============  =====================================  =======================================

Tiles accumulate by read-modify-write. On each odd row the quads of one tile
(32 beats) are summed in registers and added to the tile's partial word once
the tile's last quad of that row is in. The first quad row of a tile row
starts from zero instead of reading. On the last quad row of a tile row the
tile is finished: its mean and dark minimum are written as half of a finished
word, and its sum is added to the partial cell sum, which starts from zero on
the first tile row of a cell row. On the last tile row of a cell row, or of the
frame, the cell mean is written. These accesses take a few words per 32
cycles of a single-port SRAM.

Each bank has a valid bit. It is set only when the bank's frame delivered all
``H`` lines of ``W`` pixels, its flush ended and its last tile and cell rows
were written. It is cleared by reset, by BIST, by a change of frame size at a
start of frame, and when the bank is chosen for writing. While the bank being
read is not valid, ``cre_recon`` does not read it and reports it not valid, and
restoration uses ``Lc`` for both grid terms and a transmission of 256. No
output therefore depends on SRAM contents that were not written since reset.

BIST
~~~~

``cre_mbist`` runs March C- on all eight SRAMs in parallel through their BIST
ports: up (w0); up (r0, w1); up (r1, w0); down (r0, w1); down (r1, w0); up (r0),
over 512 words with all-zero and all-one words. ``A_MEN`` and ``A_BIST_MEN``
are low for a cycle on either side of every change of ``A_BIST_EN``, as the
macro's datasheet requires. Each wrapper registers the controller's bus
before it reaches the macro, so the broadcast across the field is one path
from register to register, and the 64 ``A_BIST_DIN`` pins are driven from a
register in the channel. Each wrapper keeps its own sticky fail flag, so the
read data does not leave the macro's channel. The compare takes two cycles
after the capture register, and the controller waits three cycles after its
last compare before it samples the flags. A run takes about 10 x 512
operations. The extra stages came from the first routed block, where the
single-cycle compare and the unregistered data broadcast missed setup by up
to 2.95 ns (runs/r4_first_route.rst).

Clocks, resets and modes
------------------------

There is one clock, ``clk``. ``rst_n`` is asserted asynchronously and released
through the two-stage synchronizer ``cre_reset_sync``, which ``test_mode``
bypasses so that scan controls every flop. The reset returns every unit to
idle, clears the pipeline's valid bits, so the output stops at once, and
clears both banks' valid bits. After reset the engine is in vertical blanking,
so it accepts configuration lines. Configuration registers return to their
reset values.

Clock gates are ``cre_clock_gate`` wrappers around ``sg13g2_slgcp_1``, with
``scan_en`` on the test enable. Each datapath unit gates the clock of its data
registers while none of its stages holds valid data, and its valid bits run on
the free clock. The statistics are gated between updates, the configuration
registers between writes and the BIST controller while it is idle.

==========  =========================  ================  ==========================================
mode        SDC                        clock             held
==========  =========================  ================  ==========================================
``func``    constraints/cre_func.sdc   ``clk``, 8.33 ns  ``test_mode`` = 0, ``scan_en`` = 0
``shift``   constraints/cre_shift.sdc  ``clk``, 40 ns    ``test_mode`` = 1, ``scan_en`` free with an input delay
==========  =========================  ================  ==========================================

Scan is full scan with eight chains of about 750 flops, stitched by placement,
with the chain ends near the south pins. No chain ends on the first stage of
the reset synchronizer.

Units
-----

======================  ==============================================================================
unit                    function
======================  ==============================================================================
``cre``                 top, port registers, unit wiring
``cre_input``           input registers at the west edge, line and frame checks, configuration lines, word assembly
``cre_config``          pending and active configuration registers, applied at start of frame
``cre_frame_ctrl``      frame state, row and word counters, flush, tail events, rotation selects
``cre_line_store``      six SRAM wrappers and their read and write schedule
``cre_rotate``          seven window rows from seven sources
``cre_window``          column sums per word, their history, left and right mirroring, beat slices
``cre_fine_scale``      centre luma and 7x7 binomial, two lanes
``cre_log2``            log2 by table (four lanes in the datapath, one in the statistics)
``cre_stats``           quad statistics, tile and cell accumulation, both statistics banks
``cre_recon``           bank reads and bilinear interpolation of both grids and the transmission
``cre_restore``         log ratios, weighted sum and gain limit, two lanes
``cre_exp2``            exp2 by table, two lanes
``cre_gain``            multiply, rounding, saturation and output register, two lanes
``cre_mbist``           March C- over the eight SRAMs
``cre_sram_512x64``     SRAM wrapper with capture register and BIST comparator
``cre_clock_gate``      clock gate wrapper
``cre_reset_sync``      reset synchronizer wrapper
======================  ==============================================================================

RTL freeze
----------

The RTL is frozen. The last changes before the freeze came from the first
routed block (runs/r4_first_route.rst): the BIST bus is registered again in
each SRAM wrapper and the BIST compare takes two cycles, and the exp2 table
holds the bits below its constant leading one. After the freeze, an RTL
change needs a reason from a report, a review or a failing test, cited in its
commit, and the outline below stays as it is.

Two changes have entered since, both in ``cre_frame_ctrl``, each from a
failing case: an accepted start of frame clears the engine's idle flag at
once (release 1.1), and a start-of-frame line of one beat ends its frame
(release 1.2). Neither changes a port, a memory or the outline.

Floorplan and clocking
----------------------

The outline is a rectangle 1.6 times as wide as it is high, sized so that the
synthesized standard cells and the macros fill 46% of the core. The die, not
only the core, keeps the 1.6 ratio, so the die height ``h`` solves
``(1.6 h - 2m) (h - 2m) = A / 0.46`` with the core margin ``m = 10.08 um``,
rounded to the site grid, instead of ``initialize_floorplan -aspect_ratio
0.625``, which holds the core to the ratio and left the die 1% off.

The outline is fixed at the RTL freeze. The frozen RTL synthesizes to
``A = 0.668 + 1.201 = 1.869 mm2`` of cells (668,320 um2, after the removal of
ABC's buffers) and macros (1,200,819 um2), so the core is 4.063 mm2 and the
die 2,575.68 x 1,609.86 um (4,146,484 um2; ratio 1.59994). The flow
places these figures as they stand, and reports the outline that the same
derivation gives on the netlist it reads, so that an RTL change after the
freeze shows as a difference in the floorplan report. Scan replacement,
repair and the clock tree then add about 0.2 mm2 of cells.

The eight macros stand along the north edge, turned on their side
(191.34 um wide, 784.48 um high), in four facing pairs with their pin edges
toward a channel of 180 um. The west macro of a pair is R90, so its pins face
east, and the east macro is its mirror image, so its pins face west and bit
``j`` sits at the same height on both walls. The field is
``4 x (2 x 191.34 + 180) + 3 x 20 = 2,311 um`` wide, with two 10 um halos
between pairs, and 785 um high, which leaves a logic band of about 790 um
under it. From west to east the pairs are line SRAMs 0-1, 2-3 and 4-5, then
the two statistics banks.

The field is centred east to west and then moved by whole sites, at most
3.36 um, so that no edge of the global router's 7.2 um tiles cuts an SRAM's
pin wall. Such an edge puts the pins in a tile whose outer edge lies inside
the macro, where no track is free. At the centred position one edge ran
0.08 um inside line SRAM 1's pins and caused all 17 overflowed edges of the
first fenced placement. The field now stands 2.40 um west of centre, with
every pin wall at least 2.32 um from a tile edge.

The channel was planned at 120 um. Global routing of the placed block put
most of its overflow in the channels, where each pair's roughly 700 pins
escape and the rotation network's read words cross, and a 180 um channel cut
the overflow from 2,281 to 861 (runs/r3_channel_width.rst).

Each channel holds its pair's capture registers and BIST comparators, within
30 um of the pins. The logic band holds the datapath from west to east: input
registers and word assembly, then rotation, window, fine scale and statistics
under the line-store pairs, then log2, restoration, exp2 and gain under the
statistics pair, then the output registers. Pixel input pins sit on the west
edge at the height of the input registers, pixel output pins on the east edge,
and clock, reset, scan, BIST and status pins on the south edge, with ``clk`` at
its centre.

Each channel is fenced by an exclusive region whose group holds that pair's
own logic: the named registers and capture clock gates of both wrappers, and
the unnamed gates whose every load lies in them. Synthesis is flat, so the
flow finds those gates by connectivity, back from the wrapper registers. Every
other cell stays in the band, the rotation network and the write-data
distribution included. The strips of core beside the field have no rows, since
global placement counts a placement blockage there as fixed area inside each
fence.

A net that joins a channel to the band crosses at the channel's foot. The
loads of a band net inside a channel are driven by a buffer at the foot, and a
net driven from the channel leaves through a buffer there. A read word first
passes a buffer beside its capture register, and each capture register stands
beside its ``A_DOUT`` pin. Each part of such a net then lies in one channel or
in the band, so no signal needs to run over an SRAM and every part can be
buffered where it lies. A read word that left from its capture register was
routed straight over the SRAMs on Metal5 to the far end of the band.

A cell that repair adds later joins the channel's group before the next
legalization if it lies in the channel and its nets reach that channel's cells
and SRAMs and no other channel's. Before global routing, a cell whose every
load lies in one channel but which was legalized into the band (a hold buffer
on an SRAM input, a leaf buffer of a capture clock) is moved back beside its
loads and joins the channel's group.

Every signal input, clk included, has a ``sg13g2_antennanp`` diode beside its
first gate (the port buffer, or the root buffer of the clock tree). The chip
reads this block as an abstract without antenna figures, so its router cannot
protect our gates.

The grid has Metal1 rails, vertical TopMetal1 straps across the whole core,
which are the block's power pins, and sparse horizontal Metal5 straps that
form a mesh with them. Metal1 and Metal5 are both horizontal, so the rails join
TopMetal1 by via stacks. The macros' Metal4 supply pins are joined to
TopMetal1 by via stacks as well. Signals stay on Metal1 to Metal5, and
TopMetal2 is left to the chip.

Clock tree
~~~~~~~~~~

The clock enters at the centre of the south edge, where a ``sg13g2_buf_8``
beside the pin takes the load off the port. From there the trunk runs north
into the logic band and spreads to the 32 ``cre_clock_gate`` cells and to the
587 ungated registers, with ``sg13g2_buf_16`` stages at most 400 um apart.

* Before the tree is built, every clock gate is moved to the centroid of the
  registers it clocks and legalized. Its subtree then starts in the middle of
  its sinks, and the capture gates stand in their channels beside the
  capture registers. The flow finds gates and registers in the database, so
  the same script serves a changed placement.
* Under each gate the tree builder clusters registers eight at a time within
  50 um. Its latency balancer evens out the subtrees, and the stage then
  groups the registers by the pin where their branch leaves the trunk (the
  gate's clock input, or the first cell that feeds no gate) and pads each
  group with ``sg13g2_buf_2`` cells until its mean arrival at the slow corner
  is within 50 ps of the latest group.
* Every clock driver, the root under each gate included, drives at most
  eight sinks, as the Liberty fanout limit requires. The stage splits any
  larger net by place and fails if one is left.
* Sign-off limits clock-pin slew to 150 ps at the typical corner, which the
  flow does not load. On the built tree the typical slew of a clock pin is
  0.73 of its slow slew on most pins and at most 0.96 on wire-dominated
  nets, so the stage repairs register and SRAM clock pins to 120 ps at the
  slow corner, which leaves typical at 115 ps or less. A net over the limit
  first gets a ``sg13g2_buf_16`` driver, and then its sinks are split under
  two buffers.
* Each SRAM is clocked by a buffer beside its clock pins, fed from the tree
  net that drives its capture gate. The capture registers follow a gate and
  a subtree later, so the SRAM leads its first capture register. The lead
  must be at least 0.05 ns at every corner, and ``make clock-report`` fails
  below it.

We aim at a mean insertion delay of 1.6 ns at the slow corner and a skew of
0.25 ns between the balanced groups. A tree of fanout eight over 6,000
registers has five levels, and the trunk needs about four more stages to
cross 1,500 um, at about 0.15 ns a stage. r5 had 2.64 ns and 0.79 ns at
sign-off.

The window's column sums (``u_rotate.rows`` to ``u_window.incoming_sum``)
are an 11-term carry-save sum of seven pixels and the longest paths of the
block. The 404 registers under ``u_window.u_sum_gate`` are therefore clocked
0.35 ns after the balanced groups at the slow corner, by pads in front of
their gate, which gives those paths the same amount of setup slack. The
paths that leave the sum registers had at least 1.03 ns of setup slack at
slow in r5 and pay for it. Hold into the sum registers is repaired in the
same stage for the functional mode and in the shift stage for the scan
paths.

The 261 registers under ``u_stats.u_update_gate`` are clocked 0.40 ns after
the balanced groups in the same way. Their cell and tile sums are ripple adds
of up to 29 bits behind the select of a grid's first row, decoded from
``u_stats.quad_row``. Without the offset, r20's routed block missed setup
into ``u_stats.cell_sum[28]`` by 0.27 ns at slow after the first ECO round,
with its capture clock 0.46 ns ahead of the launch, while every path from
the group to another register group or an SRAM had at least 0.88 ns.

The figures below come from ``make cts`` and ``make route_global`` on r5's
placement (commit 921578a). The tree columns use the placement estimate
(``4_cts.odb``), the global-route columns global-route parasitics
(``5_route_global.odb``). Insertion delay is the mean clock arrival at the
registers. The typical slew was read in a session with the typical Liberty
alone.

=========================================  ===============  ===============  ===============
figure                                     r5, tree         tree             global route
=========================================  ===============  ===============  ===============
insertion delay, slow (ns)                 2.49 to 2.94     2.19             2.09
insertion delay, fast (ns)                 1.13 to 1.42     1.13             0.97
skew, slow / fast (ns)                     0.46 / 0.28      0.66 / 0.51      0.69 / 0.47
skew without the sum registers (ns)                         0.63 / 0.51      0.69 / 0.47
sum registers after the rows (ns)          0.00 / 0.00      0.33 / 0.14
clock-pin slew, slow / typical (ps)                         115 / 105        119 / 101
clock nets over eight sinks                1                0
least SRAM lead, slow / fast (ns)                           0.58 / 0.18
setup WNS, slow (ns)                       +0.130           +0.315           -0.598
hold WNS, fast (ns)                        +0.031           +0.040           -0.296
rows to sums, setup at slow (ns)                            +0.315           -0.50
sums to fine scale, setup at slow (ns)                      +0.356           -0.60
=========================================  ===============  ===============  ===============

Without the planned offset (its three pads removed in a check session on the
same database) the rows-to-sums paths had +0.030 ns and the paths leaving
the sum registers +0.675 ns after the tree. The offset thus moves about
0.3 ns from the second to the first. At global route both are the worst
paths of the block, and the ECO's setup repair has to close them.

On the fenced placement, the routed and extracted block of r7
(runs/r7_whole_run.rst) has a mean insertion delay of 2.15 ns at slow and
0.97 ns at fast, a skew over all registers of 0.85 ns and 0.36 ns with the
sum registers' planned offset included, port register skew of 0.36 ns, and
SRAM leads of 0.76 to 0.88 ns at slow and 0.32 to 0.38 ns at fast. The
column-sum paths close at the tree and stay closed after routing.

We reach neither aim. The insertion delay is about 0.6 ns under r5's,
mostly because the trunk buffers stand up to 400 um apart instead of 100 um.
The gates sit three ``sg13g2_buf_16`` stages below the root buffer, but the
587 ungated registers, spread over the whole die, get a tree of their own
14 to 15 cells deep, and the gated groups are padded to meet it (70 pads,
seven of them for the sum registers). A shallower tree for the ungated
registers is the next step. The skew is larger than r5's after the tree. Within a group
the arrivals spread by up to 0.25 ns, and the nets that the slew and fanout
repairs split gain a stage. The balance holds the groups' means to 0.11 ns
at slow, and leaves the fast corner less even. At global route the capture
registers of line SRAM 2 arrive 0.37 ns later than after the tree, and hold
into them is the worst at -0.30 ns at fast.

Timing budget
~~~~~~~~~~~~~

=============================================  ==========================================================
path                                           budget
=============================================  ==========================================================
pixel input to first flops                     8.33 - 5.4 - 0.25 = 2.68 ns before derate, so no logic ahead of the input registers
SRAM read to capture register                  6.6 ns access plus 5% derate leaves about 1 ns, so a register at the pin and an early SRAM clock
captured word to window rows                   one cycle across up to 1.4 mm of the field
word assembly to DIN of six SRAMs              one cycle across the field; DIN hold is up to 1.05 ns at the slow corner and needs delay cells
output register to pixel output                8.33 - 2.9 - 0.25 = 5.18 ns
=============================================  ==========================================================

Setup is met at the slow corner (1.08 V, 125 C) and hold at the slow and fast
corners, with 5% OCV, 0.25 ns setup and 50 ps hold uncertainty.
