p06: the partition's second and third whole sign-off runs
=========================================================

Between the runs the partition was laid out again with ``make
cta_port-final`` (synthesis to GDS in about three minutes on six threads)
and checked with ``make cta_port-route-check``. Each whole run was
``signoff run signoff/cta_port.toml`` (about 11 and 15 minutes).

Layout changes before run 2 (commits 99d69eb and de5df1d)
---------------------------------------------------------

- With ``scan_en`` free in the layout, the PHY crossing bound
  (``set_max_delay -ignore_clock_latency 320`` from ``clk_core`` to
  ``clk_rx``) held its paths into the 1,038 ``clk_rx`` registers to 320 ps
  after the ``clk_core`` edge: -451.2 ps at SS on 1,330 scan enables, and
  timing repair spent itself there while ``clk_core`` fell to -66.4 ps.
  Synthesis and layout now read ``build/LEVEL/layout.sdc``, the functional
  file followed by ``constraints/LEVEL.layout.sdc``, which bounds the scan
  ports by the shift budget (3,000 ps) instead. Relaid: setup +8.9 ps (SS),
  hold +10.1 ps (FF).
- The deck's V1.S.3 (corner spacing of V1 cuts without an M2 end cap) found
  77 markers in 36 of 112 windows, at the M1 to M5 power stacks under the
  M5 straps, beside the router's own V1 cuts. The grid now has M2 rails over
  the M1 rails, joined to the straps; ``--only drc`` then found none.

Run 2 (flow of de5df1d)
-----------------------

.. list-table::
   :header-rows: 1

   * - Check
     - Result
     - Cause and fix
   * - slack, func
     - setup -1.23 ns at SS, ``scan_en`` to ``u_rx_fifo...data[21]/SE``
     - the functional file left ``scan_en`` free; it now holds it at 0, and
       the layout additions free it again (ae39be4)
   * - slack, shift
     - hold -6 ps at FF on two Gray pointer synchronizer inputs
     - gone in run 3 without a change of its own (other placement)
   * - gatesim, power, ir
     - every netlist run failed: ``scan_out 00ff outside scan mode``
     - the stitched chain drove ``scan_out`` in functional mode; each chain
       now reaches ``scan_out`` through an AND gate with ``scan_en``, so
       ``scan_out`` is 0 outside shift as in the RTL (ae39be4)
   * - structure, crossings, equiv, rtl, electrical, drc, size
     - pass; only their pending rows failed
     - rows removed

Run 3 (flow of ae39be4)
-----------------------

Every check passed but two: electrical (``scan_out`` met the AND gate with
no port buffer; the stitch adds one since, 17872ec) and record (no row in
``runs/signoff.csv`` yet). Excerpt of ``build/signoff/cta_port/report.json``:

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - setup slack, func SS / TT / FF
     - +20.3 / +137.2 / +187.1 ps
   * - hold slack, func SS / TT / FF
     - +31.2 / +16.4 / +8.3 ps
   * - setup and hold slack, shift SS / FF
     - +221.0 ps / +2.5 ps (FF hold)
   * - clock latency, skew, port skew, clock slew
     - 362 ps (SS), 27.0 ps, 17.0 ps, 29.5 ps
   * - static IR drop at SS
     - VDD 0.43% (2.73 mV), VSS 0.33% (limit 1%)
   * - power, workload at SS
     - 19.5 mW (clock 3.2 mW, leakage 0.22 mW)
   * - DRC (36 of 112 windows), router violations
     - 0, 0
   * - cells placed, cell area, utilization
     - 42,160, 7,929.8 um2, 79.2%
   * - lines, branches, mutants (control)
     - 100%, 100%, 86.7% (95.0%)

Relaid after 17872ec: setup +11.4 ps (SS), hold +8.3 ps (FF), no router
violation (``make cta_port-route-check``). Not signed off again yet.
