t09: the shift clock at the divided trees, the shift reset budget and the phase ECO
===================================================================================

Layout runs of the top (``make cta_top-route-check``, 8 threads) on the
partition of p11, from the placement that ``make layout`` builds from an empty
build folder. That placement is t07 run 7's: the routed check of commit
a354d81, rebuilt on this machine, gave t07 run 7's figures to the tenth of a
picosecond (setup +10.4 ps at SS, +169.7 ps at FF, hold +25.3 ps at SS,
+3.6 ps at FF), and global placement run twice on the same inputs wrote the
same database. Slacks are those of the routed check (functional mode, SS and
FF, through the partition's views) unless a line names a timer session of its
own. Each run kept what the one before gained.

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - Result
   * - 1
     - Three ``BUFx4`` between the ``clk_core`` tap and each clock mux's test
       input (``clk_half_shift_delay_*``, ``clk_qtr_shift_delay_*``), so
       that in shift the divided trees are clocked about as in ``func``,
       where they ran 56 to 67 ps (FF) and 120 to 143 ps (SS) ahead (t08)
     - The repair after the tree reported -377.8 ps at
       ``u_port0/rst_rx_n`` (a354d81: -268.8 ps) and this time acted on it:
       12,575 buffers and 56,364 cells resized, then 15,630 buffers at
       global route (a354d81: none and 461). Detailed routing ended after
       10 iterations with 2,692 violations, "more nets than tracks" above
       ``u_port4``, where 2,281 repair buffers stood in a 20 x 20 um window
       (1,399 at a354d81, most of them on ``u_port4``'s ``qw_data`` nets),
       and extraction refused the layout (RCX-0577). Not kept as it was.
   * - cause
     - A timer session of its own on run 1's database after the tree (SS,
       shift constraints)
     - ``rst_rx*_n`` counted its input delay from the register nearest the
       mean ``clk_core`` arrival, on the ``clk_half`` tree (864 ps with the
       delay buffers, 758 ps without), while its only end, the partition's
       ``rst_rx_n`` pin, has no clock in shift: -372.3 ps (-266.1 ps at
       a354d81). Counted from the ``clk_core`` pin edge, as ``rst_n`` is:
       +491.9 ps.
   * - 2
     - Run 1 with that budget in ``constraints/cta_top.shift.sdc``
       (9b4baa5)
     - The repair after the tree worked on the real ends (-71.9 ps at
       ``phase_half``, 170 ends, to -29.9 ps); 63,123 buffers at global
       route (a354d81: 66,267); routed with no violation. Routed check:
       setup -22.2 ps at SS at ``phase_qtr/D`` alone, +156.1 ps at FF, hold
       +9.5 ps (SS), +7.0 ps (FF). That path runs from the half divider
       through an AND gate and seven ``HB4xp67`` hold cells, which the
       quarter divider's path through the same gate needs at FF (+7.4 ps
       hold there).
   * - 3
     - Run 2 with an ECO on the routed database that moves one ``HB4xp67``
       from after the AND gate onto its input from the quarter divider
       (``flow/cta_top/route/phase_hold_eco.tcl``, 1cfe142)
     - Routed check: setup +2.1 ps (SS, ``crc_error_sample`` of a register
       slice), +156.1 ps (FF), hold +9.5 ps (SS), +7.0 ps (FF), no router
       violation; the quarter divider's hold into ``phase_qtr`` +11.3 ps at
       FF in a timer session. Sign-off ``--only slack``: setup +9.5 ps; hold
       -8.5 ps in ``func`` at FF on that path (1 of 49,035 ends), where
       sign-off's capture clock came 22 ps later through the twelve
       buffers of the balancing chain. Flat timing
       (``make cta_top-flat-timing`` on that run's netlists and parasitics
       with p11's): ``func`` SS setup -30.5 ps at the ``phase_qtr`` output
       alone; ``func`` FF hold -8.5 ps at ``phase_qtr/D`` and -0.4 to
       -0.0 ps at three ``crd_p1_*`` outputs; ``shift`` SS met (t08: -7.7 ps
       at 36 outputs); ``shift`` FF hold -4.6 ps at 29 ``crd_p1_*`` outputs
       (t08: -26.2 ps at 797).
   * - 4
     - Run 3 with an ``HB2xp67`` after the moved cell (b4765de)
     - Routed check as in run 3: setup +2.1 ps (SS), +156.1 ps (FF), hold
       +9.5 ps (SS), +7.0 ps (FF), no router violation, no unrouted net;
       the quarter divider's path into ``phase_qtr`` +31.6 ps hold at FF and
       +37.8 ps setup at SS, the half divider's +36.1 ps hold at FF and
       +92.3 ps setup at SS, in timer sessions.

On run 4's layout:

- ``make cta_top-clocks`` (the top's own database, the partitions through
  their views): ``clk_core`` port skew 0.1 ps at SS and FF, ``clk_half``
  26.6 ps, ``clk_qtr`` 35.1 ps at SS (targets 32, 64, 128); skew 0.1, 50.0
  and 54.4 ps; insertion delay at SS 706.7, 821.5 and 829.8 ps against 650
  and 765 (missed), at FF 389.7, 436.0 and 459.3 ps; SLVT share 7.3%.
- ``make cta_top-cell-counts``: the top's placed logic 113,399 at placement
  and 180,877 after routing (15,336 hold cells, 94,198 repair buffers,
  1,320 clock buffers); the whole design 398,887 placed and 523,149 after
  routing (with eight partitions of 35,686 and 42,784).

Earlier attempts at the ``phase_*`` outputs
-------------------------------------------

Flat timing misses setup at SS at the ``phase_half`` and ``phase_qtr``
outputs (t08: -25.4 and -20.2 ps; run 4: -30.5 ps at ``phase_qtr``). The
phase registers hang at the end of the top's balancing chain of ``clk_core``
and drive all eight partitions and the top's gearboxes. Before these runs,
on a placement that the flow of that time built and no longer builds:

- the phase registers placed at the west edge, beside their ports: the
  placed timing read -394 ps at ``u_port7/phase_qtr``, since the registers
  also feed every partition; stopped at placement;
- a buffer of their own driving each ``phase_*`` port: the repair after the
  tree built a chain of ten buffers on that net, and flat timing read
  -89.8 ps; taken out;
- the top's six ``clk_core`` port registers one balancing stage earlier
  (one of the twelve single-load buffers above their leaf removed): about
  31 ps gained on the ``phase_*`` outputs by the arrivals, but the
  ``crd_p1_*`` outputs had +14.4 ps of setup at SS in sign-off's top-only
  timing, which an earlier clock of that size would take; estimated from
  the arrivals, not run.

Sign-off on run 4's layout
--------------------------

``signoff run signoff/cta_top.toml -j 4 --record`` (sign-off 1.6d, 151
minutes, beside a CI run from a clean clone, flat timing, clock and view
comparisons) on the layout of b4765de, with p11's partition folder:
**SIGNOFF FAIL**. Passed: lock, size, design, placement, grid, coverage,
bench (199.95 Gb/s), macros, electrical, slack (setup +9.5 ps, hold
+8.1 ps, worst over both modes and three corners), corners, lvs, routing,
mutants, drc (no violation in 502 of 2,508 windows), levels and goals.
Failed:

- ``rtl``, ``structure``, ``crossings``, ``equiv``, ``power``, ``ir`` and
  the final-netlist build of ``gatesim``: Yosys refused the netlist, "Cannot
  add cell `\clk_half_shift_delay_0' because a signal with the same name was
  already created";
- ``parasitics``: "5 of 190434 loaded nets have no or partial parasitics:
  clk_half_shift_delay_1, clk_half_shift_delay_2, clk_qtr_shift_delay_0,
  clk_qtr_shift_delay_1, clk_qtr_shift_delay_2", the same five nets named
  like their buffers;
- ``sdc``, ``constrained``, ``exceptions`` and ``clocks``: "openroad had not
  finished after 60 minutes" in the timing audit of ``func`` at SS, which
  t08's run had finished on an unloaded machine.

The run wrote its figures to ``runs/signoff.csv``; that change was taken
back, since the run failed, so the file keeps t08's figures for the top.

Commit 6cbb41e names the chain's nets ``clk_*_shift_delay_net_N``. The
layout it builds (``make cta_top-route-check`` in a build folder of its
own) has the same DEF as run 4 once the five names are mapped back, and the
same routed check. On it, runs with their own output folders:
``--only parasitics`` PASS (3 of 3), ``--only rtl,structure,crossings,equiv``
PASS (4 checks). Not run on it: ``power``, ``ir``, ``gatesim``, ``sdc``,
``constrained``, ``exceptions``, ``clocks``; a whole run of the top on the
current layout is still to be made.

Also on run 4's layout: ``make cta_top-equivalence``, ``make
divider-phase-netlist``, ``make reset-x-netlist`` on both final netlists
and the scan shift through the top's and the partition's routed chains
pass; ``.ci/run`` from a clean clone of 6cbb41e with an empty HOME passed
in 41 minutes. ``make cta_top-flat-clocks`` at SS: skew 85.9 ps
``clk_core``, 52.8 ps ``clk_half``, 57.6 ps ``clk_qtr`` (limit 120), 28.7 ps
at most inside a partition copy (limit 60); insertion 767.9, 836.1 and
840.7 ps (missed); at FF 445.7, 451.3 and 468.4 ps. ``make cta_top-flat-timing``
on the whole run's netlists and parasitics with p11's: ``func`` SS setup
-30.5 ps at the ``phase_qtr`` output (1 end); ``func`` FF hold -0.4 to
-0.0 ps at ``crd_p1_data[4]``, ``crd_p1_io[4]`` and ``crd_p1_io[3]``;
``shift`` SS met; ``shift`` FF hold -4.6 ps at 29 ``crd_p1_*`` outputs.
``make cta_top-clock-pairs``: every pair met at SS and FF
(``runs/clock_pairs/``). ``make cta_top-views``: functional groups within
7.1 ps (SS, ``qf`` setup) and 2.6 ps (FF); the reset and scan groups differ
as before (``scan_in`` hold 19.4 ps at SS, 6.8 ps at FF).

``runs/pictures/cta_top_routed.png`` is redrawn from the final DEF of the
layout of 6cbb41e (the ``cta_top-routed-picture`` recipe's OpenROAD picture
script, run by hand on that build folder).
