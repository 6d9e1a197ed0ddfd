t02: global-route congestion of the top (design review R10)
============================================================

The placed top was routed globally once to decide where the 1,056-bit
pass-through bus runs. This run used stand-in views of the partition with
the placed partition's outline and pin order, so its figures are estimates.

.. image:: pictures/cta_top_congestion_m6.png
   :width: 600
   :alt: M6 usage of the top after global route

.. list-table:: Usage by band (router's gcell capacity and usage)
   :header-rows: 1

   * - Layer
     - Partition band
     - Clock row
     - SRAM band
   * - M6
     - 54.8%
     - 81.7%
     - 42.8%
   * - M7 and M5
     - see ``usage.rpt`` of the run
     -
     -

Global route took 25 s and left 239 overflowing gcell edges (M2 66, M4 69,
M6 80, M7 11); 0.1% of the die is above 100%, at most 105%. The fullest M6
gcell column over the partition band is 70.7%.

The plan feared that the bus would take about 92% of the M6 tracks over the
partition band. The band is taller than planned (156.6 um of partition), so
it has 2,446 M6 tracks, and the bus takes about 55% on average. The router
packs it into the bottom 40 um of the band (80 to 87%) and the top edge,
leaving the middle near 36%. The bus therefore stays on M6 over the partition
band, and nothing moves to M6 over the SRAM band. The remaining overflow is
at the south pin rows and will be judged again at the first detailed route.

Not checked in this run: detailed routing, and congestion with the real
partition views (the stand-in has the same outline and pins).
