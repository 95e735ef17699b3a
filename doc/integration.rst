=========================================
Montbard-FCU integration notes
=========================================

1. Design
=========

The flow-consistency unit is delivered as one hardened block, ``fcu_top``,
which holds six copies of the hardened ``fcu_partition``. The chip places
``fcu_top`` once. The partitions are already placed inside it, and the chip
never places a partition of its own. Both levels are built on ASAP7 with RVT
and LVT cells only, at 891 MHz on ``core_clk`` and 400 MHz on ``fab_clk``.

Every figure below names the run that gave it. Runs P23 and T17 are the
partition and the top of the release 1.0 build. The release 1.1.2 build,
one ``make signoff`` in a clean clone (Release 1.1.2), rebuilt them as P26
and T36, and applied the top's ECO as T37, which is the top delivered.
Figures that the ECO moves name T37. The FCU run register lists every run. Both levels are
signed off (section 13).

Sections 2 to 13 describe release 1.x (versions 1.0 to 1.1.2), the
six-partition unit. The eight-partition unit (release 2.0) is a second
product built from the same RTL, and section 14 gives how it is integrated
and what differs.

2. Outlines and pins
====================

2.1 Partition
-------------

The partition outline of run P23 is given below. Coordinates are in the
partition's own frame, with the port edge to the south.

.. table:: Partition outline, run P23

   ==================  ===================  ==========================================
   Item                Value                Note
   ==================  ===================  ==========================================
   Outline             166.32 x 120.96 um   20,118 um^2
   Core                166.32 x 116.64 um   2.16 um in from the north and south edges
   Signal pin layer    M5
   Supply pins         M6                   the M6 straps, on a 5.4 um pitch
   Highest layer       M6
   ==================  ===================  ==========================================

The pins lie on two edges, as listed below.

.. table:: Partition pin edges

   ==============================  =====================================================
   Edge                            Pins
   ==============================  =====================================================
   South (port edge)               fill_*, res_*, cfg_*, sts_*, core_rst_n
   South, x = 83.148 um            core_clk, on the M5 track nearest the middle
   North, over logic channel A     scan_en, scan_mode, scan_in and scan_out bits 0 to 3
   North, over logic channel B     scan_in and scan_out bits 4 to 7
   ==============================  =====================================================

2.2 Top
-------

The top outline of run T17 is given below.

.. table:: Top outline, run T17

   ==================  =====================  =========================================
   Item                Value                  Note
   ==================  =====================  =========================================
   Outline             537.84 x 262.44 um     141,151 um^2, aspect ratio 2.05
   Core                535.248 x 258.12 um    1.296 um in from the west and east
                                              edges, 2.16 um from the north and south
   Signal pin layers   M4 west and east,
                       M5 north and south
   Supply pins         M9                     straps on a 25 um pitch, M8 straps
                                              under them on 12.5 um
   ==================  =====================  =========================================

The top pins are placed by edge as listed below (the specification
(Montbard-FCU flow-consistency unit), section 8.4). The ports themselves
are defined in the interface (Montbard-FCU interface), section 2.1.

.. table:: Top pin edges

   ============================  ========================================================
   Edge                          Pins
   ============================  ========================================================
   West                          in_fwd_*, in_bwd_*
   East                          out_fwd_*, out_bwd_*
   South-west corner             core_clk (x = 1.5 um)
   South, x = 1.6 to 3.024 um    scan_out bits 0 to 3 (top chains)
   South, x = 3.024 to 15.12 um  fab_* (fab_clk and fab_rst_n included), core_rst_n
   South, under partition p      scan_in and scan_out bits 4 + 8p to 11 + 8p, partitions
                                 3 to 5
   North, x = 0 to 15.12 um      scan_en, scan_mode, scan_in bits 0 to 3 (top chains)
   North, over partition p       scan_in and scan_out bits 4 + 8p to 11 + 8p, partitions
                                 0 to 2
   ============================  ========================================================

The core clock, the core reset and the AHB-Lite port enter at the west end
of the south edge, and the test controls at the west end of the north edge.
The budgets of the core reset and the test controls assume that they come
from the chip's controller beside the clock generator at the south-west
corner. The top has been laid out and checked in its own frame at R0 only.

3. Partition placement
======================

The six partitions stand in two rows of three, with every port edge facing
the central channel. The north row is placed R0 and the south row MX. The
lower-left corners of run T17 are given below.

.. table:: Partition placement, run T17

   =========  =======  =======  ===========
   Partition  x (um)   y (um)   Orientation
   =========  =======  =======  ===========
   0          15.120   137.160  R0
   1          185.760  137.160  R0
   2          356.400  137.160  R0
   3          15.120   4.320    MX
   4          185.760  4.320    MX
   5          356.400  4.320    MX
   =========  =======  =======  ===========

The partitions of one row stand 170.64 um apart, which is their width and
a gap of 4.32 um. The central channel between the rows is 11.88 um high.
Every offset is a whole multiple of 0.432 um in x and of the 0.27 um row in
y, so the partition pins stay on the top's tracks. The top's GDS references
the partition's own layout six times, so a change to the partition
reaches the top only through a new top GDS.

4. Clocks
=========

4.1 Core clock
--------------

``core_clk`` enters at the south-west corner. Three LVT BUFx16f repeaters
about 130 um apart carry it north in the west strip and east along the
central channel to the middle column of partition pins, with double
spacing on M6 and M7. There a branch driver for each column and a column
driver between each pair of pins put every partition pin four stages from
the port. The top's registers are fed in five regions from the trunk, the
west and east strips and one along the channel per partition column, each
with its own driver and the tool's tree.
Inside each partition an LVT root at the pin drives one LVT driver for the
port band and one for each logic channel, and the tool's tree of each
region reaches 5,015 registers; the eight SRAM clock pins run one tree
stage ahead of the registers.

The insertion delay and skew at SS of the delivered top (run T37, on the
partition of run P26) are given below, with release 1.0's (T17) beside
them. They are measured from the ``core_clk`` pin with the SS views and 5%
OCV.

.. table:: Core clock at SS, runs T37 and T17

   ========================================  =================  =================  ======================
   Figure                                    T37                T17                Source
   ========================================  =================  =================  ======================
   Insertion to the latest register or SRAM  565.0 ps           575.5 ps           clock hierarchy check
   Skew through both levels                  92.1 ps            90.3 ps            clock hierarchy check
   Partition clock pins                      269.2 to 274.5 ps  282.3 to 290.4 ps  clock hierarchy check
   Inside a partition, mean                  266.4 to 267.6 ps  266.7 to 268.0 ps  clock hierarchy check
   Top registers                             514.3 to 565.0 ps  530.4 to 575.5 ps  clock hierarchy check
   Partition alone, mean and skew            253.7 and 26.2 ps  253.7 and 26.2 ps  sign-off, P26 and P23
   ========================================  =================  =================  ======================

The top's ECO adds no cell to the tree and moves none of its wires (the
ECO stage compares every clock net's wire with the start), but its
rerouted nets run beside the tree in the central channel, and the
coupling that they add and take away moves the arrivals: the partition
clock pins arrive 13 to 16 ps earlier than in release 1.0 (run T37), as
the old wires of the changed nets, some of them beside the tree, are gone
and the new ones keep 0.6 um clear of it.
The specification's limits are 600 ps of insertion and 100 ps of skew, and
both are met. The top's late register leaves are on LVT, from its ECO. The SRAM clock pins are
the earliest sinks, by design a tree stage ahead of the registers.

A neighbour on the same clock root balances its own sinks against the
clock tree path arcs of the hand-off Liberty views (``fcu_top_ss.lib`` and
``fcu_top_ff.lib``), which carry the insertion of the release build at SS
and FF.

4.2 Fabric clock
----------------

``fab_clk`` enters on the south edge beside the register block and has a
small tree of its own there. Its registers are the register block and the
fabric side of the synchronisers, at the south end of the west strip. The
fabric tree reaches its registers about 560 ps before the core tree reaches
the core registers (run T9).

4.3 Clock-domain crossings
--------------------------

The two clocks are asynchronous in functional mode. Every crossing goes
through a two-flop synchroniser (``fcu_sync``) or is held stable by one, as
listed below.

.. table:: Crossings

   =============  ============================================================  =========================
   Scheme         Source registers                                              Held by
   =============  ============================================================  =========================
   synchroniser   u_cdc.cfg_ack_q, cfg_req_q, core_busy_q, core_reset_q,        two flops each
                  status_ack_q, status_req_q, u_fab_reset_sync.stage2
   qualified      u_cdc.snapshot_q                                              fabric, from the
                                                                                synchronised request
                                                                                until the next request
   qualified      u_cdc.sent_error_q, sent_done_q, sent_discard_fwd_q,          core and merge, from the
                  sent_discard_bwd_q, oow_total                                 request until the
                                                                                synchronised acknowledge
   static         sts_oow_count bit 1 of each partition                         constant 0
   reset          core_rst_n                                                    core reset synchroniser
   =============  ============================================================  =========================

The core takes the configuration snapshot on the synchronised acknowledge,
and the fabric takes the status words on the synchronised request. A core
reset clears none of the held registers, so both holds last through it. The
constraints bound every crossing to one core period (1,122 ps) without
clock latency and drop its hold check. ``fab_rst_n`` is a synchronous input
of ``fab_clk`` and is timed against it, because the register block takes it
as a synchronous reset of its bus handshake two edges ahead of its
synchronised copy. In shift mode both clocks run at
10 ns with one waveform and are timed as one test source.

5. Port budgets
===============

The chip must meet the budgets below outside the top. Each delay is counted
from the clock edge at the top's mean register arrival, so the chip's
launch and capture registers are assumed balanced to that arrival. Every
port is driven by BUFx4_ASAP7_75t_R and loaded with 5 fF, and every minimum
delay is 0.

.. table:: Top port budgets

   =========================  ========  ==============  ==============  ============
   Ports                      Clock     func, input     func, output    shift, both
   =========================  ========  ==============  ==============  ============
   in_fwd_*, in_bwd_*         core_clk  505 ps          505 ps          4.0 ns
   out_fwd_*, out_bwd_*       core_clk  617 ps          617 ps          4.0 ns
   fab_* and fab_irq          fab_clk   1.0 ns          1.0 ns          4.0 ns
   core_rst_n, scan_en,       core_clk  505 ps          n/a             4.0 ns
   scan_mode
   scan_in, scan_out 0 to 2,  core_clk  10 ps           10 ps           4.0 ns
   4 to 51
   scan_in[3], scan_out[3]    fab_clk   10 ps           10 ps           4.0 ns
   =========================  ========  ==============  ==============  ============

Scan data carries nothing in functional mode, and its 10 ps there is
nominal. In shift every port has 4 ns, 40% of the 10 ns test period. The
partition ports are inside the top and are not seen by the chip. They are
budgeted at 450 ps for the top's side in functional mode and 4 ns in shift.

6. Power
========

6.1 Supply pins and grids
-------------------------

Each level has one VDD and one VSS net. The grid layers of each level are
listed below.

.. table:: Supply grids

   ======  ================================  ==========================================
   Layers  Partition                         Top
   ======  ================================  ==========================================
   M1, M2  rails along the cell rows         rails along the cell rows
   M5      straps, 5.4 um pitch              straps in strips and channels, 5.4 um
   M6      straps, 5.4 um pitch, the supply  straps in strips and channels, 5.4 um
           pins
   M7      none                              straps on a 10.8 um pitch, joined to the
                                             partitions' M6 pins
   M8      none                              straps on a 12.5 um pitch over the whole
                                             die
   M9      none                              straps on a 25 um pitch over the whole
                                             die, the supply pins
   ======  ================================  ==========================================

Sign-off feeds each rail at its M9 straps, over the whole outline of run
T17. The chip's bumps must feed the M9 straps at least as evenly.

6.2 IR drop
-----------

The specification allows a static drop of 3% on each rail. The shares and
the drops of runs P23 and T17 are given below.

.. table:: Static IR drop, runs P23 and T17

   =========  =====  ==========  ==========
   Level      Share  VDD         VSS
   =========  =====  ==========  ==========
   Partition  0.75%  0.409%      0.423%
   Top        2.25%  1.334%      1.677%
   Total      3.0%   1.743%      2.099%
   =========  =====  ==========  ==========

The partition is analysed with ideal sources at its M6 pins and the top up
to those pins, so the shares add. The drops rest on the power estimate of
section 10.

7. Scan
=======

The unit has 52 scan chains on the ports ``scan_in`` and ``scan_out``.
Bits 0 to 3 are the top's own chains, and bit 4 + 8p + c is chain c of
partition p. The chains of runs P33 and T64 are given below.

.. table:: Scan chains, runs P33 and T64

   ==================  ======  ==============  ==========  ============================
   Chains              Count   Flops a chain   Clock       Ports
   ==================  ======  ==============  ==========  ============================
   Top, 0 to 2         3       720             core_clk    north-west in, south-west out
   Top, 3              1       719             fab_clk,    north-west in, south-west out
                                               core_clk
   Each partition      8       627             core_clk    over or under the partition
   ==================  ======  ==============  ==========  ============================

Chain 3 starts and ends with fabric flops, so its ports stay on
``fab_clk``, and it carries the westernmost core flops between them. A DLLx1
lockup latch stands at each change of clock, clocked by the flop before it
and placed beside the flop after it. The core clock's latch is clocked from
the net ahead of its leaf buffer, since it opens on the falling edge.

``scan_mode`` is static. It is held at 1 for the whole test and at 0 in
functional mode, and it makes the reset pins bypass the reset synchronisers.
``scan_en`` selects shift (1) or capture (0). Every scan flop is an SDFH
flop with only a QN output, so each flop inverts the chain data, and a
chain's output carries its input inverted once for every flop. The flops of
the reset synchronisers and both stages of every clock-domain synchroniser
are on no chain. The design has no clock gate, so
every clock runs during shift.

A pattern is shifted as follows.

1. Set ``scan_mode`` to 1 and hold it for the whole test.
2. Run ``core_clk`` and ``fab_clk`` at 100 MHz with one waveform.
3. Set ``scan_en`` to 1 and apply 720 clock cycles, one for each flop of
   the longest chain, which takes 7.20 us.
4. Set ``scan_en`` to 0 for the capture cycles, then shift again to unload.

The scan shift simulation passes on all 52 chains of the routed top of run
T64.

8. Resets
=========

Each domain has its own reset. ``core_rst_n`` is asserted asynchronously
and released through a two-stage synchroniser. ``fab_rst_n`` is a
synchronous input of ``fab_clk``, asserted and released within its 1.0 ns
budget of section 5. Either can be asserted alone, as listed below.

.. table:: Reset of one domain

   ==============  ==========================================================  =========================
   Reset           Effect                                                      Release
   ==============  ==========================================================  =========================
   core_rst_n      frame in progress discarded, partitions, skid registers     first input beat at the
                   and FIFOs emptied, ready and valid outputs low from the     edge that interface
                   first edge, fabric registers kept, AHB-Lite slave working   section 7 gives
   fab_rst_n       registers to reset values, fab_irq low, slave returns       an access in the first
                   OKAY and performs no transfer, core finishes its frame      cycle after the release
                                                                               is performed
   ==============  ==========================================================  =========================

The core reset reaches the partitions through a register pipeline in the
central channel, after one, two or three stages for the three columns. The
first access at each port after a reset is described in the interface
(Montbard-FCU interface), section 5.4.

9. Routing layers
=================

The layers of each level are listed below (the specification (Montbard-FCU
flow-consistency unit), section 8.6).

.. table:: Layers

   ======  ===================================  ============================================
   Layers  Partition                            Top
   ======  ===================================  ============================================
   M1      cell pins and supply rails           cell pins and supply rails
   M2      supply rails, signals                supply rails, signals in strips and channels
   M3, M4  signals                              signals in strips and channels
   M5      signals, supply straps               signals, supply straps
   M6      signals, supply straps and pins      signals, supply straps, clock trunk
   M7      not used                             signals, supply straps, clock trunk
   M8, M9  not used                             supply only
   ======  ===================================  ============================================

The top leaves no layer to the chip's signals over its outline, and its
abstract blocks M1 to M9 over the whole outline. M8 and M9 carry the top's
supply grid only, which the chip feeds at the M9 straps from its bumps.

10. Estimates
=============

The SRAM (``fakeram_256x64``) has a typical timing view only and no power
model. Every figure below rests on one of them and is an estimate.

.. table:: Estimated figures

   ==========================================  ====================  ===============================
   Figure                                      Value                 Rests on
   ==========================================  ====================  ===============================
   Timing through an SRAM, both levels         10% derate            typical-only view
   Partition clock figures at the SRAM pins    section 4.1           typical-only view
   Partition power                             62.3 mW (P23)         2.5 mW for each SRAM
   Unit power                                  379.5 mW (T17)        2.5 mW for each SRAM
   SRAM power, one partition and the unit      20 mW, 120 mW         2.5 mW for each SRAM
   IR drop of both levels                      section 6.2           the power above
   ==========================================  ====================  ===============================

11. Hand-off files
==================

``make handoff`` writes the files below for each level. Their sizes, sha256
sums, the target that wrote each one and the result of its read-back are
listed in the Hand-off manifest, and the threshold flavours in the Vt
census record.

The eight-partition unit is delivered by ``make handoff-fcu8`` into
``build/handoff8/``. Its modules keep the names ``fcu_partition`` and
``fcu_top``, so its files carry the same names as release 1.x's, and its
manifest gives the product and the flow level (``fcu8_partition``,
``fcu8_top``) of each file. The tops of both units come from their
finished databases, and each level's SDC comes from its own constraints,
which at both tops set the 320 ps transition limit.

.. table:: Hand-off files of each level

   ============================  =============================================================
   File                          Content
   ============================  =============================================================
   LEVEL.gds                     layout, with the partition's layout in the top's
   LEVEL.lef                     abstract, pins and obstructions
   LEVEL_ss.lib, LEVEL_ff.lib    timing model at SS and FF, one corner a session
   LEVEL.v                       gate netlist of the ECO database, which at the top
                                 instantiates fcu_partition
   LEVEL.spef                    extracted parasitics for both corners, as the kit has one
                                 set of extraction rules
   LEVEL_func.sdc,               constraints of each mode, standalone
   LEVEL_shift.sdc
   vt_census.txt                 RVT, LVT and SLVT counts of both levels
   ============================  =============================================================

The hand-off of release 1.2 comes from the partition's database of run P33
and the top's finished database of run T64 (``make handoff-views``). Its Vt
census found no SLVT cell in either level: the top 15,362 RVT and 780 LVT
cells, the partition 43,114 RVT and 11,337 LVT.

The read-back of the views in OpenSTA, with both corners in one session,
gives the top's hold at FF as 10.4 ps against sign-off's +9.7 ps, and its
setup at SS as 6.1 ps against +4.3 ps (release 1.2, run T64). Release
1.1.2 read 8.0 ps of hold against +8.0 ps. A gap
there comes from the standalone SDC, which fixes the port budgets' reference register as it was
chosen when the file was written, while sign-off chooses it again at each
corner. Release 1.0's read-back read 1.2 ps against sign-off's +7.1 ps,
because its script read the SPEF once without a corner, which in a
session of two corners did not annotate the FF corner from it. A chip STA must read the SPEF
into each corner it times.

12. Transitions at the partition pins
=====================================

Release 1.2 sets the 320 ps transition limit in the top's own constraints
(``set_max_transition 320``), so the flow's repair buffers the long nets
into the partitions, and the top's sign-off holds every pin of the top,
the partitions' pins included, to 0.32 ns. Its finishing ECO puts a
repeater halfway along every net still over 250 ps at SS after the ECO.
The worst signal slew at SS after the finish is 255.5 ps (run T64). The
partition's own Liberty view still carries no transition limit on its
inputs, so a chip that drives the partition's pins directly must hold them
to 320 ps itself.

Releases 1.1 to 1.1.2 reached the same limit with an ECO on the release 1.0
database (Top repeater ECO), which placed 184 repeaters along the routes of
the slow nets. That ECO stays in ``eco/`` outside the build. Release 1.2's finish keeps
35 ps of shift hold at the partitions' scan inputs with delay cells of its
own, where that ECO placed hold buffers.

13. Open items
==============

Release 1.2 is closed: the partition of run P33 and the top of run T64
give SIGNOFF PASS, with the release bars too, and the project's own checks
pass on both. The items below are open; the chip may see them.

- The eight-partition unit's partition clock pins: 337.1 ps at SS
  against 320 ps (run T72, spread 2.0 ps), pending in
  ``signoff/pending``, and above the 331.1 ps of release 2.0. The trunk
  now runs straight on M7 and M6, and the rest of the delay over its
  share is the capacitance that the channel's crossing wires add to it
  (Eight-partition unit clock trees, section 7); the rest of the hierarchy
  keeps its limits.
- The tops' flops exceed the plan's 90% of the chain budget: 2,890 at
  synthesis in the six-partition top and 3,053 in the eight-partition top,
  against 2,880. Chain 3 therefore carries core flops between two lockup
  latches.
- The partition's timing views hold one setup and one hold value for each
  input, with no table over the input's slew, so sign-off at the top reads
  paths into the partitions better than flat timing does: by 46.9 ps on
  run T67's worst configuration path and by 65.0 ps on run T69's
  ``cfg_low_weight[6]`` path into partition 7. The eight-partition finish
  keeps 60 ps of view slack at the partition inputs, which is less than
  the larger gap; flat setup was +7.0 ps in run T69, where the second
  worst flat endpoint was that path at +7.1 ps, and is +4.7 ps in run T81
  (+1.6 ps in run T72, on ``out_bwd_ready`` into the ``out_bwd`` output
  registers). The
  six-partition finish has no such margin, and its flat setup is +4.3 ps
  (run T64).
- The partition's own hold is 3.2 ps at FF (run P33), below the 4 to 6 ps
  of margin that flat timing was expected to take. Flat timing through both
  levels reads the partition scan inputs up to 18.6 ps worse than the
  partition's view (run T63), so the finish keeps 35 ps of shift hold at
  those pins; flat hold is +7.1 ps at FF in the six-partition unit (run
  T64) and +6.6 ps in the eight-partition unit (run T81).
- The six-partition top's clock nets below the trunk carry no spacing rule;
  the eight-partition flow has one.
- The procedures of ``flow/lib/eco_edits.tcl`` read the timer's path objects
  after their first edit, which stopped the tops' finish and threshold
  swaps (design review, row 49). The tops use corrected copies
  (``flow/lib/eco_swaps.tcl``, ``flow/fcu_top/finish.tcl``); the library file
  is an input of the partitions' signed-off ECO stages and was left as it
  stands, where it ran to the end (runs P33 and P35).
- Code that repeats: the two tops' clock stage scripts (``flow/fcu_top/cts.tcl``
  and ``flow/fcu8_top/cts.tcl``), the tops' threshold-swap session and the
  library's (``flow/fcu_top/eco_vt.tcl``, ``flow/lib/eco_vt.tcl``), the swap
  procedures (``flow/lib/eco_swaps.tcl``, ``flow/lib/eco_edits.tcl``), and the
  eight-partition finish's round 3 (``flow/fcu8_top/finish_trunk.tcl``),
  whose buffer, legalisation and routing steps repeat those of
  ``flow/fcu_top/finish.tcl``, ``flow/fcu_top/eco.tcl`` and ``flow/lib/route.tcl``
  and whose input-path swaps repeat the loop of ``vt_swap_setup`` in
  ``flow/lib/eco_swaps.tcl``, as ``duplicates --change`` lists them. The
  library copies are inputs of the partitions' signed-off stages, and
  ``eco_swaps.tcl`` of the tops' signed-off ECO stages.
- The finish mends the clock pin of the fabric lockup latch as an ECO on
  the routed database (a clock buffer beside it in both tops), since the
  tree stage places the latches away from their own clock's leaves.
- The full route that a finish runs after a stopped route, in the same
  session, is no remedy: in run T65 it ended on the same 403 markers as the
  incremental retry. Only a full route at the start of a session routed
  clean, which the eight-partition finish runs in round 1; the
  six-partition finish, whose routes did not stop in run T64, does not.
- The mutants check of runs T69 and T72 leaves four survivors at the
  eight-partition top; mutant 31, of the kind of the six-partition top's
  survivor 28, was not probed at eight partitions (Surviving mutants,
  section 2.1).
- A stream-error mark that sits in a skid register behind a frame's last
  beat at a core reset is counted as the next frame's mark.
- The second part of the ``short_reset`` run (eight partitions, reset 2,012,
  2,092 and 2,119 cycles after the first beat) did not fail before the
  repair at the bench's clock phase; the configuration change that it
  guards showed only in scratch sweeps.
- A core reset that overlaps a fabric reset shorter than about three
  ``fab_clk`` cycles can still let a status word with cleared bits through
  after the fabric release (found by reasoning, not by a run).
- The bench counts the workload's passes from the specification's rule for
  each stripe row, since it sees only the ports.

14. Eight-partition unit
========================

The eight-partition unit holds eight copies of the partition in two rows of
four and accepts N up to 6. Its modules keep the names ``fcu_partition`` and
``fcu_top``, so the chip sees the cells, ports, clocks, resets and modes of
release 1.x, with scan ports of 68 bits (Montbard-FCU interface, section 7).
Its figures come from the build of release 2.1 (runs P35 and T81, the
record of releases 1.2 and 2.1) unless a run is named, and section 14.7
gives the measured figures that the chip's integration needs.

14.1 Levels and hand-off
------------------------

The flow levels and targets of both products are given below.

.. table:: Levels and targets

   ==================  ==========================  ==========================
   Item                Release 1.x                 Eight-partition unit
   ==================  ==========================  ==========================
   Partition level     fcu_partition               fcu8_partition
   Top level           fcu_top                     fcu8_top
   Modules             fcu_partition, fcu_top      fcu_partition, fcu_top
   Sizing defines      6 partitions, N up to 5     8 partitions, N up to 6
   Build               ``make``                    ``make fcu8``
   Sign-off            ``make signoff``            ``make signoff-fcu8``
   Hand-off            ``make handoff``            ``make handoff-fcu8``
   Hand-off folder     build/handoff               build/handoff8
   Top delivered       the flow's finished top     the flow's finished top
   Top clock trial     none                        ``make fcu8-clock-trial``
   ==================  ==========================  ==========================

The hand-off files are named after the modules, so both products deliver
the files of section 11 under the same names, and the chip tells them apart
by folder. The partition's timing views are written one corner a session
and carry a maximum transition of 320 ps on every input pin. The top's own
SDC sets ``set_max_transition 320``, so the chip's STA judges the limit that
sign-off judges (0.32 ns at both levels) without an ECO's constraints.

14.2 Outlines and pins
----------------------

The partition is 142.56 x 140.40 um (20,015 um^2) with its pins placed as
in section 2.1, the port pins and ``core_clk`` on the port edge and the scan
pins on the north edge over the two logic channels. The top is 613.44 x
301.32 um (184,842 um^2, aspect ratio 2.04) with strips of 15.12 um, gaps
of 4.32 um and a central channel of 11.88 um. Partitions 0 to 3 stand west
to east in the north row at R0 and partitions 4 to 7 in the south row at
MX, every port edge facing the central channel. Their lower-left corners are
given in the specification (Montbard-FCU flow-consistency unit), section
15.3.

The top pins are placed by edge as in section 2.2. The scan pins of
partitions 0 to 3 are on the north edge over their partition and those of
partitions 4 to 7 on the south edge under theirs, at bits 4 + 8p to 11 + 8p.

14.3 Clocks
-----------

``core_clk`` enters at the south-west corner. LVT BUFx16f repeaters at most
150 um apart carry it north along the west strip and east along the central
channel to the middle of the four partition columns. There a split stage
drives one branch to each half of the channel, a driver at the middle of
each half drives its two columns, and a driver at each column feeds the two
partition pins north and south of the channel, so every partition pin is
behind the same stages. The trunk, split and branch nets run on M7 up the
strip and M6 along the channel, routed ahead of every other net, with
obstructions on M6 beside their runs in the channel that keep signal wires
0.44 um away. The top's registers are fed in six regions from the trunk and
lie between the partitions' earliest and mean leaves (run T81: mean 535.2
ps against 497.9 and 542.9 ps), which round 3 of the finish sets on the
routed extraction by threshold swaps. Every other
clock net of the top has double spacing on M5 to M7. Inside the partition the tree
of section 4.1 is built with LVT buffers throughout.

The insertion delay of the latest sink through both levels is limited to
600 ps at SS and the skew to 100 ps, as in release 1.x. The top and the
partition share the delay as the specification gives in section 15.4 (320
ps to the partition pins and 230 ps of mean leaf in the partition). Routed
(run T81), the latest sink, a partition leaf, arrives at 560.4 ps, with
62.5 ps of skew, and the partition's mean leaf is 206.9 ps. The partition pins
arrive at 335.1 to 337.1 ps, 17.1 ps over their share, with the trunk
routed on its own on M7 and M6 (Eight-partition unit clock trees, section
7). A neighbour on the same clock root balances its sinks against the
clock tree path arcs of the hand-off Liberty views, as in section 4.1.

``fab_clk``, the crossings and their constraints are those of sections 4.2
and 4.3.

14.4 Transitions and hold
-------------------------

The eight-partition unit's flow limits every input pin of the partition to
320 ps, so the top's own repair buffers the long
nets into the partitions that release 1.x's ECO repaired (section 12). The
top's tree stage places one BUFx2 ahead of each of the 64 partition scan
inputs, as release 1.x's ECO did for 48. The routed partition of run P27
kept 4.1 ps of hold at FF inside the partition, on the paths from its scan
inputs to the first flop of each chain, so the partition's scan stage puts
a second buffer on each scan input. Alone, the released partition keeps
0.7 ps of hold at FF against its own port budgets, on its fill inputs,
which misses the aim of 6 ps. Through both levels, where the top's drivers
replace those budgets, flat timing read hold 18.6 ps worse than the
partition's view at the partition scan inputs (run T63), so the top's
finish keeps 35 ps of shift hold at those pins. Flat hold at FF is then
+8.0 ps (run T69). The partition's views hold one setup value for each
input, with no table over its slew, so the top's sign-off read run T67's
configuration paths into the far partitions 46.9 ps better than flat
timing, and run T69's ``cfg_low_weight[6]`` path 65.0 ps better; the finish
keeps 60 ps of view slack at every partition input, and
a chip that drives the partition's inputs itself needs such a margin or
flat timing.

14.5 Scan and resets
--------------------

The unit has 68 scan chains. Bits 0 to 3 are the top's own chains and bit
4 + 8p + c is chain c of partition p, as in section 7. The chains are given
below.

.. table:: Scan chains, eight-partition unit

   ==================  ======  ==============  ==========  ===========================
   Chains              Count   Flops a chain   Clock       Ports
   ==================  ======  ==============  ==========  ===========================
   Top, 0 to 2         3       761             core_clk    north-west in, south-west out
   Top, 3              1       759             fab_clk,    north-west in, south-west out
                                               core_clk
   Each partition      8       627             core_clk    over or under the partition
   ==================  ======  ==============  ==========  ===========================

Chain 3 carries the westernmost core flops between its fabric flops, as in
section 7. A pattern is shifted as in section 7, with 761 clock cycles a
shift, 7.61 us at 100 MHz. The port budgets of section 5 apply, with ``scan_in`` and
``scan_out`` bits 0 to 2 and 4 to 67 on ``core_clk``.

The core reset reaches the four columns of partitions through a pipeline of
four stages, so the first input beat after a core reset comes one edge later
(Montbard-FCU interface, section 7).

14.6 Power
----------

The supply grids of section 6.1 cover the larger outline in the same way.
The IR-drop shares are those of section 6.2, 0.75% in a partition and 2.25%
at the top, and the IR share check counts the eight partition copies. At
2.5 mW for each SRAM the unit's 64 banks are estimated at 160 mW.

14.7 Measured figures
---------------------

The figures that the chip's integration needs are given below, from the
build of release 2.1 (runs P35 and T81) and its own checks.

.. table:: Measured figures, eight-partition unit

   ===============================================  ================================================
   Figure                                           Value
   ===============================================  ================================================
   Sign-off, partition and top                      SIGNOFF PASS at both levels
   Setup at SS, partition and top                   +13.0 and +4.8 ps
   Hold at FF, partition and top                    +16.7 and +6.6 ps
   Insertion delay and skew through both levels     560.4 ps (latest sink, a partition leaf) and
                                                    62.5 ps at SS
   Partition clock pins                             335.1 to 337.1 ps at SS (budget 320 ps)
   Flat timing, func                                setup +4.7 ps at SS, hold +6.6 ps at FF
   Static IR drop, partition plus top               VDD 0.454 + 1.302 = 1.755%, VSS 0.445 + 1.293 = 1.738%
   Power, partition and top                         62.1 and 504.7 mW
   Scan shift simulation                            68 chains, longest 761 flops
   Vt census                                        no SLVT cell
   ===============================================  ================================================
