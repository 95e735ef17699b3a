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
once and placed eight times. ``fcu_top`` holds the eight instances, the stripe
scheduler, the fill bus, the result merge, the stream ports and the register
block. Partitions are numbered 0 to 3 west to east in the north row and 4 to 7
west to east in the south row.

The sizing parameters stand in ``fcu_pkg``.

.. table:: Sizing parameters

   =================  =======  ==================================================
   Parameter          Value    Meaning
   =================  =======  ==================================================
   NUM_PARTITIONS     8        partitions, each owning one 16-column stripe
   MAX_ITERATIONS     6        largest iteration count N
   FILL_CREDITS       8        fill beats a partition can queue
   =================  =======  ==================================================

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
block rows high. Stripes are grouped in groups of NUM_PARTITIONS = 8. Group g
holds stripes 8g to 8g+S-1 with S = min(8, W-8g), and there are
G = ceil(W/8) groups. Stripe 8g+p of the group goes to partition p.

Both input streams carry the frame group by group. For each group, rows 0 to
H-1 are sent in order, and each row of the group is 4S+4 beats wide. It
covers the group-local columns c = -8 to 16S+7, which are block columns
128g+c of the frame, so a row holds 16S core columns and eight halo columns
on each side. For a full group this is 144 columns in 36 beats. Halo columns
outside the frame (block column below 0 or at least Wb) are sent with any
value and are marked out of frame by the scheduler.

The output streams use the same order without the halo, so a group row is 4S
beats wide (32 for a full group). Bit 28 of slot 0 is set on the first output
beat of each frame (group 0, row 0, beat 0).

An 8K frame (1920 x 1080 blocks) has W = 120 and H = 1080, which is 15 full
groups. A frame 3840 pixels wide has W = 60, so its last group holds S = 4
stripes, 20 input beats and 16 output beats a row.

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
therefore sees the state defined by this table whatever the order of work inside
a step, and the results are fully defined by sections 4.3 and 4.4. The oldest
row in use is r-14-2N (r-26 for N = 6), so 27 rows are resident and five rows
are free for the fill.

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
code k. Its flag and any other weight stay as they were. The result is written
to slot k mod 2 and slot (k-1) mod 2 is kept.

4.5 Result
----------

The result of a position is its vector from slot N mod 2, its flag and its
weight. Rows are read out in order, and each row as core columns 8 to 23.

5. Top function
===============

5.1 Frame start and configuration
---------------------------------

The core loads its configuration from the fabric registers at each frame
start. A frame starts when CTRL.ENABLE is set, both input streams hold a beat
with the start-of-frame mark at their heads, and the previous frame's last
result has reached the merge. The transfer uses a request and acknowledge pair
across the clock domains. A transfer that overlaps a fabric reset is discarded
and no frame starts until a later, complete transfer. The configuration is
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
partition sends a result beat only against a credit from the merge. The merge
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
   0x00C   ITER          RW    2:0 COUNT (0 to 6)                     6
   0x010   THRESH        RW    7:0 ALPHA, 31:16 BETA                  0x0100_0004
   0x014   WEIGHT        RW    6:0 LOW (8 to 127), 14:8 FILL          0x0000_2040
   0x018   STATUS        RO    0 BUSY, 1 CORE_RESET                   0
   0x01C   IRQ_STATUS    W1C   0 FRAME_DONE, 1 STREAM_ERROR           0
   0x020   FRAMES        RO    15:0 frames completed                  0
   0x024   DISCARDED     RO    15:0 forward, 31:16 backward beats     0
                               discarded outside a frame
   0x028   OOW_COUNT     RO    23:0 out-of-window core vectors of     0
                               the last completed frame
   ======  ============  ====  =====================================  =============

A write of COUNT above 6 stores 6, and a write of LOW below 8 stores 8. WIDTH
and HEIGHT of 0 stop frames from starting. ``fab_irq`` is high while
IRQ_STATUS.FRAME_DONE and IRQ_DONE_EN, or IRQ_STATUS.STREAM_ERROR and
IRQ_ERROR_EN, are both set.

7. Resets
=========

Each domain has its own reset. ``core_rst_n`` and ``fab_rst_n`` are
asserted asynchronously and released through a two-stage synchroniser. All
other logic uses synchronous reset.

A core reset alone discards the frame in progress, empties every partition and
FIFO, and keeps the fabric registers. The west ready outputs stay low until
every partition has left reset, and both streams then discard beats until
their next start-of-frame mark.

A fabric reset alone returns the registers to their reset values. The core
finishes its current frame from its shadow copy and starts no new frame, since
ENABLE is then clear. An AHB-Lite access whose address phase falls in the first
cycle after ``fab_rst_n`` rises is kept. Its address phase is captured while
the internal reset is still being released, and ``fab_hreadyout`` is held low
in its data phase until the release.
