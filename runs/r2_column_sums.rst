r2: column sums per word
========================

``make place`` on commit b5ab520, after the window and fine scale were
restructured as r1 called for.

=====================================  ===========  ===========
figure                                 r1           r2
=====================================  ===========  ===========
synthesized cells                      53,091       46,811
synthesized cell area (um2)            729,291      657,941
die (um)                               2617 x 1636  2569 x 1606
placed cells (buffers)                 71,756       57,821
                                       (12,033)     (4,700)
placed cell area (um2)                 974,498      831,988
utilization after placement            51.9%        50.4%
setup WNS, slow, func (ns)             -1.620       +0.078
setup TNS, slow, func (ns)             -69.08       0.00
hold WNS, fast, ideal clocks (ns)      -0.034       -0.046
static IR drop, estimate               1.52%        0.83%
=====================================  ===========  ===========

The worst path is now from the rotation registers through the new column sums
into ``u_window.incoming_sum`` (about 47 levels, mostly the XOR chain of the
carry-save sums), with 0.08 ns to spare. This stage also carries the wire from
the macro field, so it is the first to watch once the clock tree and routing
add their delays. The design lost 6,280 cells and 7,700 buffers, because the
repair no longer rebuilt the 900-load select tree.

The IR figures are OpenROAD's own estimate at the slow corner with default
activity and the TopMetal1 straps as sources, not the ``signoff`` ir check,
which needs a routed block. Hold is left for the clock tree stage.
