=========================================
Montbard-FCU interface
=========================================

1. Design
=========

``fcu_top`` has two clock domains. The four stream ports run on ``core_clk``
(891 MHz). The AHB-Lite register slave and ``fab_irq`` run on ``fab_clk``,
which is asynchronous to ``core_clk`` and runs at 80 to 400 MHz. Each domain has its own reset.
The six ``fcu_partition`` instances are reached only through the partition
ports of section 4, all on ``core_clk``.

The eight-partition unit (releases 2.0 and 2.1) has the same ports, registers and
resets, with eight partition instances and N up to 6. The widths, beat
counts and register values that differ between the two products are given
in section 7. Elsewhere this document gives release 1.x's values.

Vector slots, stream beats, window words and the stream order are defined in
the specification (Montbard-FCU flow-consistency unit), sections 2.1 Vectors,
2.2 Stream beats, 2.3 Window word and 3 Stream order. The results that the
unit computes are defined in its section 4 Partition function. This document
gives what is seen at the ports and registers.

2. Top ports
============

2.1 Port list
-------------

The top ports are listed below. Every input and output is sampled or driven at
a rising edge of the clock given in the table.

.. table:: Top ports

   =============  ===  =====  ========  =================  =======================================
   Port           Dir  Width  Clock     Edge               Meaning
   =============  ===  =====  ========  =================  =======================================
   core_clk       in   1      n/a       south-west corner  core clock, 891 MHz
   core_rst_n     in   1      async     south              core reset, active low
   fab_clk        in   1      n/a       south              fabric clock, 400 MHz
   fab_rst_n      in   1      fab_clk   south              fabric reset, active low
   in_fwd_valid   in   1      core_clk  west               forward beat valid
   in_fwd_data    in   128    core_clk  west               forward field beat (section 2.2 of the
                                                           specification)
   in_fwd_ready   out  1      core_clk  west               forward beat taken
   in_bwd_valid   in   1      core_clk  west               backward beat valid
   in_bwd_data    in   128    core_clk  west               backward field beat
   in_bwd_ready   out  1      core_clk  west               backward beat taken
   out_fwd_valid  out  1      core_clk  east               refined forward beat valid
   out_fwd_data   out  128    core_clk  east               refined forward field beat
   out_fwd_ready  in   1      core_clk  east               forward beat taken by the interpolator
   out_bwd_valid  out  1      core_clk  east               refined backward beat valid
   out_bwd_data   out  128    core_clk  east               refined backward field beat
   out_bwd_ready  in   1      core_clk  east               backward beat taken by the interpolator
   fab_hsel       in   1      fab_clk   south              slave select
   fab_haddr      in   12     fab_clk   south              byte address
   fab_htrans     in   2      fab_clk   south              transfer type
   fab_hwrite     in   1      fab_clk   south              write when high
   fab_hsize      in   3      fab_clk   south              transfer size, word (2) only
   fab_hwdata     in   32     fab_clk   south              write data
   fab_hready     in   1      fab_clk   south              previous transfer complete
   fab_hrdata     out  32     fab_clk   south              read data
   fab_hreadyout  out  1      fab_clk   south              transfer complete
   fab_hresp      out  1      fab_clk   south              0 OKAY, 1 ERROR
   fab_irq        out  1      fab_clk   south              interrupt, active high level
   scan_en        in   1      shift     north              scan shift enable
   scan_mode      in   1      static    north              test mode
   scan_in        in   52     shift     north, south       scan chain inputs (section 2.5)
   scan_out       out  52     shift     north, south       scan chain outputs (section 2.5)
   =============  ===  =====  ========  =================  =======================================

``scan_in`` and ``scan_out`` are 68 bits wide in the eight-partition unit.

2.2 Streams
-----------

Each stream is a valid and ready channel of 128-bit beats. A beat is
transferred at a rising edge of ``core_clk`` at which valid and ready are both
high. The unit drives ``in_*_ready``, ``out_*_valid`` and ``out_*_data`` from
registers, and none of them depends combinationally on a stream input.
``in_*_ready`` is also gated by the synchronised core reset, so it falls as
soon as the reset is asserted. Once
``out_*_valid`` is high it stays high, with ``out_*_data`` unchanged, until
the beat is taken. The unit places no rule on how a sender drives
``in_*_valid``.

Both input streams carry the frame in the order of section 3 of the
specification, and both output streams return it in the same order without the
halo. With W stripes (FRAME.WIDTH), H rows (FRAME.HEIGHT), G = ceil(W/6)
groups and S stripes in a group, every stream carries the beat counts below.

.. table:: Beats of one frame

   ================  ===================  ===============  ============================
   Stream            Beats per group row  Beats per frame  8K frame (W = 120, H = 1080)
   ================  ===================  ===============  ============================
   in_fwd, in_bwd    4S + 4               H (4W + 4G)      604,800
   out_fwd, out_bwd  4S                   4WH              518,400
   ================  ===================  ===============  ============================

In the eight-partition unit G = ceil(W/8) and S is at most 8, which gives
the beat counts of section 7.

The input streams are handled as follows.

1. Each input stream has its own handshake and a skid register of two
   beats. Outside a frame, that is after a core reset or after the last input
   beat of a frame, each stream takes and discards beats until a beat with
   bit 28 of slot 0 set is at its head. That beat is held, and the stream's
   ready goes low once its skid register is full. Every discarded beat is
   counted in DISCARDED. After a core reset a stream can also discard marked
   beats, as section 5.1 states.
2. A frame starts as section 5.1 of the specification (Frame start and
   configuration) states. Within the frame the scheduler takes one beat of
   each stream together, so one stream can run ahead of the other only by
   the depth of its skid register.
3. The frame ends for the input streams with their last beat as counted from
   FRAME. A later beat that carries no start-of-frame mark is discarded.
4. Bits 31:29 of every input slot and bit 28 of slots 1 to 3 are ignored.
   Halo columns outside the frame may carry any vector, and bit 28 of slot 0
   keeps its meaning on every beat.

Each output slot carries one result, placed as the Result table of section 4.3
shows, so slot bits 27:0 hold the vector, bit 29 the out-of-window flag and
bits 31:30 the weight bits 6:5. Bit 28 of slot 0 is set on the first beat of
the frame and is 0 on every other beat and slot. The two output streams have
separate FIFOs and handshakes.

2.3 AHB-Lite slave
------------------

The register block is an AHB-Lite slave with a 12-bit byte address. A transfer
is performed when ``fab_hsel`` is high, ``fab_htrans`` is NONSEQ or SEQ and
``fab_hready`` is high in its address phase. SEQ and NONSEQ are treated alike.
An IDLE or BUSY transfer, or an address phase with ``fab_hsel`` low, completes
with OKAY and no wait state and has no effect.

The mapped addresses are the register offsets 0x000 to 0x028 of section 3.
Every other address is unmapped, including an address with ``fab_haddr[1:0]``
not zero. The responses are given below.

.. table:: AHB-Lite responses

   ======================  ===================  ==============================================
   Transfer                Response             Effect
   ======================  ===================  ==============================================
   word read, mapped       OKAY, no wait state  register value in the data phase
   word write, mapped      OKAY, no wait state  writable fields updated at the end of the data
                                                phase
   word write to RO field  OKAY, no wait state  ignored
   word read, unmapped     OKAY, no wait state  reads 0
   word write, unmapped    OKAY, no wait state  ignored
   fab_hsize other than 2  ERROR, two cycles    no write, read data 0
   ======================  ===================  ==============================================

The ERROR response holds ``fab_hreadyout`` low and ``fab_hresp`` high in the
first cycle of the data phase, and ``fab_hreadyout`` and ``fab_hresp`` high in
the second. ``fab_hreadyout`` is low at no other time except after a fabric
reset (section 5.2). A read whose data phase directly follows the data phase
of a write to the same register returns the value that the write stored.

2.4 Interrupt
-------------

``fab_irq`` is high while IRQ_STATUS.FRAME_DONE and CTRL.IRQ_DONE_EN are both
set, or IRQ_STATUS.STREAM_ERROR and CTRL.IRQ_ERROR_EN are both set. It is
driven from a register, so it follows a change of those bits one ``fab_clk``
cycle later. It falls when the status bit is cleared or its enable is cleared.

2.5 Scan
--------

Bits 0 to 3 of ``scan_in`` and ``scan_out`` are the top's chains, and bit 4 +
8p + c is chain c of partition p, so the ports are 4 + 8 x 6 = 52 bits wide.
The chain pins of partitions 0 to 2 are on the north edge over their
partition, and those of partitions 3 to 5 on the south edge under theirs.
``scan_en``, ``scan_mode`` and bits 0 to 3 of ``scan_in`` are on the north
edge of the west strip, and bits 0 to 3 of ``scan_out`` at the west end of the
south edge. In functional mode ``scan_en`` and ``scan_mode`` must be low, and
``scan_out`` carries no defined value. The chains and the shift mode are
described in section 11 (Test) of the specification. The scan ports of the
eight-partition unit are given in section 7.

3. Registers
============

3.1 Fields
----------

Every register is 32 bits wide at a word address. Reserved bits read as 0 and
ignore writes. The fields are listed below with their reset values.

.. table:: Register fields

   ======  ==========  =====  ============  ======  ===========  ==================================
   Offset  Register    Bits   Field         Access  Reset        Meaning
   ======  ==========  =====  ============  ======  ===========  ==================================
   0x000   ID          31:0   ID            RO      0x4643_5501  identification
   0x004   CTRL        0      ENABLE        RW      0            frames may start
   0x004   CTRL        1      IRQ_DONE_EN   RW      0            FRAME_DONE drives fab_irq
   0x004   CTRL        2      IRQ_ERROR_EN  RW      0            STREAM_ERROR drives fab_irq
   0x008   FRAME       7:0    WIDTH         RW      120          frame width W in stripes
   0x008   FRAME       26:16  HEIGHT        RW      1080         frame height H in block rows
   0x00C   ITER        2:0    COUNT         RW      5            iteration count N, a write above 5
                                                                 stores 5
   0x010   THRESH      7:0    ALPHA         RW      4            threshold scale alpha
   0x010   THRESH      31:16  BETA          RW      256          threshold floor beta
   0x014   WEIGHT      6:0    LOW           RW      64           low-weight limit W_LOW, a write
                                                                 below 8 stores 8
   0x014   WEIGHT      14:8   FILL          RW      32           fill weight W_FILL
   0x018   STATUS      0      BUSY          RO      0            a frame is in progress
   0x018   STATUS      1      CORE_RESET    RO      0            the core domain is in reset
   0x01C   IRQ_STATUS  0      FRAME_DONE    W1C     0            a frame has completed
   0x01C   IRQ_STATUS  1      STREAM_ERROR  W1C     0            start-of-frame mark inside a frame
   0x020   FRAMES      15:0   COUNT         RO      0            frames completed, wraps at 65,536
   0x024   DISCARDED   15:0   FORWARD       RO      0            forward beats discarded outside a
                                                                 frame, wraps at 65,536
   0x024   DISCARDED   31:16  BACKWARD      RO      0            backward beats discarded outside a
                                                                 frame, wraps at 65,536
   0x028   OOW_COUNT   23:0   COUNT         RO      0            out-of-window core vectors of the
                                                                 last completed frame, both fields
   ======  ==========  =====  ============  ======  ===========  ==================================

In the eight-partition unit ITER.COUNT resets to 6, and a write above 6
stores 6.

A write of 1 to an IRQ_STATUS bit clears it, and a write of 0 has no effect.
The status fields follow the core through synchronisers. They change at most
seven ``fab_clk`` cycles plus three ``core_clk`` cycles after the event in the
core, or nine plus four where each synchroniser resolves a cycle late, and
``fab_irq`` follows one ``fab_clk`` cycle later. A status word carries at most
63 discarded beats of each stream, so DISCARDED counts every beat discarded at
one a cycle while ``fab_clk`` runs at 61 MHz or more.

3.2 Frame events
----------------

A frame starts as section 5.1 of the specification states. At the start the
core takes one copy of CTRL.ENABLE, FRAME, ITER, THRESH and WEIGHT, read from
the registers in a single ``fab_clk`` cycle, and the frame starts only if that
copy has ENABLE set and WIDTH and HEIGHT above 0. STATUS.BUSY is set from the
start.

A frame is complete when its last result has reached the merge. At that point
FRAMES is incremented, OOW_COUNT takes the count of the frame,
IRQ_STATUS.FRAME_DONE is set and STATUS.BUSY is cleared unless the next frame
starts at once. Note that the last output beats of the frame can still be in
the output FIFOs at that time. OOW_COUNT is the sum over both fields of the
in-frame core positions that pass 0 flagged out of window.

The frame's first fill beat is issued between two ``fab_clk`` plus eight
``core_clk`` cycles and three ``fab_clk`` plus ten ``core_clk`` cycles after
the copy, or four plus twelve where each synchroniser resolves a cycle late.
A write that clears CTRL.ENABLE, or a fabric reset (section 5.2), after the
copy can therefore still let that one frame through.

A register write therefore takes effect at the first frame start after the
write completes. A write that completes in the cycle of the copy is taken
either by that frame or by the next, but a register is never split between
them. To change several registers for one frame, software clears CTRL.ENABLE,
waits for STATUS.BUSY to clear, writes the registers and sets ENABLE again.

FRAMES, DISCARDED and OOW_COUNT are cleared by a fabric reset only. A core
reset keeps them, and a frame discarded by a core reset changes none of them.

4. Partition ports
==================

4.1 Port list
-------------

The partition ports are listed below. All of them are on ``core_clk``, and
every one is registered inside the partition, so an input is first used in the
cycle after it is sampled and no path crosses the partition combinationally.
The port edge is the south edge in the partition's own frame.

.. table:: Partition ports

   ===============  ===  =====  ============  =============================================
   Port             Dir  Width  Edge          Meaning
   ===============  ===  =====  ============  =============================================
   core_clk         in   1      port, middle  core clock
   core_rst_n       in   1      port          synchronous reset, active low
   fill_valid       in   1      port          fill beat delivered
   fill_ready       out  1      port          one fill credit returned
   fill_data        in   56     port          backward and forward vector slots
   fill_tag         in   8      port          row marks, frame mark and window column
   res_valid        out  1      port          result beat sent
   res_ready        in   1      port          one result credit granted
   res_data         out  62     port          backward and forward results
   res_tag          out  2      port          row marks
   cfg_iterations   in   3      port          iteration count N (ITER.COUNT)
   cfg_alpha        in   8      port          threshold scale (THRESH.ALPHA)
   cfg_beta         in   16     port          threshold floor (THRESH.BETA)
   cfg_low_weight   in   7      port          W_LOW (WEIGHT.LOW)
   cfg_fill_weight  in   7      port          W_FILL (WEIGHT.FILL)
   sts_busy         out  1      port          a stripe is held
   sts_oow_count    out  2      port          core vectors flagged out of window this cycle
   scan_en          in   1      north         scan shift enable
   scan_mode        in   1      north         test mode
   scan_in          in   8      north         scan chain inputs
   scan_out         out  8      north         scan chain outputs
   ===============  ===  =====  ============  =============================================

``core_rst_n`` has already been synchronised and pipelined by the top. The
partition delays it by one flop for its internal reset. The flops that drive
the outputs take the pin as well, so from the first edge at which it is low
``fill_ready``, ``res_valid`` and ``sts_busy`` are low and ``sts_oow_count``
is 0, and they stay so for one cycle after the release. The capture flops of
``fill_valid`` and ``res_ready`` take the pin alone, so a fill beat or a
result credit in the first cycle after the release is kept.

4.2 Fill
--------

The fill beat holds one vector of each field at one window position, in the
fields below. Each slot has the format of section 2.1 of the specification.

.. table:: Fill beat

   =========  =====  ===============================================
   Port       Bits   Field
   =========  =====  ===============================================
   fill_data  27:0   forward slot
   fill_data  55:28  backward slot
   fill_tag   4:0    window column u
   fill_tag   5      first_row, the beat belongs to stripe row 0
   fill_tag   6      last_row, the beat belongs to stripe row H-1
   fill_tag   7      out_of_frame, the column lies outside the frame
   =========  =====  ===============================================

The fill is credit based.

1. After reset the sender holds FILL_CREDITS = 8 credits.
2. Each cycle with ``fill_valid`` high delivers one beat and spends one
   credit. The partition accepts every beat delivered, and the sender must
   not deliver a beat without a credit.
3. Each cycle with ``fill_ready`` high returns one credit. ``fill_ready`` is
   a one-cycle pulse per returned credit and is not a handshake with
   ``fill_valid``.
4. A stripe is sent row by row in order, and each row as the 32 beats u = 0
   to 31 in order. The row marks are equal on the 32 beats of a row, and a
   stripe of one row carries both marks.
5. The next stripe may follow at once. Its beats can wait in the fill queue
   until the previous stripe's last result has been sent, and no credit is
   returned while they wait.

4.3 Result
----------

A result beat holds the result of one core position in each field, in the
fields below.

.. table:: Result beat

   ========  =====  ============================================
   Port      Bits   Field
   ========  =====  ============================================
   res_data  30:0   forward result
   res_data  61:31  backward result
   res_tag   0      first_row, the beat belongs to stripe row 0
   res_tag   1      last_row, the beat belongs to stripe row H-1
   ========  =====  ============================================

Each 31-bit result holds the fields below, taken from the window word as
section 4.5 of the specification (Result) describes.

.. table:: Result

   =====  ==================  ================
   Bits   Field               Output slot bits
   =====  ==================  ================
   13:0   x                   13:0
   27:14  y                   27:14
   28     out-of-window flag  29
   30:29  weight bits 6:5     31:30
   =====  ==================  ================

The result port is credit based.

1. Each cycle with ``res_ready`` high grants one credit. The merge must keep
   at most 32 credits outstanding.
2. The partition sends one beat, with ``res_valid`` high for one cycle, for
   each credit. A beat follows its credit by at least one cycle, because both
   ports are registered.
3. Beats are sent in stripe order, rows 0 to H-1, and each row as the 16 core
   columns u = 8 to 23 in order. The row marks are equal on the 16 beats of a
   row.

4.4 Configuration and status
----------------------------

The ``cfg_*`` inputs must be stable from the first fill beat of a stripe until
the stripe's last result has been sent. The top changes them only between
frames, when every partition is idle, so it holds them for the whole frame.
The partition accepts ``cfg_iterations`` up to 6. The top gives at most 5 and
``cfg_low_weight`` of at least 8, since the registers clamp them.

``sts_busy`` is high while the partition holds any fill beat or owes any
result of a stripe. ``sts_oow_count`` gives, in each cycle, the number of
in-frame core positions (u = 8 to 23) that pass 0 flagged out of window in
that cycle. It is at most one, because the two fields share one pass-0
pipeline and write back in different cycles. The top sums it into
OOW_COUNT.

4.5 Scan
--------

The partition has eight chains of at most 800 flops each. In the RTL
``scan_out`` is driven low, and ``scan_in``, ``scan_en`` and ``scan_mode`` are
unread. The partition has no clock gates. The chains are stitched at layout,
where ``scan_en`` reaches the scan enable of the scan flops.

5. Resets
=========

5.1 Core reset alone
--------------------

``core_rst_n`` is asserted asynchronously and released through a two-stage
synchroniser. The top then passes the reset to the partitions through a
register pipeline of one stage for each column of partitions, so partitions 0
and 3 take it one cycle after the synchroniser, 1 and 4 two cycles and 2 and
5 three cycles after it. In the eight-partition unit the pipeline has four
stages, and partitions 0 and 4 take the reset one cycle after the
synchroniser, up to partitions 3 and 7 after four cycles.

The scheduler, fill bus, result bus and merge are held in reset from the
synchronised assertion until the last column has left reset. The
configuration shadow enters reset one stage after the last column, so no
partition sees its ``cfg_*`` inputs change while it holds a stripe.

``in_fwd_ready`` and ``in_bwd_ready`` fall with the assertion of
``core_rst_n``. ``out_fwd_valid`` and ``out_bwd_valid`` are low after the
first ``core_clk`` edge, and an output beat transferred at that edge belongs
to the discarded frame. The frame in progress is discarded, and every
partition, skid register and FIFO is emptied, so beats still in the output
FIFOs are lost. A marked beat that the reset discards before the scheduler
takes it sets no STREAM_ERROR. The fabric registers keep their values, and
every status event before the reset is recorded, including one whose status
word is still in the crossing. STATUS.CORE_RESET reads 1 and STATUS.BUSY
reads 0. The AHB-Lite slave works as usual throughout.

After the release, the input ready outputs stay low until every partition has
left reset. The first input beat can be transferred at the ``core_clk`` edge
that section 7 gives, counted from the rise of ``core_rst_n`` (one edge
later where the synchroniser resolves late), and
STATUS.CORE_RESET then reads 0. Both streams then discard beats until their
own start-of-frame mark. The next frame starts with a new copy of the
registers.

After a core reset alone the sender must carry on with the beats that it has
not transferred, on both streams. A sender that restarts its streams needs
both resets (section 5.3). The unit joins the two fields of one frame again
from the next frame whose start-of-frame beats it takes on both streams.
Where the reset removed a mark that one stream had taken while the same
frame's mark on the other stream was still at the sender, the other stream
discards that mark with its frame. The unit counts up to three such marks
either way. While three are counted, the ready output of the stream that is
ahead stays low until the other stream has discarded one of them.

5.2 Fabric reset alone
----------------------

``fab_rst_n`` is a synchronous input of ``fab_clk``, asserted and released
within its 1.0 ns budget of the integration notes (Montbard-FCU integration
notes), section 5. The register block takes it as the reset of its bus
handshake, and the rest of the fabric domain through a two-stage
synchroniser. While it is low the registers hold their reset values,
``fab_irq`` is low, and the slave drives ``fab_hreadyout`` high and
``fab_hresp`` OKAY and performs no transfer. A master must not start a
transfer then.

The core finishes its current frame from its shadow copy and starts no new
frame, since ENABLE is then clear. A configuration transfer that overlaps the
fabric reset is discarded, and no frame starts until a later, complete
transfer, unless the reset is asserted within the last three ``core_clk``
cycles before the frame would start. That one frame then starts from the
copy taken before the reset. Status events of the core that fall while the fabric domain is in
reset are lost, and those after the release are recorded as usual.

An access whose address phase falls in the first cycle after ``fab_rst_n``
rises, or in any later cycle, is performed. Its address phase is captured
while the internal reset is still being released, and ``fab_hreadyout`` is
held low in its data phase until the release, for at most two cycles (one
for an address phase in the second cycle).

5.3 Both resets
---------------

When both domains are in reset together for at least three ``core_clk``
cycles, the unit returns to its state after power-up, and each release
follows sections 5.1 and 5.2. The count of lost marks (section 5.1) is
cleared only then, so the power-up reset must meet this overlap, and after
both resets the sender must start both streams with the same frame.

5.4 First access after each reset
---------------------------------

The first access at each port after a reset has the outcome given below.

.. table:: First access after a reset

   ======  ================================================  ================================================
   Reset   Access                                            Outcome
   ======  ================================================  ================================================
   core    first in_fwd or in_bwd beat                       taken once ready rises after every partition has
                                                             left reset, and discarded unless it carries a
                                                             start-of-frame mark that section 5.1 does not
                                                             discard
   core    first out_fwd or out_bwd beat                     first beat of the next complete frame, with the
                                                             start-of-frame mark
   core    AHB-Lite access                                   unaffected, including during the reset
   fabric  AHB-Lite access in the first cycle after release  performed, with fab_hreadyout low until the
                                                             internal release
   fabric  stream beats                                      unaffected, the frame in progress completes
   ======  ================================================  ================================================

6. Meeting points
=================

Where two requests can meet on one address or resource, the outcome is given
below, or the order is stated to be free.

.. table:: Meeting points

   =======================================================  ==========================================================
   Case                                                     Outcome
   =======================================================  ==========================================================
   Two partitions take one fill beat                        The beat (a halo column) waits until both partitions hold
                                                            a credit, and it spends one credit of each.
   Fill, own reads, warp reads, write-backs at one bank     The order is free. The results are defined by section 4.2
                                                            of the specification (Schedule).
   Result read of a row and its last write-back             The result read follows the write-back (section 4.2 of the
                                                            specification).
   IRQ_STATUS event and W1C write of that bit in one cycle  The bit stays set.
   Register write during a frame                            Taken at the next frame start only.
   Register write in the cycle of the frame-start copy      Taken by that frame or the next, never split within one
                                                            register.
   CTRL.ENABLE cleared during a frame                       The frame completes, and no new frame starts.
   Forward and backward beats at different times            Each stream has its own handshake. Outside a frame each
                                                            discards until its own start-of-frame beat, and the frame
                                                            starts when both hold one.
   Start-of-frame mark on a later beat of a frame           IRQ_STATUS.STREAM_ERROR is set, and the beat is used as
                                                            data in its position.
   AHB-Lite access of a size other than word                Two-cycle ERROR response, no write.
   Access to an unmapped address                            A read returns 0, a write is ignored, OKAY.
   Write to a read-only field or reserved bits              Ignored, OKAY.
   Read directly after a write to one register              Returns the value that the write stored.
   Back-pressure on one output stream                       The other stream continues, and the merge stops only when
                                                            the stalled stream's FIFO is full. No beat is lost or
                                                            reordered.
   Fabric reset during a configuration transfer             The transfer is discarded, and no frame starts until a
                                                            later, complete transfer, unless the reset falls in the
                                                            last three core_clk cycles before the frame start
                                                            (section 5.2).
   First access after each reset                            As section 5.4 gives.
   =======================================================  ==========================================================

7. Sizes of both products
=========================

Release 1.x (versions 1.0 to 1.2) has six partitions and N up to 5. The
eight-partition unit (releases 2.0 and 2.1) is built from the same RTL with eight
partitions and N up to 6. Both have the ports, registers and partition
ports of sections 2 to 4. The values at the ports that follow from the two
sizes are given below.

.. table:: Sizes at the ports

   ======================================  ===================  ====================
   Item                                    Release 1.x          Eight-partition unit
   ======================================  ===================  ====================
   Partitions                              6                    8
   Stripes in a full group                 6                    8
   Groups G of a frame                     ceil(W/6)            ceil(W/8)
   Full group row, input beats             28                   36
   Full group row, input columns           112 (96 core,        144 (128 core,
                                           16 halo)             16 halo)
   Full group row, output beats            24                   32
   8K frame, beats on each input stream    604,800              583,200
   8K frame, beats on each output stream   518,400              518,400
   scan_in and scan_out width              52                   68
   Partition chain bits                    4 to 51              4 to 67
   Partition chain pins, north edge        partitions 0 to 2    partitions 0 to 3
   Partition chain pins, south edge        partitions 3 to 5    partitions 4 to 7
   ITER.COUNT at reset and largest value   5                    6
   Core reset pipeline stages              3                    4
   core_clk edge of the first input beat   9 (7 with            10 (8 with
   after core_rst_n rises                  scan_mode set)       scan_mode set)
   ======================================  ===================  ====================

A group row of S stripes is 4S + 4 input beats and 4S output beats in both
products, and bit 4 + 8p + c of the scan ports is chain c of partition p in
both. Bits 0 to 3 are the top's chains and keep their pins and clocks.
