t06: the top's second whole sign-off run
========================================

``signoff run signoff/cta_top.toml -j 4 --record`` on the top of t05's run 6
(flow of 5a68746, constraints of 69e3abe) with the partition of p08,
140 minutes. Its verdict was SIGNOFF FAIL: 25 checks passed, four stay open
under their ``signoff/pending`` rows (ir, slack, clocks, electrical), and
``record`` failed only because the pending row ``cta_top:record`` had no
failure left behind it; that row is removed. The figures went to
``runs/signoff.csv``.

.. list-table:: Excerpt of build/signoff/cta_top/report.json
   :header-rows: 1

   * - Check
     - Result
   * - drc, lvs, routing, grid, placement, macros, equiv, rtl, structure,
       crossings, design, size, lock, goals, levels, parasitics, corners,
       sdc, constrained, exceptions
     - pass (0 router violations; the deck ran 258 rules on 502 of 2,508
       windows)
   * - bench, coverage, mutants, gatesim, power
     - pass: lines 986 of 986, branches 408 of 408, mutants 100% and 100%,
       24 netlist runs, 423.9 mW at SS with each partition counted at its
       own run's 19.71 mW
   * - slack
     - open: func setup -28.4 ps at SS (17 ends, ``scan_in[0..7]`` into the
       partitions, and ``scan_out[7]`` -4.9 ps); shift setup -162 ps at SS
       (6 ends, ``scan_in[8..15]`` into falling-edge chain heads of the
       register slices); shift hold -20 ps at SS, -38 ps at FF. Func setup
       at TT and FF, func hold everywhere (+4.1 ps at FF) pass
   * - clocks
     - open: ``clk_core`` port skew 239 ps at SS between the two ``phase_*``
       registers; clock slew 56.6 ps at TT passes (149 ps in t04)
   * - electrical
     - open: 11 ``crd_*`` outputs without a top buffer (1,043 ports in t04)
   * - ir
     - open: 4.80% VDD, 4.79% VSS, worst at the middle of each partition's
       supply pins

Against t04, the scan_en failures of shift mode are gone (``scan_en`` is
static in shift), as are the AXI inputs, the partitions' shift hold and the
1,032 bare PHY inputs. The IR drop rose from 3.5% to 4.8%: this run draws
each partition's current from the middle of its M5 supply pins (30.2 mV at
``u_port4``), where t04's worst was the header SRAMs' 22 mV. That answers
design review case C6: the partitions' current is in the top's analysis, and
the grid over the partitions is now what fails.

What stays open, and the fixes known but not yet laid out:

- The shift constraints count ``scan_in[8..15]`` from the rising edge, while
  the top's chains start on falling-edge registers. Counted from the falling
  edge, as the functional constraints already do, a timer session on this
  layout finds none of the six.
- The partition's layout bounds ``scan_in`` by the shift budget alone, and
  its views keep the scan arcs that ``scan_en`` at 0 blocks flat, so the
  top's functional timing holds the partitions to a budget that their layout
  never saw.
- In shift the divided trees take ``clk_core`` at the early tap through
  their test muxes and run about 100 ps ahead of the ``clk_core`` registers,
  which costs hold at the outputs and at the partitions' ``scan_in``.
