==================
Surviving mutants
==================

1. Mutation runs
================

Both benches pass the mutation bars of the sign-off mutants check. The first
runs left eight survivors in the partition and six at the top. New runs and
cases (the partition's ``sequence`` run, the top's ``stream_error`` and
``large`` runs, BUSY read while the merge holds results, and halo vectors
that repeat the frame's edge in the ``partial`` case) catch four of them, and
replaying each of those mutants' runs shows it now fails. The others change
no behaviour that the specification defines, for the reasons below.

The numbers below are those of the mutation runs on the eight-cycle pass-0
pipeline with its latency and bank assertions (sign-off runs p_func and
t_func of this change): the partition kills 86.7% of its mutants (80.0% of
control mutants) and the top 93.3% (90.0%), with the same survivors as
before under new numbers. The assertions play no part in these runs, since
the mutant build leaves them out.

.. table:: Survivors without a defined effect

   ===========  ===========================================  =======================================================
   Mutant       Change                                       Reason
   ===========  ===========================================  =======================================================
   part 6       extra lower reads in ``fcu_pass_seq``        only in guard cycles; every run takes the same cycles
   part 21      sign bit of the pass-0 row ignored           differs only in steps 0 to 7, whose pass rows wrap to
                                                             4,088 to 4,095, and then only with more than 4,088
                                                             rows filled; the fill runs at most five rows ahead
                                                             of the step
   part 27      iteration row bit 11 stuck at 0              throughput only: in the last steps of a stripe of
                                                             2,045 rows or more, iterations run on rows past the
                                                             last one, whose write-backs nothing reads (section
                                                             1.1)
   part 26      drain test of the pass-0 run inverted        for N > 0 a drain after every pass, throughput only;
                                                             for N = 0 no drain, and the read-out still waits for
                                                             the pass-0 write-backs, so the iter0 run passes
   part 100     no overlap of consecutive runs               throughput only (455.6 against 425 with the
                                                             count of release 1.1, 496 with the old one)
   part 105     column-sum register loads a cycle off        the sum cannot change between two column reads
   part 107     centre stage register loads a cycle off      as 105
   part 109     own-read row taken from the run row          equal to the pass row throughout the pass
   top 28       mask engine busy without column stages       read only in the drain state, which N = 0 alone has
   top 91       middle sum loads a cycle off                 as partition 105
   top 106      fill-bus stages not cleared by reset         a stale beat reaches each partition with its own reset
   ===========  ===========================================  =======================================================

The partition's survivor of ``readout_row < rows_filled`` at the top (top 8,
in partition 2) matters only when the partition holds result credits between
two stripes after the iteration count has fallen. The merge never credits
partition 2 there (section 2.2). The partition bench's ``sequence`` run,
whose sender banks credits across every change of N, catches it at the
partition level.

The sign-off mutants check of run T64 ran on the bench of commit 6a90f39
and left one more survivor at the top, ``u_scheduler.bwd_hold`` stuck at
zero in the enable of ``u_in_bwd``. The ``core_reset`` run now repeats its
lost-mark scenario with ``in_bwd`` ahead (commit 51b0dd6), and the mutant,
applied to a scratch copy of the RTL, fails that run. The CI run at commit
8261f72 gives the top 93.3% of all mutants and 95.0% of control mutants,
with survivors 8, 28 and 91.

1.1 Rows past 2047
------------------

The row tests of the sequencer compare twelve bits, although HEIGHT holds
eleven: in the last steps of a stripe the pass-0 row runs to H + D - 9 and
the iteration rows to H + D - 14 - 2k, past 2047 when H is near its
greatest value. A one-line fault that compares only bits 10:0 of the pass-0
row in ``pass_row_valid`` passed every run, since no case had a frame
taller than 300 rows. It lets pass 0 run on the rows from 2048 on, whose
low eleven bits lie inside the stripe, and the unit counts every core
position of those rows out of window.

The top's ``partial`` case now carries a second frame of one stripe and
2,047 rows at N = MAX_ITERATIONS (``model/gen_cases.py``), and the bench's
watchdog allows four cycles for each vector pass of a group row, which such
a frame needs. With the fault applied to a scratch copy of the RTL, the
``partial`` run fails at both units on the out-of-window count of the last
frame, and passes without it.

.. table:: The pass-0 row fault in the ``partial`` run

   ==========  =====  ====================  ====================  ===============
   Unit        N      OOW_COUNT read        OOW_COUNT expected    Pass-0 rows run
                                                                  past the stripe
   ==========  =====  ====================  ====================  ===============
   fcu_top     5      0x11DA (4,570)        0x101A (4,122)        2048 to 2061
   fcu8_top    6      0x21F7 (8,695)        0x1FF9 (8,185)        2048 to 2063
   ==========  =====  ====================  ====================  ===============

At six partitions the difference is 448, every core position of 14 rows in
both fields.

The same fault in the iteration rows is not caught. With bit 11 of every
iteration row held at 0, and with that of iteration 1 alone, the six-partition
``partial`` run passes in scratch copies: the iterations then run on rows
2048 and on, whose write-backs go to window rows outside the frame that no
read-out or later pass reads, and the run ends about a microsecond later. The
bench does not time a frame's end, so this stays a survivor of the kind of
partition 27. The partition bench has no stripe of 2,045 rows or more,
which its mutant needs.

The sign-off runs of this change (``--only lock,design,bench,coverage,mutants``
at six partitions, ``--only lock,design,bench`` at eight) pass. The
six-partition top kills 93.3% of its mutants (28 of 30) and 95.0% of the
control mutants (19 of 20), with survivors 8, 28 and 91, as in CI at
commit 8261f72. Run one after another with the bench that sign-off built,
beside two layout runs and a CI run on the same machine, the twelve runs
took 15.4 s at six partitions and 25.9 s at eight, against the 30 s of the
design files; the ``partial`` run took 10.1 s and 16.9 s of that. With
less beside it, the six-partition ``partial`` run took 5.7 s.

The sign-off gatesim check runs every run on the tops' synthesised and
final netlists, from three random starts and from all ones. All four
levels were built again from an empty build folder in the main work tree
on 27 December 2026 (flow files of commit afc2527), at the pinned thread
counts. The partitions' views equal those of P33 and P35 byte for byte,
and so do the eight-partition top's LEF and slow Liberty those of T72. On
those databases the check passes with the longer ``partial`` run, 24 of
24 items at each top. Each level was then signed off whole on them,
partition first. Both partitions give SIGNOFF PASS with 29 checks. The
six-partition top gives SIGNOFF PASS with 30 checks (sign-off run
``fcu_top_b40``; setup +4.3 ps, hold +9.7 ps, 380.87 mW, as T64), and so
does the eight-partition top (``fcu8_top_b40``; setup +1.6 ps, hold +7.0
ps, 504.65 mW, as T72). The gate-level times below are those of the
``gs_top_synth`` and ``gs_fcu8_synth`` runs (synthesised netlists),
``fcu_top_b40`` and ``gs_fcu8_final`` (final netlists).

.. table:: The ``partial`` run in the gatesim check, each of four starts

   ==========  ======================  =====================
   Top         Synthesised netlist     Final netlist
   ==========  ======================  =====================
   fcu_top     8.8 to 10.0 s           12.2 to 18.5 s
   fcu8_top    19.7 to 21.3 s          35.2 to 38.5 s
   ==========  ======================  =====================

The times are wall times with other runs on the machine. The whole check
took 316 s at six partitions, within the whole sign-off run, and 104 s at
eight with 12 jobs.

2. Eight-partition unit
=======================

2.1 Figures
-----------

The mutants check of ``fcu8_top`` leaves three survivors: 11, 91 and 92.
Mutants 11 and 92 are top 8 and top 91 of the six-partition unit, and 91
is of the kind of partition 107 (a centre stage register that loads a cycle
off). None of them changes an output of the top in any cycle, so no bench
run can catch them, and the bench, the cases and the RTL were left as they
were.

The sign-off mutants check of run T67 (signoff 1.6d) drew its mutants
under other numbers and left four survivors: 12, 31, 91 and 92. Mutants
12, 91 and 92 make the changes of 11, 91 and 92 below. Mutant 31 makes the
change of top 28 of the six-partition unit (``|column_stage`` stuck at 0 in
the busy term of the backward engine of partition 1), which the earlier
draws at eight partitions did not take; its reason is the one given for top
28 above, and the digest probe of section 2.3 was not run on it. The check
gives 93.3% of all mutants (28 of 30) and 90.0% of control mutants (18 of
20) killed, with three mutants proved equivalent.

The mutation runs of this change
are ``mut_before`` and ``mut_after8`` at eight partitions and ``mut_after6``
at six, each ``--only design,bench,mutants``. Their figures are given below.

.. table:: Mutation runs of this change

   ========  ==========  =============  =============  ================  =========
   Level     Run         All mutants    Control        Survivors         Bench
   ========  ==========  =============  =============  ================  =========
   fcu8_top  mut_before  96.7% (29/30)  90.0% (18/20)  11, 91, 92        8.5 s
   fcu8_top  mut_after8  96.7% (29/30)  90.0% (18/20)  11, 91, 92        7.2 s
   fcu_top   mut_after6  93.3% (28/30)  90.0% (18/20)  8, 28, 91, 106    4.2 s
   ========  ==========  =============  =============  ================  =========

The bench column is the sum of the twelve runs' wall times, against the 30 s
budget of the design file. Both levels keep the bars (85% and 70%).

2.2 Survivors
-------------

The three survivors are described below, each with the cycles in which it
differs from the RTL and the reason that no output sees it.

.. table:: Survivors at eight partitions

   ======  ============================================  =========================================================
   Mutant  Change                                        Why no output shows it
   ======  ============================================  =========================================================
   11      ``readout_row < rows_filled`` stuck at 1 in   It differs only between two stripes, once a frame with a
           ``current_finished`` of partition 2           smaller N has loaded its configuration. Partition 2 has
                                                         no credit then. The merge credits it only after row 0 of
                                                         partitions 0 and 1, and fill beats 8 to 11, which
                                                         partition 1 needs for that row, start partition 2's
                                                         stripe first.
   91      ``centre_stage[3]`` inverted as the load of   ``centre_row[2]`` follows ``centre_row[1]`` a cycle late.
           ``centre_row[2]``, backward engine of         It is read only at ``centre_stage[5]``, where it can hold
           partition 6                                   the row of a window emitted two cycles later. Such
                                                         windows belong to one run and share the centre row, and
                                                         the windows of two runs are at least six cycles apart
                                                         (two priming columns).
   92      ``column_stage[4]`` inverted as the load of   ``middle_sum`` loads in every cycle but the
           ``middle_sum``, forward engine of             ``column_stage[4]`` ones, which are the only cycles that
           partition 1                                   read it. Upper reads fall on phase 1 only, so those
                                                         cycles are never adjacent, and in the cycle before each
                                                         ``column_sum`` still holds the previous column's sum,
                                                         the value that the RTL holds.
   ======  ============================================  =========================================================

Between stripes the read-out row of a partition equals ``rows_filled`` (H)
and the step stands at H + D of the last stripe, so the mutated test of 11
reads true as soon as D falls. Within a stripe the step never passes
``rows_filled``, or ``rows_filled`` + D after the last row, and the term is
redundant.

2.3 Evidence
------------

Each survivor's replay passes. To show that no output changes in any
cycle, valid or not, the mutant build was run with a probe bound to
``fcu_top`` that folds every output port into a digest on each core and
fabric edge. For 11, 91 and 92 the digests of all twelve runs equal those of
the build with no mutant on. Mutant 0, which the bench catches, changes them
in eight runs.

A second probe, bound into the unmutated build, models each survivor beside
the real register over the twelve runs, counted from the first partition
reset. Its counts are given below.

.. table:: Probe of the survivors, twelve runs at eight partitions

   ======  ==================================  ==============  ===============================
   Mutant  Register differs                    Reads checked   Reads that differ
   ======  ==================================  ==============  ===============================
   11      122 cycles (cfg_change 52,          every cycle     0 read requests (no cycle of
           fab_reset 70)                                       the 122 has a credit)
   91      836 cycles                          16,732 loads    0
   92      15,988 cycles                       18,784 cycles   0, and 0 of 17,072 window sums
   ======  ==================================  ==============  ===============================

The same probe at six partitions shows where the term of 11 does matter at
the top. At a frame start after N has fallen, the first credit of the frame
reaches partition 0 inside that window in the ``cfg_change`` and
``fab_reset`` runs, and the modelled test requests a read of row 0 before
the row is filled. At eight partitions the credit path is one stage longer,
and the first fill beat restarts the stripe before the credit arrives. In the ``edge_frame`` run the merge also
banks 8 credits at partition 0 before its second stripe, but N is
unchanged there and the mutated test gives the RTL's answer.

The probes are not part of the bench, which may not reach inside the
design. Coverage and the partition bench were not run again, since no
source of either changed.
