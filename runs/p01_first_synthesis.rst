p01: first synthesis of the partition
=====================================

The partition was synthesized at full size at SS, RVT first, with registers
kept by name and polarity, to set ``TRACKER_ENTRIES``. The plan asks for the
value that brings the partition nearest 32,000 cells.

.. list-table::
   :header-rows: 1

   * - ``TRACKER_ENTRIES``
     - 48
     - 52
     - 56
     - 57
     - 58
     - 59
     - 60
     - 62
     - 64
   * - Cells
     - 29,936
     - 30,882
     - 31,760
     - 31,649
     - 32,107
     - 32,292
     - 32,405
     - 32,734
     - 33,342

We set ``TRACKER_ENTRIES`` to 58 (32,107 cells, against 29,936 at the planned
48). The response credit pool follows it, so the pools now sum to 218 slots,
inside the 224 that the queue's worst fill allows. Each entry costs about 210
cells, most of it the 46-bit address register and its comparator. The
counts are not monotonic by a few hundred cells because synthesis maps the
entry-select logic differently at each size.

Synthesis before placement reported a worst slack of -89 ps at 58 entries
(ideal clocks, wires by fan-out), in the CRC-16 term stage of the aligner and
the tracker's bypass compare. Placement and its timing repair closed both
(run p02).

Not checked in this run: equivalence of the netlist with the RTL, and scan.
