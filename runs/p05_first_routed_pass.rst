p05: first pass of both levels to GDS, and the partition's first sign-off run
=============================================================================

Both levels were taken through scan stitching, clock tree, routing and GDS
with ``make cta_port-final cta_port-abstract`` and ``make cta_top-final``,
and the partition had its first whole ``signoff run signoff/cta_port.toml``
(about 31 minutes). The top was laid out against the routed partition's
views, written one corner a session.

Partition sign-off run, at commit 8c05dc7 (flow as committed then):

.. list-table::
   :header-rows: 1

   * - Check
     - Result
     - Cause
   * - bench, mutants, coverage, design, sdc, constrained, exceptions
     - pass (coverage counted only once its pending row goes)
     -
   * - structure
     - 24 unread inputs, one net driven twice
     - reserved and eom bits of ``qf_desc``; the stitch left the tie net of
       ``scan_out`` under the port's name
   * - equiv, rtl
     - ``u_port_output.qw_desc[31]`` differs
     - that register's constant input shared the tie net, which the stitch
       moved onto the chain
   * - crossings
     - 1,042 unlisted
     - no ``[[crossing]]`` entries yet
   * - slack (shift)
     - recovery -1.54 ns, hold -52 ps on SE pins
     - shift SDC gave the resets 2,000 ps against a 640 ps bound; scan_en
       was never repaired because the flow's SDC held it at 0
   * - ir
     - VDD 4.0%, VSS 2.1% (limit 1%)
     - M5 straps 10.8 um apart
   * - drc
     - 44 V1.S.3 markers in 36 of 112 windows
     - at the M1 to M5 power via stacks
   * - electrical
     - ``cfg_enable`` and ``scan_en`` without a port buffer
     - port buffering skipped them
   * - summary figures
     - setup -1.54 ns (shift recovery), hold -52 ps, 7,924 um2 of cells,
       power 19.3 mW
     -

Every cause but DRC got a fix in 2c7c6a4; the partition was laid out again
with them but not signed off again. Its routed check (``make
cta_port-route-check``) then showed no router violation and no unrouted
net, hold +25.3 ps (SS) and +4.9 ps (FF), and setup -451.2 ps (SS) on 1,330
ends: with ``scan_en`` timed in functional mode, its tree to 12,761 scan
enables does not fit the 256 ps port budget.

The top, routed once at 8c05dc7 with these fixes: global route left 1,165
gcell edges over capacity (none short of tracks), detailed route ended with
0 violations, hold +1.86 ps and setup -675 ps at SS, the worst path from
``scan_en`` to ``u_port4/scan_en``. Before the strip under the partitions
was cleared of rows, global route overflowed by 12,900 tracks there, because
pass-through repeaters gathered in it (run records of the congestion map
and of the top's clock tree were not made).

Not done: the top's sign-off run, the clock measurements, flat timing,
the equivalence check of the layout netlists, and a second partition run.
