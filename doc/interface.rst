Rosario-CRE interface
=====================

The engine has one clock and one reset. Pixels enter and leave as AXI4-Stream
without backpressure: there is no ``tready``, so a beat presented with
``tvalid`` high is taken in that cycle or discarded by a rule below. All
inputs are sampled at the rising edge of ``clk`` and all outputs change after
it. This document is what verification is written from, together with the
arithmetic in the specification (doc/plan.rst).

Ports
-----

=================  ====  =====  ======  ==========================================================
port               dir   width  edge    function
=================  ====  =====  ======  ==========================================================
``clk``            in    1      south   clock, 120 MHz in functional mode, 25 MHz in scan shift
``rst_n``          in    1      south   reset, asserted low asynchronously, released synchronously
``s_axis_tdata``   in    32     west    two pixels, pixel 0 (the lower column) in bits 15:0
``s_axis_tvalid``  in    1      west    beat valid
``s_axis_tuser``   in    1      west    start of frame, on the first beat of row 0
``s_axis_tlast``   in    1      west    end of line, on the last beat of every line
``m_axis_tdata``   out   24     east    two pixels, pixel 0 in bits 11:0
``m_axis_tvalid``  out   1      east    beat valid
``m_axis_tuser``   out   1      east    start of frame, on the first beat of output row 0
``m_axis_tlast``   out   1      east    end of line, on the last beat of every output row
``test_mode``      in    1      south   scan test mode; 0 in functional operation
``scan_en``        in    1      south   scan shift enable; 0 in functional operation
``scan_in``        in    8      south   scan chain inputs
``scan_out``       out   8      south   scan chain outputs
``bist_start``     in    1      south   BIST request, sampled high for at least one cycle
``bist_done``      out   1      south   BIST finished since the last request
``bist_fail``      out   8      south   one fail flag per SRAM, bits 0 to 5 the line SRAMs, 6 and 7 the statistics banks
``status_error``   out   1      south   high for one cycle for each error event listed below
=================  ====  =====  ======  ==========================================================

Output ports are driven from registers. After reset ``m_axis_tvalid``,
``m_axis_tuser``, ``m_axis_tlast``, ``bist_done``, ``bist_fail`` and
``status_error`` are 0. ``m_axis_tdata`` is 0 after reset and holds the last
beat's data while ``m_axis_tvalid`` is low.

Lines and frames
----------------

A line is the beats from the first beat after a ``tlast`` (or after reset) up
to and including the next beat with ``tlast``. Within a line the beats are
back-to-back. Between two lines at least 8 idle cycles must pass (minimum
horizontal blanking). A pixel line of a ``W``-pixel frame has exactly ``W/2``
beats.

A frame is ``H`` pixel lines. Its first line carries ``tuser`` on its first
beat, and no other beat carries ``tuser``. Frame width and height are taken
from the active configuration, which is loaded at the start of frame.

After the last line of a frame the engine produces the last three output rows
by itself from the line store (the flush), then writes the last statistics.
The next start of frame must come at least ``3*W/2 + 256`` cycles after the
last beat of the previous frame (minimum vertical blanking). At 1920 x 1280
this is 3,136 cycles, and a frame with 8-cycle horizontal blanking then takes
1,279 x 968 + 960 + 3,136 = 1,242,168 cycles, or 10.4 ms, inside the 16.7 ms of
60 frames per second.

Output rows leave in order, each as ``W/2`` back-to-back beats with ``tlast`` on
the last. Output row ``y`` leaves while input row ``y+3`` arrives, and rows
``H-3`` to ``H-1`` leave during the flush. Flush row ``H-3`` starts 31 cycles
after the last beat of the frame is registered, and each later flush row
follows the one before after 8 idle cycles. The output beat with the pixels
``4c`` and ``4c+1`` of row ``y`` leaves 22 cycles after the beat ``2c`` of input
row ``y+3`` is registered (21 cycles after the read of the centre word, see
the specification's stage budget), and the beat with pixels ``4c+2`` and
``4c+3`` one cycle later. The bound on that latency, counted from the read, is
24 cycles.

Reset
-----

``rst_n`` low clears every unit at once: the outputs take their reset values
as soon as ``rst_n`` falls, without a clock, any frame, flush or BIST is
abandoned, both statistics banks become not valid, the pending and the active
configuration return to their reset values, and ``bist_done`` and
``bist_fail`` clear. A configuration line that ended before the reset is
therefore lost whether or not it had been committed. The reset is released
through two flip-flops. When ``rst_n`` is released synchronously to ``clk``,
within the bound of the block's constraints, the first input beat that is
accepted is the one sampled at the third rising edge of ``clk`` after
``rst_n`` rises, and beats sampled at the first two edges are discarded
without an error. A release with no timing relation to ``clk`` can make it the
fourth. That beat is taken as the first beat of a line, and the engine is in
vertical blanking, so it can be a configuration line or a start of frame. In
the same way, with a synchronous release, ``bist_start`` is ignored at the
first two edges and a request sampled at the third edge is taken.

A reset in the middle of a line makes the rest of that line arrive as a line
in blanking without the configuration key, which is discarded and flagged.

Configuration line
------------------

A configuration line is 12 beats with ``tuser`` low:

====  =========================================================
beat  ``s_axis_tdata``
====  =========================================================
0     key ``32'hC3E0_0A5F``
1-10  register ``beat - 1`` in bits 15:0, bits 31:16 zero
11    check word ``{~sum, sum}``, where ``sum`` is the sum of the ten register values modulo 2^16, with ``tlast``
====  =========================================================

The register map is in the specification (Configuration registers). A line is
committed only at its ``tlast``, and only if it has exactly 12 beats, the key,
zero upper halves, the check word and every value in range. A value out of
range is not truncated to the register width: the whole line is rejected. Then all ten values
are copied to the pending set at once. A line that starts with the key and
fails any of these rules writes nothing and is flagged. A line that starts
without the key in blanking is discarded and flagged.

A configuration line is recognised by these rules in any state, also while a
frame is active. In a frame it is shorter than a pixel line (at least 128
beats), so it also ends that frame with a line error (below); its values are
still committed if it passes the rules. Pending values take effect at the next
start of frame.

Outcomes where requests meet
----------------------------

===================================================================  ============================================================================================================================================================================================================================================================================================================================================================================================================
case                                                                 outcome
===================================================================  ============================================================================================================================================================================================================================================================================================================================================================================================================
configuration line, then a start of frame                            the frame uses the line's values (with the minimum horizontal blanking between them)
line whose first beat has ``tuser`` and the key                      a start of frame, and the line is a pixel line: a configuration of 12 beats is a short line (line error), and nothing is committed
start-of-frame line of one beat (``tuser`` and ``tlast`` together)   a start of frame and a short line of that frame on the same beat: one error event, and the frame ends at once as after any short line, so its bank stays not valid and each further pixel line before the next start of frame is a line in blanking
configuration line during a frame                                    frame ends with a line error; the line is committed if valid; values apply at the next start of frame
configuration line during the flush                                  committed if valid; the flush continues; values apply at the next start of frame
two configuration lines before a frame                               the later one wins
start of frame during the flush                                      early start of frame (see below for the end of the flush): error event, the flush stops (no further flush words are read, and beats already read still leave, with content not specified, so the last output row can end without ``tlast``), the stopped frame's bank stays not valid, and the new frame starts normally: pending configuration applied, banks swapped
start of frame during a frame                                        the same as during the flush; the interrupted frame's output stops as for a line error
start of frame while BIST is requested                               discarded with the rest of its line, error event; an active frame ends as after a line error, and a running flush continues
start of frame after a line error                                    a normal start of frame; the bank written by the failed frame is not valid
line shorter or longer than ``W/2`` beats                            line error at the ``tlast`` of a short line, or at beat ``W/2 - 1`` of a long line: error event, no further word of the frame is read (word ``c`` of the cut output row still leaves if the beat that decides the error is beat ``2c+2`` or later, with its specified content if it is beat ``2c+3`` or later and no start of frame was taken before the word left; no later word leaves, so the row ends without ``tlast``), no flush, the frame's bank stays not valid; the engine is then in blanking, so each further pixel line before the next start of frame is a line in blanking, discarded and flagged
frame longer than ``H`` lines                                        the frame ends after ``H`` lines; each further line without ``tuser`` is a line in blanking: discarded and flagged unless it is a valid configuration line
line in blanking without the key                                     discarded, error event
reset in mid-line or mid-frame                                       see Reset
reset during a configuration line                                    nothing of the line is committed; its beats after the reset form a line in blanking without the key (error event, unless no beat is left)
reset after a configuration line                                     the line's values are lost, also when the line was committed
reset during the flush                                               the flush is abandoned, no further flushed row leaves, and both banks are not valid
reset while BIST waits or runs                                       BIST is abandoned; ``bist_done`` stays low until a new request has run
beat in the first accepted cycle                                     accepted as the first beat of a line
``bist_start`` in the first two edges after reset                    ignored
``bist_start`` in the first accepted cycle                           a request, handled as any other
``bist_start`` during a frame or flush                               the request is held; the frame and its flush complete; BIST starts when the engine is idle
``bist_start`` with the first beat of a frame                        the start of frame is refused as while BIST is requested (below), and BIST runs
``bist_start`` with the first beat of a configuration line           the line is refused as while BIST is requested (below): it is discarded with an error event and commits nothing, and BIST runs
``bist_start`` one or more cycles after the first beat of a frame    held as during a frame (see BIST)
``bist_start`` while idle                                            BIST starts within 4 cycles
``bist_start`` in a configuration line begun before it               the line is committed if valid, because the rule is applied at its first beat
lines while BIST is requested or running                             lines of the active frame are still taken; every line that starts in blanking is discarded with one error event, configuration lines included; pixels are accepted again from the first start of frame after ``bist_done`` rises (one sampled at the edge where ``bist_done`` rises included)
``bist_start`` while BIST runs                                       ignored
change of frame size at a start of frame                             both banks not valid; the frame uses the neutral statistics
===================================================================  ============================================================================================================================================================================================================================================================================================================================================================================================================

The engine is idle when no frame is active, the flush and the pipeline are
empty and the last statistics are written. The flush counts as ended only once
the statistics of row ``H-1`` are written, which is ``3*W/2 + 59`` cycles after
the last beat of the frame (443 at a width of 256), about 30 cycles after its
last word is read. A start of frame sampled up to that cycle is an early start
of frame, even when every flushed row has left, and the next frame uses the
neutral statistics. One sampled ``3*W/2 + 60`` cycles or more after the last
beat starts a normal frame, which reads the statistics of the frame before.

Bank validity
~~~~~~~~~~~~~

Frame ``N`` uses the statistics of frame ``N-1`` only if frame ``N-1`` had
``H`` lines of ``W/2`` beats each, its flush ended before the start of frame
``N``, frame ``N`` has the same size, and no reset or BIST lay between them.
Otherwise frame ``N`` uses ``M64 = M256 = Lc`` and ``T = 256`` at every pixel.
The Bayer phase of frame ``N-1`` applied to its statistics, and a change of
phase does not make them invalid. The transmission uses the ``haze_weight``
of frame ``N``.

Error events
------------

``status_error`` is high for one cycle for each of these events:

* a line error in a frame (short or long line),
* an early start of frame (during a frame or the flush),
* a line in blanking that does not start with the key,
* a line that starts with the key and is not committed,
* a line that starts in blanking, or a start of frame, while BIST is
  requested or running.

Two events in one cycle give one pulse. ``status_error`` rises one cycle
after the beat that decides the event is registered (counted as the output
latency is): the first beat of an early start of frame, of a refused line and
of a line in blanking without the key; the ``tlast`` of a short line and of a
line that starts with the key and is not committed; beat ``W/2 - 1`` of a
long line. A configuration line in a frame that fails the rules therefore
gives one pulse.

BIST
----

``bist_start`` is sampled at every rising edge. A cycle in which it is sampled
high while no BIST is requested or running is a request, so a level held high
repeats the test. A request clears ``bist_done`` and ``bist_fail`` at the edge
that samples it, so with ``bist_start`` held high ``bist_done`` is high for
one cycle between runs. The request waits until the engine is idle and then
runs March C- on all eight SRAMs. When it ends ``bist_done`` rises and stays
high until the next request, and ``bist_fail[i]`` is 1 if SRAM ``i`` read a
wrong value. Both banks are not valid after BIST, so the next frame uses the
neutral statistics.

An accepted start of frame clears the engine's idle state at once, so a
request sampled one cycle after the first beat of a frame finds the engine
busy and is held as during a frame. The frame and its flush complete, BIST
runs after them, and the frame after BIST uses the neutral statistics.
