p09: the partition's whole run again, on the layout rebuilt from scratch
=======================================================================

``signoff run signoff/cta_port.toml -j 3 --record`` on the partition that
``make layout`` built from an empty build folder at commit ec492a9 (the
partition's flow and constraints are those of p08), with sign-off 1.6d,
45 minutes. Its verdict was **SIGNOFF PASS**: 27 checks passed, none failed;
frozen, macros, antenna, rebuilt, levels, faults and record do not apply to
this level.

The rebuilt layout equals p08's in every recorded figure: setup +20.2 ps
(func, SS), hold +9.1 ps (FF), cell area 7,950.8 um2, 42,784 placed cells,
wire 239,774 um, 19.71 mW on ``workload`` at SS, IR drop 0.45% (2.84 mV),
clock slew 28.9 ps at TT, port skew 16.3 ps, 0 router violations and no
DRC marker, so ``runs/signoff.csv`` did not change. The top's ``levels``
check reads this run.
