p02: partition placed at SS
===========================

The partition was placed at full size with ``TRACKER_ENTRIES`` at 58, scan
flops swapped after the floorplan (12,467 swapped, 33 left plain: reset
synchronizers, asynchronously cleared FIFO pointers and first synchronizer
stages), clock gates kept, 5% OCV and 20 ps setup uncertainty.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Die
     - 67.392 x 156.600 um (core 65.232 x 154.440 um)
   * - Utilization at the floorplan / after placement repair
     - 67.9% / 72.9%
   * - Cells, cell area
     - 35,719, 7,290 um2
   * - SLVT share
     - 6.1%
   * - clk_core worst setup slack
     - +28.5 ps, no failing endpoint
   * - clk_rx worst setup slack
     - +121.3 ps (PHY inputs +135.9 ps)
   * - Worst hold slack (ideal clocks)
     - +56.2 ps

The worst paths are the CRC-16 term stage of the aligner (11 levels with a
full adder used as an XOR, +28.5 ps), the FIFO read side (+55 ps) and the
tracker (+77 ps)::

   u_flit_aligner.crc_data_q[66] -> u_flit_aligner.u_crc16.terms_q[6]
     ... FAx1 (SN) 72.7  XOR2x2 45.5  XOR2x1 44.1  XOR2x1 33.5 ...
     data arrival 545.2, required 573.6, slack 28.5 (MET)

The partition is 156.6 um tall, not the plan's 123 um, because the plan's
area left out the scan flops and the flit buffer's final depth. The top's
floorplan takes the real height.

The target of within 5% of the period (-32 ps) is met on both clocks with
margin. The clock tree is not built yet, so the 60 ps skew budget inside the
partition will take part of the CRC stage's 28.5 ps; moving part of its XOR
tree into the next stage is the cheap fix if routing shows it short.

Not checked in this run: the clock tree, routing, hold with propagated
clocks, and the shift mode's timing beyond the early sign-off run.

Rerun after the epoch change (commit bd64c46): the same flow gives clk_core
+38.8 ps, clk_rx +99.0 ps, hold +55.5 ps, 35,574 cells, 7,257 um2 and 72.5%
after repair. The worst path is still the CRC-16 term stage.
