t01: top placed at SS
=====================

The top was placed at full size against the placed partition's views (LEF,
and Liberty written per corner in its own session, with ideal clocks), with
scan flops swapped, 5% OCV, 10% derate on the SRAMs' typical-only timing and
the specification's uncertainties. Its figures inside the partitions rest on
those views and are estimates until the partition is routed.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Die, core
     - 658.26 x 352.89 um, 656.1 x 350.73 um
   * - Columns
     - eight of 79.056 um, 12.3 um west strip, 11.3 um east strip
   * - Channel between partitions
     - 11.664 um (at most 12)
   * - Utilization (cells, taps, SRAMs and partitions over the core)
     - 65.6%
   * - Top cells, SLVT share
     - 102,967 placed instances in all, SLVT 0.8%
   * - clk_core, clk_half, clk_qtr worst setup slack
     - +47.7, +41.7, +429.2 ps
   * - clk_rx0 to clk_rx7 worst setup slack
     - +81.9 ps (port 0) to +110.5 ps
   * - Worst hold slack (ideal clocks)
     - +16.7 ps

The core is 351 um tall, not the plan's 317 um, because each partition came
out 156.6 um tall instead of 123 um (run p01, p02). With the SRAMs fixed, the
top's utilization rises from the planned 61% to 65.6%, which the top's own
cells (about 54,000 of them, against the plan's 33,000) push further: the
576-bit read capture and 577-bit output registers of each column are most of
that difference. The floorplan is redone from these figures at RTL freeze.

The worst paths leave ``cta_clock_gen`` at the die centre: the half-domain
reset into the falling-edge SRAM launch registers of ``u_queue7`` (a half
cycle, +41.7 ps) and ``phase_half``/``phase_qtr`` to the west-edge pins
(+47.7 and +51.9 ps). Both are wire across half the die, and both will move
with the clock tree's insertion delay.

The floorplan check (``make cta_top-floorplan-check``) passes: macros inside
the core, on the grid and apart, headers in MY and banks and partitions in
R0, column pitch, channels of at most 12 um, pin sides, M1 to M7 only. An
earlier early run failed its exceptions check, because a set_max_delay and a
set_false_path that named the partitions' reset pins with -through matched no
path in the flat check; the port reset into each ``clk_rx`` domain is now
bounded from ``clk_core`` to ``clk_rx*`` instead, and the run passes. It was
seen to fail (7 misses) on a copy with one header in R0 and ``u_port5`` moved
by 4.3 um. The early sign-off run of the placed DEF passes lock, taps, sdc,
constrained and exceptions in both modes.

Not checked in this run: the clock tree (SRAM clock pins are detached before
it and attached after, scripted but not yet used), hold with propagated
clocks, routing and the power grid's drop.
