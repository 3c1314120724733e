========================================
top-route-1: the top's first clock tree
========================================

``mce_top`` from the placement of top-place-3 (RTL d0efe8c), with the
routed partition's views of part-route-1 and the flow of commit 5af444f.
This run was the first of the top through the clock tree and into global
routing. It did not reach detailed routing in the session.

Clock tree
----------

The four SRAM clock pins of each bank pair (32 pins) came off the tree
before it was built and went onto the nearest leaf buffer of the register
tree after it, 3 to 8 um away. The partitions' ``clk_core`` pins formed the
macro tree, with the internal latency of the partition's Liberty view.

=================  =========  ============  ==========
Net                Sinks      Leaf buffers  Depth
=================  =========  ============  ==========
``clk_core``       4 (macros)  0            3
``clk_core`` regs  20,981     2,030         9 to 10
``pclk``           488        48            3 to 4
=================  =========  ============  ==========

Repair after the tree, with the SDC read again on the built tree:

* Setup: 2,188 failing endpoints, worst -183.0 ps; 200 iterations brought
  it to -111.5 ps (1,474 endpoints). The worst paths are the partitions'
  link outputs (``link2_tx_step[0]``): the top times them from its die pin,
  and the views of part-route-1 had been built with 680 ps outside. The
  partition now leaves 950 ps (part-route-2).
* Hold: 3,631 failing endpoints at 8 ps of margin, all repaired with 8,859
  buffers (+0.9% area).

Two earlier attempts on this placement and its predecessor were stopped or
failed, and their causes went into the flow:

=================================  =============================================
Attempt                            Outcome
=================================  =============================================
RTL a324b6b, uncapped repair       setup repair swung between -61 and -152 ps
                                   for half an hour, stopped
RTL d0efe8c, 400 iterations, 15    13,544 hold buffers, six found no site within
ps hold margin                     27 um, legalization failed after 40 minutes
RTL d0efe8c, 200 iterations, 8 ps  this run
hold margin, wider legalization
=================================  =============================================

Global routing
--------------

Global routing with M2 and M3 eased (45% and 35%) was still removing
overflow after 21 of its 30 extra iterations at the end of the session, so
no congestion map, detailed route or extraction of the top exists yet.

Not run: detailed routing, finishing, the top's sign-off, flat timing.
