p14: the partition's release run on the repaired RTL
====================================================

``signoff run signoff/cta_port.toml --release -j 4 --out
build/signoff/cta_port_release`` (sign-off 1.6d) at commit b30b3cc, on the
partition that ``make layout`` built at 4765c5d, the layout of p13. It ran
51 minutes, after the top's whole run t13. A release run cannot write
``runs/signoff.csv``; its ``record`` check compared the figures with the
file and passed.

Its verdict was **SIGNOFF PASS** under the release bars, with nothing open:
28 checks passed, none failed; frozen, macros, antenna, rebuilt, levels and
faults do not apply to this level. Excerpt of the run's summary::

   PASS  slack        42 of 42 items passed, 649 s
   PASS  clocks       13 of 13 items passed, 1966 s
   PASS  bench        16 of 16 items passed, 2780 s
   PASS  ir           2 of 2 items passed, 2913 s
   PASS  gatesim      24 of 24 items passed, 2952 s
   PASS  drc          3 of 3 items passed, 2984 s
   PASS  mutants      2 of 2 items passed, 3072 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS cta_port: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults

The figures equal p13's: setup +5.2 ps, hold +6.7 ps, 7,901.0 um2 of cells,
41,772 cells placed, wire 230,443 um, 18.41 mW on ``workload`` at SS, IR
drop 0.49%, clock skew 45.7 ps, port skew 14.4 ps, clock slew 31.7 ps,
199.94 Gb/s, mutants 96.7% (95.0% in control logic), lines and branches
100%.
