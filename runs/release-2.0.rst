==============
Release 2.0
==============

1. Product
==========

Release 2.0 is the eight-partition unit: eight hardened partitions with
eight 256x64 SRAMs each, 64 macros in two rows of four, and at most six
iterations, which carries 8K120. It is built from the same RTL and branch
as release 1.x. The only RTL change is the sizing, which now comes from the
defines ``FCU_NUM_PARTITIONS`` and ``FCU_MAX_ITERATIONS`` (defaults 6 and
5), passed by each level's design file and read by synthesis (design
review, section 6, row 15). The levels are ``fcu8_partition`` and
``fcu8_top``, with the modules ``fcu_partition`` and ``fcu_top``.

The release build is run P30 (partition) and run T44 (top), described in
section 3. Its floorplans and clock trees are in the Eight-partition unit
floorplans and Eight-partition unit clock trees records.

2. Release 1.x rebuilt on the changed files
===========================================

The sizing change touches inputs of release 1.x (the package, both design
files, synthesis), and so do the flow changes made for the derivative (the
threshold-swap margins by level, the top ECO's late-leaf threshold by level
and its retry on RSZ-0074). Release 1.x was therefore built and signed off
once more with ``make signoff`` in a clone at commit a665c56, whose build
folder held release 1.1.2's databases, at eight threads (runs P31, T42 and
T43). Synthesis ran again and wrote netlists byte-identical to release
1.1.2's, so the stages from the floorplan to the route were unchanged and
stayed as built. The partition's ECO, its views, the top's ECO and the
repeater ECO ran again on their changed scripts, and every sign-off run
and own check ran again.

The following table compares the rebuild with release 1.1.2.

.. table:: Release 1.x rebuilt

   ====================================  ==================  ==================
   Figure                                release 1.1.2       rebuild
   ====================================  ==================  ==================
   partition sign-off                    PASS, 27 checks     PASS, 27 checks
   partition setup / hold (ps)           +11.2 / +3.4        +11.2 / +3.4
   release 1.0 top sign-off              PASS, 28 checks     PASS, 28 checks
   release 1.0 top setup / hold (ps)     +14.5 / +7.1        +14.5 / +7.1
   ECO top sign-off                      PASS, 29 checks     PASS, 29 checks
   ECO top setup / hold (ps)             +14.5 / +8.0        +14.5 / +8.0
   ECO top wire (um)                     176,811             176,811
   flat timing, func setup / hold (ps)   +11.2 / +8.0        +11.2 / +8.0
   insertion / skew, both levels (ps)    565.0 / 92.1        565.0 / 92.1
   static IR, VDD / VSS (%)              1.743 / 2.099       1.743 / 2.099
   top workload (vectors / 1000 cycles)  361.2               361.2
   own checks                            14 of 14            14 of 14
   ====================================  ==================  ==================

Every figure is equal. The top ECO's retry on RSZ-0074 was committed
after this rebuild (commit 5a4f312); it acts only when repair
stops on that error, which release 1.x's ECO never does, and release 1.x
was not built again on it.

3. Release build
================

Release 2.0 was built in a fresh clone with an empty build folder, at
eight threads. ``make signoff-fcu8`` at commit f5d78f1 built the partition
(run P30) and the top up to its ECO (run T44); the finishing ECO was then
added to the flow, and ``make signoff-fcu8`` at commit 15988ae, in the same
clone, found every earlier stage unchanged by content, ran the finishing
ECO, the GDS, the views and the hand-off, signed off both levels and ran
every own check. A first clone at commit 40272ed was stopped in the
partition's route when the top's clock levelling changed, and a make at
f5d78f1 was stopped after the hand-off, before its sign-off, when the
finishing ECO was added.

The following table gives the sign-off runs.

.. table:: Sign-off of release 2.0

   ==================================  ======================  ======================
   Figure                              partition (P30)         top (T44)
   ==================================  ======================  ======================
   verdict                             SIGNOFF PASS, 27        SIGNOFF PASS, 28
   release bars                        SIGNOFF PASS, 28             not finished   
   setup at SS (ps)                    +13.4                   +14.3
   hold at FF (ps)                     +0.7                    +10.0
   clock latency at SS (ps)            219.2                   501.1
   clock skew at SS (ps)               27.7                    60.6
   worst clock pin slew at TT (ps)     31.2                    43.7
   static IR drop (%)                  0.486                   1.300
   power (mW)                          62.1                    502.4
   placed cells                        52,856                  13,968
   die (um^2)                          20,015                  184,842
   wire (um)                           288,522                 198,097
   ==================================  ======================  ======================

The own checks ran on the same databases in the same make (11 of 13
passed).

.. table:: Own checks of release 2.0

   ==============================  ======  ==============================================================
   Check                           Result  Figures
   ==============================  ======  ==============================================================
   scan shift, partition           pass    8 chains of 627 flops
   scan shift, top                 pass    68 chains on 68 ports, longest 773 flops (800 allowed)
   reset check, both levels        pass    no control output unknown after reset
   flat timing                     fail    func setup -3.9 ps at SS (10 endpoints), func hold +10.0 ps
                                           at FF, shift setup +1,457.1 ps, shift hold +10.0 ps
   clock hierarchy                 fail    insertion 574.8 ps (600), skew 68.5 ps (100), partition
                                           pins 331.1 ps (320) with 3.2 ps of spread (10), mean leaf
                                           229.0 ps behind the pin (230), partition sinks' skew
                                           64.9 ps (30), top registers' mean 538.6 ps with 2,301 of
                                           2,323 between the partitions' earliest leaf (506.3 ps)
                                           and mean leaf (558.4 ps)
   IR share                        pass    VDD 0.486 + 1.300 = 1.786%, VSS 0.468 + 1.292 = 1.759%
   floorplan, partition            pass    20,015 um^2, 1.02:1, utilisation 51.9%
   floorplan, top                  pass    184,842 um^2, 2.04:1, channels 4.32 and 11.88 um
   Vt census, both levels          pass    0 SLVT; LVT 22.1% of the partition, 7.3% of the top's own
   ==============================  ======  ==============================================================

4. Open items
=============

The three misses stand in ``signoff/pending``.

The partition clock pins arrive at 331.1 ps at SS, 11 ps over the 320 ps
budget. The balanced route from the corner pin to every partition pin is
672 um, and the trunk's two trials (BUFx16f repeaters 150 um apart, and
BUFx24 repeaters 110 um apart, which read 396 ps on the same estimate) did
not reach it. The whole hierarchy still meets its limits: 574.8 ps of
insertion and 68.5 ps of skew, against 600 and 100 ps.

The clock hierarchy check reads 64.9 ps of skew across the partition's
clock sinks. It counts the banks, which the partition's tree clocks one
stage early on purpose, as release 1.x's does (76.6 ps on the same measure
in run T43). The partition's register skew in sign-off is 27.7 ps, inside
the 30 ps budget.

Flat timing misses setup by 3.9 ps on ten paths from the ``out_bwd_ready``
port into the east strip's output registers. Flat, the port budgets count
from a partition register's clock arrival, which lies later than the top's
own mean; the top's sign-off, on the partition views, gives +14.3 ps.

The partition keeps 0.7 ps of hold at FF in sign-off, short of the 6 ps
aimed at. Its worst paths are the fill inputs of the port band
(``fill_data`` into ``beat_data``), where the skew trim delays the
capturing leaf. Run P28, with the same flow but for the SDC's transition
limit, kept 13.7 ps. Flat, the hold through both levels is +10.0 ps.

At eight partitions three mutants of the top's bench survive (11, 91 and
92, in ``fcu_part_result`` and two stage enables of ``fcu_mask_conv``), of
the same kinds as the survivors listed in the Surviving mutants record. No
new test was written for them. The mutation bars pass at both levels.

