t03: the top's clock structure, outline and congestion
=======================================================

The top was laid out five times with ``make cta_top-final`` (synthesis to
GDS in 8 to 12 minutes on eight threads) against the routed partition's
views, each corner's view written in a session of its own. Figures are at
SS after the clock tree, with wires estimated from placement, unless a line
says otherwise. Each run changed what the one before showed.

.. list-table::
   :header-rows: 1

   * - Run
     - What it showed
     - Change that followed
   * - 1 (flow of de5df1d)
     - The dividers were balanced with the partitions' registers (whose
       views carry about 355 ps of their own insertion): a chain of eleven
       single buffers delayed them to 598 ps, and ``clk_half`` reached its
       registers at 1,223 ps against 692 ps for ``clk_core`` in the
       partitions. ``cfg_*`` into the partitions missed setup by 484 ps, and
       hold repair added 25,108 buffers.
     - The dividers, the core reset synchronizer and both mux test inputs
       leave the ``clk_core`` net before the tree is built and join it after
       (``flow/cta_top/route/clock_gen_*.tcl``).
   * - 2 (all taps at the first branch, 4_cts)
     - ``clk_half`` at its registers 744 to 930 ps, ``clk_qtr`` 766 to
       920 ps; ``cfg_*`` -128 ps. Placement repair had put two slew buffers
       and an INVxp33 between divider and mux.
     - Divider, inverter and mux placed together after global placement,
       their nets kept from repair, the dividers on DFFHQNx3; register slices
       held over their own columns; scan_out bounded by the shift budget.
   * - 3 (same, routed)
     - Setup -285 ps (SS) on 94 ends: ``qf_desc`` into the partitions
       -512 ps, because repair had strung seven slew buffers (400 ps) into
       the ``clk_qtr`` source; divided-domain registers at 808 ps
       (``clk_half``) and 837 ps (``clk_qtr``) mean.
     - (The placement change above was made after this run's CTS.) The row
       between partitions and SRAMs grows from 15.12 to 33.75 um, which
       brings the top to 62.2% utilization at placement; RVT delay cells
       freed for hold repair.
   * - 4 (one early tap)
     - ``clk_qtr`` 114 ps later than ``clk_half`` (921 against 808 ps
       mean); every one of about 4,600 paths from the queues' read capture
       to the gearbox needed that plus OCV in hold delay: 25,827 delay
       cells, hold repair stopped at its limit.
     - The ``clk_qtr`` divider and mux input join the clock port's net,
       before the trunk's buffers.
   * - 5 (flow of 347edd4)
     - Means ``clk_half`` 900.7 ps, ``clk_qtr`` 902.4 ps, top ``clk_core``
       registers 751 ps; the long branch on the port's net delays the whole
       tree by about 90 ps. 20,751 hold cells after the tree.
     - Kept; the routed result is below.

Run 5, routed (``make cta_top-route-check``, extracted, one corner a
session): 0 router violations, no unrouted net, setup -7.1 ps at SS on 4
ends (AXI register inputs in ``u_regs``), +120.4 ps at FF; hold +27.2 ps at
SS and +5.1 ps at FF. The routed top netlist is equivalent to the RTL
(``make cta_top-equivalence``: 12,667 of 12,667 points, 145 s).

Run 6 (flow of 7f107ce), after the top's first sign-off run widened the M5
straps to 0.216 um every 5.4 um: 0 router violations, setup -15.7 ps at SS
on 4 ends (the same AXI register inputs), +144.0 ps at FF; hold +27.3 ps
(SS) and +6.7 ps (FF). Laid out again at ccdc332 from the same inputs, it
gave the same four figures, so the flow repeats exactly on this machine.
Two trials on top of it were taken back: M6 straps every 5.4 um over the
SRAMs (global route overflowed, GRT-0232) and a buffer at the ``clk_qtr``
tap (1,157 faults left after detailed route).

Congestion (design review R10)
------------------------------

``make cta_top-congestion`` on the placed top of run 5 (real partition
views, 62% outline): global route took 8 s and left 711 gcell edges over
their adjusted capacity by one track each (M2 215, M4 238, M6 253, M7 4),
none short of tracks.

.. image:: pictures/cta_top_congestion_m6_t03.png
   :width: 600
   :alt: M6 usage of the top after global route, run 5

.. list-table:: Usage by band (router's gcell capacity and usage)
   :header-rows: 1

   * - Layer
     - Partition band
     - Clock and slice row
     - SRAM band
     - North margin
   * - M2
     - 90.1%
     - 46.0%
     - 70.6%
     - 58.5%
   * - M4
     - 89.4%
     - 40.7%
     - 65.5%
     - 60.4%
   * - M6
     - 58.5%
     - 49.6%
     - 43.7%
     - 70.2%

The fullest M6 gcell column over the partition band is at 72.7%. The
pass-through bus therefore stays on M6 over the partition band, as t02
found with stand-in views; nothing moves over the SRAM band.

Clocks of run 6, routed (``make cta_top-clocks``: the top's database with
its extracted SPEF, one corner a session; the early-tap registers left out):

.. list-table::
   :header-rows: 1

   * - Clock
     - Registers
     - SS min / mean / max (ps)
     - SS skew
     - FF max (ps)
   * - ``clk_core`` (top's own)
     - 6
     - 638 / 647 / 652
     - 13
     - 365
   * - ``clk_half``
     - 11,515
     - 804 / 825 / 875
     - 72
     - 478
   * - ``clk_qtr``
     - 7,338
     - 771 / 797 / 835
     - 64
     - 457

Skew meets 120 ps; insertion misses 650 and 765 ps at SS (met at FF). The
top has 186,842 cells, 7.8% SLVT, and 65.0% of its core is filled.
