Integration notes
=================

Bravoite-CTA is hardened as one block, ``cta_top``, which holds eight copies
of the port partition ``cta_port``, 24 SRAMs and the top's logic. It takes
the receive side of eight fabric ports from their PHYs and hands their
traffic to the router fabric as one 512-bit word per port per quarter-rate
cycle. The router carries two of them, one per fabric plane.

The first floorplan gives a core of about 656 x 317 um, with the ports in
order from west to east along the south and north edges. This is an estimate
from the first sizing, and the outline is fixed at RTL freeze. Ports, formats
and protocols are given in the Bravoite-CTA interface, and the structure and
budgets behind them in the Bravoite-CTA plan.

Clocks
------

.. list-table::
   :header-rows: 1

   * - Clock
     - Source
     - Frequency
     - Pin
   * - ``clk_core``
     - router PLL
     - 1.5625 GHz
     - south edge, middle
   * - ``clk_rx0`` to ``clk_rx7``
     - PHY of port N
     - 1.5625 GHz ±100 ppm, asynchronous to all other clocks
     - south edge, under partition N

- ``clk_half`` (divide-by-2) and ``clk_qtr`` (divide-by-4) are generated
  inside the block and do not leave it. The fabric, pass-through and AXI4-Lite
  ports are timed on them.
- Logic outside that drives or receives ``fab_*``, ``pt_*`` or ``s_axi_*``
  runs on ``clk_core`` and finds the divided edges from ``phase_half`` and
  ``phase_qtr`` (west edge). A rising edge of ``clk_qtr`` is the core edge
  that starts a cycle in which ``phase_qtr`` is 1, and likewise for
  ``clk_half``. The phase after reset is given in the Bravoite-CTA
  interface, section "Divider phase after reset".
- Inside the block the insertion delay is 650 ps on ``clk_core`` and 765 ps
  on the divided clocks, measured from the ``clk_core`` pin.
- The PHY must send a rate-matching idle (``phy_pN_valid`` 0) at least once
  in every 5,000 beats, so that a port's FIFO does not fill at the 200 ppm
  extreme between ``clk_rxN`` and ``clk_core``. Rate matching sized for
  ±100 ppm clocks normally does this with a wide margin.

Resets
------

``rst_n`` and ``rst_rx0_n`` to ``rst_rx7_n`` are active low. Each is asserted
asynchronously and released through synchronizers inside the block. The clocks
must therefore run when a reset is released, ``clk_core`` for each reset and
``clk_rxN`` as well for port N's receive side. Each reset may be asserted
alone, at any time. What each reset alone does is given in the Bravoite-CTA
interface, section "Resets".

After ``rst_n`` is released the block comes out of reset in this order.

1. The ``clk_core`` domain releases after two core edges, and the divided
   clocks start on the next core edge.
2. The ``clk_half`` and ``clk_qtr`` domains release through their
   synchronizers.
3. Each partition is released four core cycles after the ``clk_qtr`` domain.
4. Each enabled port starts to hunt for the flit boundary and sends its
   initial credit advertisement (``crd_pN_valid`` and ``crd_pN_init``).

While ``rst_n`` is asserted the divided clocks stop, ``fab_pN_valid`` and the
AXI4-Lite ready and valid outputs are 0, and no credit update leaves.
``rst_rxN_n`` alone resets port N's receive side and leaves the rest of the
block running. Clearing a port's enable bit acts like a port reset of its
core side. The pass-through registers have no reset, so ``pt_out`` is unknown
for two ``clk_qtr`` cycles after power-up.

Test mode and shift
-------------------

- ``test_mode`` is static. It must be 0 in functional operation. At 1 all
  clock muxes select ``clk_core``, for the divided clocks and for each
  ``clk_rxN``, so the PHY clocks need not run during test.
- In shift ``clk_core`` runs at 200 MHz (5 ns) and ``scan_en`` is 1. There
  are 16 chains on ``scan_in[15:0]`` and ``scan_out[15:0]``. Chains 0 to 7
  run through partitions 0 to 7, and chains 8 to 15 through the top's columns
  0 to 7.
- The chains are stitched by the layout flow, and ``scan_out`` is 0 in the
  RTL. Only the netlists of the flow carry the chains. Each chain reaches
  its ``scan_out`` through an AND gate with ``scan_en``, so ``scan_out`` is
  0 whenever ``scan_en`` is 0, in the netlists as in the RTL.
- The asynchronously cleared flops are not scanned. These are the reset
  synchronizers, the clock-crossing synchronizers and Gray pointers, the
  FIFO empty flags, and the divided-domain flops that drive
  ``fab_pN_valid`` and the AXI4-Lite ready and valid outputs. Nor are the
  two divider flops of ``cta_clock_gen``, which are clocked from an early
  tap of the ``clk_core`` tree and are bypassed in test mode.

Pins and port timing
--------------------

.. list-table::
   :header-rows: 1

   * - Interface
     - Ports
     - Clock
     - Edge
     - Delay in the constraints
   * - Clocks
     - ``clk_core``, ``clk_rx0`` to ``clk_rx7``
     -
     - south
     -
   * - Resets
     - ``rst_n``, ``rst_rx0_n`` to ``rst_rx7_n``
     - asynchronous
     - south
     -
   * - PHY receive
     - ``phy_pN_*``
     - ``clk_rxN``
     - south, under partition N
     - input 40 ps min, 256 ps max, from the ``clk_rxN`` pin edge
   * - Credit update
     - ``crd_pN_*``
     - ``clk_core``
     - south, under partition N
     - output 256 ps
   * - Fabric
     - ``fab_pN_*``
     - ``clk_qtr``
     - north, port order
     - input 1,150 ps, output 1,150 ps
   * - Pass-through
     - ``pt_in``, ``pt_out``
     - ``clk_qtr``
     - ``pt_in`` west, ``pt_out`` east
     - input 1,400 ps, output 1,280 ps
   * - Registers
     - ``s_axi_*``
     - ``clk_half``
     - west
     - input 640 ps, output 640 ps
   * - Divider phase
     - ``phase_half``, ``phase_qtr``
     - ``clk_core``
     - west
     - output 40% of the cycle
   * - Test
     - ``test_mode``, ``scan_en``, ``scan_in``, ``scan_out``
     - ``clk_core`` in shift
     - south
     - input and output 40% of the cycle

The PHY budget counts from the ``clk_rxN`` pin edge, because the PHY
launches data and clock together. The other budgets count from the mean
clock arrival at the block's registers. The constraints drive each input
from a ``BUFx4_ASAP7_75t_R`` and load each output with 5 fF. The chip's
drivers should be at least as strong, and its loads no larger.

Layers
------

- The block routes on M1 to M7. M8 and above belong to the chip, which may
  route over the block there.
- Inside the block, the partitions use M1 to M5, and M6 and M7 over the
  partitions belong to the top.
- Pins are planned on M5 and M7 on the north and south edges and on M6 on the
  west and east edges. The pin placement of the first floorplan will fix
  them.

Power
-----

- The block is fed where the chip's M8 straps cross its M7 straps. We assume
  a pair of M8 straps every 20 um over the whole block. The block's IR
  figures hold only with that feed.
- Static IR drop is judged at SS (0.63 V). The block's 3% per rail is split
  as 2.0% for the top, from the M8 crossings to the top's cells, SRAM pins
  and partition supply pins, and 1.0% inside each partition. Drop in the
  chip's grid above M7 is outside these 3%.
- The SRAMs draw 152 mW in all (8 mW per ``fakeram7_256x256`` and 3 mW per
  ``fakeram_256x64``, about 240 mA at 0.63 V). These are estimates for the
  kit's abstract SRAM model. The partitions' power will come from their
  workload analysis, which has not run yet.

Credit interface
----------------

``crd_pN_*`` leaves port N's partition from ``clk_core`` registers on the
south edge and goes to the transmit flit packer of the same port, which
carries it to the link partner. The fields are given in the Bravoite-CTA
interface, section "Top-level ports", and the protocol in its section
"Receive protocol". The transmit packer, and the link partner through it,
must keep to these rules.

- After any reset of the port the packer holds no credits for it until an
  update with ``crd_pN_init`` set. That update replaces all credits the
  packer holds for the port, and is not added to them.
- An update without ``crd_pN_init`` returns credits, and each channel's count
  is added to that channel's credits.
- No slot of a channel is sent without a credit of that channel. A slot's
  credit returns within 12 core cycles of the fabric taking it, so a fabric
  that stalls a port throttles that port's link.
- ``crd_pN_retry`` is a one-cycle request to replay from
  ``crd_pN_retry_seq``. While the port waits for the replay the request is
  repeated every 512 core cycles. A second replay caused by a repeated
  request is harmless, because the port drops its flits as duplicates.
- ``crd_pN_ack_seq`` is the sequence number of the next flit expected, and
  every earlier flit has been accepted. The partner may free its retry buffer
  up to that number.
- The partner's retry buffer must hold fewer than 128 flits. A flit up to
  128 behind the expected number is then known to be a duplicate.
- After a port reset the expected sequence number is 0, and ``crd_pN_ack_seq``
  reads 0 with the initial advertisement. When the partner takes
  ``crd_pN_init`` it discards its retry buffer, numbers its next protocol flit
  0 and stamps its flits with the epoch on ``crd_pN_epoch`` (flit header bits
  15:14).
- A port reset must last longer than one round trip of the link, from
  ``crd_pN_init`` at the packer to a flit of the partner at the PHY. Four
  advertisements inside one round trip would let a flit of an old epoch be
  taken.
- Retry requests may be lost on the way to the partner. Credit updates,
  acknowledgements and ``crd_pN_init`` must not be.
- During a port reset no credit update and no retry request leave.

Fabric interface
----------------

- ``fab_pN_valid``, ``fab_pN_data`` and ``fab_pN_desc`` leave ``clk_qtr``
  registers and hold until the fabric takes the word. The fabric takes it on
  a ``clk_qtr`` rising edge at which ``fab_pN_valid`` and ``fab_pN_ready``
  are both 1.
- ``fab_pN_ready`` must arrive within 1,150 ps of the ``clk_qtr`` edge. The
  gearbox uses it directly, with no skid buffer. It may be held low for any
  time. The port then fills its queue and withholds credits, and no data is
  lost.
- ``fab_pN_ready`` may be 1 while ``fab_pN_valid`` is 0. A word with no
  valid slot is never presented.
- A slot with abort set closes a data or CXL.io message that a port reset
  cut. Its payload is 0, and the fabric must treat the message as cut.

Pass-through bus
----------------

``pt_in`` enters on the west edge and ``pt_out`` leaves on the east edge two
``clk_qtr`` cycles later. The latency is fixed. The bus has no reset and no
flow control.

Not yet delivered
-----------------

The flow builds the hand-off views of both levels with ``make``. None has
been produced yet. The following are planned.

- GDS, LEF and the gate-level netlist of ``cta_top`` and ``cta_port``.
- Liberty of each level for the slow and fast corners.
- SPEF of each level.
- Constraints for each mode (``func`` and ``shift``).
- The final outline and pin positions, fixed at RTL freeze.
- The power of each partition and of the block from the workload run.
- Sign-off of both levels, flat timing across the hierarchy, and the top's
  IR analysis with the partitions' power. The block is not signed off.
