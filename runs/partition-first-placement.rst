===========================
Partition first placement
===========================

1. Runs P1 and P2
=================

The first placement of ``fcu_partition`` (run P1) synthesised the RTL to RVT
cells only and placed it on a core sized from the plan's estimate. It missed
the period by far more than the 56 ps that placement may miss by.

::

   WNS              -215.7 ps
   TNS            -30946.0 ps
   u_error_calc/_16454_/QN -> u_error_calc/_16573_/D      -215.75
   utilisation %                      57.9

The worst paths ran through chains of XNOR full adders in the error
calculator (the squares and the threshold sums) and through the bilinear
interpolation of the warp fetcher, 30 to 35 cells deep. The first synthesis
also gave 51,966 cells, about twice the planned 24,000, so the core was
re-derived from the synthesised cell area (6,130 um2 of cells at 53%) to
128.304 x 142.56 um.

Two fixes went into run P2. Synthesis was allowed to map to LVT cells where
RVT misses the delay target (flops and clock buffers stay RVT), and the RTL
of the error calculator and warp fetcher was re-pipelined. P2 placed at
-9.3 ps WNS and 55.2% utilisation.

A further round of RTL pipelining (squares over two stages, the alpha
product recoded, the corner swap registered straight after the SRAM) gave
run P3, recorded in the run register.

.. table:: Before and after

   =========  ========  ========  =========
   Figure     P1        P2        P3
   =========  ========  ========  =========
   WNS        -215.7    -9.3      +58.1
   TNS        -30,946   -21.1     0
   Util. %    57.9      55.2      53.2
   LVT share  0%        n/a       23%
   =========  ========  ========  =========

The LVT share of P3 is that of the synthesised netlist (12,191 of 52,166
cells). Hold (-3.4 ps at FF) is not repaired before the clock tree, which no
run has reached at this level of the record.
