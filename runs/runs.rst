=================
FCU run register
=================

1. Runs
=======

Every flow run that decided something is listed below, newest last. Timing
is at SS (setup, 5% OCV, 34 ps uncertainty) and FF (hold) with ideal clocks
and placement parasitics, so every figure before routing is an estimate.
Utilisation is the specification's (cells and taps over the core less the
macros). Overflow is the global placer's final overflow, since no run has
reached global routing yet, and no run has a DRC count yet.

.. table:: Flow runs

   ====  =============  =============  ===========  =========  ========  ========  =====  ===  ======  =====================================
   Run   Level          Stage reached  WNS (ps)     TNS (ps)   Hold(ps)  Overflow  DRC    Util  Cells   Record
   ====  =============  =============  ===========  =========  ========  ========  =====  ===  ======  =====================================
   P1    fcu_partition  placement      -215.7       -30,946    -2.6      n/a       n/a    57.9  62,824  partition first placement
   P2    fcu_partition  placement      -9.3         -21.1      -2.4      n/a       n/a    55.2  55,326  partition first placement
   P3    fcu_partition  placement      +58.1        0          -3.4      0.194     n/a    53.2  52,573  partition placement at 92c2f37
   T1    fcu_top        placement      -2,786.2     -1,586,506 -3,103.9  n/a       n/a    7.0   17,824  top first placement
   T2    fcu_top        placement      -194.3       -3,796     -172      n/a       n/a    6.8   17,415  top first placement
   T3    fcu_top        placement      stopped      n/a        n/a       n/a       n/a    n/a   n/a     top placement at 92c2f37
   ====  =============  =============  ===========  =========  ========  ========  =====  ===  ======  =====================================

The cell counts include taps. The partition figures of P1 and P2 come from
earlier RTL than P3, which is the RTL of commit 01059a5.
