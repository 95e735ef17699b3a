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

Release 2.0 was first built in a fresh clone with an empty build folder at
eight threads (runs P30 and T44): ``make signoff-fcu8`` at commit f5d78f1
built the partition and the top up to its ECO, and at commit 15988ae, in
the same clone, the finishing ECO, the GDS, the views, the hand-off,
sign-off of both levels and the own checks. A first clone at commit 40272ed
was stopped in the partition's route when the top's clock levelling
changed, and a make at f5d78f1 was stopped after the hand-off, before its
sign-off, when the finishing ECO was added.

The databases of that build were lost with its machine, so release 2.0 was
built again (runs P32 and T45): ``make signoff-fcu8`` in a fresh clone with
an empty build folder at eight threads, started at commit 6d731b1, whose
flow inputs equal 15988ae's. Before its own checks ran, the clone moved to
commit ea12439, which changes only the flat timing and clock hierarchy
scripts, their tests and the records (section 4). Every flow and sign-off
figure of P32 and T45 equals that of P30 and T44, so the rebuild repeats
exactly at eight threads.

The following table gives the sign-off runs.

.. table:: Sign-off of release 2.0

   ==================================  ======================  ======================
   Figure                              partition (P32)         top (T45)
   ==================================  ======================  ======================
   verdict                             SIGNOFF PASS, 27        SIGNOFF PASS, 28
   release bars                        PASS, 28 (P30)          not run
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

The own checks ran on the same databases in the same make. Twelve of 13
passed, and the clock hierarchy check failed on the partition pins alone
(``FAIL  core_clk partition pin latency 331.1 ps over the limit of 320
ps``), so the make ended with an error.

.. table:: Own checks of release 2.0

   ==============================  ======  ==============================================================
   Check                           Result  Figures
   ==============================  ======  ==============================================================
   scan shift, partition           pass    8 chains of 627 flops
   scan shift, top                 pass    68 chains on 68 ports, longest 773 flops (800 allowed)
   reset check, both levels        pass    no control output unknown after reset
   flat timing                     pass    func setup +12.2 ps at SS, func hold +3.6 ps at FF, shift
                                           setup +1,457.1 ps, shift hold +3.6 ps
   clock hierarchy                 fail    insertion 574.8 ps (600), skew 68.5 ps (100), partition
                                           pins 331.1 ps (320) with 3.2 ps of spread (10), mean
                                           register 229.0 ps behind the pin (230), partition register
                                           skew 28.6 ps (30), top registers' mean 538.6 ps with 2,301
                                           of 2,323 between the partitions' earliest leaf (506.3 ps)
                                           and mean leaf (558.4 ps)
   IR share                        pass    VDD 0.486 + 1.300 = 1.786%, VSS 0.468 + 1.292 = 1.759%
   floorplan, partition            pass    20,015 um^2, 1.02:1, utilisation 51.9%
   floorplan, top                  pass    184,842 um^2, 2.04:1, channels 4.32 and 11.88 um
   Vt census, both levels          pass    0 SLVT; LVT 22.1% of the partition, 7.3% of the top's own
   ==============================  ======  ==============================================================

4. Own checks corrected
=======================

Two own checks measured something other than the specification's budget in
run T44, and were corrected before the rebuild's checks ran.

Flat timing read the SDC's port budgets against the mean clock arrival of
every register of the flat design. Flat, that mean is a partition
register's, about 18 ps later than the mean of the top's own registers,
from which the top's sign-off counts the same budgets. Ten paths from the
``out_bwd_ready`` port into the east strip's output registers read -3.9 ps
of setup there. The check now takes the reference from the top's own
registers, the one nearest their mean, as the top's sign-off does. Setup
then reads +12.2 ps, and hold at FF falls from +10.0 to +3.6 ps, on the
scan inputs into the partitions in func mode.

The clock hierarchy check judged the partition's mean leaf and skew over
every clock sink behind the partition pin, the banks included. The banks
are clocked a stage early by design, and the 30 ps budget derives from
release 1.x's register skew (26.2 ps in sign-off, run P23). With the banks
the skew read 64.9 ps (76.6 ps in release 1.x). The check now judges the
partition's registers and lists the banks' mean arrival apart. The
partition's register skew is 28.6 ps. The banks still count in the
insertion and skew through both levels and in the top's register level.

Each change has a test case that fails on a bad input: a register clocked
late through a 3 kOhm branch fails the register skew, a late bank alone
does not, and port budgets from the mean arrival count from a top
register in the two-partition case.

5. Open items
=============

The partition clock pins stand in ``signoff/pending``. They arrive at
331.1 ps at SS, 11 ps over the 320 ps budget. The balanced route from the
corner pin to every partition pin is 672 um, and three trunks did not reach
the budget: BUFx16f repeaters 150 um apart (331.1 ps routed), BUFx24
repeaters 110 um apart (396 ps on the M6 estimate, against 349 ps) and
BUFx16f repeaters on 0.12 to 0.16 um wide wires (333.1 to 335.9 ps routed,
run T46, Eight-partition unit clock trees, section 4). The whole hierarchy
still meets its limits, with 574.8 ps of insertion and 68.5 ps of skew.

The partition keeps 0.7 ps of hold at FF in sign-off, short of the 6 ps
aimed at. Its worst paths are the fill inputs of the port band
(``fill_data`` into ``beat_data``), where the skew trim delays the
capturing leaf. Run P28, with the same flow but for the SDC's transition
limit, kept 13.7 ps. Flat, the hold through both levels is +3.6 ps.

The top's ``--release`` run was not finished on either build.

Release 1.x's rebuild (section 2) ran the own checks before their
correction. A second rebuild of release 1.x at commit ea12439, at five
threads, reached the repeater ECO top (run T47), and the corrected checks
were run on its databases by hand. Flat timing passes with func setup
+11.2 ps and hold +6.6 ps at FF (+8.0 ps before the correction, on the
scan inputs into the partitions), shift setup +1,405.2 ps and shift hold
+6.6 ps. The clock hierarchy check passes with 565.0 ps of insertion and
92.1 ps of skew, as before. Its sign-off had not finished when this was
written.

At eight partitions three mutants of the top's bench survive (11, 91 and
92). None changes an output of the top in any cycle (Surviving mutants,
section 2).
