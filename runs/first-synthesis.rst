=================
First synthesis
=================

1. Partition count
==================

The specification sets the partition count at the first synthesis, eight
partitions with six iterations or six with five, whichever brings the unit
nearest the planned 204,000 cells. The first full synthesis of both levels
(Yosys, RVT and LVT at SS, hierarchy kept for the large units) gave the
figures below.

.. table:: First synthesis

   ==============  =======  =====  =====================================
   Level           Cells    Flops  Note
   ==============  =======  =====  =====================================
   fcu_partition   53,379   5,458  eight SRAMs, synth_stats.txt
   fcu_top         11,194   2,590  partitions as black boxes
   Eight           438,226         8 x 53,379 + 11,194
   Six             331,468         6 x 53,379 + 11,194
   ==============  =======  =====  =====================================

Six partitions are nearer 204,000, so NUM_PARTITIONS is 6 and the unit runs
at most five iterations. The partition is more than twice its planned size
because the two mask convolutions with their dividers (about 12,800 cells
each), the warp fetcher (10,000) and the error calculator (8,500) hold wide
multipliers, squares and adders, each pipelined for 1.122 ns.

The flop counts fit the scan budgets (6,400 in a partition, 3,200 at the
top). The throughput target still holds with six partitions. The top bench's
workload run measured 361.2 vectors per 1000 cycles at five iterations,
against 279.3.
