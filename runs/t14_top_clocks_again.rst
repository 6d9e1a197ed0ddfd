t14: the top's clocks check again, on the same layout
=====================================================

The RTL's changes after t13 are two comment lines in
``rtl/cta_flit_aligner.sv``. ``make layout`` at commit 1ab2e7f synthesized
the partition again to the same netlist, so no later stage ran, and the top's
DEF and netlist are t12's (sha256 18478fd4... and 1c459ce8...). The routed
check read the same slack as in p13 and t13 (partition setup +6.1 ps and hold
+29.3 ps at SS, +110.3 ps and +7.2 ps at FF; top +3.0/+24.0 ps at SS,
+183.0/+7.0 ps at FF; no router violation at either level).

Sign-off
--------

``signoff run signoff/cta_top.toml --only clocks --out
build/signoff/cta_top_clocks -j 4`` (sign-off 1.6d) at commit 1ab2e7f,
64 minutes, to try the ``tool:`` row again. Verdict **SIGNOFF PARTIAL**
(only the clocks group ran); clocks **OPEN, 13 of 16 items passed**, the
three open items under the ``tool:`` row. Excerpt::

   OPEN  clocks       13 of 16 items passed, 3852 s
           fail port_skew/func/SS/clk_core: 0.20884 ns (at most 0.032), u_clock_gen.phase_qtr$_DFF_P_/CLK at 0.6986, mean 0.4898; 2 of 2 port registers over [open: tool: ...]
           fail port_skew/func/TT/clk_core: 0.15239 ns (at most 0.032), u_clock_gen.phase_qtr$_DFF_P_/CLK at 0.5055, mean 0.3531; 2 of 2 port registers over [open: tool: ...]
           fail port_skew/func/FF/clk_core: 0.1185 ns (at most 0.032), u_clock_gen.phase_qtr$_DFF_P_/CLK at 0.3925, mean 0.274; 2 of 2 port registers over [open: tool: ...]
           note: 4 listed registers are not held to the mean arrival

The port skew is the same as in t12 and t13 at all three corners. The whole
runs t13 (top) and p13/p14 (partition) read the GDS that this build still
holds, since no stage after synthesis ran again; no whole run was made here.
