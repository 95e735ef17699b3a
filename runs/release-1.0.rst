==============
Release 1.0
==============

1. Build
========

The release build is one ``make signoff`` at eight threads in a fresh clone
with an empty build folder, on this machine. It gave runs P23 (partition)
and T17 (top). Both levels gave SIGNOFF PASS, and every own check passed.

.. table:: Invocations

   ==========  ========  ======================  ==========================================
   Started     Commit    Ended                   Work
   ==========  ========  ======================  ==========================================
   10:32:31    5e0b850   10:44, stopped          partition from synthesis to its scan stage;
                                                 stopped in its clock tree stage by a
                                                 process kill meant for another work tree
   11:46:50    db828f9   13:23:30 (1:36:40)      partition from its clock tree stage, top,
                                                 hand-off, sign-off and own checks
   ==========  ========  ======================  ==========================================

Commit db828f9 differs from 5e0b850 in ``runs/signoff.csv`` alone, which no
stage reads, so the second invocation reused the stages up to the
partition's scan stage by content. Its peak memory was 9.9 GB. The
sign-off of each level wrote its figures into the clone's
``runs/signoff.csv`` (the record check then compares nothing), and that
file is committed as the record of this build.

The partition's stages took 58 s (synthesis), 466 s (placement), 39 s
(scan), 257 s (clock tree), 955 s (routing), 139 s (ECO) and 120 s
(views), and the top's 79 s (placement), 73 s (clock tree), 469 s
(routing) and 456 s (ECO). The partition's sign-off took 642 s and the
top's 1,669 s.

The first release build, at commit 0c5c4dc (runs P21 and T15), left the
partition and the top open; its record is in the history of this file. The
fixes made since are recorded in the partition and top closure records:
threshold swaps after the ECO at both levels, hold of the synchroniser
first stages in shift, the scan_mode feed along the bands, the M8 straps
at half pitch and the late register leaves on LVT.

2. Partition, run P23
=====================

::

   SIGNOFF PASS fcu_partition: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

Lock is not applicable in a clone that has no specification lock beside it;
the checked-in limits are the lock's copies. Levels is not applicable to a
block without a hardened block inside it. The partition's figures are those
of run P22 (the same ECO on P21's database, signed off in the work tree)
to the last digit.

.. table:: Partition figures, run P23

   ===============================  ================================================
   Figure                           Value
   ===============================  ================================================
   Setup, func, SS / TT / FF        +11.2 / +261.4 / +383.4 ps
   Hold, func, SS / TT / FF         +8.5 / +6.7 / +3.4 ps
   Setup, shift, SS / TT / FF       +5,573.0 / +5,698.4 / +5,763.5 ps
   Hold, shift                      as func
   DRC, LVS                         0 markers judged, LVS clean
   Cells                            53,763 placed with the kit's cells, 52,741
                                    synthesised, 5,016 registers
   Die, utilisation                 166.32 x 120.96 um, 20,118 um^2; 52.4% by the
                                    specification's measure, 66.2% by sign-off's
   Clock at SS                      253.7 ps mean register arrival, 26.2 ps skew,
                                    35.1 ps worst clock pin slew at TT
   IR drop                          VDD 0.409%, VSS 0.423% (2.96 mV)
   Power                            62.3 mW (estimate, SRAM at 2.5 mW each)
   LVT share                        22.3%, 0 SLVT
   Coverage, mutants                99.87% lines, 99.58% branches; 86.7% of mutants
                                    killed (80.0% of control mutants)
   ===============================  ================================================

3. Top, run T17
===============

::

   SIGNOFF PASS fcu_top: 28 passed; not applicable: lock, frozen, antenna, rebuilt, faults, record

Levels passes: the partition's run of this build judged the same GDS and
RTL and said PASS.

.. table:: Top figures, run T17

   ===============================  ================================================
   Figure                           Value
   ===============================  ================================================
   Setup, func, SS / TT / FF        +14.5 / +137.2 / +190.6 ps
   Hold, func, SS / TT / FF         +23.3 / +15.1 / +7.1 ps
   Setup, shift, SS / TT / FF       +1,386.5 / +1,571.6 / +1,675.7 ps
   Hold, shift                      as func
   DRC, LVS                         0 markers judged, LVS clean
   Cells                            14,098 of the top's own with taps, 11,141
                                    synthesised, 2,427 registers
   Die                              537.84 x 262.44 um, 141,151 um^2 (2.05:1)
   Clock at SS                      517.1 ps mean register arrival, 42.7 ps skew,
                                    23.3 ps port skew, 57.7 ps worst clock pin slew
                                    at TT
   IR drop                          VDD 1.334%, VSS 1.677% (11.7 mV), with each
                                    partition at the 62.3 mW of its run
   Power                            379.5 mW (estimate, SRAM at 2.5 mW each)
   LVT share                        8.6% of the top's own cells, 0 SLVT
   Coverage, mutants                99.92% lines, 98.86% branches; 93.3% of mutants
                                    killed (90.0% of control mutants)
   ===============================  ================================================

The worst clock pin slew of the top, 57.7 ps at TT, is 2.3 ps inside the
limit of 60 ps.

4. Own checks
=============

The project's own checks in the build gave 13 passes and no miss.

.. table:: Own checks, release build

   ==========================  ======  ==================================================
   Check                       Result  Figure
   ==========================  ======  ==================================================
   sign-off, partition         pass    SIGNOFF PASS
   sign-off, top               pass    SIGNOFF PASS
   scan shift, partition       pass    8 chains of 627 flops
   scan shift, top             pass    52 chains through both levels
   reset check, both levels    pass    no control output unknown after reset
   flat timing                 pass    func setup +11.2 ps at SS, func hold +4.6 ps at
                                       FF, shift setup +1,386.5 ps, shift hold +4.6 ps
   clock hierarchy             pass    insertion 575.5 ps and skew 90.3 ps at SS
                                       through both levels; partition pins 282.3 to
                                       290.4 ps; top registers 530.4 to 575.5 ps
   IR share                    pass    VDD 0.409% + 1.334% = 1.743%, VSS 0.423% +
                                       1.677% = 2.099%, against 0.75%, 2.25% and 3%
   floorplan, both levels      pass    partition 52.4%, top 2.05:1, channels 4.32 and
                                       11.88 um
   Vt census, both levels      pass    0 SLVT
   ==========================  ======  ==================================================

The IR share check of the build is the one of commit db828f9. The check
was later made to fail when the top's macro power does not hold the six
partitions' power (commit aa47e35); run by hand on this build's reports
it passes, with 373.8 mW of macro power against 6 x 62.3 mW.

5. Release bars
===============

The release bars (``signoff run --release``) were run on the databases of
this build, each into a folder of its own. Their results are given in
section 7.

6. README
=========

The README's table was compared line by line with this build: every
figure in it comes from the sign-off reports and own-check logs of the
build, or from the bench and coverage checks of its sign-off runs.

7. Release bars, results
========================

Both release runs gave SIGNOFF PASS. They ran from 13:24 in the clean
clone at commit db828f9, on the databases of the build, the partition at
six threads and the top at eight, into ``build/signoff/release_partition``
and ``build/signoff/release_top``. The top's levels check read the
partition's run of the build.

::

   SIGNOFF PASS fcu_partition: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS fcu_top: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults

Against the build's own runs, record now passes at both levels: it compares
the figures with ``runs/signoff.csv`` as written by the build, and every
figure is within 2%.

8. CI
=====

``.ci/run`` was run in a fresh clone with an empty HOME at four threads:
at commit db828f9 it passed 7 of 7 in 799 s, and at commit 6ef4e6b in 808
s, inside the 20 minutes aimed at. The commit that adds this section
changes this record alone.

9. Not checked
==============

The build ran on one machine. The hold margin inside the partition is
+3.4 ps at FF, below the 4 to 6 ps that flat timing was expected to take;
flat hold passes at +4.6 ps. The partition's slowest configuration inputs
from the top reach 0.8 ns of transition at SS at the partition pin, which
no check judges, since the partition's views carry no slew limit.
