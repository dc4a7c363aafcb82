r3: channel width and the rotation network
==========================================

The first global route of the clock-tree database of r1's floorplan (120 um
channels) overflowed on every setting of layer adjustments that was tried,
between 766 and 3,882 overflowing edges. To judge floorplan changes quickly,
each variant was placed and globally routed with the same settings
(Metal2 0.65, Metal3 0.5, Metal4 0.05, Metal5 0.0, 30 congestion iterations)
and the congestion report was binned on a 200 um grid.

Cause
-----

In both channel widths the overflow sat in the macro field, over the
line-store pairs and their channels (the 200 um bins at x 800 to 1,200 um and
y 800 to 1,600 um lead both lists). In the 180 um run, 832 of the 833
overflowing edges lay in the field, 624 of them horizontal. Counting the nets
named in those edges::

    1200 net#                  (repair buffers on the read-word paths)
     244 u_rotate.rows_next[*]
     119 line_data[*]
      42 window_rows[*]
      37 u_stats.u_bank_1.macro_dout[*]

The rotation network's multiplexers were placed in and beside the channels,
and their inputs and outputs crossed the field east to west, over SRAMs where
only Metal5 is free, through channels whose horizontal tracks already carry
the escapes of about 700 SRAM pins a pair.

Variants
--------

======================================================  ==============  ===============
variant                                                 overflow        setup WNS (ns)
======================================================  ==============  ===============
120 um channels (r2)                                    2,281           +0.078
180 um channels                                         861             +0.064
120 um channels, fence for the rotation registers       3,329           +0.070
180 um channels, fence for the rotation registers       1,201           +0.082
======================================================  ==============  ===============

Overflow is the sum over the congestion report at global routing of the
placed database, before the clock tree. WNS is at placement.

The fence held only the 448 rotation registers, because flat synthesis leaves
the multiplexer cells without their module's name, and it made the overflow
worse: the multiplexers stayed in the field and their outputs now had to reach
a strip under it. It was dropped. The 180 um channel was taken into the plan
and the flow, because it gives each pair's pins and read words room to leave
the field without changing the die.

Not done: a fence for the whole rotation network, which needs the module
name of every cell (hierarchical synthesis, or names kept through
flattening). The remaining overflow after the 180 um change is open and is
the first item of the next routing run.
