=====================
Top first placement
=====================

1. Runs T1 to T3
================

The first top placement (run T1) ran on the partition's placed abstract with
the test controls free, as the flow's SDC then left them. It reported
-2,786 ps WNS, with ``scan_mode`` reaching the ready outputs and the stream
FIFOs through the reset synchronisers' bypass multiplexers. ``scan_mode`` is
static in every mode, so the flow's SDC now holds it at 0, and only
``scan_en`` stays free for hold repair of shift paths.

Run T2 showed the next cause.

::

   fab_rst_n (input)  u_cdc.u_fab_running_sync.stage1$_SDFF_PN0_/D   -146.85

The raw fabric reset fed the core-domain synchroniser that lets the core see
a fabric reset, through the fabric reset synchroniser's test bypass. The
crossing bound of one core period (1,122 ps) covered it, and with the 1 ns
input budget of the ``fab_*`` ports only 122 ps were left. The path exists
only while ``scan_mode`` is 1, so holding ``scan_mode`` at 0 in the flow
removed it. A bound of 3,500 ps written for it at first matched no path
once ``scan_mode`` was held, and the early sign-off run failed it as an
exception that matches nothing, so it was taken out again.

Run T3, after these fixes and the new stage-health check, stopped at the
check.

::

   HEALTH: check_setup reports unconstrained endpoints, unclocked registers or loops

The unconstrained endpoints are the 52 scan outputs. The top ties its own
four chain outputs low until the top's chains are stitched, and the
partition abstract had no arc to its scan outputs because its chains were not
stitched either. The check is right to stop here. The top is placed again
once both levels have stitched chains.
