====================================
Partition bench against the RTL
====================================

1. Clock gates
==============

The first RTL of the partition gated the clocks of its two engine groups
with ICG cells. Its own author's testbench passed, while the sign-off bench
failed every run from the first iterated row on.

::

   BENCH MISMATCH result 2 (row 0 column 10)
     got      tag 01 fwd x -53 y -19 flag 1 w 0 bwd x 26 y 5 flag 0 w 0
     expected tag 01 fwd x -53 y -19 flag 1 w 0 bwd x 47 y 13 flag 0 w 0

The stimulus of both benches was identical cycle for cycle, and the sign-off
bench passed once the ICG model was replaced by a plain wire. The gated
flops took data launched on the same zero-delay edge, a race that depends on
the simulator's event order. The engines are busy in nearly every cycle of a
frame, so the gates saved little. They were removed, and the engine
registers run on the core clock.

2. First cycle after reset
==========================

The partition's internal reset is one flop behind its pin, and the port
flops first used that late reset. A beat offered in the first cycle after
reset was lost, and its credit never came back.

::

   BENCH ERROR t=1372000 7 of 8 fill credits back at the end

The port capture flops and the output flops now take the pin as well.

3. Fill overrun under result stalls
===================================

With pauses of up to 400 cycles in the result credits, the ``stalls`` run
read row 3 after the fill had already written row 35 into its ring row.

::

   BENCH MISMATCH result 57 (row 3 column 17)

The fill bounded itself by the step counter, which may run up to D + 1 steps
ahead of the read-out, and at N = 6 that reached the unread row. The fill now
also waits until the row it replaces has been read out. All twelve bench
items pass, with vector_passes_per_kcycle 506 against 425. (Release 1.1
counts only the passes that each step runs, and reads 464.3, run P24.)

.. table:: Partition bench items passed

   ====================  =======
   RTL                   Passed
   ====================  =======
   first, gated clocks   0 of 9
   clock gates removed   10 of 12
   reset pin at ports    11 of 12
   fill waits read-out   12 of 12
   ====================  =======
