Cell count at synthesis
=======================

Counts from ``make synth`` (``build/cre/reports/synth_area.csv``), mapped to
the slow library before scan replacement and buffering, with the eight SRAMs
counted as one cell each inside ``cre_sram_512x64``.

==================  =========  ========  ==========  ============
unit                instances  cells     area (um2)  planned
==================  =========  ========  ==========  ============
cre_fine_scale      1          3,042     43,796      2,500
cre_log2            5          4,158     62,295      5,000
cre_restore         1          8,571     107,211     4,000
cre_exp2            1          1,462     24,437      2,000
cre_gain            1          4,097     47,805      4,000
cre_recon           1          6,254     93,059      3,500
cre_stats           1          3,324     48,890      3,000
cre_window          1          5,685     82,352      1,500
cre_rotate          1          6,273     66,432      2,200
cre_line_store      1          112       3,482       1,200
cre_sram_512x64     8          2,082     1,246,963   (in line store)
cre_frame_ctrl      1          895       12,541      700
cre_config          1          310       10,750      600
cre_input           1          731       14,127      700
cre_mbist           1          233       3,893       1,000
cre_clock_gate      32         32        987
cre_reset_sync      1          7         142
cre (top)           1          4         33          300
total                          47,272    1,869,196   32,400
==================  =========  ========  ==========  ============

The figures are from the frozen RTL (runs/r5_frozen_rtl.rst). The design has
5,931 flip-flops, close to the planned 6,000, and 47,264 standard cells with
0.668 mm2 of cell area before scan. The frozen RTL added 208 flip-flops
against commit b5ab520, nearly all of them the BIST bus and compare stages
in the eight SRAM wrappers.

Window height
-------------

``WINDOW_LINES`` is 7, the top of its accepted range, although the design is
about 45% above the 32,000-cell estimate. A window of 5 lines would need only
four line SRAMs and a 5-tap surround. It would save the rotation and column
sums of two rows (not synthesized, so the saving is not measured), but it
would leave two of the eight SRAMs unused. The specification's macro area of
1.20 mm2 is exactly eight macros, and its fine scale is the 7x7 binomial, so
the window stays at 7 and the cell estimate is the figure that is missed.

Most of the excess is arithmetic that the plan under-counted. The kit has no
full-adder cell, so every adder maps to XOR and AOI gates, and every flip-flop
has a reset pin. ``cre_restore`` (three 16x8 products a lane), ``cre_recon``
(six interpolation adders with running sums) and the 7:1 multiplexer of 448
bits in ``cre_rotate`` are each two to three times their estimate.
