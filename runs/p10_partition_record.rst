p10: the partition's whole run on the layout of 442cd02
=======================================================

``signoff run signoff/cta_port.toml -j 3 --record`` (sign-off 1.6d) on the
partition as ``make layout`` built it at commit 442cd02 (the routed-database
ECO steps gathered into ``flow/scripts/route/eco_procs.tcl``; the partition's
database equals p09's at every stage, but its GDS differs in its bytes, so
the top's ``levels`` check needs this run), 60 minutes beside a layout run
of the top. Its verdict was **SIGNOFF PASS**: 27 checks passed, none failed;
frozen, macros, antenna, rebuilt, levels, faults and record do not apply to
this level.

Every recorded figure equals p09's: setup +20.2 ps (func, SS), hold +9.1 ps
(FF), 7,950.8 um2 of cells, wire 239,770 um, 19.71 mW on ``workload`` at SS,
exceptions 13 on 308 endpoints; ``runs/signoff.csv`` did not change.
