t04: the top's first whole sign-off run, and flat timing
========================================================

``signoff run signoff/cta_top.toml -j 4`` on the top of t03's run 5 (flow of
3d904b6, the partition of p07), 139 minutes. Its verdict was SIGNOFF FAIL,
20 checks passed. Excerpt of ``build/signoff/cta_top/report.json``:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
     - Cause, and what followed
   * - drc (502 of 2,508 windows), routing, lvs, grid, placement, macros,
       equiv, rtl, power, bench, coverage, mutants, sdc, constrained, corners,
       parasitics, design, size, lock, goals
     - pass
     - lines and branches 100%, mutants 100% (control 100%), 0 router
       violations, 260.6 mW at SS
   * - gatesim
     - every run failed at the first clock edge on an order tracker
       assertion
     - from a random start the port reset flop can power up low, so the
       partition's synchronizers get no clearing edge until the first clock;
       the bench now holds the RTL's assertions off until its second rst_n
       pulse (45fe4d4). A partial run (``--only gatesim,power,ir,...``) on the
       layout of 7f107ce then passed all 24 netlist runs.
   * - slack
     - func setup -0.80 ns (SS) from ``scan_in[11]`` into a falling-edge
       chain head; shift setup -1.38 ns (SS) from ``scan_en`` into
       falling-edge registers and -0.73 ns to ``scan_out``; shift recovery
       -0.19 ns on ``rst_n``; shift hold -25 ps (FF)
     - the top's chains start on falling-edge registers, so their scan inputs
       count from the falling edge, and ``rst_n`` counts from the clock pin in
       shift too (7f107ce, not run again); the shift misses on ``scan_en``
       are open: 40% of the 5 ns cycle leaves 500 ps to the falling edge
   * - ir
     - VDD 3.54%, VSS 3.67% (limit 2%)
     - M5 straps 0.216 um every 5.4 um (7f107ce): 3.52% and 3.65% in the
       partial run, worst at a header SRAM; denser M6 straps over the SRAMs
       made global route overflow (GRT-0232), and were taken back
   * - clocks
     - port skew of the ``phase_*`` registers 204 ps (limit 32 ps); 149 ps
       of clock slew at the ``clk_qtr`` divider (TT)
     - the dividers join the core reset synchronizer under
       ``[[timing.offset]]``, so the mean leaves out all early-tap registers;
       a tap buffer for the slew broke detailed routing (1,157 faults after
       route) and was taken back
   * - electrical
     - 1,043 ports meet a partition pin with no buffer at the top
     - left open: the partitions buffer these pins inside, and top buffers
       crowded the strip under the partitions
   * - structure, crossings
     - 24 unread AXI inputs; 18 reset crossings without an entry
     - listed with reasons in ``signoff/cta_top.toml``; the partial run then
       refused scheme ``reset`` into partition pins (no flip-flop), so those
       two stand as ``other``; ``--only structure,crossings`` on the layout
       of 7f107ce then passed both
   * - exceptions
     - one false path of the shift constraints had no comment of its own
     - comment added
   * - levels, record
     - the partition's GDS had no recorded run of its own; no row for the top
     - the partition's run of p07 was recorded; the top's is not yet

Flat timing
-----------

``make cta_top-flat-timing-func-SS cta_top-flat-timing-func-FF`` on the same
netlists, with each partition copy's SPEF from p07 read below its instance
(about one minute a corner):

.. list-table::
   :header-rows: 1

   * - Corner
     - Setup WNS by group (ps)
     - Hold WNS (ps)
     - PHY inputs of ports 0, 3 and 7 (design review R5)
   * - SS
     - ``clk_core`` -121.5 (343 ends, the partitions' ``crd_*`` outputs),
       ``clk_half`` -217.4 (3,206 ends, the partitions' ``qw_*`` into the
       queues), ``clk_qtr`` +87.0, ``clk_rxN`` +51.7, asynchronous -82.9
     - +26.7
     - setup +51.8 ps, hold +54.9 ps, ``clk_rx`` latency 276 to 283 ps
   * - FF
     - every group met (``clk_core`` +112.4)
     - +4.5
     - setup +217.9 ps, hold +32.7 ps, latency 149 to 156 ps

Flat timing finds what the partition's views hide: the ``qw_*`` and
``crd_*`` outputs leave the partitions about 200 ps later at SS than the views
told the top, which had met them. This is open. R5's concern is met: the PHY
inputs hold with 33 ps or more at FF.

Clocks across the hierarchy
---------------------------

``make cta_top-flat-clocks-SS`` on the same flat netlists and parasitics
(early-tap registers left out): ``clk_core`` reaches 94,062 registers from
648 to 764 ps (skew 116.6 ps against 120 ps), each partition copy within
27.6 ps (against 60 ps); ``clk_half`` 794 to 850 ps (56.6 ps), ``clk_qtr``
775 to 835 ps (59.1 ps); each ``clk_rxN`` 276 to 283 ps (6.7 ps). Skew meets
its targets; insertion misses 650 ps (``clk_core``) and 765 ps (divided
clocks) at SS. The FF session and flat timing in shift mode were not run.

Flat timing in shift mode (``make cta_top-flat-timing-shift-SS`` and
``-FF``): setup -1,464.7 ps at SS (5,491 ends) and -595.9 ps at FF, from
``scan_en`` as in the sign-off run; hold -66.7 ps at SS (917 ends) and
-55.7 ps at FF (2,267 ends), all at outputs (``pt_out``, ``fab_pN_data``),
whose 0 ps minimum output delay counts from the mean ``clk_core`` arrival
while their registers, on the divided trees through the test muxes, are
clocked earlier. Open, under ``cta_top:slack``.
