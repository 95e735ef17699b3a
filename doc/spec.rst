=========================================
Montbard-FCU flow-consistency unit
=========================================

1. Design
=========

The flow-consistency unit (FCU) takes the forward and backward 4x4-block
vector fields of the motion estimator, weights every vector by how well it
agrees with the opposite field, and re-averages the inconsistent vectors from
their neighbours before the interpolator uses them. It runs on one core clock,
``core_clk`` at 891 MHz (1.122 ns), and its register block runs on the
asynchronous fabric clock ``fab_clk`` at 400 MHz. It is built on ASAP7 with
RVT and LVT cells only.

The unit has two levels. ``fcu_partition`` is one hardened block, laid out
once and placed six times. ``fcu_top`` holds the six instances, the stripe
scheduler, the fill bus, the result merge, the stream ports and the register
block. Partitions are numbered 0 to 2 west to east in the north row and 3 to 5
west to east in the south row.

The sizing parameters stand in ``fcu_pkg``, which takes the partition
count and the iteration limit from the defines of section 15.1. The values
below are those of release 1.x (versions 1.0 to 1.1.2), the six-partition
unit that sections 1 to 14 describe.

.. table:: Sizing parameters

   =================  =======  ==================================================
   Parameter          Value    Meaning
   =================  =======  ==================================================
   NUM_PARTITIONS     6        partitions, each owning one 16-column stripe
   MAX_ITERATIONS     5        largest iteration count N of the unit
   FILL_CREDITS       8        fill beats a partition can queue
   =================  =======  ==================================================

The partition count was set at the first synthesis, which gave 53,379 cells
for a partition and 11,194 for the top logic. Eight partitions would give
438,226 cells and six give 331,468, so six is nearer the planned 204,000 and
was chosen, with at most five iterations. The partition itself accepts N up
to 6.

No part of the unit implements a coherence, ordering or replay protocol, so no
protocol model is written. Ordering inside the partition pipeline is covered by
the reference model and the testbenches.

2. Data formats
===============

2.1 Vectors
-----------

A vector has two signed 14-bit components in 1/16 pixel. One block is four
pixels, so 64 units are one block. A vector slot is 28 bits wide.

.. table:: Vector slot

   =====  =========  ============================================
   Bits   Field      Meaning
   =====  =========  ============================================
   13:0   x          horizontal component, two's complement
   27:14  y          vertical component, two's complement, down positive
   =====  =========  ============================================

2.2 Stream beats
----------------

A 128-bit stream beat holds four vectors in 32-bit slots. Slot 0 (bits 31:0)
is the leftmost column. The stream formats are given below.

.. table:: Stream slot, bits 31:28

   =====  ================================  ==================================
   Bit    Input                             Output
   =====  ================================  ==================================
   28     start of frame (slot 0 only)      start of frame (slot 0 only),
                                            zero in slots 1 to 3
   29     ignored                           out-of-window flag
   31:30  ignored                           weight bits 6:5
   =====  ================================  ==================================

Bit 28 of input slots 1 to 3 is ignored.

2.3 Window word
---------------

Each window position of one field is one 64-bit SRAM word.

.. table:: Window word

   =====  ========  =========================================================
   Bits   Field     Meaning
   =====  ========  =========================================================
   27:0   slot 0    vector after pass 0 and after even iterations
   55:28  slot 1    vector after odd iterations
   62:56  weight    consistency weight, see below
   63     flag      out-of-window flag
   =====  ========  =========================================================

The weight field holds these codes.

.. table:: Weight codes

   ==========  =====  ==========================================================
   Weight      Flag   Meaning
   ==========  =====  ==========================================================
   0           0      occluded, or not yet weighted
   1 to 6      0      weight 0 filled in iteration k = code
   7           1      position outside the frame (written by the fill only)
   8 to 127    0      graded consistency weight
   0           1      out of window: unchecked, copied through
   ==========  =====  ==========================================================

A position is *in frame* unless its flag is 1 and its weight is 7, and unless
its row lies outside the stripe (section 4.1).

3. Stream order
===============

The frame is Wb = 16 W block columns wide (W stripes, register FRAME) and H
block rows high. Stripes are grouped in groups of NUM_PARTITIONS = 6. Group g
holds stripes 6g to 6g+S-1 with S = min(6, W-6g), and there are
G = ceil(W/6) groups. Stripe 6g+p of the group goes to partition p.

Both input streams carry the frame group by group. For each group, rows 0 to
H-1 are sent in order, and each row of the group is 4S+4 beats wide. It
covers the group-local columns c = -8 to 16S+7, which are block columns
96g+c of the frame, so a row holds 16S core columns and eight halo columns
on each side. For a full group this is 112 columns in 28 beats. Halo columns
outside the frame (block column below 0 or at least Wb) are sent with any
value and are marked out of frame by the scheduler.

The output streams use the same order without the halo, so a group row is 4S
beats wide (24 for a full group). Bit 28 of slot 0 is set on the first output
beat of each frame (group 0, row 0, beat 0).

An 8K frame (1920 x 1080 blocks) has W = 120 and H = 1080, which is 20 full
groups. A frame 2560 pixels wide has W = 40, so its last group holds S = 4
stripes, 20 input beats and 16 output beats a row.

In the eight-partition unit a group holds eight stripes, and a full group
row is 36 input beats and 32 output beats (section 15.1).

4. Partition function
=====================

4.1 Window
----------

A partition holds a rolling window of 32 rows by 32 columns of each field.
Window column u (0 to 31) is group-local column c = 16p + u - 8, so columns 8
to 23 are the partition's core columns. Stripe rows are numbered q = 0 to H-1
from the fill's first-row mark. Rows below 0 and above the row that carried
the last-row mark are outside the frame, whatever the banks hold.

Position (q, u) of a field is kept in bank 2 q[0] + u[0] of that field (banks 0
to 3 forward, 4 to 7 backward) at word address {q[4:1], u[4:1]}. Any 2x2
neighbourhood touches each bank of a field once. A fill beat writes the input
vector into both slots, and weight 7 with flag 1 at a position out of frame,
or weight 0 with flag 0 otherwise.

4.2 Schedule
------------

The partition works one stripe as a wavefront of steps. Step r runs when row
r has been written, or at once for r of H and more. With N iterations, step r
does the following work.

.. table:: Work of step r

   ======================  ====================  ============================
   Work                    Row                   Window columns u
   ======================  ====================  ============================
   pass 0                  r - 8                 8 - N to 23 + N
   iteration k (1 to N)    r - 13 - 2k           8 - (N - k) to 23 + (N - k)
   read-out                r - D                 8 to 23
   ======================  ====================  ============================

D is 8 for N = 0 and 13 + 2N otherwise. Work on a row outside 0 to H-1 is
skipped. The stripe ends with step H-1+D, after which the partition starts
the next stripe. Per 16 core columns the work is 16(N+1) + N^2 + N vector
passes in each field (154 for N = 6).

Pass 0 reads slot 0 of rows r-16 to r. Slot 0 is first rewritten by iteration
2, on row r-17. Iteration k reads slot (k-1) mod 2 and writes slot k mod 2, and
a weight written in iteration k is a code that iteration k ignores. Every read
of a pass therefore sees the state defined by this table whatever the order of
the passes inside a step. Row r-D is read out in the same step as its last pass
(pass 0 for N = 0, iteration N otherwise), so its read-out must follow the
write-back of that pass. The results are then fully defined by sections 4.3
and 4.4. The oldest row in use is r-14-2N (r-26 for N = 6), so 27 rows are
resident and five rows are free for the fill.

4.3 Pass 0: weight
------------------

Pass 0 runs in both fields at once. For a position (q, u) of field F that is
in frame, with own vector f = (x, y) from slot 0, the opposite field G is read
as follows.

1. The integer displacement is dx = x >>> 6 and dy = y >>> 6 (arithmetic
   shift), and the fractions are ax = x & 63 and ay = y & 63.
2. The footprint is rows q+dy and q+dy+1 and columns u+dx and u+dx+1, all four
   positions, even when a fraction is zero.
3. The footprint is *in window* when u+dx >= 0, u+dx+1 <= 31, q+dy >= q-8 and
   q+dy+1 <= q+8, that is -8 <= dy <= 7.
4. If the footprint is not in window, or any of its positions is out of frame in
   G, the position gets flag 1 and weight 0 (out of window).

Otherwise, with G00, G01, G10 and G11 the slot-0 vectors of G at (q+dy, u+dx),
(q+dy, u+dx+1), (q+dy+1, u+dx) and (q+dy+1, u+dx+1), each component of the
warped vector b' is

   P  = (64-ax)(64-ay) G00 + ax (64-ay) G01 + (64-ax) ay G10 + ax ay G11
   b' = (P + 2048) >>> 12

and the mismatch and threshold are

   ex = x + b'x,  ey = y + b'y,  E = ex^2 + ey^2
   M  = x^2 + y^2 + b'x^2 + b'y^2
   T  = ((alpha * M) >> 8) + beta

with alpha and beta from the configuration. The weight is 0 when E >= T
(occluded). Otherwise L is the number of i in 1 to 7 for which 8E >= i T, and
the weight is 127 - 17 L, one of 127, 110, 93, 76, 59, 42, 25 and 8. The flag is
0. Slots are written back unchanged.

A position out of frame is not processed.

4.4 Iteration k: fill
---------------------

Iteration k updates field F alone. A centre position i that is in frame, has
flag 0 and a weight w_i below the low-weight limit W_LOW is updated. Every
other position is copied (slot k mod 2 takes slot (k-1) mod 2).

For an updated centre, each of the nine positions j of its 3x3 neighbourhood,
centre included, that is in frame and has flag 0 contributes its vector v_j
from slot (k-1) mod 2 with the coefficient

- c_j = w_j when w_j >= 8,
- c_j = W_FILL when 1 <= w_j <= k-1,
- c_j = 0 otherwise.

With S = sum of c_j, the centre is copied when S is 0. Otherwise each component
becomes

   v = floor((2 * sum(c_j * v_j) + S) / (2 S))

(floor division, rounding halves upward), and a centre of weight 0 takes the
code k. Its flag and any other weight stay as they were, so a centre that
already holds a code keeps it and counts itself at W_FILL. The result is written
to slot k mod 2 and slot (k-1) mod 2 is kept.

4.5 Result
----------

The result of a position is its vector from slot N mod 2, its flag and its
weight. Rows are read out in order, and each row as core columns 8 to 23.


4.6 Partition pipeline as built
-------------------------------

Within a step the partition runs iterations 1 to N in order and then pass 0.
A free-running phase bit splits the cycles into two phases. The forward own
reads of pass 0 and their weight write-backs fall on phase 0, the iteration
column reads start on phase 1, and every backward access repeats the forward
one a cycle later. The sequencer places the engine accesses by this schedule
so that no two of them meet on a bank. The fill and the read-out take the bank
cycles that the engines leave free, the fill first.

Pass 0 handles one position every two cycles in each field, and both fields
share one pass-0 pipeline with the backward field one cycle behind. The
weight is written back eight cycles after the own read, within the nine
cycles that the specification allows for a warp lookup without contention.
Bank arbitration and the macro address multiplexer take one cycle, the
cycle of each access. The stages of a forward position are given below, with
the own read in cycle 0. The backward position follows one cycle later.

.. table:: Pass-0 stages

   =====  ==========================================================================
   Cycle  Work
   =====  ==========================================================================
   0      own read: arbitration, address multiplexer and bank access
   1      own word, target and warp address
   2      warp read of the four opposite banks; fraction product ax ay and the
          terms of the own magnitude
   3      opposite words, field select, parity swap and frame test; corner
          differences and Booth digits
   4      P in one adder tree, b' = P >>> 12
   5      mismatch ex and ey, warped squares, alpha times the own magnitude
   6      E and T
   7      the seven tests 8E >= iT, the occlusion test E >= T and the weight
   8      weight write-back: arbitration, address multiplexer and bank write
   =====  ==========================================================================

Cycle 4 uses the footprint regrouped around its first corner, which gives the
same P as section 4.3 in one adder tree:

   P = 4096 G00 + 64 ax (G01 - G00) + 64 ay (G10 - G00)
       + ax ay (G11 - G01 - G10 + G00)

M is never formed as a sum. alpha M is split into alpha times the own
magnitude, formed in cycle 5, and alpha times the warped squares, added in
cycle 6. E and T are never negative, so the seven tests form a thermometer
code and the level is decoded from its edge.

The bank phases of pass 0 are fixed by a free-running phase bit. In each
field the own read and the write-back take phase 0 of that field, and the
other field's warp read takes all four banks on phase 1. A latency of L
cycles puts a write-back on the same phase as the own read L/2 positions
later, on the same row parity, so the two must differ in column parity. With
L = 8, positions k and k+4 of a run must differ in column parity, so the own
reads of each group of eight positions are issued in the column order 0, 1,
2, 3, 5, 4, 7, 6. A run covers 16 + 2N columns, an even number, so a last
partial group swaps only whole pairs and no read leaves the run. Pass 0 reads
only slot-0 vectors and writes them back unchanged, so the order of
positions within a row does not change any result (section 4.2). The
latency must be even, since an odd one puts the write-back on the phase of
the other field's warp read.

Each field has its own iteration engine. It reads one column of three
positions in two cycles (the above and centre rows, then the below row) and
keeps sliding 3x3 column sums, so every column read completes the window of
one centre. A run of iteration k therefore reads one column beyond each end of
its range. The two components of a centre share one divisor in a four-stage
radix-4 divider (two cycles a stage, two quotient bits a cycle), and the
centre is written back 17 cycles after the upper read (phase 1) of the column
that completes its window, so the write-back falls on phase 0. A run of the
next step may start while the last run still writes back, unless it reads
the row being written.

The sequencer keeps three gaps between the engines. Pass 0 issues its first
own read three cycles after the upper read of the last iteration column. An
iteration run issues its first upper read no earlier than five cycles after
the last own read of pass 0, because the backward field's last warp read
takes every forward bank up to three cycles after that own read. The below
rows of a run have the parity of its step. A run of the step after the pass
therefore reads its below rows on the other parity from the write-backs of
pass 0 still on their way. When steps without work lie between the pass and
the run, the below rows can have the parity of the pass-0 row, and the first
upper read then waits until nine cycles after the last own read, so that the
first below-row read of each field follows its last write-back. The
partition's bank arbiter asserts in simulation that no two engine accesses
meet on one bank.

A row is read out only when no write-back of its last pass (iteration N, or
pass 0 for N = 0) can still be on its way. The fill writes a row into the ring
row of row - 32 only when step row - 6, the last step that reads that ring
row, is over and that row has been read out. The second condition matters
under result back-pressure, when the read-out can lag the step by a row.

5. Top function
===============

5.1 Frame start and configuration
---------------------------------

The core loads its configuration from the fabric registers at each frame
start. A frame starts when CTRL.ENABLE is set, both input streams hold a beat
with the start-of-frame mark at their heads, and the previous frame's last
result has reached the merge. The transfer uses a request and acknowledge pair
across the clock domains. A transfer that overlaps a fabric reset is discarded
and no frame starts until a later, complete transfer, unless the reset is asserted
within the last three ``core_clk`` cycles before the frame would start
(Montbard-FCU interface, section 5.2). A transfer that a core
reset cuts is completed and discarded, and the next frame takes a new copy. The configuration is
static for the whole frame, because no shadow register changes until the merge
has received the frame's last result.

5.2 Stream joining
------------------

Each input stream has its own skid register and handshake. Outside a frame
(after a core reset or after a frame's last beat) each stream discards beats
until a beat with the start-of-frame mark is at its head, and holds that beat.
Each discarded beat is counted in register DISCARDED. Within a frame a beat is
taken from both streams together. A start-of-frame mark on a later beat of a
frame sets IRQ_STATUS.STREAM_ERROR, and the beat is used as data in its
position.

A core reset empties the skid registers. Where it removes the mark of the
next frame from one stream while the same frame's mark on the other stream
is still at the sender, the scheduler counts the lost mark. The stream that
is behind then discards that many marks with their frames, so both streams
start with the same frame. The count holds three marks either way. At three,
the input port of the stream that is ahead takes no beat until the other
stream has discarded a mark, so that stream cannot lose a fourth. The count
keeps its value through a core reset and is cleared only while both domains
are in reset.

5.3 Dealing
-----------

The scheduler splits each pair of beats into four fill beats, one vector of
each field. Group-local column c goes to every partition p < S whose window
holds it (16p-8 <= c <= 16p+23), which is one or two partitions, at window
column u = c - 16p + 8. The fill bus is a pipelined broadcast with a take mask,
and the scheduler holds a credit counter for each partition.

5.4 Merge and output
--------------------

The merge takes result beats in stream order: for each group row, the 16
results of partition 0, then of partition 1, up to partition S-1. Each
partition sends a result beat only against a credit from the merge. Even
partitions return on lane 0 of the result bus and odd ones on lane 1. Once
the current partition holds its 16 credits, the next partition of the group
gets up to two credits if it returns on the other lane, and its results wait
in a two-entry queue of that lane until its turn. The merge
packs four results into one beat of each output stream, marks the first beat of
the frame and writes each stream into its own FIFO. The two output streams are
independent, so a stall on one stops the merge only when that stream's FIFO is
full.

6. Registers
============

The register block is an AHB-Lite slave on ``fab_clk``. Every register is 32
bits wide at a word address. Reserved bits read as 0 and ignore writes.

.. table:: Register map

   ======  ============  ====  =====================================  =============
   Offset  Name          Type  Fields                                 Reset
   ======  ============  ====  =====================================  =============
   0x000   ID            RO    identification, 0x4643_5501            0x4643_5501
   0x004   CTRL          RW    0 ENABLE, 1 IRQ_DONE_EN,                0
                                2 IRQ_ERROR_EN
   0x008   FRAME         RW    7:0 WIDTH (stripes), 26:16 HEIGHT      0x0438_0078
                               (rows)
   0x00C   ITER          RW    2:0 COUNT (0 to 5)                     5
   0x010   THRESH        RW    7:0 ALPHA, 31:16 BETA                  0x0100_0004
   0x014   WEIGHT        RW    6:0 LOW (8 to 127), 14:8 FILL          0x0000_2040
   0x018   STATUS        RO    0 BUSY, 1 CORE_RESET                   0
   0x01C   IRQ_STATUS    W1C   0 FRAME_DONE, 1 STREAM_ERROR           0
   0x020   FRAMES        RO    15:0 frames completed                  0
   0x024   DISCARDED     RO    15:0 forward, 31:16 backward beats     0
                               discarded outside a frame
   0x028   OOW_COUNT     RO    23:0 out-of-window core vectors of     0
                               the last completed frame, both
                               fields
   ======  ============  ====  =====================================  =============

A write of COUNT above 5 stores 5, and a write of LOW below 8 stores 8. In
the eight-partition unit COUNT resets to 6 and saturates at 6. WIDTH
and HEIGHT of 0 stop frames from starting. ``fab_irq`` is high while
IRQ_STATUS.FRAME_DONE and IRQ_DONE_EN, or IRQ_STATUS.STREAM_ERROR and
IRQ_ERROR_EN, are both set.

7. Resets
=========

Each domain has its own reset. ``core_rst_n`` is asserted asynchronously
and released through a two-stage synchroniser. ``fab_rst_n`` is a
synchronous input of ``fab_clk``. The register block takes the pin as the
reset of its bus handshake, and the rest of the fabric domain takes it
through a two-stage synchroniser. Every other flop that has a reset uses a
synchronous one.

The synchronised core reset reaches the partitions through a register
pipeline in the central channel (``fcu_top_reset_pipe``), one stage for each
column of partitions. Partitions 0 and 3 take the reset after one stage, 1
and 4 after two, and 2 and 5 after three. Inside a partition the reset pin is
delayed by one flop, which drives the internal reset. The flops that drive the
partition outputs take the pin as well, so the outputs are low from the first
edge at which the pin is low. The capture flops of ``fill_valid`` and
``res_ready`` take the pin alone, so a fill beat or result credit in the first
cycle after the release is kept.

The scheduler, fill bus, result bus and merge are held in reset from the
synchronised assertion until the last column has released its internal
reset, so none of them runs while a partition is in reset. The configuration
shadow enters reset one stage after the last column, four core cycles after
the synchroniser (five in the eight-partition unit), when every partition is
in reset, so no partition sees its configuration change while it holds a
stripe.

A core reset alone discards the frame in progress, empties every partition and
FIFO, and keeps the fabric registers. The core side of the configuration and
status transfers is reset only while both domains are in reset, so a
transfer in progress finishes, a configuration copy taken across the reset is
discarded, and every status event before the reset is recorded. The west ready outputs stay
low until every partition has seen its reset high at a clock edge. The
``core_clk`` edge of the first input beat after the release is given in the
Montbard-FCU interface, section 7. Both streams
then discard beats until their next start-of-frame mark, and the stream
behind discards the marks that the reset took from the other (section 5.2).

A fabric reset alone returns the registers to their reset values. The core
finishes its current frame from its shadow copy and starts no new frame, since
ENABLE is then clear. An AHB-Lite access whose address phase falls in the first
cycle after ``fab_rst_n`` rises is kept. Its address phase is captured while
the internal reset is still being released, and ``fab_hreadyout`` is held low
in its data phase until the release.

8. Floorplan
============

This section gives release 1.x's floorplan. The outlines of the
eight-partition unit are given in sections 15.2 and 15.3.

8.1 Partition size
------------------

The partition is a rectangle of 166.32 x 120.96 um with its port edge to the
south in its own frame. Its size follows from the cell area after routing,
the eight window banks, the planned utilisation of 53% after routing, and a
top of about 2:1 around three partitions a row. Utilisation is the
standard-cell area, tap cells included and fill and decap excluded, over the
core area less the macro footprints. The utilisation of the sign-off report
counts the macros as cells, so the project's floorplan check reports the
figure defined here.

The partition holds about 54,000 cells (54,384 in the synthesis of the
eight-cycle pass-0 pipeline, 52,413 routed in run P15 with the earlier
pipeline), about twice the 24,000 first planned. The difference is function,
not padding. The two radix-4 dividers of the iteration engines, the pass-0
arithmetic pipelined for 1.122 ns without SLVT cells and the eight bank
ports make up most of it. That count is the planned size of the partition.

The derivation is given below. Widths are multiples of 0.432 um (eight sites
and nine M5 tracks) and heights of 2.16 um (eight rows and 45 M4 tracks).

.. table:: Partition size

   ====================  ==================  ===============================================
   Item                  Value               Derivation
   ====================  ==================  ===============================================
   Synthesis area        6,643 um^2          eight-cycle pass-0 pipeline, banks excluded
   Growth to routing     11.4%               run P15: 6,408 um^2 synthesised, 7,138 um^2
                                             routed with taps, scan, tree and repair
   Cell area             7,400 um^2          6,643 x 1.114
   Free area at 53%      13,962 um^2         7,400 / 0.53
   Macro area            5,618 um^2          8 x 16.72 x 42 um (fakeram_256x64)
   Core area needed      19,580 um^2         13,962 + 5,618
   Core width            166.32 um           from the top's aspect (section 8.4): four
                                             macro columns (66.88 um) and two logic
                                             channels of 49.72 um, 3,080 sites
   Core height           116.64 um           two macros (84.048 um) and the port band
                                             (32.592 um), 432 rows
   Core area             19,400 um^2         166.32 x 116.64 um
   Planned utilisation   53.7%               7,400 / (19,400 - 5,618)
   Partition             166.32 x 120.96 um  core and a margin of 2.16 um (eight rows) on
                                             the north and south, 20,118 um^2
   ====================  ==================  ===============================================

The width comes from the top. Three partitions of width W and height H a
row, the two strips and the gaps give a top of 3W + 38.88 um by 2H + 20.52 um
(section 8.4). With H at 120.96 um, the core needed sets W, and the top is
2.05:1. The partition lies inside the specification's outline of 19,100 to
20,300 um^2, which leaves the core 0.9% below the area needed, hence 53.7%.

8.2 Macros and channels
-----------------------

The eight banks stand in four columns of two, flush with the north core edge,
so the macro rows span y = 34.752 to 118.8 um. The south bank of a column
stands one M4 pitch (0.048 um) below the north one. The forward banks (0 to
3) take the two west columns and the backward banks (4 to 7) the two east
columns. Each column holds one column parity of its field, and the north
macro holds the even rows. All macro pins are on one long side (the west side
at R0), so the two columns of a field face each other across that field's
logic channel, as given below.

.. table:: Macro columns

   ========  =======  =====  ===========  =========
   Column    x (um)   Banks  Orientation  Pins face
   ========  =======  =====  ===========  =========
   1 (west)  0.000    0, 2   MY           channel A
   2         66.440   1, 3   R0           channel A
   3         83.160   4, 6   MY           channel B
   4 (east)  149.600  5, 7   R0           channel B
   ========  =======  =====  ===========  =========

Columns 1 and 4 stand against the west and east core edges, and columns 2 and
3 stand back to back in the middle. Channel A (forward) and channel B
(backward) are each 49.72 um wide and 84.048 um high. The cells that the
routed run P15 placed in each region are given below, with the capacity of
the same region in the new outline at 53%. The instances count taps and every
cell but fill and decap, so they exceed the 52,413 cells of the routing
report by the 2,469 taps.

.. table:: Cells by region

   =========  ==================  ==========  ==============  ===================
   Region     Content             Instances   Area in P15     Capacity at 53%
   =========  ==================  ==========  ==============  ===================
   Channel A  forward bank ports  11,038      1,336 um^2      2,215 um^2
              and mask engine
   Channel B  backward bank       10,829      1,446 um^2      2,215 um^2
              ports and mask
              engine
   Band       pass-0 pipeline,    33,015      4,356 um^2      2,873 um^2
              sequencer, fill,
              result
   Total                          54,882      7,138 um^2      7,303 um^2
   =========  ==================  ==========  ==============  ===================

Each channel holds its field's logic at 32 to 35% of its area, and its south
part takes half of the 1,483 um^2 of band logic that the band cannot hold
at 53%, next to the band. Channel B then holds 2,188 um^2 against its 2,215
um^2. The eight-cycle pipeline adds about 235 um^2 of synthesis area, most
of it in the band. The channel width is the width that these two shares need at 53%. The
flow sets no placement region, so the placer makes the final choice. The
cell rows stop 2 um short of every macro, and the hold buffers for the 50 ps
hold time of the macro inputs are placed in the channel next to that gap.

8.3 Port band
-------------

The port band is the 32.592 um strip below the macros across the full core
width, 5,421 um^2, for the warp fetch, the error calculation, the pass
sequencer, the fill and the result units. The two channels have 8,358 um^2.

The signal pins of the partition are on M5. The port pins lie along the port
edge, which faces the top's central channel, with ``core_clk`` at its centre
(x = 83.148 um, on the M5 track nearest the middle). The scan pins are on the
north edge over the two logic channels, since the macros fill the rest of
that edge. ``scan_en``, ``scan_mode`` and chains 0 to 3 are over channel A,
and chains 4 to 7 over channel B.

8.4 Top
-------

The top is 537.84 x 262.44 um, with the six partitions in two rows of three.
The north-row partitions (0 to 2) are placed R0 and the south-row partitions
(3 to 5) MX, so every port edge faces the central channel. Strips, gaps and
the channel are multiples of 0.432 um in x and of the 0.27 um row in y, so
every partition keeps its pins on the top's tracks. The top size follows from
the partition size and the strips, as given below.

.. table:: Top size

   ==================  ============  =======================================================
   Item                Value         Derivation
   ==================  ============  =======================================================
   Strip width         15.12 um      west strip cells of run T13 (986 um^2) at 25% over
                                     the 262 um of strip height
   Width               537.84 um     west strip 15.12 + 3 x 166.32 + 2 x 4.32 + east strip
                                     15.12
   Height              262.44 um     margin 2.16 + band 2.16 + 120.96 + central channel
                                     11.88 + 120.96 + band 2.16 + margin 2.16
   Aspect ratio        2.05          537.84 / 262.44
   Area                141,150 um^2  the specification allows at most 153,000 um^2
   ==================  ============  =======================================================

The strips hold the port logic, which run T13 placed at 986 um^2 in the west
strip (8,308 cells) and 760 um^2 in the east strip (5,491 cells), and 472
um^2 in the central channel. The strip width is set for the west strip at
25% cell density, which leaves room for the hold buffers that the input ports
take at the fast corner and for the clock trunk, and the east strip takes the
same width. The channels between partitions are 4.32 um in a row and 11.88
um between the rows, both within the specification's 12 um.

The lower-left corners of the placed partitions, as the floorplan computes
them, are given below.

.. table:: Partition placement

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

The partitions of one row stand 170.64 um apart (partition width and gap).
The south row spans y = 4.32 to 125.28 um and the north row y = 137.16 to
258.12 um, which leaves the central channel between them.

The west strip is meant for the input ports, their skid registers and the
scheduler, with the register block at its south end beside the AHB-Lite pins.
The east strip is meant for the merge, the output FIFOs and the output ports.
The central channel, 11.88 um high, carries the fill and result buses with
their pipeline registers, the configuration and status wires, the core reset
pipeline and the clock tree. The flow sets no placement region for these
groups. In the early placement run of the top the cells gather at the middle
of both strips, along the central channel and in the south half of the west
strip.

The gaps between partitions of one row are 4.32 um wide. Each partition has
a tap halo of half the gap, so no cell row is left in a gap and the gaps stay
free of cells. Along the central channel the halo is 0.54 um (two rows). The
2.16 um margins along the north and south edges, outside the core, carry the
scan wires between the partition scan pins and the top scan pins. Inside the
core, a band of eight rows (2.16 um, six rows free of the halo) lies between
each row of partitions and the core's edge, and holds the buffers of those
scan ports next to their pins. Without it the buffers were legalised into the
central channel and the port wires crossed a partition unbuffered: run T12
had 30 pins over the 320 ps slew limit, up to 706 ps.

The top pins are placed by edge as given below. They are on M4 at the west and
east edges and on M5 at the north and south edges.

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

8.5 Central channel wiring
--------------------------

The buses run east-west in the central channel on M4 and M6 and drop to the
partition pins on M5. The wires at the widest cross-section of the channel are
counted below for six partitions.

.. table:: Central channel wires

   =============  =====  ===========================================================
   Group          Wires  Content
   =============  =====  ===========================================================
   Fill bus       76     fill_data and fill_tag (64), fill_valid (6), fill_ready (6)
   Result bus     140    two lanes of res_data and res_tag (128), res_valid (6),
                         res_ready (6)
   Configuration  41     cfg_* broadcast
   Status         18     sts_busy (6), sts_oow_count (12)
   Reset          1      core reset pipeline
   Total          276    clock tree in addition
   =============  =====  ===========================================================

The 11.88 um channel holds 247 M4 tracks (0.048 um pitch) and 185 M6 tracks
(0.064 um pitch), 432 in all, and 324 after the global-route adjustment of
25%. The 276 signal wires use about 85% of the adjusted tracks. The second
result lane came with the repair of the eight-partition rate, and the top
routed with it without overflow (runs T55, T62 and T64).

8.6 Layers
----------

The routing layers of each level are listed below. The flow routes signals on
M2 to M6 in the partition and M2 to M7 in the top, and clocks on M4 to M6 and
M5 to M7. The top routes over a partition on M7 only, so the east-west buses
stay in the central channel.

.. table:: Routing layers

   ======  ===================================  ============================================
   Layers  Partition                            Top
   ======  ===================================  ============================================
   M1      cell pins and supply rails           cell pins and supply rails
   M2      supply rails, signals                supply rails, signals in strips and channels
   M3, M4  signals                              signals in strips and channels
   M5      signals, supply straps               signals, supply straps in strips and
                                                channels
   M6      signals, supply straps (supply       signals, supply straps in strips and
           pins)                                channels, clock trunk
   M7      not used                             signals, supply straps, clock trunk
   M8, M9  not used                             supply only
   ======  ===================================  ============================================

9. Clocks
=========

This section gives release 1.x's clocks. The core clock structure and budget
of the eight-partition unit are given in section 15.4.

9.1 Core clock tree
-------------------

``core_clk`` enters at the south-west corner of the top. The top drives the
six partition pins through a repeated trunk and matched branches, and each
partition drives its registers and banks from its pin through a tree of its
own. The insertion delay and skew are measured from the core clock pin to
every register and bank clock pin of both levels.

The repeater spacing rests on a study at SS of a chain of five repeaters on a
straight wire, with the wire estimated at the kit's layer resistance and
capacitance. The delay per stage and per 100 um of trunk are given below.
The rows marked double width halve the resistance and raise the capacitance
by a fifth.

.. table:: Repeater study at SS

   =======  ============  ============  ===========  ===========  ============  ==========
   Layer    Repeater      Wire          Spacing      Stage delay  Per 100 um    Input slew
   =======  ============  ============  ===========  ===========  ============  ==========
   M7       BUFx16f RVT   double width  100 um       45.9 ps      45.9 ps       34 ps
   M7       BUFx16f RVT   double width  200 um       77.5 ps      38.8 ps       79 ps
   M7       BUFx16f RVT   double width  250 um       95.4 ps      38.2 ps       109 ps
   M7       BUFx16f LVT   double width  200 um       61.2 ps      30.6 ps       74 ps
   M6       BUFx16f LVT   double width  200 um       66.8 ps      33.4 ps       83 ps
   M7       BUFx16f LVT   single width  150 um       55.1 ps      36.7 ps       66 ps
   M7       BUFx16f LVT   single width  200 um       74.1 ps      37.0 ps       106 ps
   M7       BUFx16f LVT   single width  250 um       96.7 ps      38.7 ps       156 ps
   M6       BUFx16f LVT   single width  150 um       59.5 ps      39.7 ps       74 ps
   M6       BUFx16f LVT   single width  200 um       80.5 ps      40.3 ps       119 ps
   =======  ============  ============  ===========  ===========  ============  ==========

About 40 ps of each RVT stage is the repeater itself, so the trunk delay is
set by the number of stages, and the LVT repeater is about a fifth faster.
Every leaf of both levels shares the trunk, so LVT there adds no skew
between corners. The kit's width tables allow M6 and M7 wires of 0.032 or
0.16 um only, so double width is no legal width, and the trunk keeps single
width with double spacing. At single width, spacings beyond 150 um gain
nothing and raise the slew past 100 ps, so the trunk, branches and stubs use
LVT BUFx16f repeaters about 150 um apart. The four repeaters of the earlier
top, BUFx24 RVT about 125 um apart without a non-default rule, measured 54
ps per 100 um after routing (run T13).

The top's tree is placed by the clock stage script, which finds the port, the
partition pins and the channel by query. The segments are given below.

.. table:: Top clock structure

   ====================  ===========  =====================================================
   Segment               Length       Cells and route
   ====================  ===========  =====================================================
   Trunk, west strip     about 129    BUFx16f at the pin, north along the middle of the
                         um           west strip to the middle of the central channel
   Trunk, channel        about 261    BUFx16f repeaters at equal spacing along the whole
                         um           trunk (three stages of about 130 um), east along the
                                      channel to the middle column (x = 268.9 um)
   Branches              170.64 um    a BUFx16f driver each from the trunk's end to the
                                      west and east columns; the middle column's driver
                                      stands at the trunk's end and is sized to match
   Stubs                 about 6 um   a BUFx16f at each column drives the two partition
                                      pins north and south of the channel
   Register regions      ---          five regions (west strip, east strip and one along
                                      the channel per column), each fed from the trunk's
                                      end by repeaters and built by the tool from its own driver,
                                      with delay buffers that set each region's mean 20 ps
                                      below the partition view's latest leaf
   ====================  ===========  =====================================================

The trunk, branches and stubs carry a non-default rule of double spacing on
M6 and M7, and the top routes its clock nets on M5 to M7, so every
east-west segment runs on M6 and the north-south segments on M5 or M7. The
partition pins are driven at the same stage count, so the branch wire alone
sets their spread. The three columns are matched within about 20 ps before
the middle driver is sized, and the six pins are to arrive within 30 ps.

Inside the partition the tree starts with a BUFx24 at the pin, which drives
three region drivers placed by script at the middle of the registers of the
port band and of the two logic channels. The port band is one region, so the
pass-0 pipeline, which sits around its middle, hangs on one tree. These
four buffers are LVT BUFx24, and the root's net has double spacing on M6.
The tool builds the tree of each region from its driver. Each bank's clock
pin gets a buffer of its own, driven one tree stage above the nearest leaf,
so the banks are clocked about 20 ps ahead of the registers: the read path
out of the far banks gains, and the paths into the banks keep their margin.
Delay buffers ahead of the early leaves then bring the registers within 35
ps. The farthest registers, at the north ends of the channels, are about 160
um from the pin.

9.2 Insertion delay and skew
----------------------------

The specification's insertion delay limit of 600 ps holds at SS with the 5%
late derate and includes the clock port driver (about 25 ps). The nominal SS
budget of the tree is therefore (600 - 25) / 1.05 = 548 ps, shared as below
from the study above and the stage delays of runs P15 and T13.

.. table:: Core insertion budget

   =================================  ==========  ============================================
   Part                               Nominal SS  Derivation
   =================================  ==========  ============================================
   Trunk                              150 ps      three LVT stages of about 130 um
   Branch and stub                    100 ps      an LVT stage of 171 um and a stub stage
   Top, clock port to partition pins  250 ps
   Partition, clock pin to leaf       282 ps      latest register; LVT root and region
                                                  drivers, three levels of the tool's tree
   Reserve                            16 ps
   Total                              548 ps
   =================================  ==========  ============================================

Run T13 measured 382 to 425 ps at the partition pins, 265 ps to the mean
register inside the partition (run P15, latest 302 ps) and 766 ps through
both levels. The partition figure is that of its clock tree stage with the
region drivers. Skew is planned as 35 ps inside a partition and 25 ps
between the partition pins, 60 ps in all. The specification's 100 ps holds
under the 5% derate: with about 250 ps of shared path, the late and early
derates on the 300 ps that are not shared add about 30 ps. Skew is the
spread of leaf arrivals on the SS tree, and timing applies the derate
separately.

The partition's timing view carries the insertion delay from its clock pin
to its registers as clock-tree arcs, so the top's tree balances the top's
registers to the partitions' leaves and not to their pins. The port budgets
of both levels are taken from the mean clock arrival of the registers, so a
stream register's budget includes its own insertion delay.

The top's register tree is trimmed on placement estimates, and routed some
of its leaves come out late: in run T15 the top's registers reached 596.2
ps through both levels against the partitions' earliest SRAM pin at 484.1
ps, 112.1 ps of skew. The top's ECO therefore reads the register arrivals
on the routed wires and puts the buffers of every leaf later than 535 ps
(midway between early and late at SS) on LVT; the shared levels above keep
their cells. In the release build (run T17) the top's registers arrive at
530.4 to 575.5 ps, and the clock through both levels measures 575.5 ps of
insertion and 90.3 ps of skew. In release 1.2, whose top registers are fed
in five regions from the trunk's end (section 9.1), it measures 556.2 ps
of insertion and 84.1 ps of skew, with the top's registers from 503.0 to
548.0 ps (run T64).

9.3 Fabric clock
----------------

``fab_clk`` enters on the south edge beside the register block and has its own
small tree there. Its flops lie within the register block and the
synchronisers at the south end of the west strip. In functional mode the two
clocks are asynchronous, and every crossing goes through the ``fcu_sync``
wrapper, alone or within the request and acknowledge transfers of the
configuration and the status. The constraints bound each crossing to one core
period (1,122 ps) without clock latency and drop its hold check.

The core-domain synchroniser that tells the core the fabric domain is in
reset watches the fabric reset synchroniser's output, so that path is an
ordinary fabric-to-core crossing. The raw ``fab_rst_n`` reaches it only in
test mode, through the synchroniser's bypass.

9.4 Uncertainty and derate
--------------------------

Setup and hold are checked at SS (0.63 V, 100 C) with 5% OCV, and hold also at
FF. The SRAM model has a typical view only, so the banks carry a derate of 10%
instead of 5%, and every timing figure through a bank is an estimate. The
clocks of each mode and their uncertainties are listed below.

.. table:: Clock uncertainty

   ========  =====  ========  =====  ====
   Clock     Mode   Period    Setup  Hold
   ========  =====  ========  =====  ====
   core_clk  func   1.122 ns  34 ps  8 ps
   fab_clk   func   2.5 ns    75 ps  8 ps
   core_clk  shift  10 ns     34 ps  8 ps
   fab_clk   shift  10 ns     75 ps  8 ps
   ========  =====  ========  =====  ====

The port budgets of the top in functional mode are listed below. Every port is
driven by BUFx4_ASAP7_75t_R and loaded with 5 fF. In shift every port has 4 ns,
40% of the test period.

.. table:: Port budgets

   ==================  ========  ===========  ============
   Ports               Clock     Input delay  Output delay
   ==================  ========  ===========  ============
   in_*                core_clk  505 ps       505 ps
   out_*               core_clk  617 ps       617 ps
   fab_*               fab_clk   1.0 ns       1.0 ns
   core_rst_n, scan_*  core_clk  505 ps       505 ps
   ==================  ========  ===========  ============

The fab_* budget includes ``fab_rst_n``. At the partition ports the top takes
450 ps of the 1,088 ps left after setup uncertainty, and the partition keeps
638 ps for its port buffer, wire and setup.

10. Power
=========

10.1 Grids
----------

The partition has M1 and M2 rails along the cell rows, and vertical M5 and
horizontal M6 straps on a 5.4 um pitch. The M5 straps also cross the macros
and reach their M4 supply pins, and the M6 straps are the partition's supply
pins. The top has its own M1 and M2 rails and M5 and M6 straps on the same
pitch in the strips and the channels, M7 straps on a 10.8 um pitch, M8 straps
on a 12.5 um pitch and M9 straps on a 25 um pitch over the whole die. The M7
straps are joined to the M6 pins of each partition. Sign-off feeds each rail
at its M9 straps.

M8 carries no signal, so its straps stand at half the M9 pitch. With M8 at
25 um, each M7 strap over a partition was fed from M8 every 25 um, and the
drop to partition 0 was 2.26% of VSS in run T15, over the top's share. The
same database with M8 straps added between the others gave 1.70%.

10.2 IR drop
------------

The specification allows a static drop of 3% on each rail, shared as below.

.. table:: IR-drop shares

   =========  =====  =========================================================
   Level      Share  Measured from
   =========  =====  =========================================================
   Top        2.25%  bump sites to the partition supply pins and the top cells
   Partition  0.75%  its own M6 supply pins to its cells
   Total      3.0%   bump sites to a partition cell
   =========  =====  =========================================================

The two shares add because the partition is analysed with ideal sources at its
supply pins, while the top is analysed up to those pins. A cell in a partition
sees the drop of both. The top takes the larger share because it carries the
current of the whole unit from the bumps, whereas the current in a partition
flows only a short way along the rails to the nearest strap.

10.3 Power estimate
-------------------

The SRAM models carry no power, so each macro is counted at 2.5 mW as an
estimate. The figures that follow from it are listed below.

.. table:: SRAM power (estimate)

   ========================  ================  ==================================
   Item                      Value             Derivation
   ========================  ================  ==================================
   One partition             20 mW             8 x 2.5 mW
   Unit                      120 mW            48 x 2.5 mW
   Density over a partition  about 1.1 W/mm^2  20 mW / (128.304 x 142.56 um)
   Per bump site and rail    about 2.7 mW      1.1 W/mm^2 x 50 x 50 um
   ========================  ================  ==================================

The power of the logic comes from the sign-off run of each level with the
activity of its workload run. The IR analysis of the top loads each partition
instance with the power of that partition's own sign-off run, SRAMs included
at 2.5 mW each. Sign-off's own check does not fail when a partition has no
power (run T16), so the project's IR share check fails unless the top's
macro power holds the six partitions' power. In the release build (run
T17) each partition counts at 62.3 mW and the top draws 379.5 mW in all.

11. Test
========

Scan uses the SDFH flops of the kit, which have only a QN output, so every
flop inverts the chain data. The scan shift simulation must expect the data at
``scan_out`` inverted once for each flop of the chain. The chains are to be
stitched after placement, and the RTL ties the scan outputs low. Stitching is
not part of the flow at the current commit, so the placement runs so far hold
no scan flops. The chain figures are given below.

.. table:: Scan chains

   ==============================  =========  ===========================
   Item                            Partition  Top
   ==============================  =========  ===========================
   Chains                          8          4
   Flops per chain, at most        800        800
   Flop budget                     6,400      3,200
   Planned flops, at most (90%)    5,760      2,880
   Flops at synthesis              5,020      2,890 (2,879 on the
                                              chains in run T60)
   Clock domains on the chains     core_clk   core_clk, fab_clk (chain 3
                                              changes clock twice)
   ==============================  =========  ===========================

The eight-partition unit's chains are given in section 15.6.

A chain changes between core and fabric flops only through a DLLx1 lockup
latch, clocked by the clock of the flop before it. Without the latch the
fabric flops (clock arrival about 100 ps) feed core flops (about 560 ps) with
a hold violation of about 0.4 ns in shift. Each latch stands beside the flop
after it, so the link that functional mode times from the latch into the
other clock's scan input is short, and chain 3's core flops are the
westernmost part of the top's core flops, beside the fabric flops and the
scan ports, so the link into each latch is short too. The latch opens on the
falling edge, which reaches the tree's leaves about 50 ps after the rising
edge at SS, so its clock pin hangs on the net ahead of its leaf buffer.

The flops of the reset synchronisers are left off the chains, because they are
the only asynchronous flops and no scan flop of the kit has an asynchronous
reset. ``scan_mode`` bypasses the reset synchronisers, so the reset pins drive
the logic directly in test. The design contains no clock gates, so every clock
runs during shift. The two engine clock gates of the partition and their
wrapper were removed, because the engines are busy in nearly every cycle of a
frame and the gated clocks raced in zero-delay simulation. ``scan_en`` and
``scan_mode`` are unread in the partition RTL, and ``scan_en`` reaches the
scan enable of the scan flops when the chains are stitched at layout.

In shift mode both clocks run at 100 MHz and are timed as one test source, so
paths between core and fabric flops are timed in shift. Functional and shift
are the only modes.

The stages of the clock-domain synchronisers are left off the chains too, so
that no chain ends on a first stage. Their D pins stay observed in shift, and
the fabric tree reaches its flops about 390 ps before the core tree, so the
paths from the fabric into the first stages of the core's synchronisers are
hold-critical in shift (run T15: -292 ps at SS). The flow's constraints time
hold from the fabric into the core as shift does, exempting only the scan
flops' D pins, which are not observed while the chains shift, so the flow
repairs those paths with hold buffers. In functional mode the paths are
bounded by the one-period maximum delay of the crossing, which the buffers
stay well inside.

12. Throughput
==============

This section gives release 1.x's throughput at N = 5. The rate of the
eight-partition unit at N = 6 is given in section 15.7.

12.1 Partition rate
-------------------

The plan gives each field one vector pass every two cycles, which is 500
vector passes per 1000 cycles in each direction. Bank conflicts and the fill
may cost at most 15%, so the sustained rate is 425 vector passes per 1000
cycles in each direction. This is the specification's limit for the figure
``vector_passes_per_kcycle`` of the partition workload run.

In pass 0 at full rate, the own read, the write-back and the warp reads keep
the banks of each field busy in most cycles. The partition as built
(section 4.6) therefore places every engine access on a fixed bank phase, so
that no two meet on a bank, and the fill and the read-out take the bank
cycles that are left.

The partition workload run (N = 6) counts the vector passes that the banks
run in the step of each stripe row read out over rows 8 to 31 of a 40-row
stripe. A step runs pass 0 and each iteration only where its row lies
inside the stripe, so the last steps of the stripe run fewer than the 154
passes of a full step. The bench has only the ports, so it takes the stripe
row of each result from the row marks and counts the passes from this rule.
The sign-off bench check of the release build of version 1.1 (run P24)
measures 464.3 vector passes per 1000 cycles, 3,392 passes in 7,305 cycles,
against the limit of 425. The count of version 1.0 credited every step
with 154 passes and read 506.

12.2 Unit rate
--------------

A row of 16 core columns needs 16(N+1) + N^2 + N vector passes in each field
(section 4.2), because pass 0 covers 16 + 2N columns and iteration k covers 16
+ 2(N-k). The unit rate and the 8K120 need are derived below.

.. table:: Throughput

   ============================  =============================  =====================================
   Item                          Value                          Derivation
   ============================  =============================  =====================================
   Vector passes per row, N = 5  126                            16 x 6 + 25 + 5
   Cycles per group row          296                            126 / 0.425
   Unit rate                     324 vectors per 1000 cycles    6 x 16 x 425 / 126, in each direction
   8K120 need                    279.3 vectors per 1000 cycles  1920 x 1080 x 120 / 891 MHz
   Margin                        16%                            324 / 279.3
   ============================  =============================  =====================================

The need of 279.3 is the specification's limit for the figure
``vectors_per_kcycle`` of the top workload run. The derivation rests on the
85% allowance for conflicts. The top workload run sends one frame of a full
group and 300 rows with every port at full rate, and counts the output
vectors over the middle half of the frame, away from the start and end of
the stripe. At N = 5 and six partitions it measures 347.8 vectors per 1000
cycles, which is 456.5 vector passes per 1000 cycles in each partition,
against the unit rate of 324 and the need of 279.3 (margin 25%). The run
fails below the unit rate.

At the start of each stripe the engine waits for the fill of the first rows,
since step r needs row r. This costs at most about 26 group rows of fill time
(26 x 112 = 2,912 cycles) for each group, against about 320,000 cycles for a
group of 1080 rows. This is under 1% of the group time and well inside the
margin.

12.3 Link and bus loads
-----------------------

The loads of the links and buses in one group row of 296 cycles are given
below.

.. table:: Link and bus loads

   ==================  ===================  ====
   Path                Beats per group row  Load
   ==================  ===================  ====
   Each input stream   28                   9%
   Fill bus            112                  38%
   Result bus          96                   32%
   Each output stream  24                   8%
   ==================  ===================  ====

The input streams carry 112/96 of the output rate because of the halo.

13. Runs cited
==============

The figures of this specification come from the runs below; the run
register of the project lists every run. Bench runs pass or fail as a whole,
and layout figures from a placement without a clock tree or through the
typical-only SRAM view are estimates.

.. table:: Runs cited

   ===============================  ==============  ==========================================
   Run                              Commit          Use and state
   ===============================  ==============  ==========================================
   Sign-off bench check, partition  af04cb0         ten runs with the pass-0 latency and bank
                                                    assertions, all pass, workload figure 464.3
                                                    (run P24; 506 with the old count, P23)
   Sign-off bench check, top        db828f9         all runs pass, workload figure 361.2
                                                    (run T17)
   Partition P15, top T13           e9f1026         the earlier outlines and clock, figures
                                                    quoted as the state before closure
   Partition P16 to P20             various, up to  outline, pipeline and clock trials of the
                                    cd29bce         partition closure record
   Top T14                          before cd29bce  top clock trial on views of P17, figures
                                                    estimates
   Partition P21, top T15           cd29bce,        the first release build; P21 SIGNOFF
                                    resumed at      OPEN on setup -8.3 ps, T15 SIGNOFF FAIL
                                    0c5c4dc         (the closure records)
   Partition P22, top T16           d6495d6 and     the threshold-swap ECO and the top's
                                    the work tree   fixes, as in the closure records
   Partition P23, top T17           db828f9         the release build; SIGNOFF PASS at
                                                    both levels (the release record)
   Partition P27                    c6fa5bf         first build of fcu8_partition, placed,
                                                    tree stage and routed; tree figures on
                                                    placement estimates
   Partition P28                    n/a             fcu8_partition with the second scan
                                                    input buffer, no figure recorded
   Top T38                          2c5153e         fcu8_top clock trial on views of the
                                                    partition's tree stage, figures
                                                    estimates
   Top bench, eight partitions      ee318f5         all runs pass, workload figure 384.7
                                                    (the earlier 40-row workload)
   Partition P33 and P34            61f261a         releases 1.2 and 2.1; SIGNOFF PASS
   Tops T55 and T57                 c502e80         first build of releases 1.2 and 2.1;
                                                    SIGNOFF FAIL (the record of releases 1.2
                                                    and 2.1)
   Tops T60 to T63                  9544c55 to      second build of releases 1.2 and 2.1
                                    4c3feb6         (the record of releases 1.2 and 2.1)
   Tops T64 and T65                 6a90f39 to      third build of releases 1.2 and 2.1,
                                    ef2c1bd         the release build
   Top benches, both units          51b0dd6         all runs pass, sustained workload 347.8
                                                    (six partitions) and 381.0 (eight)
   ===============================  ==============  ==========================================

14. RTL freeze
==============

The RTL of both levels is frozen as it stands at commit cd29bce. It was
first frozen at commit 70e2c29, and it has changed since for one reason: a
warp lookup took 14 cycles against the nine that the requirements allow
(design review, row 18). The changes are the eight-cycle pass-0 pipeline
with its own-read order (section 4.6), the pass-0 latency and bank
collision assertions, and two changes to the warp fetch that the layout
runs P17 to P20 asked for (the partition closure record). An RTL change
after this freeze needs a reason from a report, a review finding or a
failing test, and its commit message names that reason.

One change has been made since, for the eight-partition unit (section 15).
``fcu_pkg`` held NUM_PARTITIONS and MAX_ITERATIONS as localparams, which a
design file cannot override, so a second product could not be built from
the same RTL (design review, section 6, row 15). The package now takes
both values from the defines ``FCU_NUM_PARTITIONS`` and
``FCU_MAX_ITERATIONS``, whose defaults are release 1.x's 6 and 5. Each
level's design file passes them, and synthesis reads them from that file.
The modules keep their names, and ``fcu_top`` instantiates
``fcu_partition`` without a parameter override. The netlists of both
release 1.x levels built after the change are byte-identical to those of
release 1.1.2 (commit a3c0d38).

Releases 1.2 and 2.1 change the RTL for the five faults of design review
section 7 (rows 37 to 41), each with a bench run that fails without its
change: the sequencer's wait for the pass-0 write-backs (section 4.6), the
count of marks lost at a core reset (section 5.2), the reset order of the
top (section 7), the status and configuration crossings through a core
reset (section 7), and the two-lane result bus with its queues (section
5.4). Two changes followed from the layout: the merge keeps its own copy of
the last row, because the path from the shadow register across the die
missed by 114.8 ps, and the queue pointers are sized to the queue, which
the sign-off mutants check showed. Two more changes followed the layout
of those repairs. The scheduler holds the input port of the stream that
leads by three lost marks (section 5.2), which the top bench's
``core_reset`` run shows, and the merge's lane select has a reset, without
which the four-state reset check failed on the synthesised six-partition
top. The RTL of both levels is frozen as it stands at commit 784be29.

Line and branch coverage of both benches is at least 90% and is checked on
every landing. The coverage and mutation figures of the frozen RTL are
those of the release run.

15. Eight-partition unit
========================

The eight-partition unit (release 2.0) is a second product built from the
same RTL as release 1.x. It has eight partitions in two rows of four, 64
banks in all, accepts N up to 6, and carries 8K120 with six iterations.
Its formats, function, registers, clocks, resets, modes, port prefixes and
figure names are those of sections 1 to 14. This section gives what
differs. Routed and sign-off figures come from the release build (runs P32
and T45, the Release 2.0 record) unless a run is named.

15.1 Sizes
----------

``fcu_pkg`` takes the partition count and the iteration limit from two
defines. Each level's design file passes them, and synthesis reads them
from that file. Without the defines the package builds release 1.x. The
levels of both products are listed below.

.. table:: Levels

   ==============  ==============  ====================  ====================
   Level           Module          FCU_NUM_PARTITIONS    FCU_MAX_ITERATIONS
   ==============  ==============  ====================  ====================
   fcu_partition   fcu_partition   6                     5
   fcu_top         fcu_top         6                     5
   fcu8_partition  fcu_partition   8                     6
   fcu8_top        fcu_top         8                     6
   ==============  ==============  ====================  ====================

``fcu_top`` instantiates ``fcu_partition`` without a parameter override, and
the partition reads neither value, so the eight-partition unit's partition
has the netlist of release 1.x's partition (52,741 cells after synthesis in
run P27). The sizes that follow from the two values are given below.

.. table:: Sizes of both products

   ==================================  ===================  ===================
   Item                                Release 1.x          Eight-partition
   ==================================  ===================  ===================
   Partitions                          6                    8
   Banks                               48                   64
   Largest iteration count N           5                    6
   Stripes in a full group             6                    8
   Full group row, input               112 columns,         144 columns,
                                       28 beats             36 beats
   Full group row, output              24 beats             32 beats
   Groups of an 8K frame               20                   15
   scan_in and scan_out                52 bits              68 bits
   ITER.COUNT at reset and largest     5                    6
   Core reset pipeline stages          3                    4
   ==================================  ===================  ===================

A full group row of the eight-partition unit holds 128 core columns and the
16 halo columns. The stream order of section 3 holds with groups of eight
stripes, G = ceil(W/8). A write of ITER.COUNT above the largest value stores
that value. The core reset reaches partitions 0 and 4 after one pipeline
stage and partitions 3 and 7 after four. The first input beat after a core
reset follows the Montbard-FCU interface, section 7.

15.2 Partition floorplan
------------------------

The partition ``fcu8_partition`` is nearly square, so that two rows of four
make a top of about 2:1. Its outline is 142.56 x 140.40 um (20,015 um^2,
aspect 1.02), which is 330 M5 pitches of 0.432 um by 65 rows of 2.16 um. It
lies inside the specification's 19,100 to 20,300 um^2. The core keeps the
2.16 um margins on the north and south edges, so it measures 142.56 x
136.08 um, the 19,400 um^2 of release 1.x's core, and the planned
utilisation stays at 53.7% (section 8.1).

The eight banks stand in four columns of two along the north edge, 84.048
um high, with the bank assignment, orientations and pin sides of section
8.2. The two columns of each field face each other across that field's
channel. The column positions are given below.

.. table:: Macro columns, eight-partition unit

   ========  =======  =====  ===========  =========
   Column    x (um)   Banks  Orientation  Pins face
   ========  =======  =====  ===========  =========
   1 (west)  0.000    0, 2   MY           channel A
   2         54.560   1, 3   R0           channel A
   3         71.280   4, 6   MY           channel B
   4 (east)  125.840  5, 7   R0           channel B
   ========  =======  =====  ===========  =========

Each field channel is 37.84 um wide (3,180 um^2), and the logic band along
the south (port) edge is 52.03 um high (7,418 um^2). Release 1.x had
channels of 4,179 um^2 and a band of 5,421 um^2, so more of the pass-0
pipeline, the sequencer, the fill and the result fits in the band. The pins
are placed as in release 1.x (section 8.3), with ``core_clk`` at the middle
of the port edge and the scan pins on the north edge over the two channels.

The figures of the first build of the partition are given below.

.. table:: Partition build, run P27

   ====================================  ==================================
   Figure                                Value
   ====================================  ==================================
   Cells after synthesis                 52,741
   Setup after placement, ideal clocks   WNS -2.4 ps at SS
   Utilisation after placement           47.7% (62.8% on sign-off's base)
   Utilisation after routing             52.0% (floorplan check)
   Scan chains                           8 of 627 flops
   ====================================  ==================================

15.3 Top floorplan
------------------

The top ``fcu8_top`` holds the eight partitions in two rows of four. The
north row (partitions 0 to 3, west to east) is placed R0 and the south row
(partitions 4 to 7) MX, so every port edge faces the central channel. The
strips, gaps, channel, bands and margins are those of section 8.4, and the
top size follows from them as given below.

.. table:: Top size, eight-partition unit

   ============  =============  ==================================================
   Item          Value          Derivation
   ============  =============  ==================================================
   Width         613.44 um      west strip 15.12 + 4 x 142.56 + 3 x 4.32 + east
                                strip 15.12
   Height        301.32 um      margin 2.16 + band 2.16 + 140.40 + central
                                channel 11.88 + 140.40 + band 2.16 + margin 2.16
   Aspect ratio  2.04           613.44 / 301.32
   Area          184,842 um^2   the specification allows at most 195,000 um^2
                                and an aspect of 1.9 to 2.1
   ============  =============  ==================================================

The lower-left corners of the placed partitions, as the floorplan computes
them, are given below.

.. table:: Partition placement, eight-partition unit

   =========  =======  =======  ===========
   Partition  x (um)   y (um)   Orientation
   =========  =======  =======  ===========
   0          15.120   156.600  R0
   1          162.000  156.600  R0
   2          308.880  156.600  R0
   3          455.760  156.600  R0
   4          15.120   4.320    MX
   5          162.000  4.320    MX
   6          308.880  4.320    MX
   7          455.760  4.320    MX
   =========  =======  =======  ===========

The top pins follow section 8.4. The flow inputs are on the west edge and
the outputs on the east edge, the AHB-Lite pins, ``fab_clk`` and the resets
on the south edge of the west strip, and ``core_clk`` at the south-west
corner. The scan pins of partitions 0 to 3 are on the north edge over their
partition and those of partitions 4 to 7 on the south edge under theirs.

The central channel carries the buses of section 8.5 with eight lanes of
valid, ready and status, 226 wires against the 324 adjusted tracks of the
11.88 um channel. Placed with ideal clocks, the top had a WNS of +3.5 ps at
SS (run T38).

15.4 Clocks
-----------

The clock structure of release 1.x does not fit the larger top. The balanced
route from the corner to the outer partition pins is 682 um, 107 um more than
release 1.x's 575 um, and at release 1.x's routed rates the latest sink would
arrive at about 607 ps (design review, section 6, row 14). The budget is
therefore split so that the top reaches the partition pins in 320 ps and the
partition tree reaches its mean leaf in 230 ps. The top's registers are set
between the partitions' earliest and mean leaves, so the latest sink of both
levels is a partition leaf, at about 565 ps.

The limits below hold at SS through both levels and are judged by the clock
hierarchy check at ``fcu8_top``.

.. table:: Core clock budget, eight-partition unit

   ===========================================  =======
   Figure                                       Limit
   ===========================================  =======
   Insertion delay to the latest sink           600 ps
   Skew through both levels                     100 ps
   Partition clock pins, from the clock port    320 ps
   Spread of the partition clock pins           10 ps
   Partition mean leaf, from its clock pin      230 ps
   Skew inside a partition                      30 ps
   ===========================================  =======

The top's tree is built by its clock stage script. LVT BUFx16f repeaters at
most 150 um apart carry the trunk from the corner pin north along the west
strip and east along the central channel to the middle of the four partition
columns. The split to the columns is a stage of its own. At the trunk's end
one driver for each half of the channel takes a branch to the middle of its
two columns, where one driver for each column takes it on to the column. The
column's driver feeds the two partition pins north and south of the channel.
No branch is longer than the repeater spacing, and every partition pin is
behind the same stages. The trunk, split and branch nets run on M7 up the
strip and on M6 along the channel: the tree stage routes them alone, on
guides of their own, before any other net, and before the finish routes
every signal wire again it puts obstructions on M6 on each side of their
runs along the channel, so that no signal wire runs on M6 within 0.44 um
of them where the bands reach (they stop short of power straps, kept wires
and the trunk's pins). Routed with the rest of the
design, the router had put them on M5 and M4 and in the channel's crowded
edge rows (run T69). The last round of the top's finish puts the early
pins' buffers below the split on RVT, the lowest first, until the pins lie
within 6 ps; with the trunk routed alone, the pins lay within 2 ps and it
made no swap (run T72).

The top's 2,323 registers lie in six regions, the west strip, the east strip
and one along the channel for each partition column. Each region has a driver
at the middle of its registers, fed from the trunk by repeaters at most 150
um apart from the trunk's end, the west strip's included, so both strips
reach their registers over the same kind of stages and their arrivals keep
together from SS to FF. Fed from the trunk beside it, the west strip needed
ten delay buffers, which shrink more than wire from SS to FF, and its port
registers ran 52 ps ahead of the port registers' mean at FF in the
six-partition top (run T55). The tool builds each region's tree from its
driver. Delay buffers ahead of a
region's feed set its mean arrival 20 ps below the latest leaf of the
partition view, read with the clock wires estimated as M6, which the trunk
and the feeds take. A skew trim then keeps the registers within 35 ps.
The routed trunk reads the pins earlier than that estimate, so the last
round of the top's finish reads the registers' mean on the routed
extraction and brings it towards the same aim by threshold swaps that move
no wire, one level of the tree at a time for every region alike (the
register root, the first feed repeaters and the region drivers towards
RVT, or the region drivers' loads and then the leaf buffers towards LVT).
Levelled on the M5 estimate, the regions came out routed from 534 to 613 ps
late at SS (run T40), because the estimate overstates the long feeds; on
the M6 estimate they came out from 529 to 562 ps (run T41). A
first trial with a single register tree from the middle of the channel gave
leaf nets of 1.4 ns of slew and 500 ps of register skew, which is why the
registers are split into regions. The top's ECO puts the buffers of register
leaves later than 560 ps on LVT, as release 1.x's does above 535 ps (section
9.2).

Every clock net of the top has a non-default rule of double spacing on M5 to
M7, so signal routes keep a track away from the clock wires.

The partition's tree keeps the regions of section 9.1, the port band and
the two field channels. A BUFx24 at the pin drives the root buffer of each
region's tree, which the tool builds from a driver at the middle of the
region's registers; that driver leaves once the tree is built, since the
tool's root stands beside it. The banks are clocked one stage early, from a
BUFx24 beside each channel's root, fed from the pin's buffer, so the
channel roots drive their branches alone. Every buffer of the tree is LVT
(BUFx8, BUFx12 and BUFx16f), where release 1.x's tree below the region
drivers is RVT, and the skew trim aims at 25 ps on placement estimates.
Routed, the partition's ECO stage puts each leaf buffer whose earliest
register is more than 27 ps before the latest on its RVT twin. The
partition needs the speed because release 1.x's tree measured 254 ps of
mean leaf routed (run P26) and the square outline puts the channel ends
about 175 um of wire from the pin. Partition P34, with the region drivers
in the path and the banks on the channel roots, read 230.1 ps of mean leaf
and 33.7 ps of register skew (run T65; Eight-partition unit clock trees,
section 5).

The clock figures are given below, from the partition's tree stage and the
top's clock trial on placement estimates, and from the routed release
build. The partition's mean and skew count its registers, whose tree the
budget covers; its banks are clocked a stage early by design and count in
the figures through both levels.

.. table:: Core clock trials

   ==============================================  ==========================  ===================
   Figure                                          Eight-partition unit        Release 1.x
   ==============================================  ==========================  ===================
   Partition mean leaf, tree stage                 234.0 ps (run P27)          270.0 ps
   Partition leaves, tree stage                    226.4 to 247.3 ps (P27)
   Partition skew, tree stage                      20.9 ps (P27)               27.7 ps
   Partition mean leaf, routed                     229.0 ps (T45)              254 ps (P26)
   Partition register skew, routed                 28.6 ps (T45)               26.2 ps (P26)
   Worst clock pin slew at TT, routed partition    26.8 ps (P27)
   Partition clock pins, M6 estimate of the trunk  349.4 to 350.4 ps (T38)     291 ps
   Partition clock pins, routed                    331.1 ps, spread 3.2 ps     269.2 to 274.5 ps
                                                                               (T37)
   Top register skew after the tree                34.8 ps (T38)
   Top setup and hold after the tree               +8.5 and +4.4 ps (T38)
   Latest sink and skew, both levels, routed       574.8 and 68.5 ps (T45)     565.0 and 92.1 ps
                                                                               (T37)
   Partition mean leaf, tree stage, release 2.1    211.6 ps (P35)
   Partition skew, tree stage, release 2.1         24.9 ps (P35)
   Partition mean leaf, routed, release 2.1        206.9 ps (T81)
   Partition register skew, routed, release 2.1    26.8 ps (T81)
   Partition clock pins, routed, release 2.1       335.1 to 337.1 ps (T81)
   Latest sink and skew, routed, release 2.1       560.4 and 62.5 ps (T81)
   ==============================================  ==========================  ===================

On placement estimates release 1.x's partition tree read 16 ps above its
routed mean leaf, and its partition pins about 20 ps above their routed
arrival. The 230 and 320 ps limits apply to the routed figures.

Routed, the partition pins miss their 320 ps share by 11 ps in release 2.0
(run T45) and by 17.1 ps in release 2.1 (335.1 to 337.1 ps, run T81). Three
trunks were tried on the same floorplan: BUFx16f repeaters 150 um apart,
BUFx24 repeaters 110 um apart and BUFx16f repeaters on 0.12 to 0.16 um wide
wires. The first is kept as the fastest (Eight-partition unit clock trees,
section 4), routed on its own on M7 and M6 (section 7 there). The latest
sink and the skew through both levels stay within 600 and 100 ps in both
releases: 560.4 and 62.5 ps in release 2.1 (run T81), where partition P35
reads 206.9 ps of mean leaf behind its pin and 26.8 ps of register skew,
and the latest sink is a partition leaf. The top's registers' mean lies at
535.2 ps, between the partitions' earliest leaf (497.9 ps) and mean leaf
(542.9 ps); levelled in the tree stage alone, on an M6 estimate of the
trunk that reads the pins 13 ps late, it lay 9.0 ps after the mean leaf
(run T72).

15.5 Flow gaps closed
---------------------

Release 1.x left three gaps in the flow that only its top's ECO covered
(integration notes, section 12, and the Top repeater ECO record). The
eight-partition flow closes them as listed below.

.. table:: Flow gaps closed

   ================  ========================================  ========================================
   Gap               Release 1.x                               Eight-partition flow
   ================  ========================================  ========================================
   Pin transition    no limit in the partition's views or the  every input pin of the partition's
                     top's SDC, so the long nets into the      timing views carries max_transition 320,
                     partitions reached 1.1 ns until the       the top's SDC sets
                     top's ECO placed repeaters                ``set_max_transition 320`` and sign-off
                                                               judges 0.32 ns at both levels, so the
                                                               top's repair buffers the long nets
   Scan input hold   +3.4 ps at FF inside the partition, and   a second buffer on each scan input in
                     a BUFx2 ahead of each of the 48           the partition's scan stage, and a BUFx2
                     partition scan inputs placed by the       ahead of each of the 64 partition scan
                     top's ECO                                 inputs in the top's tree stage
   Clock coupling    the ECO's rerouted nets kept 0.6 um       double spacing on M5 to M7 for every
                     clear of the clock wires                  clock net of the top
   Last misses       the repeater ECO on the released top      the finishing ECO, a stage of the
                                                               derivative's own flow
   ================  ========================================  ========================================

The six-partition unit's flow takes two of these gaps into its own flow
from release 1.2 on: its top's SDC sets ``set_max_transition 320``, its
sign-off judges 0.32 ns at every pin of the top, and the same finishing ECO
ends its flow (``make finish-top``). Its partition is release 1.x's, so the
partition's views carry no transition limit of their own, the top places no
buffer ahead of the partition scan inputs, and the top's clock nets below
the trunk carry no spacing rule. The repeater ECO of release 1.1 stays in
``eco/`` outside the build.

The partition's views are written one corner a session, without the clock
port's driving cell. The views for the top's clock trial are written from
the partition's tree stage on placement estimates (``make
fcu8-clock-trial``), so the top's clock can be tried before either floorplan
is fixed.

The routed partition of run P27 kept 4.1 ps of hold at FF, its worst paths
running from the scan inputs to the first flop of each chain. With the
second buffer on each scan input, run P28 kept 13.7 ps at sign-off. The
release build (runs P30 and P32) keeps 0.7 ps, since its worst hold paths moved to
the fill inputs of the port band (``fill_data`` into ``beat_data``), where
the skew trim delays the capturing leaf. The aim of 6 ps is missed there.

The top's ECO routes every signal net again after it has sized the slow
drivers, and repairs hold in the flow's constraints, whose two clocks have
no common period. On run T40 that left seven pins over the 320 ps limit
(398 ps worst, on 195 um of channel wire) and 42 ps of hold missing in
shift, where the raw fabric reset reaches the core's fabric-running
synchroniser through its test bypass. A finishing ECO (``make
finish-fcu8-top``, and ``make finish-top`` for the six-partition top)
therefore works on the ECO's routed database in shift mode, in two rounds of
a session each: delay cells go ahead of every endpoint under 10 ps of hold at
FF, one a round for up to twelve rounds, and a repeater goes halfway along
every net over 250 ps at SS. Only the changed nets are routed again. Each
round saves its database before it extracts, since extraction drops the
router's patches: with both rounds in one session, the second round's
database had lost them (run T57: 12,274 minimum-area markers on M2 at
sign-off). The eight-partition finish adds a third round, in a session of
its own: it levels the partition clock pins (section 15.4), gives each
clock pin still over 62 ps at SS a buffer of its own, and gives the far
half of the loads of a slow net on a failing path a copy of its driver.
Last, it puts every RVT cell of the top on a path into a partition input
under 60 ps of setup slack at SS on its LVT twin, since the partition's
timing views hold one setup value an input, with no table over its slew:
flat timing through both levels read such paths at -11.1 ps where the views
read +35.8 ps (run T67). The top is delivered from this database.

15.6 Scan
---------

The chains follow section 11. Each partition has eight chains, of 627 flops
in run P34. The top has four chains of 761, 761, 761 and 759 flops in run
T61, none over 800. Chain 3 holds the fabric flops, split at its two ends,
and the westernmost core flops between two lockup latches (section 11). The
ports are 68 bits wide, with bits 0 to 3 for the top's chains and bit 4 +
8p + c for chain c of partition p. A shift of the longest chain takes 761
cycles.

15.7 Throughput
---------------

The unit rate of section 12.2 at eight partitions and N = 6 is derived
below.

.. table:: Throughput, eight-partition unit

   ============================  =============================  =====================================
   Item                          Value                          Derivation
   ============================  =============================  =====================================
   Vector passes per row, N = 6  154                            16 x 7 + 36 + 6
   Cycles per group row          362                            154 / 0.425
   Unit rate                     353 vectors per 1000 cycles    8 x 16 x 425 / 154, in each direction
   8K120 need                    279.3 vectors per 1000 cycles  section 12.2
   Margin                        26%                            353 / 279.3
   ============================  =============================  =====================================

The merge overlaps the credit rounds of partitions on the two lanes of the
result bus (section 5.4), so a round of read-outs takes less than a step.
The top workload run at eight partitions (N = 6, section 12.2) measures
381.0 vectors per 1000 cycles, 336 cycles a group row, which is 458.3
vector passes per 1000 cycles in each partition, against the unit rate of
353 and the need of 279.3, and every top run passes. Line and branch
coverage at eight partitions is 99.6% and 98.5% at the top (commit c502e80)
and 99.87% and 99.58% in the partition. In a group row of 336 cycles the
fill bus carries 144 beats (43%) and each lane of the result bus 64 (19%).

15.8 Power
----------

The IR-drop shares of section 10.2 hold for the eight-partition unit, 2.25%
at the top and 0.75% in a partition. At 2.5 mW for each SRAM the unit's 64
banks are estimated at 160 mW. The IR analysis of the top counts the eight
partition copies of its level.
