===================================
Eight-partition unit floorplans
===================================

1. Partition
============

The eight-partition unit's partition (level ``fcu8_partition``) has the same
netlist as the six-partition unit's, since the partition reads neither
sizing value: 52,741 cells after synthesis, 5,016 flops and eight banks. Its
outline is re-drawn near-square, so that two rows of four make a top of
about 2:1. The die is 142.56 x 140.40 um (330 M5 pitches by 65 rows of
2.16 um), 20,015 um^2 against the specification's 19,100 to 20,300 um^2,
with an aspect of 1.02.

The banks keep their arrangement of release 1.x: four columns of two along
the north edge, 84 um high, each field's two columns facing its channel.
The channels are 37.84 um wide (49.72 um in release 1.x), and the logic
band along the port edge is 52 um high (32.6 um). The placer fills both
channels and the band evenly (layout picture of run P27), with no empty
band under the banks and no crowding at the channel mouths.

The following table gives the first placement of the outline against
release 1.x's partition at the same stage.

.. table:: Partition placement, setup at SS and hold at FF with ideal clocks

   ===========================  ==============  ==============
   Figure                       P27             release 1.x
   ===========================  ==============  ==============
   die (um)                     142.56 x 140.40 166.32 x 120.96
   WNS (ps)                     -2.4            -8.3 routed
   hold WNS (ps)                -3.5            n/a
   utilisation (%)              47.7            48.0
   sign-off utilisation (%)     62.8            63.1
   ===========================  ==============  ==============

Utilisation is the specification's (standard cells and taps over the core
less the banks). The floorplan check reads 52.0% on the routed database.
The placed timing is within 5% of the period, so the outline was kept.

2. Top
======

The top (level ``fcu8_top``) keeps release 1.x's strips, gaps and central
channel and places the partitions in two rows of four: partitions 0 to 3
west to east in the north row (R0), 4 to 7 in the south row (MX), every
port edge facing the central channel. The die is 613.44 x 301.32 um,
184,842 um^2 against at most 195,000 um^2, with an aspect of 2.04.

.. table:: Top outline

   ==========================  ==========  ==========================
   Part                        Size (um)   Note
   ==========================  ==========  ==========================
   west and east strips        15.12       port logic, 25% density
   gaps within a row           4.32        half a gap of halo a side
   central channel             11.88       buses and clock trunk
   rows north and south        2.16        scan port buffers
   partition                   142.56      width and pitch 146.88
   ==========================  ==========  ==========================

Flow inputs are on the west edge, outputs on the east edge, the AHB-Lite
pins, ``fab_clk`` and the resets on the south edge of the west strip, and
``core_clk`` at the south-west corner. Each partition's scan pins sit on
the die edge beside it.

The first placement of the top (run T38, on views from the partition's
clock-tree stage) reached +3.5 ps WNS at SS with ideal clocks and 2,590
flops, 16,186 cells with taps. The top's registers lie in the two strips
and in clusters along the central channel, one near each partition column.
