==============
Release 1.1
==============

Release 1.1 is replaced by release 1.1.1, whose ECO adds hold buffers at
the partitions' scan inputs (Release 1.1.1). This record stays as the
record of the build tagged ``v1.1``.

1. Build
========

Release 1.1 is release 1.0 with the top's repeater ECO (Top repeater ECO)
and the corrected workload count of the partition bench. The RTL, the
constraints and the flow scripts of release 1.0 are unchanged. The ECO
reads the top's final database of release 1.0 and writes its own beside
it, and the hand-off comes from the ECO's database.

The release build is a fresh clone with an empty build folder on this
machine, at eight threads. It gave runs P24 (partition), T21 (the release
1.0 top, rebuilt) and T22 (the ECO top). All three gave SIGNOFF PASS, and
every own check passed.

.. table:: Invocations

   ==========  ========  ==========  ===================================================
   Started     Commit    Ended       Work
   ==========  ========  ==========  ===================================================
   19:41       590cb55   20:41:58    ``make all``: both levels of release 1.0 to GDS
   20:49       af04cb0   22:27     ``make signoff``: the ECO, the views and the
                                     hand-off, sign-off of the partition, the release
                                     1.0 top and the ECO top, and the own checks
   ==========  ========  ==========  ===================================================

Commit af04cb0 adds the ECO, its sign-off configuration and the hand-off
changes to 590cb55, and changes no input of a release 1.0 stage, so the
second invocation reused every stage of the first by content. The
sign-off runs wrote their figures into the clone's ``runs/signoff.csv``,
which is committed as the record of this build. That file is the
uncommitted change that the hand-off manifest reports.

The partition's stages took 69 s (synthesis), 443 s (placement), 55 s
(scan), 335 s (clock tree), 1,106 s (routing), 149 s (ECO) and 127 s
(views); the top's 88 s (placement), 90 s (clock tree), 582 s (routing)
and 508 s (ECO); the repeater ECO 334 s. The partition's sign-off took 761
s, the release 1.0 top's 1,910 s and the ECO top's 2,116 s.

2. Partition, run P24
=====================

::

   SIGNOFF PASS fcu_partition: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

Every figure equals run P23's, but the workload figure of the bench: the
bench now counts the passes that each step runs on a row of the stripe,
and reads 464.3 vector passes per 1000 cycles against 425 (506 with the
old count). Setup is +11.2 / +261.4 / +383.4 ps and hold +8.5 / +6.7 /
+3.4 ps at SS / TT / FF, DRC 0 and LVS clean, 53,763 cells, 52.4%
utilisation, 253.7 ps of clock at SS with 26.2 ps of skew, IR drop 0.423%,
62.3 mW, LVT 22.3% and no SLVT. Coverage is 99.87% of lines and 99.58% of
branches, and 86.7% of mutants are killed (80.0% of control mutants). The
partition's Liberty view is byte-identical to release 1.0's.

3. Top, runs T21 and T22
========================

::

   SIGNOFF PASS fcu_top: 28 passed; not applicable: lock, frozen, antenna, rebuilt, faults, record
   SIGNOFF PASS fcu_top_eco: 29 passed; not applicable: lock, antenna, rebuilt, faults, record

T21 is the release 1.0 top, and every figure of its sign-off equals run
T17's. T22 is the ECO top, signed off by its own configuration
(``signoff/fcu_top_eco.toml``): the top's locked limits, the partition's
run beside it (levels passes), the ECO's SDC with a maximum transition of
320 ps on every pin, ``timing.max_slew_ns = 0.32``, and a frozen table
whose start is the release 1.0 database. The figures of both are compared
in Top repeater ECO, section 6. In short, against T17: setup +14.7 ps and
hold +6.6 ps at the worst corners (was +14.5 and +7.1), the worst
transition 297.9 ps at SS against the limit of 320 (the partition pins
were not judged before, and reached 1.1 ns), 184 cells added and 328 nets
rerouted, and the worst clock pin slew at TT 58.1 ps (was 57.7).

4. Own checks
=============

The project's own checks ran on the ECO top's database and parasitics and
gave 14 passes and no miss.

.. table:: Own checks, release 1.1 build

   ==========================  ======  ==================================================
   Check                       Result  Figure
   ==========================  ======  ==================================================
   sign-off, partition         pass    SIGNOFF PASS (P24)
   sign-off, release 1.0 top   pass    SIGNOFF PASS (T21)
   sign-off, ECO top           pass    SIGNOFF PASS (T22)
   scan shift, partition       pass    8 chains of 627 flops
   scan shift, top             pass    52 chains through both levels
   reset check, both levels    pass    no control output unknown after reset
   flat timing                 pass    func setup +11.2 ps at SS, func hold +0.5 ps at
                                       FF, shift setup +1,405.2 ps, shift hold +0.5 ps
   clock hierarchy             pass    insertion 572.6 ps and skew 93.6 ps at SS
                                       through both levels; partition pins 276.2 to
                                       281.8 ps; top registers 523.4 to 572.6 ps
   IR share                    pass    VDD 0.409% + 1.334% = 1.743%, VSS 0.423% +
                                       1.677% = 2.099%, against 0.75%, 2.25% and 3%
   floorplan, both levels      pass    partition 52.4%, top 2.05:1, channels 4.32 and
                                       11.88 um
   Vt census, both levels      pass    0 SLVT
   ==========================  ======  ==================================================

Against release 1.0, flat hold fell from +4.6 to +0.5 ps and the skew
through both levels rose from 90.3 to 93.6 ps. The ECO moved no clock cell
or wire, but its rerouted nets changed the coupling on the top's tree,
which now reaches the partitions 5 to 8 ps sooner. The port budgets count
from the register nearest the mean arrival, and the worst flat hold paths
are the scan inputs into partitions 0 and 3, which count from it: the same
paths read +4.6 ps on the release 1.0 database. Both margins pass their
limits but were not held where release 1.0 had them (Top repeater ECO,
section 8).

Through the 143 partition pins that the ECO repaired, the worst flat setup
path went from +157.1 to +206.8 ps at SS and the worst hold path from
+140.2 to +115.1 ps at FF (Top repeater ECO, section 7).

5. Hand-off
===========

``make handoff`` delivered the partition's views of P24 and the ECO top's
views of T22. The hand-off manifest names the database of each file. The
top's SDC of each mode ends with the ECO's transition limit. The
read-back in OpenSTA gave the top's hold at FF as 6.3 ps (sign-off +6.6)
and the partition's as 4.3 ps (sign-off +3.4); release 1.0's read-back
gave 1.2 and 3.2 ps, because it read the SPEF without a corner
(integration notes, section 11). The Vt census of the hand-off found no
SLVT cell, with LVT at 22.3% of the partition's cells and 8.5% of the
top's own.

6. Release bars
===============

The release bars (``signoff run --release``) ran in the clean clone on the
build's databases, each into a folder of its own, and both gave SIGNOFF
PASS::

   SIGNOFF PASS fcu_partition: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS fcu_top_eco: 30 passed; not applicable: lock, antenna, rebuilt, faults

7. CI
=====

``.ci/run`` was run in a fresh clone with an empty HOME at four threads
at commit af04cb0, the commit of the build: it passed 8 of 8 in 944 s,
inside the 20 minutes aimed at. The new step is the early sign-off run of
the ECO's configuration, which reads its SDC with the transition limit.
Four of the own tests were skipped, as in release 1.0, because they need
routed databases that CI does not build.

8. Not checked
==============

The build ran on one machine. The top's worst clock pin slew at TT is 58.1
ps, 0.4 ps above release 1.0's, and was not held where it was (Top
repeater ECO, section 8). The flow still sets no transition limit of its
own. The partition's hold margin inside the block stays at +3.4 ps at FF.
