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
   part 21, 27  stripe row bit 12 and iteration row bit 11   only rows of 2048 and more, and HEIGHT holds 11 bits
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

The partition's survivor of ``readout_row < rows_filled`` at the top (top 8)
matters only when a sender holds banked result credits at a stripe start,
which the merge never does; the partition bench's ``sequence`` run, whose
sender does, catches it there.
