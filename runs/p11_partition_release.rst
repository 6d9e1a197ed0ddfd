p11: the partition's release run
================================

``signoff run signoff/cta_port.toml --release -j 3`` (sign-off 1.6d) on the
partition as ``make layout`` built it from an empty build folder at commit
a354d81, the flow of p09 and p10 (partition GDS sha256 5d89ad29...). It ran
44 minutes beside layout runs of the top. A release run cannot write
``runs/signoff.csv`` (the command refuses ``--record`` with ``--release``);
its ``record`` check compared the figures with the file and passed.

Its verdict was **SIGNOFF PASS** under the release bars, with nothing open:
28 checks passed, none failed; frozen, macros, antenna, rebuilt and levels do
not apply to this level. Excerpt of the run's summary::

   PASS  slack        42 of 42 items passed
   PASS  clocks       13 of 13 items passed
   PASS  ir           2 of 2 items passed
   PASS  gatesim      24 of 24 items passed
   PASS  drc          3 of 3 items passed
   PASS  mutants      2 of 2 items passed
   PASS  record       17 of 17 items passed
   SIGNOFF PASS cta_port: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels

The figures equal p09's and p10's: setup +20.2 ps (func, SS), hold +9.1 ps
(FF), 7,950.8 um2 of cells, 42,784 cells placed, wire 239,774 um, 19.71 mW on
``workload`` at SS, IR drop 0.45%, clock skew 32.8 ps, port skew 16.3 ps,
clock slew 28.9 ps, mutants 86.7% (95.0% in control logic), lines and
branches 100%.
