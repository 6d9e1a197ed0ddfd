t13: the top's whole run again, on the same layout
===================================================

The phase hold ECO of t09 found no cell to move on t12's layout and was
taken out of the build (281217e; ``flow/cta_top/retired/``). The top was
laid out again from its clock tree in 10 minutes, with 8 threads as before,
and came to the same DEF and netlist as t12 (sha256 18478fd4... and
1c459ce8...); its routed check read the same slack (setup +3.0 ps and hold
+24.0 ps at SS, setup +183.0 ps and hold +7.0 ps at FF, no router
violation). The merged GDS carries the time at which it is written, so its
sha256 is new on every build, and the hand-off found that t12 had read
another GDS. This run judged the files as they now stand.

Sign-off
--------

``signoff run signoff/cta_top.toml -j 4 --record`` (sign-off 1.6d) at
commit 281217e, with the partition folder of p13, 170 minutes. Verdict
**SIGNOFF OPEN: 28 checks passed, and only the clocks check's port skew of
``clk_core`` is open, under the ``tool:`` row**, as in t12. Excerpt::

   PASS  slack        48 of 48 items passed, 2946 s
   PASS  ir           2 of 2 items passed, 4581 s
   PASS  gatesim      24 of 24 items passed, 4671 s
   OPEN  clocks       13 of 16 items passed, 6319 s
           fail port_skew/func/SS/clk_core: 0.20884 ns (at most 0.032), u_clock_gen.phase_qtr$_DFF_P_/CLK at 0.6986, mean 0.4898; 2 of 2 port registers over [open: tool: ...]
           fail port_skew/func/TT/clk_core: 0.15239 ns (at most 0.032), u_clock_gen.phase_qtr$_DFF_P_/CLK at 0.5055, mean 0.3531; 2 of 2 port registers over [open: tool: ...]
           fail port_skew/func/FF/clk_core: 0.1185 ns (at most 0.032), u_clock_gen.phase_qtr$_DFF_P_/CLK at 0.3925, mean 0.274; 2 of 2 port registers over [open: tool: ...]
   PASS  mutants      2 of 2 items passed, 7461 s
   PASS  drc          3 of 3 items passed, 10189 s
           note: the deck ran on 502 of the die's 2508 windows; --seed draws others
   PASS  levels       1 of 1 items passed, 0 s
   SIGNOFF OPEN cta_top (not signed off): 28 passed; open: clocks; not applicable: frozen, antenna, rebuilt, faults, record

Figures, the same as t12's: setup +7.3 ps and hold +6.7 ps (worst over both
modes and three corners, through the partition's views), 410.57 mW on
``workload`` at SS (an estimate on the kit's abstract SRAM model), static
IR drop 1.47% (9.26 mV) on the worst rail, cell area 21,940 um2, 178,759 placed cells, wire 2.86 m. The ``--record`` left
``runs/signoff.csv`` unchanged.

The ``tool:`` row was tried again here with sign-off 1.6d: the same port
skew as in t12 at all three corners.

Afterwards
----------

``make handoff`` at commit b30b3cc (``runs/handoff/``): the top's manifest
names t13 as the run on this layout.
