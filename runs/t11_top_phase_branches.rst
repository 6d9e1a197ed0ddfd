t11: the phase branches on free sites, flat timing met, and the top's whole run
===============================================================================

Flat timing below is ``make cta_top-flat-timing`` unless a line says
"flow's extraction": that is the same script on the flow's routed netlists
and SPEF of both levels, for judging a layout before sign-off has extracted
it (``runs/t10_top_output_ecos.rst``).

Cause of the remaining miss at the phase outputs
------------------------------------------------

On the layout of t10 (5e66fc0), flat timing missed setup at SS in ``func``
at ``phase_half`` (-9.9 ps) and ``phase_qtr`` (-8.6 ps). Read from the flat
path of ``phase_half`` and the cells' places in the routed DEF:

- The branch from each register to its port, built by
  ``flow/cta_top/route/phase_output_eco.tcl``, ran 555 um from cell to cell,
  where the way from the register (330, 163 um) west along its row and
  north along the west edge to the pin (0, 313 um) is 480 um.
- Detailed placement had moved five of each branch's seven buffers 15 to
  30 um from their points: the second buffer 30 um north and the third back
  south, off the way and back. The points lie in the rows of the register
  slices, which are placement regions; detailed placement keeps cells that
  are no member of a region out of it, and put them on the nearest free
  site outside, whichever way that lay.
- The nets already ran on M6 and M7 (read from the DEF). A stage of one
  ``BUFx12f`` took 24 to 35 ps for 46 to 79 um of wire at SS, so the 75 um
  more cost about 30 ps. Longer steps would not gain: from the Liberty
  tables and the M6 resistance, a stage of 130 um takes about as long per
  micron as one of 80 um.

Change
------

``phase_output_eco.tcl`` (199692d) now puts each inverter and buffer of a
branch on a free site within 20 um of its point, chosen so that the branch
never turns back east or south (a step along the way costs a third of a step
across it), and makes a cell that lands inside a placement region a member
of that region's group, so that detailed placement leaves it there. It
reports each cell that detailed placement still moved, and the length of
each branch. Nothing else in the flow changed; the clock-tree database is
t10's (``4_cts.odb`` sha256 a21bb8a9...).

Tried first on t10's final database (the old branches taken out and built
again, flow's extraction, top only): the branches came to 480.9 and
481.5 um with no cell moved, and the slack at SS rose from +67.3 to
+98.0 ps at ``phase_half`` and from +44.2 to +87.3 ps at ``phase_qtr``;
the data path from the register's ``QN`` to ``phase_qtr`` went from 264.4
to 221.3 ps.

Layout
------

``make layout`` from the clock tree on: no cell of the branches moved in
detailed placement (FLW-0998 not printed), 20 nets routed again after the
ECO, no router violation. Routed check: setup +2.1 ps and hold +9.4 ps at
SS, setup +186.8 ps and hold +6.9 ps at FF (t10: +2.4 / +8.1 and
+170.5 / +5.9). Flat, flow's extraction: ``func`` SS met (``clk_core``
+14.5 ps, ``clk_half`` +2.1 ps), ``func`` FF met.

Measured on this layout (199692d)
---------------------------------

- ``make cta_top-flat-timing`` on sign-off's netlists and parasitics of the
  whole run below and p12: all four sessions met, no endpoint with negative
  slack. ``func`` SS: setup +9.1 ps at worst (``clk_half``), +21.6 ps on
  ``clk_core``, +15.8 ps on the PHY clocks; hold +21.5 ps at worst.
  The phase outputs: +29.7 ps at ``phase_half`` and +27.4 ps at
  ``phase_qtr`` (t10: -9.9 and -8.6 ps); the register's clock arrives at
  775.6 ps, the data leaves the branch 212.2 ps after ``QN``. ``func`` FF:
  setup +143.2 ps, hold +8.1 ps (``clk_qtr``). ``shift`` SS: hold +24.7 ps;
  ``shift`` FF: hold +8.1 ps.
- ``make cta_top-flat-clocks``: at SS, skew 85.9 / 52.8 / 57.6 ps
  (``clk_core``, ``clk_half``, ``clk_qtr``; at most 28.7 ps inside a
  partition copy) and insertion 767.9 / 836.2 / 840.9 ps against 650 and
  765 (missed); at FF, skew 72.7 / 39.1 / 50.1 ps, insertion 445.7 / 451.3
  / 468.5 ps.
- ``make cta_top-clocks`` (the top's own database): at SS, insertion 706.7 /
  821.5 / 830.0 ps (missed), skew 0.1 / 50.0 / 54.4 ps, port skew 0.1 /
  26.6 / 35.1 ps; at FF, insertion 389.7 / 436.1 / 459.3 ps; SLVT 7.3% of
  the top's cells.
- ``make cta_top-clock-pairs``: every pair met at SS and FF
  (``runs/clock_pairs``).
- ``make cta_top-views``: the functional groups agree within 7.1 ps at SS
  and 2.6 ps at FF; ``scan_in`` hold differs by 18.1 ps at SS (6.7 ps at
  FF); the reset and ``scan_out`` groups cannot be compared, since the views
  end those paths at the pin (``runs/views``).
- ``make cta_top-cell-counts``: 180,887 cells of the top's placed logic
  after routing, the same count as t10 (the branches keep their seven
  buffers); whole design 523,159.
- ``make cta_top-equivalence``: EQUIVALENT, 12,667 of 12,667 points.
  ``make divider-phase-netlist`` and ``make reset-x-netlist``: PASS on the
  new netlist.

Sign-off
--------

First whole run, stopped. ``signoff run signoff/cta_top.toml -j 4
--record`` (sign-off 1.6d) on this layout, with p12's partition folder,
started at 04:03. By 130 minutes 22 checks had passed, slack, power, ir,
gatesim, lvs, routing and mutants among them, and none had failed. The
timing audit of ``func`` at SS had started 31 minutes in and stopped
writing 60 minutes later, its log without the line that closes it; the
audit of ``shift`` at SS closed 60 minutes after its start. t09's run
failed ``sdc``, ``constrained``, ``exceptions`` and ``clocks`` on the same
60-minute time-out of the ``func`` audit, and t10's audit ended just inside
it on a lightly loaded machine. This run had timer sessions of the project's
own checks beside it (flat timing, clocks, views, equivalence, the hand-off
constraints' read-back), which will have slowed the audit. The run was
stopped at 130 minutes, before it reported those four checks; that they
would have failed on the time-out is inferred from the audit's files and
t09's messages, not read from this run's report.

``signoff/cta_top.toml`` now sets ``patience = 2``, which the command's
help gives for a large design: it doubles each tool's time-out (858b4f9).
Nothing else changed.

Whole run. ``signoff run signoff/cta_top.toml -j 4 --record`` on the same
layout, with p12's partition folder, at commit 858b4f9: 139 minutes, with
nothing beside it but document edits until its timing audits had closed
(85 minutes in), then flat timing, clock pairs and the top's hand-off. Its
verdict was **SIGNOFF OPEN**: 28 checks passed, and only ``clocks`` is
open, on the ``tool:`` row of ``signoff/pending``; frozen, antenna,
rebuilt, faults and record do not apply. Excerpt of the run's summary::

   PASS  slack        48 of 48 items passed, 1440 s
   PASS  ir           2 of 2 items passed, 1908 s
   PASS  gatesim      24 of 24 items passed, 3135 s
   PASS  exceptions   3 of 3 items passed, 5080 s
   OPEN  clocks       13 of 16 items passed, 5080 s
   PASS  sdc          30 of 30 items passed, 5088 s
   PASS  drc          3 of 3 items passed, 8326 s
   SIGNOFF OPEN cta_top (not signed off): 28 passed; open: clocks; not applicable: frozen, antenna, rebuilt, faults, record

- slack: setup +9.6 ps, hold +8.1 ps, worst over both modes and three
  corners (t10: +9.6 and +8.1).
- clocks: port skew of ``clk_core`` 220.2 ps at SS (160.5 ps at TT,
  124.9 ps at FF) against 32 ps, ``phase_half`` at 0.7326 ns against a
  mean of 0.5124 ns that counts the four registers under
  ``[[timing.offset]]``. The ``tool:`` row was tried again with this run
  and stands; ``make cta_top-clocks`` gives 0.1 ps against the registers
  not listed apart.
- ir: VDD 1.37% (8.63 mV), VSS 1.47% (9.26 mV) against 2%.
- power: 423.2 mW at SS on ``workload``, each ``cta_port`` at the
  19.71 mW of its own run (p12).
- drc: no violation; the deck ran on 502 of the die's 2,508 windows.
- figures written to ``runs/signoff.csv``: setup +9.6 ps, 423.2 mW, wire
  2,889,209 um (t10: 2,889,420 um); cell area 22,128.3 um2 and hold
  unchanged.

Flat timing, clock pairs and the figures above were taken again from this
run's netlists and parasitics and gave the same values as on the stopped
run's.

The top's hand-off (``make cta_top-handoff``) was built on this layout
after the run; its manifest and standalone constraints are in
``runs/handoff/``. Its release run was not made.
