==============
Top closure
==============

1. Classes left by run T13
==========================

Run T13 left four classes of the top's sign-off open, each at its own
cause. Each has a fix of its own in the flow, made before run T15.

.. table:: Fixes by class

   ==========  ====================================  ==============================================
   Class       T13                                   Fix
   ==========  ====================================  ==============================================
   slack       setup -0.573 ps, out_bwd_ready to     setup repair with a 5 ps margin in the ECO
               out_bwd_data[104]                     stage, ahead of hold repair
   clocks      72.4 ps of clock pin slew at TT       the trim's buffer for registers on a branch
               behind the skew trim's BUFx4f         is a BUFx12f, the delay cell stays BUFx4f
   electrical  scan_mode tree pins at 0.524 and      the scan_mode tree is repaired on its own
               0.418 ns                              with case analysis lifted and every other
                                                     net held, after the tree and in the ECO
   crossings   the fabric chain ended on the first   both stages of every synchroniser stay off
               stage of a synchroniser               the chains
   ==========  ====================================  ==============================================

The ready ports already have a port buffer and a repaired fan-out tree from
placement, so no further buffering was added at them. The synchronisers
stay off the chains because a chain through a first stage is a crossing
without its second stage. Their flops are not scanned, like the reset
synchronisers' flops before them.

2. ECO on the routed top
========================

The first setup repair on the routed top crashed in the router's callback
for dirty nets, on a cell swap (odb::dbInst::swapMaster in
grt::GRouteDbCbk::instItermsDirty), with the router's settings made before
or after the repair alike, and again on a pin swap without threshold swaps.
With a global route built first, the same repair runs: in run T14 it
swapped one cell, and hold repair added 75 buffers.

::

   [INFO RSZ-0051] Resized 1 instances: 0 up, 0 up match, 0 down, 1 VT
   [INFO RSZ-0032] Inserted 75 hold buffers.
   repair_static_tree: scan_mode, 27 nets
   eco: 77 cells added or resized

The same repair on the routed partition (run P18) gained 12 ps on extracted
parasitics, from -20.5 to -8.9 ps, with cell and pin swaps. Its full
reroute then gave -22.1 ps, and swaps of the same footprint alone, which
need no reroute, gained nothing. The partition's flow has no such stage
for that reason.

3. Classes left by run T15
==========================

Run T15 left three classes of the top's sign-off failing, and the skew
through both levels. Each fix below was first tried on T15's routed
database, then in run T16 (the partition of run P22, the flow of commit
d6495d6 with the ECO changes that followed), and its ECO was tried once more
on T16's routed database before the release build.

.. table:: Fixes by class after run T15

   ===========  ====================================  ==============================================
   Class        T15                                   Fix
   ===========  ====================================  ==============================================
   slack        setup -0.4 ps at SS, in_bwd_valid to  threshold swaps on the extracted wires after
                u_in_bwd.skid_data_q[97]              the ECO: every RVT cell on the worst path of
                                                      each endpoint under 10 ps at SS takes its LVT
                                                      twin
   slack        shift hold -292 ps at SS on the       the flow's SDC times hold from the fabric into
                first stages of three synchronisers   the core as shift does, exempting only the scan
                                                      flops' D pins, so the flow repairs these paths
   slack        shift hold -19 ps at FF, fab_rst_n    hold repaired a second time in the ECO with
                through the reset bypass to the       scan_mode at 1, with delay cells straight ahead
                fabric-running synchroniser (seen     of any endpoint that the repair leaves
                after the fix above)
   electrical   scan_mode_tree_0_4/A 0.49 ns,         the partitions' scan_mode pins are fed by
                scan_mode_tree_0_8/A 0.38 ns          repeater chains along the north band and down
                                                      the west strip to the south band, from the port
                                                      at the north-west corner
   ir           VSS 2.259% against 2.25%              M8 straps at 12.5 um instead of 25 um
   hierarchy    skew 112.1 ps through both levels     register leaves later than 535 ps at SS on the
                                                      routed wires get their leaf buffers on LVT
   ===========  ====================================  ==============================================

The cause of the scan_mode slew was found on T15's database: the tree
builder's buffer for partition 0 stood on the north band, fed from a
buffer in the central channel 161 um away. Routed, that net went round the
partition through a 4.32 um column channel on M3, 248 um in all. Sizing the
driver up did not help (a BUFx6f still gave 0.40 ns), nor did a repeater
on the band straight across from the driver, since the wire over the
partition row stayed. No row lies between the central channel and the
bands, so the pins now leave the tool's tree and are fed along the bands,
no link over 80 um.

The grid change was tried on T15's database by adding the M8 straps with
pdngen and running sign-off's own drop analysis on it: VSS went from
2.26% to 1.70%. The leaf swaps were tried there too: the top's registers
went from 554.2 to 532.4 ps at SS (midway between early and late), and
their spread from 50.4 to 36.9 ps.

Run T16's full sign-off failed routing, DRC and LVS: its ECO swapped cells
after extraction and wrote the database again, and extraction drops the
router's patches (10,304 M2 min-area markers and 9,431 V1 enclosure
markers). The swaps became a stage of their own that reads the ECO's
database, written ahead of extraction, and its parasitics, and writes it
again without extracting (``flow/lib/eco_vt.tcl``, used by both levels). T16
also read the partitions at no power, since no partition run was beside it
under ``build/signoff``: its drop of 0.41% (VSS) leaves the partitions out, and
its levels check failed for the same reason.

.. table:: Top sign-off classes, T15, T16 and the revised ECO on T16's database

   ==========================  =================  ==================  ===================
   Item                        T15                T16                 ECO on T16
   ==========================  =================  ==================  ===================
   Setup, func, SS             -0.4 ps            +13.0 ps            pass
   Hold, shift, FF             -229 ps            pass                pass
   Slew over 0.32 ns           2 pins, 0.49 ns    2 pins, 0.40 ns     none
   VSS drop                    2.259%             0.41% (no           not run
                                                  partition power)
   Routing, DRC, LVS           pass               fail (patches)      not run
   ==========================  =================  ==================  ===================

The ECO on T16's database was given to sign-off's timing group only
(``--only timing``): electrical 13 of 13 and slack 42 of 42 passed.

4. Not checked
==============

The figures of run T15 are those of the release record. T14 was not given
to sign-off.
