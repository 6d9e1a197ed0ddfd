Design review
=============

The plan was reviewed before design work by working concrete cases through it
step by step. The cases covered area and pin counts against the floorplan,
timing budgets across boundaries and corners, the clock and power plans, and
the design's hazards, and the budgets were recomputed. Only faults that a
failing case could show were kept.

Findings R1 to R11 came from that review. Cases C1 to C6 were worked later
through the reset, retry and power parts of the specification. Each of them
held for the plan as it then stood. All fixes are now in the Bravoite-CTA plan
and the Bravoite-CTA interface. A finding is serious when its case loses or
corrupts data, hangs a port, or lets a sign-off check pass falsely, and minor
when it only costs margin or corrects a count.

The last column names the bench runs, models, checks and layout runs that
cover each row, with their result on the current design: the RTL of ae2c7fb
(unchanged since), the partition's layout of p08 to p12 and the top's
layout of t11 (flow of 199692d). On that design these were run:

- the sign-off command's bench, coverage, mutants and gatesim checks at both
  levels (p12, and the top's whole run t11), which run the bench on the RTL
  and on the synthesized and final netlists,
- the own checks of ``tools/checks.mk`` (``make checks``), which pass while
  each of their bad inputs fails as expected: the divider phase on the RTL
  and on the top's final netlist (``make divider-phase-netlist``), the
  bench's ``port_reset``, ``hunt`` and ``block_reset`` runs with checks
  bound inside each partition (``make reset-release``), the listing of
  asynchronously cleared flops in both final netlists (``make async-flops``)
  and the scan shift checks; and the four-state reset of both final
  netlists (``make reset-x-netlist`` with ``RESET_X_NETLISTS`` naming them),
  which passes,
- on the top's layout, ``make cta_top-flat-timing``,
  ``make cta_top-flat-clocks``, ``make cta_top-clocks`` and
  ``make cta_top-views`` (record t11); on the top's final netlist of t11,
  ``make divider-phase-netlist``, ``make reset-x-netlist``, the scan shift
  and ``make cta_top-equivalence``, which pass.

Verification, section "Own checks", describes the own checks. The twelve
bench runs of ``make sim`` and the Murphi models (``make model``) were last
run on the RTL of ae2c7fb, where all passed and the models found no error;
they were not run again on these layouts. Figures of the earlier layout runs
t01 to t06 and p01 to p08 are quoted from their records in ``runs/``.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - Back-to-back 256-byte flits. Flit *n* fills a 16-beat buffer by cycle
       15 and its verdict comes two or three cycles later, so the beats of
       flit *n+1* arrive at a full buffer and are lost (68-byte flits need
       about 7 beats against 5).
     - serious
     - The flit buffer is a ring of one flit plus the verdict latency plus
       one beat. The latency is fixed at 3 cycles and the ring at 20 beats,
       and the partition area was redone.
     - back_to_back and workload, with the aligner's buffer assertions
       (``buffer_within_depth``, ``no_write_when_full``). Now: pass, slowest
       port 199.952 Gb/s (``FIGURE sustained_gbps``)
   * - R2
     - Snoop S matches entry 5 in compare stage 1, and the free of entry 5
       lands in the next cycle, after the stage has latched the match. S
       waits with mask {5} for a later response that reuses the entry, or
       forever, and its credit and the requests behind it are stuck.
     - serious
     - Frees are bypassed like allocations. Each cycle's free vector clears
       the partial match in both stages and the mask as it is written, and
       an entry is not reallocated within two cycles of its free.
     - tracker pipeline model with a free in any cycle, snoop_collide with
       the free from two cycles before to two after the compare (S leaves,
       the request pool refills). Now: the model finds no error in 12,310
       states, and snoop_collide passes
   * - R3
     - ``rst_n`` is asserted mid-traffic with ``fab_pN_valid`` and
       ``s_axi_awready`` at 1. The dividers stop, the synchronously reset
       flops of the divided domains get no edge, and both outputs stay 1.
       The fabric takes a stale word, and an AXI write in the first cycle
       after release is lost.
     - serious
     - The divided-domain flops that drive a port's valid or ready are
       cleared asynchronously by their domain's reset synchronizer and left
       out of scan.
     - block_reset at each of the four ``clk_qtr`` phases (outputs 0 from
       assertion to release, an AXI write in the first ``clk_half`` cycle
       after, and a read at two of the phases), four-state reset of the RTL
       and of the final netlists, and the netlist listing of asynchronously
       cleared flops. At the top the listing finds the eight
       ``fab_pN_valid`` flops and the four AXI ready and valid flops, and
       beside them only reset synchronizers, the port reset delay and the
       queues' falling-edge reset copies. All are on the kit's one cell with
       a clear, which has no scan input. Now: all pass
   * - R4
     - Flit *n* carries response R on line A and fails its CRC. Flit *n+1*
       carries snoop S on line A, passes, finds no entry and leaves ahead of
       R. With go-back-N replay, flit *n+1* also arrives twice and returns
       two credits for one slot.
     - serious
     - After a failed flit, later flits are discarded and counted until the
       replay of the failed flit, recognized by its sequence number.
     - message model with CRC failure and replay, crc_retry with R(A) in a
       corrupted flit and S(A) in the next (S leaves once and after R, the
       pools return to their initial values). Now: the model finds no error
       in 4,694,348 states, and crc_retry passes
   * - R5
     - With the ``clk_rx`` test muxes in ``cta_clock_gen`` at the die centre,
       ``clk_rx0`` travels about 800 um to the mux and back (about 230 ps at
       FF) while ``phy_*`` goes straight into the partition. Against the
       40 ps minimum input delay, each PHY input misses hold by 125 to
       255 ps in flat timing, which the partition alone does not show.
     - serious
     - Each ``clk_rx`` test mux sits in ``cta_port`` beside its ``clk_rx``
       pin, and ``test_mode`` is a partition pin.
     - flat timing at FF and SS from ``phy_*`` into the FIFO on ports 0, 3
       and 7, with each port's ``clk_rx`` latency. Run t04: hold +54.9 ps at
       SS and +32.7 ps at FF, setup +51.8 ps at SS. On the layouts with the
       top's port buffers (t05 run 6, ``make cta_top-flat-timing``): hold
       +93.9 ps at SS and +49.4 ps at FF, setup +12.4 ps at SS and
       +202.2 ps at FF. Run t07 run 7: hold +92.8 ps at SS and +48.9 ps at
       FF, setup +16.4 ps at SS and +204.6 ps at FF. Now (t11): hold +92.8 ps
       at SS and +48.9 ps at FF, setup +15.8 ps at SS and +204.6 ps at FF, no
       failing PHY input
   * - R6
     - ``rst_rxN_n`` alone asserted the two thousand flops of the aligner
       and flit buffer asynchronously. They see the edge tens of picoseconds
       apart, and in about one assertion in eight a core edge inside that
       spread hands the decoder a torn slot that has passed its CRC check.
     - serious
     - Only the FIFO pointers, their synchronizers and the read-side empty
       flag take the asynchronous assertion. The aligner, flit buffer and
       decoder take the synchronized reset on ``clk_core``.
     - port_reset at varied phases (no corrupt slot at the fabric), and the
       netlist listing of asynchronously cleared flops. The listing holds
       every cleared flop to an allowed list rather than tracing what each
       one feeds. In the partition it finds 31 cleared flops, all in the reset
       synchronizers and in the FIFO's pointers, their synchronizers and the
       empty flag, and none in the aligner, flit buffer or decoder. Now: both
       pass
   * - R7
     - The SRAM's read data follows every access, writes included. Bank 1 is
       read at the first half edge and written at the second, which changes
       its output 218 ps later, and the next ``clk_qtr`` edge takes stale
       data as the high half of each word.
     - serious
     - Each read is captured in a ``clk_half`` register on the half edge
       after it. The header SRAM is read in the second half-cycle and
       written in the first.
     - workload with the SRAM models at full rate, each fabric word
       compared with the reference model. Now: passes
   * - R8
     - The first core of 630 x 315 um could not hold its columns. Eight
       columns of 79 um and two 10 um strips need 652 um, and the top's
       registers alone took more than the 7,200 um² planned for top cells.
     - serious
     - The core was derived again from the columns (about 656 x 317 um, top
       cells about 9,000 um², top utilization about 60%). The skid buffer
       was dropped, since ``fab_pN_ready`` arrives early enough to be used
       directly.
     - floorplan check script and early sign-off run on the first placed
       DEF (macros inside the die, column widths, top utilization). Run t01:
       both passed
   * - R9
     - The core-cycle budget used 55 ps clock-to-Q and 25 ps setup. The
       Liberty gives SDFHx1 97 to 125 ps and 16 to 37 ps at SS, which leaves
       about 410 ps and 11 RVT gate levels, not 480 ps and 14. A stage built
       to the old figure misses by about 100 ps.
     - serious
     - The budget is restated at 410 ps and 11 gate levels from the Liberty.
       LVT flops are the alternative, decided at the first placed run.
     - timing at SS on the first synthesized partition (run p01), then
       placed timing at SS within 5% of the period (runs p02 and t01: met).
       Routed, the partition meets setup at SS by +16.8 ps (run p07), and
       flat timing of the top missed by 217.4 ps on ``clk_half`` at SS
       (run t04). Now (t11): flat timing of the top meets setup at SS in
       ``func``, +9.1 ps at worst (``clk_half``), and at FF
   * - R10
     - The pass-through bus takes about 92% of the M6 tracks over the
       partition band after straps and the router's adjustment.
     - minor
     - Global route decides whether part of the bus moves to M6 over the
       SRAM band.
     - the top's global-route congestion map, kept with its run record.
       Runs t02 with stand-in views and t03 with the routed partition's: M6
       over the partition band 58.5% used, and the bus stays there
   * - R11
     - The plan counted 5 core cycles from the fabric handshake to
       ``crd_*``, and its registers give 6 to 7.
     - minor
     - The count is corrected. It is still within the 12 allowed.
     - the reference model's check that each freed credit reaches
       ``crd_*`` within 12 core cycles, and the credit counter's
       ``return_in_time`` assertion. Now: pass in every run, with 4 core
       cycles at most
   * - C1
     - The port reset reached the synchronously reset aligner and decoder
       flops straight from the reset synchronizer, whose assertion is
       asynchronous. An assertion close to a core edge is seen by some flops
       at that edge and by others one edge later, which can tear a slot.
     - serious
     - The core-side port reset passes two plain ``clk_core`` flops after the
       reset synchronizer, so its assertion is synchronous too.
     - port_reset at varied phases, the netlist listing of asynchronously
       cleared flops (the two plain flops after each core-side synchronizer
       have no clear), and the initial advertisement in the first core cycle
       after each port reset release, or after the lock that follows
       ``rst_n`` (``make reset-release``). Now: all pass
   * - C2
     - A reset that loses the first beats of a flit leaves the aligner on a
       wrong boundary, and the plan had no way to find the flit boundary
       again.
     - serious
     - Hunt and lock alignment. Two consecutive CRC passes lock, each
       failure slips one beat or four bytes, and no slots or retries leave
       while hunting.
     - port_reset, hunt, and a PHY beat in the first ``clk_rx`` cycle after
       each write-side release written into the FIFO (``make
       reset-release``, with ``rst_rxN_n`` in port_reset and ``rst_n`` in
       hunt). Now: all pass
   * - C3
     - Credits of slots that drained during a port reset were returned as
       the slots left and then counted again in the initial advertisement,
       so the partner held them twice and could overflow the queue.
     - serious
     - No credit update leaves during the port reset. The initial
       advertisement replaces the packer's credits and counts only free
       space.
     - port_reset (credits advertised plus returned equal the pool at each
       link partner), message model. Now: both pass
   * - C4
     - A port reset in the middle of a four-slot data or CXL.io message
       leaves a truncated message at the fabric, which the slots of the next
       message then appear to complete.
     - serious
     - An open data or CXL.io message is closed by an abort slot (eom and
       abort set, no credit).
     - port_reset, with a data message left open at the second reset of
       each port and closed by an abort slot in its place among the slots.
       Now: passes. That the abort leaves within 8 core cycles is not
       checked
   * - C5
     - A second error during a retry (the replayed flit fails too, or the
       request is lost) leaves the port waiting for a replay that never
       comes, and the port hangs.
     - serious
     - Flits are accepted by sequence number only. In replay wait the
       request is repeated every 512 core cycles, and duplicates are
       dropped.
     - crc_retry, message model. Now: both pass
   * - C6
     - The top's IR run gave no load to the partitions. It measured the
       top's cells and SRAMs alone and would pass a grid that fails under
       the partitions' current.
     - serious
     - The top's IR analysis loads each partition's M5 supply pins with that
       partition's own power from its workload run.
     - the top's sign-off IR check. Run t04: VDD 3.54% and VSS 3.67%
       against 2%, then 3.52% and 3.65% with the wider M5 straps. Run t06:
       the power check counts each ``cta_port`` at the 19.71 mW of its own
       run (p08) in the top's 423.9 mW, and the IR check's worst points
       (30.2 mV, 4.80% VDD and 4.79% VSS) lie at the middle of each
       partition's M5 supply pins, where that current is drawn. Run t08, on
       the grid of 9bc5e6e (M7 straps every 10.8 um, two more M6 pairs over
       each partition's middle): VDD 1.37% and VSS 1.47% against 2%, each ``cta_port`` again counted
       at its own run's 19.71 mW (p09). Run t10, on the layout of 5e66fc0:
       VDD 1.38% and VSS 1.47%, each ``cta_port`` at the 19.71 mW of its
       own run p12. Run t11, on the layout of 199692d: VDD 1.37% and VSS
       1.47%, each ``cta_port`` again at 19.71 mW. Now: pass
