p12: the partition's whole run on a rebuilt build folder
========================================================

``signoff run signoff/cta_port.toml -j 3 --record`` (sign-off 1.6d) on the
partition as ``make layout`` built it from an empty build folder at commit
c916f89. The partition's flow is that of p09 to p11, and the top's routed
check of this build equals t09 run 4's (setup +2.1 ps SS, +156.1 ps FF, hold
+9.5 ps SS, +7.0 ps FF, no router violation). The partition's GDS differs in
its bytes from p11's (sha256 839d1a94... against 5d89ad29...; the file
carries the time it was written), so the top's ``levels`` check needs this
run. It took 43 minutes, beside timer sessions and layout runs of the top
in another build folder.

Its verdict was **SIGNOFF PASS**: 27 checks passed, none failed; frozen,
macros, antenna, rebuilt, levels, faults and record do not apply to this
level. Excerpt of the run's summary::

   PASS  slack        42 of 42 items passed, 826 s
   PASS  power        4 of 4 items passed, 1495 s
   PASS  clocks       13 of 13 items passed, 1705 s
   PASS  ir           2 of 2 items passed, 1922 s
   PASS  drc          3 of 3 items passed, 2337 s
   PASS  gatesim      24 of 24 items passed, 2348 s
   PASS  mutants      2 of 2 items passed, 2518 s
   SIGNOFF PASS cta_port: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record

Every recorded figure equals p09's to p11's: setup +20.2 ps (func, SS), hold
+9.1 ps (FF), 7,950.8 um2 of cells, wire 239,770 um, 19.71 mW on
``workload`` at SS, 199.95 Gb/s sustained, exceptions 13 on 308 endpoints;
``runs/signoff.csv`` did not change.
