====================================
Top placement on routed views
====================================

1. Runs T4 to T6
================

With the partition's views written from its routed database (run P6), the
top placed without the unconstrained scan outputs that stopped run T3.

Run T4 still missed by far, on scan_en.

::

   scan_en (in) ... g_partition[5].u_partition/scan_en (fcu_partition)   -669.9

The flow leaves scan_en free so that shift paths get hold repair, and then
times its setup at the core period, which is no path of the design:
functional mode holds scan_en at 0 and shift runs at 10 ns. The flow's SDC
now leaves out the setup of paths from scan_en, and its hold stays timed.

Run T5 placed at -15.8 ps, and after scan stitching missed by 230 ps on
chain ends far from their scan_out pins and on a few long chain links, all
of them timed at the core period again. Scan data now has a nominal 200 ps
budget outside shift, and the flow leaves out the setup of chain links into
scan inputs at the core period.

.. table:: Top setup at SS, ideal clocks

   =====  =========  ==========
   Run    Placement  After scan
   =====  =========  ==========
   T4     -669.9     not run
   T5     -15.8      -230.4
   T6     +26.4      +4.0
   =====  =========  ==========

The top's chains are three core chains of 719 and 720 flops and one fabric
chain of 265, so no chain changes clock and none needs a lockup latch. The
top's own clock tree, routing and GDS have not been run. T4 to T6 ran the
stage scripts directly on the top's build folder while the partition's make
stamps were being renewed, so their databases carry no make stamp.
