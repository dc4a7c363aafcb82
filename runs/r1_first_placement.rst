r1: first placement
===================

The first full run of the flow, from ``make place`` on commit df32443, with
the whole design (53,091 synthesized cells, eight SRAMs) on a die of
2617.44 x 1635.90 um at 46.04% utilization.

Result
------

Placed setup at the slow corner missed the target by four times the allowed
margin. All 80 failing endpoints lay in two groups, found by grouping every
path with negative slack by its start and end unit::

    69  u_window -> u_fine_scale  worst -1.619679
    11  u_fine_scale -> u_fine_scale  worst -1.351432

The worst path starts at ``u_window.right_edge_reg``, which selects the
mirrored columns of the beat slice, and runs through about 45 levels into
``u_fine_scale.vertical_sum``. The slice select and the 7-tap vertical sums
of eight columns were in one cycle, and the select register drove about 900
loads. The second group is the one-stage horizontal 7-tap sum of 22-bit
column sums.

Cause and fix
-------------

The vertical sums were computed for every beat, on eight columns, although six
of them repeat between the two beats of a word. The fix moves them to the
window, once per arriving word on four columns, one cycle after the rotation
registers, and keeps a history of column sums instead of seven raw rows. The
fine scale then does symmetric pair sums and the weighted sum in two stages.
The total latency is unchanged. See `r2_column_sums.rst`_.

.. _r2_column_sums.rst: r2_column_sums.rst

Not run: clock tree, routing and anything after. Hold was not repaired (ideal
clocks).
