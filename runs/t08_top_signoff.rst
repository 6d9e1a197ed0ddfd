t08: the top's third whole sign-off run
=======================================

``signoff run signoff/cta_top.toml -j 4 --record`` (sign-off 1.6d) on the top
of t07's run 7 (flow of f90dd62, sign-off configuration of 8b3ed0f) with the
partition of p09, 136 minutes. Its verdict was **SIGNOFF OPEN**: 28 checks
passed, and the one open check, ``clocks``, fails only under its
``signoff/pending`` row; frozen, antenna, rebuilt and faults do not apply,
and ``record`` wrote its 16 figures to ``runs/signoff.csv``.

.. list-table:: Excerpt of build/signoff/cta_top/report.json
   :header-rows: 1

   * - Check
     - Result
   * - lock, size, design, structure, equiv, rtl, placement, grid, macros,
       routing, lvs, crossings, parasitics, corners, sdc, constrained,
       exceptions, levels, goals
     - pass
   * - slack
     - pass, 48 of 48 items: setup +4.5 ps, hold +9.0 ps, worst over func
       and shift at SS, TT and FF
   * - electrical
     - pass, 13 of 13 (every port has its buffer)
   * - ir
     - pass: VDD 1.37% (8.6 mV), VSS 1.47% (9.3 mV) against 2%
   * - power
     - 423.7 mW at SS on ``workload``, each ``cta_port`` at the 19.71 mW of
       its own run
   * - drc
     - pass: the deck ran on 502 of the die's 2,508 windows
   * - bench, coverage, mutants, gatesim
     - pass: lines and branches 100%, mutants 100% and 100%, 24 netlist runs
   * - clocks
     - open, 13 of 16 items: clock slew 52.2 ps at TT passes; port skew of
       ``clk_core`` 225 ps at SS (165 ps at TT, 128 ps at FF) against 32 ps,
       ``phase_qtr`` at 0.739 ns against a mean of 0.514 ns that counts the
       four registers listed under ``[[timing.offset]]``; the row's reason
       starts with ``tool:``, and ``make cta_top-clocks`` stands in (0.2 ps)

Against t06, the slack, electrical and IR rows of ``signoff/pending`` are
gone: the shift constraints count the top's chain heads from the falling
edge, the partitions' scan inputs carry a delay cell put in by the ECO of
``flow/cta_top/route/scan_hold_eco.tcl``, every port has its buffer, and the
grid of 9bc5e6e takes the drop from 4.8% to 1.5%. Flat timing, which the
sign-off command does not judge, still misses on this layout (record t07).
