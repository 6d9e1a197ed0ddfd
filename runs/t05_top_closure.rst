t05: views, the read capture, shift mode and port buffers
=========================================================

Six layout runs of both levels (``make cta_port-ci cta_port-route-check
cta_top-ci cta_top-route-check``, 8 threads, 12 to 16 minutes each) took the
fixes below one after the other. Slacks are those of the routed check at SS
(setup) and at SS and FF (hold), unless a line says otherwise.

Partition views
---------------

The top's view-based timing met the partitions' ``qw_*`` and ``crd_*``
outputs that flat timing (t04) found 217 and 121 ps late. The views were
written in a session that extracted the routed partition but never read the
extraction back, so the timer saw no wires: the clock tree's wire delay was
missing from every arc. ``crd_retry_seq[3]`` came out of the view 385 ps
after the partition's clock pin at SS and 541 ps flat. The views now write
the SPEF and read it back (034a646).

.. list-table:: Routed top of 3b83628, one output and one input group
   :header-rows: 1

   * - Path, corner
     - Old view
     - New view
     - Flat
   * - ``u_port6/qw_data[10]`` into ``u_queue6``, setup SS
     - met (clock-to-output 150 ps short)
     - -16.4 ps
     - -15.7 ps
   * - same, hold SS / setup FF / hold FF
     -
     - 247.6 / 284.5 / 131.6 ps
     - 247.7 / 284.7 / 131.7 ps
   * - ``crd_p6_retry_seq[3]``, setup SS / FF
     - +17.2 ps
     - -176.2 / +84.4 ps
     - -134.1 / +108.8 ps

Paths that end at a top port still differ, by 42 ps at SS and 24 ps at FF:
their budget counts from the register nearest the mean clock arrival, and
flat timing counts the partitions' registers into that mean. The correlation
by group on the final layout is made by ``make cta_top-views`` (arrival for
port paths, slack for register paths); see the table at the end. With the
new views the tree builder takes about 400 ps of partition insertion from
their clock-tree arcs instead of 285, so the top's own registers now sit
behind a chain of single-load tree buffers (up to 16 levels).

Read capture into the gearbox
-----------------------------

The queue manager captured the low half of a read on a ``clk_qtr`` edge, on
which the gearbox samples it. The low half now waits in ``low_capture`` and
moves to the outputs with the high half (6bcecca), so ``candidate_*`` change
only between ``clk_qtr`` edges and their hold check into the gearbox moves to
the next ``clk_half`` edge. The assertion
``read_capture_between_quarter_edges`` holds in all twelve bench runs of the
four-state simulator and fires on the old queue manager.

.. list-table:: Top cell counts (``make cta_top-cell-counts``)
   :header-rows: 1

   * - Layout
     - Synthesized
     - Hold delay cells
     - Repair buffers
     - Placed logic, final
   * - t04 (3b83628)
     - 56,538
     - 37,111
     - 85,375
     - 186,842
   * - read capture and views (6bcecca)
     - 61,235
     - 15,804
     - 89,565
     - 174,977
   * - all of this record (run 5)
     - 61,193
     - 14,717
     - 94,179
     - 179,543

The 2,560 ``low_capture`` flops and their inverters add about 4,700 cells to
synthesis. Two other causes of hold padding went with them: the removal
checks from the early-tap core reset synchronizer (about 50 buffers on one
path, whose recovery then missed by 86 ps; ae2c7fb, with an assertion), and
the scan flops' D checks in shift mode (below). The repair buffers (94,179,
mostly ``load_slew`` and ``rebuffer`` on the long data nets to the fabric
ports and across the pass-through strips) are not addressed here.

Shift mode
----------

``scan_en`` is static through shift and the ``shift`` constraints hold it at
1; its change is timed by the layout's 3 ns bound (42285ed). After the tree,
hold is repaired with the ``shift`` constraints as a second mode beside the
functional ones. In the partition this cleared the FIFO pointer inputs of
the synchronizers (-5.4 ps at FF in p07): a partial sign-off run then passed
the slack check except for the stale ``signoff/pending`` row. At the top the
shift mode first added about 7,300 hold buffers (11,655 against 4,367 after
the tree), mostly on D inputs of scan flops, which take SI in shift; the
``shift`` constraints now disable those checks, which cut the hold ends under
60 ps at FF in shift from 36,595 to 22,046.

Top scan chains
---------------

The functional constraints time ``scan_in[8..15]`` into the chain heads. The
chains ran along die-wide bands, so a head could lie 1.1 ns of wire from its
port (-511 ps at SS with the committed constraints). Each top chain now keeps
to its column and starts and ends at the bottom of it (e42d0c5); those paths
pass.

Port buffers
------------

The electrical check wants a buffer at each switching port; 1,043 PHY and
reset inputs met a partition pin directly. Four rows are put back under each
partition after the tap cells, with tap cells of their own, and each input
keeps its port buffer there, fixed at its port's x and kept from repair: 1,048
buffers. The first run left one V6 cut spacing fault on a repair buffer's
net; detailed routing now routes the nets that it reports again (up to three
rounds), and the next run had none. A hard placement blockage over these
rows failed the placement check with fixed cells under it, so it is soft.

Routed check
------------

The routed check read no view of the partitions or the SRAMs, so every path
through them went untimed; it now reads them and fails on any cell without a
view. Setup at SS then read -5.4 ps where it had read +7.9 ps.

.. list-table:: Routed check of each run
   :header-rows: 1

   * - Run (commit)
     - Change
     - Setup SS (ps)
     - Hold SS / FF (ps)
     - DRC
   * - 2 (ae2c7fb)
     - views, read capture, shift hold repair, reset removal
     - -7.6 (no views in the check)
     - +20.6 / +5.0
     - 0
   * - 3
     - port buffers
     - +17.6 (no views in the check)
     - +19.7 / +6.2
     - 1
   * - 4 (89cf614)
     - quarter tap buffer, DRC repair
     - -5.4 (with views)
     - +19.7 / +9.0
     - 0
   * - 5 (e42d0c5)
     - shift D checks off, chains by column, delay cells for hold only
     - -0.5
     - +23.2 / +9.8
     - 0

With the committed functional constraints (a timer session on the routed
database of run 5 at SS), only the partitions' ``scan_out`` outputs (-148 ps
at worst) and one ``crd_p0_epoch`` output (-1.0 ps) still fail. The
partition's layout constraints bounded ``scan_out`` by the shift budget,
while the top times it through the views at the functional budget; run 6
drops that bound in the partition.
