=====================
Partition closure
=====================

1. Outline and placement (P16)
==============================

Run P16 placed the partition of the fourteen-cycle pipeline in the first
revised outline, 162.432 x 120.96 um, to judge the arrangement of four bank
columns, two logic channels and a port band that is wider than tall. The
cells spread evenly over the band and both channels, and timing at
placement held.

::

   utilisation %                      48.4
   WNS                                38.8 ps
   hold WNS                           -3.6 ps

The eight-cycle pipeline then came in with 235 um^2 more synthesis area, and
the review of the closure plan found channel B over its share at 53%, so
the outline grew to 166.32 x 120.96 um (specification, section 8.1).

2. Eight-cycle pass 0 (P17 to P20)
==================================

Run P17 placed the eight-cycle pipeline in the final outline. The placed
design missed setup by 34.0 ps at SS, on the reads of bank 5 (the north bank
of the east column) into the warp fetch's cycle 3. After the clock tree the
miss grew to 92.0 ps, because the banks hung on the leaves' level were
clocked 40 ps after the registers (285 against 244 ps), so the read path
lost what the paths into the banks, at +89 ps, did not need.

::

   g_bank[5].u_bank.u_macro/rd_out[0]  u_warp_fetch/corner_twist[15]   -91.99
   g_bank[5].u_bank.u_macro/rd_out[15] u_warp_fetch/corner_twist[31]   -86.18

Two causes were found and fixed in turn.

- The banks now take their clock one tree stage above the nearest leaf,
  from a buffer at their clock pin, and run about 25 ps ahead of the
  registers. The miss fell to 28.2 ps after the tree.
- The rest was a ripple carry of eleven MAJ cells in D11 = G11 - G01 - G10
  + G00. The project's ABC script maps for area and never reads the delay
  target, and ABC cannot see that the cycle starts 240 ps late at the bank
  outputs. The warp fetch is now mapped on its own by ABC's stock delay
  script (run P18, 848 ps; run P20, 820 ps), which left 7.4 ps at placement
  and 878 fewer cells.

Run P18 routed at -20.5 ps on cycle 4, between two leaves 53 ps apart on the
two halves of the port band's tree. The band became one region of the tree
(run P19, -18.5 ps after the tree, the same pair 43 ps apart within one
tree), and the warp fetch's target went to 820 ps for the skew and the 13%
that routing added to ABC's estimate (run P20: -1.7 ps on cycle 4 and -8.3
ps on the bank-5 read after the tree).

Last, D11 is formed from the bank words as read, without the parity swap,
and the swap's sign goes into the Booth digits of ax ay, so the swap
multiplexer leaves the slowest path out of the banks (commit cd29bce). The
first version lost the carry of a negative top digit, and the partition
bench failed on result 38 of the sequence run until the carry was added.

.. table:: Setup at SS through the pass-0 changes

   =====  ==============================  =========  ==========  ======
   Run    Change                          Placed     Clock tree  Routed
   =====  ==============================  =========  ==========  ======
   P17    eight-cycle pipeline            -34.0 ps   -92.0 ps    n/a
   P17    banks a stage early             -34.0 ps   -28.2 ps    n/a
   P18    warp fetch mapped for delay     -7.4 ps    -23.3 ps    -20.5
   P19    port band one tree              -7.4 ps    -18.5 ps    n/a
   P20    warp fetch against 820 ps       -24.8 ps   -8.3 ps     n/a
   =====  ==============================  =========  ==========  ======

Placed figures use ideal clocks and vary by some 20 ps from one placement
to the next, so the runs were judged after the tree. Runs P17, P19 and P20
were stopped in routing once the tree's figure was read.

3. Clock tree
=============

The tree of the revised plan (specification, section 9.1) starts at an LVT
BUFx24 at the pin that drives one LVT BUFx24 per region. Against the tool's
tree from the pin (run P15) it is about 15 ps faster. The figures are those
of the clock tree stage at SS, midway between early and late arrival.

.. table:: Partition clock tree at SS

   ===============================  ========  ========  ========
   Run                              Mean      Latest    Spread
   ===============================  ========  ========  ========
   P15, the tool's tree             283.5 ps  301.7 ps  33.9 ps
   P16, four regions, RVT drivers   269.8 ps  286.6 ps  37.0 ps
   P16, four regions, LVT drivers   243.6 ps  261.2 ps  35.1 ps
   P17, banks a stage early         264.9 ps  281.9 ps  36.7 ps
   P20, three regions               269.5 ps  284.1 ps  26.6 ps
   ===============================  ========  ========  ========

Hanging the banks one stage up adds their load to the upper tree and costs
the registers about 20 ps. The double width first planned for the root net
is no legal width in the kit's width tables, and the net keeps double
spacing on M6 only.

4. Threshold swaps on the routed partition (run P22)
=====================================================

Run P21 left two endpoints of pass-0 cycle 6 at -8.3 ps (square_digit to
scaled_error). Their paths start at RVT flops, whose clock to output is
123 ps at SS, and pass RVT XOR cells; every other cell on them is already
LVT. An RVT cell and its LVT twin share footprint and pins, so a swap moves
no wire and the extracted parasitics stay valid. The ECO stage gained a
last step (``flow/fcu_partition/eco_vt.tcl``): every RVT cell on the worst
path into each endpoint under 12 ps of setup at SS, launch and capture
flops included, takes its LVT twin, round by round, and hold is checked at
FF. The flow's own extraction read P21's database at -8.3 ps at SS, as
sign-off did.

.. table:: Threshold swaps on the database of run P21 (run P22)

   ===================================  ===========  ===========
   Figure                               P21          P22
   ===================================  ===========  ===========
   Setup WNS at SS, flow extraction     -8.3 ps      +11.2 ps
   Setup TNS at SS                      -14.9 ps     0
   Hold WNS at FF, flow extraction      +12.0 ps     +12.0 ps
   Cells swapped to LVT                 n/a          29, 14 of them flops
   Sign-off slack group, --only timing  fail         36 of 36 pass
   ===================================  ===========  ===========

The sign-off timing group was run on P22's database alone (``signoff run
--only timing``) and read setup at SS +11.2 ps, TT +261.4 ps and FF +383.4
ps, and hold +8.5, +6.7 and +3.4 ps. The swaps reached no hold-critical
path. The repair of run P18, whose swaps were the tool's choice and gained
nothing without a reroute, is a different step.

The hold figure at FF differs between the flow (+12.0 ps) and sign-off
(+3.4 ps) on the same endpoint, the input port cfg_beta[15]: its budget
counts from the register nearest the mean clock arrival, which the two
extractions place 8.6 ps apart. The worst hold paths are port inputs whose
cells are already RVT, so a threshold swap cannot add margin there; the
4 to 6 ps asked inside the partition would take hold buffers and a
reroute, and is left open.

5. Not checked
==============

Runs P16 to P20 were not given to sign-off, and only P18 was routed. The
final partition is built by the clean ``make signoff`` of the release,
recorded in the release record.
