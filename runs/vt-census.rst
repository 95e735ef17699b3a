=========
Vt census
=========

1. Census of the release build
==============================

The threshold flavours of both levels were counted in the hand-off netlists
and GDS by ``scripts/vt_census.py``, run by ``make handoff-views`` on the
release 1.2 databases (runs P33 and T64, commit ee5fa82): the partition's
ECO database and the top's finished database. Tap, fill and decap cells
are left out. In the GDS the cells are counted under the level's top cell
with the instance counts of the hierarchy, and the top counts the partition
apart.

::

   fcu_partition: kit cells by threshold flavour, tap, fill and decap left out
   fcu_partition netlist               :   54451 cells  RVT   43114 ( 79.2%)  LVT   11337 ( 20.8%)  SLVT       0 (  0.0%)  SRAM       0 (  0.0%)
   fcu_partition gds (top cell fcu_partition):   54451 cells  RVT   43114 ( 79.2%)  LVT   11337 ( 20.8%)  SLVT       0 (  0.0%)  SRAM       0 (  0.0%)
   VT CENSUS PASS
   fcu_top: kit cells by threshold flavour, tap, fill and decap left out
   fcu_top netlist own                 :   16142 cells  RVT   15362 ( 95.2%)  LVT     780 (  4.8%)  SLVT       0 (  0.0%)  SRAM       0 (  0.0%)
   fcu_top netlist: 6 instances of fcu_partition
   fcu_top gds own (top cell fcu_top)  :   16142 cells  RVT   15362 ( 95.2%)  LVT     780 (  4.8%)  SLVT       0 (  0.0%)  SRAM       0 (  0.0%)
   fcu_top gds fcu_partition, each of 6:   54451 cells  RVT   43114 ( 79.2%)  LVT   11337 ( 20.8%)  SLVT       0 (  0.0%)  SRAM       0 (  0.0%)
   VT CENSUS PASS

The counts of each level are given below. The netlist and the GDS agree in
every count at both levels.

.. table:: Threshold flavours, runs P33 and T64

   =================================  ======  ======  ======  ====  =========
   Level and source                   Cells   RVT     LVT     SLVT  LVT share
   =================================  ======  ======  ======  ====  =========
   fcu_partition, netlist             54,451  43,114  11,337  0     20.8%
   fcu_partition, GDS                 54,451  43,114  11,337  0     20.8%
   fcu_top own cells, netlist         16,142  15,362  780     0     4.8%
   fcu_top own cells, GDS             16,142  15,362  780     0     4.8%
   fcu_partition in fcu_top GDS,      54,451  43,114  11,337  0     20.8%
   each of six
   =================================  ======  ======  ======  ====  =========

No SLVT cell is found in either level, which meets the requirement. The
release 1.2 top has 2,008 more own cells than release 1.1.2's (14,330, of
which 1,216 LVT): the RTL repairs, the flow's own repair of the 320 ps
transition limit and the finish's hold cells and repeaters, all RVT, in
place of the repeater ECO. Its threshold-swap ECO moved 50 cells to LVT for
setup. The partition (run P33) has 688 more cells and 659 fewer LVT cells
than release 1.1.2's (run P26).

2. Census of the eight-partition unit
=====================================

The same census of release 2.1 was run by ``make handoff-fcu8-views`` on
the databases of runs P35 and T72 (the partition's ECO database and the
top's finished database, commit c43409e).

::

   fcu8_partition netlist              :   53675 cells  RVT   42681 ( 79.5%)  LVT   10994 ( 20.5%)  SLVT       0 (  0.0%)  SRAM       0 (  0.0%)
   fcu8_partition gds (top cell fcu_partition):   53675 cells  RVT   42681 ( 79.5%)  LVT   10994 ( 20.5%)  SLVT       0 (  0.0%)  SRAM       0 (  0.0%)
   VT CENSUS PASS
   fcu8_top netlist own                :   16741 cells  RVT   15020 ( 89.7%)  LVT    1721 ( 10.3%)  SLVT       0 (  0.0%)  SRAM       0 (  0.0%)
   fcu8_top netlist: 8 instances of fcu_partition
   fcu8_top gds own (top cell fcu_top) :   16741 cells  RVT   15020 ( 89.7%)  LVT    1721 ( 10.3%)  SLVT       0 (  0.0%)  SRAM       0 (  0.0%)
   fcu8_top gds fcu_partition, each of 8:   53675 cells  RVT   42681 ( 79.5%)  LVT   10994 ( 20.5%)  SLVT       0 (  0.0%)  SRAM       0 (  0.0%)
   VT CENSUS PASS

No SLVT cell is found in either level, and the netlist and the GDS agree
in every count. The partition's tree change and leaf swaps of run P35 put
seven leaf buffers on RVT. The top of run T72 was laid out again from its
tree stage: its ECO stage put 152 cells on LVT for setup, and its finish
made no trunk or input-path swap; the top of run T69 had 15,321 RVT and
1,582 LVT cells of its own. Run T81, T72's finish again with round 3's
register level, has 14,887 RVT and 1,854 LVT cells of its own and no SLVT
cell (scripts/vt_census.py on its sign-off netlist and GDS); the level put
131 clock buffers on LVT.

3. Not checked
==============

The census reads cell names only. It does not read the threshold implant
layers of the GDS, so a cell laid out with another cell's implant would not
be found. The SRAM has no layout in the kit and stays an empty cell, so it
is counted in neither source.
