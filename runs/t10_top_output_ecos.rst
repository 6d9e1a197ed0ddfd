t10: the phase outputs' own branches, the credit port buffers and the top's whole run
=====================================================================================

The build folder was rebuilt from empty at commit c916f89 on a new machine
(``make layout``, 19 minutes). The top's clock-tree database equalled t09
run 4's (``4_cts.odb`` sha256 a21bb8a9...), and its routed check gave t09
run 4's figures (setup +2.1 ps SS, +156.1 ps FF; hold +9.5 ps SS, +7.0 ps
FF; no router violation). A whole run of the top started on that layout was
stopped after 25 minutes: the partition's own sign-off folder did not exist
in the new build folder, so ``levels`` could not pass. The partition's whole
run p12 came first.

Flat timing below is ``make cta_top-flat-timing`` unless a line says
"flow's extraction": that is the same script on the flow's routed netlists
and SPEF of both levels, for judging a layout before sign-off has extracted
it. On t09 run 4's layout the flow's extraction gave -25.5 ps at the
``phase_qtr`` output (func, SS), where sign-off's gave -30.5 ps.

Cause of the phase outputs' miss
--------------------------------

Read from the flat path of ``phase_qtr`` (func, SS, flow's extraction) and
the cells' places in the routed database:

- The port budget counts from the register nearest the mean ``clk_core``
  arrival. Flat, that is a partition register (``u_port4``), about 31 ps
  earlier than the phase registers at the end of the top's balancing chain,
  and its clock path parts from theirs at the second tree buffer, so the
  5% derates on the unshared part cost about 50 ps more.
- The phase registers sit at the middle of the die (330, 163 um); the ports
  are on the west edge at 313 and 314 um, about 480 um away. The repair had
  built one buffer tree for all the registers' loads, and the port hung at
  its far end: seven buffers along the top of the partition band, past the
  partitions' ``phase_*`` pins, 257 ps from the register's ``QN`` to the
  port.

Runs
----

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - Result
   * - 1
     - ``phase_*`` pins moved into the clock row on the west edge (at 169
       and 186 um, the phase registers' height), and the credit outputs'
       hold repaired with 12 ps in hand in the layout's constraints, func
       and shift (a second layout file for shift)
     - The phase ECO of t09 stopped the route stage: a repair buffer stood
       in the chain ahead of ``phase_qtr/D`` (FLW-0983); its walk was widened
       (d955c22). Then: routed check hold -19.4 ps at FF at 244 ends, the
       credit outputs against the 12 ps in hand, which the repair could not
       reach, since their nets hold only the fixed port buffer. The new tree
       put the partitions' clock pins within 11.6 ps of each other at FF
       (43.5 ps before) but the phase registers 20 ps (FF) and 33 ps (SS)
       later. Flat, flow's extraction: func SS -52.9 ps at ``phase_half``
       and -35.0 ps at ``phase_qtr``; shift FF hold -27.7 ps at a register
       slice's scan input. Dropped.
   * - 2
     - t09 run 4's layout with an ECO on the routed database
       (``flow/cta_top/route/phase_output_eco.tcl``): each ``phase_*`` port
       leaves the shared tree and gets an inverter on its register's ``QN``
       and a ``BUFx12f`` every 60 um along its way (seven each); the six
       buffers that drove only the old branches to the ports are taken out
     - Routed check: setup +2.4 ps SS, +170.5 ps FF; hold +8.1 ps SS,
       +5.9 ps FF. Flat, flow's extraction: func SS -1.7 ps at
       ``phase_qtr`` (was -25.5) and -0.8 ps at ``phase_half`` (was +4.4);
       shift FF hold -2.2 ps at 14 ``crd_p1_*`` outputs (was +4.8): the
       flat reference register moved from ``u_port3`` to ``u_port5``, whose
       clock path shares less with ``u_port1``'s (17.4 ps of reconvergence
       credit before, 10.9 ps after)
   * - 3
     - Run 2 with a second ECO (``flow/cta_top/route/crd_hold_eco.tcl``):
       each ``crd_*`` port buffer with under 20 ps of hold and over 60 ps
       of setup becomes an ``HB2xp67`` of the same width in the same place
     - 94 port buffers swapped: 29 of port 0, 37 of port 1 and 28 of
       port 4, the three partitions whose clock pins the tree reaches
       first. Routed check unchanged from run 2, no router
       violation. Flat, flow's extraction: only the two ``phase_*`` outputs
       miss (func SS -1.7 and -0.8 ps); func FF, shift SS and shift FF met.
       Committed as 5e66fc0; ``make layout`` in the main build folder gave
       the same DEF and netlist (sha256 78ebc66c... and 4c91fe7d...).

Measured on run 3's layout (5e66fc0)
------------------------------------

- ``make cta_top-flat-timing`` on sign-off's netlists and parasitics of this
  run and p12: ``func`` SS setup -9.9 ps at ``phase_half`` and -8.6 ps at
  ``phase_qtr`` (2 ends; t09: -30.5 ps at ``phase_qtr``), every other group
  met (``clk_half`` +9.3 ps, PHY inputs +15.8 ps); ``func`` FF met (hold
  +9.1 ps on ``clk_core``, t09: -0.4 ps at three ``crd_p1_*`` outputs);
  ``shift`` SS met; ``shift`` FF met (hold +8.1 ps, t09: -4.6 ps at 29
  ``crd_p1_*`` outputs).
- ``make cta_top-flat-clocks``: at SS, skew 87.2 / 52.8 / 57.9 ps and
  insertion 767.8 / 836.1 / 841.0 ps (``clk_core``, ``clk_half``,
  ``clk_qtr``) against 650 and 765 (missed); at FF, skew 73.5 / 39.1 /
  50.3 ps and insertion 445.7 / 451.3 / 468.7 ps.
- ``make cta_top-clocks`` (the top's own database): at SS, skew 0.1 /
  50.0 / 54.4 ps, insertion 705.8 / 821.5 / 829.8 ps (missed), port skew
  0.1 / 26.6 / 35.1 ps; at FF, insertion 389.1 / 436.1 / 459.2 ps; SLVT
  7.3% of the top's cells.
- ``make cta_top-clock-pairs``: every pair met at SS and FF
  (``runs/clock_pairs``).
- ``make cta_top-cell-counts``: 180,887 cells of the top's placed logic
  after routing (t09: 180,877; 2 inverters and 14 buffers added, 6 taken
  out), 94,208 repair buffers, 15,336 hold cells, 1,320 clock buffers; the
  whole design 523,159 (eight partitions of 42,784). The placement did not
  change: 113,399 and 398,887 placed (t09).
- ``make cta_top-equivalence``: EQUIVALENT, 12,667 of 12,667 points.

Sign-off on run 3's layout
--------------------------

``signoff run signoff/cta_top.toml -j 4 --record`` (sign-off 1.6d) on the
layout of 5e66fc0, with p12's partition folder: 148 minutes, with nothing
beside it but short timer sessions (cell counts, clock measurement,
equivalence) until its timing audit had finished (91 minutes in), then
beside flat timing sessions and a CI run from a clean clone. Its verdict was **SIGNOFF
OPEN**: 28 checks passed, and only ``clocks`` is open, on the ``tool:`` row
of ``signoff/pending``; frozen, antenna, rebuilt, faults and record do not
apply. Excerpt of the run's summary::

   PASS  equiv        6 of 6 items passed, 432 s
   PASS  rtl          6 of 6 items passed, 825 s
   PASS  power        11 of 11 items passed, 1483 s
   PASS  parasitics   3 of 3 items passed, 1947 s
   PASS  slack        48 of 48 items passed, 1956 s
   PASS  ir           2 of 2 items passed, 2098 s
   PASS  gatesim      24 of 24 items passed, 2630 s
   OPEN  clocks       13 of 16 items passed, 5461 s
   PASS  sdc          30 of 30 items passed, 5469 s
   PASS  mutants      2 of 2 items passed, 5869 s
   PASS  drc          3 of 3 items passed, 8885 s
   PASS  levels       1 of 1 items passed, 0 s
   SIGNOFF OPEN cta_top (not signed off): 28 passed; open: clocks; not applicable: frozen, antenna, rebuilt, faults, record

- slack: setup +9.6 ps (func, SS, ``u_port4/sts_discard`` into a register
  slice), hold +8.1 ps (FF, func and shift, a pass-through scan input);
  shift setup +646.6 ps (FF); output setup at the ``phase_half`` port
  +71.7 ps at SS; output hold +48.3 ps at FF in func and +38.8 ps in
  shift, worst at ``crd_p0_rsp[2]``. On t09 run 4's layout, rebuilt here,
  ``signoff run --only slack`` had read +39.9 ps at the ``phase_qtr``
  port and +34.0 and +24.3 ps at ``crd_p1_data[4]``.
- clocks: clock slew 50.2 ps at TT against 60; port skew of ``clk_half``
  9.1 ps and ``clk_qtr`` 35.2 ps at SS; port skew of ``clk_core`` 219.7 ps
  at SS (160.2 ps at TT, 124.6 ps at FF) against 32 ps, ``phase_half`` at
  0.7314 ns against a mean of 0.5117 ns that counts the four registers
  under ``[[timing.offset]]``. The ``tool:`` row was tried again with this
  run and stands (``signoff/pending``); ``make cta_top-clocks`` gives
  0.1 ps against the registers not listed apart.
- ir: VDD 1.38% (8.66 mV), VSS 1.47% (9.26 mV) against 2%.
- power: 423.2 mW at SS on ``workload``, each ``cta_port`` at the
  19.71 mW of its own run (p12).
- drc: no violation; the deck ran on 502 of the die's 2,508 windows.
- figures written to ``runs/signoff.csv``: cell area 22,128.3 um2 (t08:
  22,089.9), wire 2,889,420 um, setup +9.6 ps, hold +8.1 ps, 423.2 mW.
