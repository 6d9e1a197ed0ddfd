p08: the partition signed off
=============================

``signoff run signoff/cta_port.toml -j 3 --record`` on the partition of
t05's run 6 (flow of 5a68746), 38 minutes. Its verdict was **SIGNOFF
PASS**: 27 checks passed, none failed; frozen, macros, antenna, rebuilt,
levels, faults and record do not apply to this level. The figures went to
``runs/signoff.csv``.

What changed since p07: the partition's timing views read their extracted
wires back; hold is repaired after the tree in the shift mode as well, which
cleared the Gray pointer synchronizer inputs (-5.4 ps at FF in p07); the
shift constraints hold ``scan_en`` at 1 and disable the scan flops' D checks;
``scan_out`` keeps its functional budget in the layout.

.. list-table:: Excerpt of build/signoff/cta_port/report.json
   :header-rows: 1

   * - Check
     - Figure
   * - slack
     - setup +20.2 ps, hold +9.1 ps (worst over modes and corners)
   * - ir
     - VDD 0.45%, VSS 0.33% (limit 1%)
   * - clocks
     - clock slew 28.9 ps at TT (limit 60); port skew 16.0 ps ``clk_core``,
       3.7 ps ``clk_rx`` at SS (limit 32)
   * - drc
     - 258 rules run on the GDS, no marker
   * - mutants
     - 86.7% of 30 (26 caught), 95% of 20 in control logic
   * - coverage
     - lines 695 of 695, branches 284 of 284
   * - power
     - 19.71 mW on ``workload`` at SS
   * - gatesim
     - 24 of 24 netlist runs

The timed endpoints fell from 64,923 to 39,304 because the shift mode no
longer checks the scan flops' D inputs. Cell area 7,950.8 um2, wire
239,774 um. Partial runs before this one (p07's layout with the shift-mode
hold repair) passed slack but for the ``signoff/pending`` row that no
longer had a failure behind it; the row was removed.
