Integration notes
=================

Bravoite-CTA is hardened as one block, ``cta_top``, which holds eight copies
of the port partition ``cta_port``, 24 SRAMs and the top's own logic. It takes
the receive side of eight fabric ports from their PHYs and hands their traffic
to the router fabric as one 512-bit word per port per quarter-rate cycle. The
router carries two of them, one per fabric plane.

The outline was fixed at RTL freeze (Bravoite-CTA plan, section "RTL
freeze"). The block is 658.26 x 371.52 um with a core of 656.1 x 369.36 um,
and each partition is 67.392 x 156.6 um. The partitions sit in a band along
the south edge in port order from west to east, with the clock and register
row above them and the SRAM columns above that. Ports, formats and protocols
are given in the Bravoite-CTA interface, and the structure and budgets behind
them in the Bravoite-CTA plan. These notes give what the chip must provide
and what it receives.

Clocks
------

.. list-table::
   :header-rows: 1

   * - Clock
     - Source
     - Period in the constraints
     - Pin
   * - ``clk_core``
     - router PLL
     - 640 ps (1.5625 GHz)
     - south edge, middle, M5
   * - ``clk_rx0`` to ``clk_rx7``
     - PHY of port N, asynchronous to every other clock
     - 639.936 ps (1.5625 GHz plus 100 ppm)
     - south edge, under partition N, M5

``clk_half`` (divide-by-2) and ``clk_qtr`` (divide-by-4) are generated inside
the block and do not leave it. The fabric, pass-through and register ports
are timed on them. Logic outside that drives or receives ``fab_*``, ``pt_*``
or ``s_axi_*`` runs on ``clk_core`` and finds the divided edges from
``phase_half`` and ``phase_qtr`` (see "Divider phase and reset order").

The PHY must send a rate-matching idle (``phy_pN_valid`` 0) at least once in
every 5,000 beats, so that a port's FIFO does not fill at the 200 ppm extreme
between ``clk_rxN`` and ``clk_core``. Rate matching sized for ±100 ppm clocks
does this with a wide margin.

Insertion delay
~~~~~~~~~~~~~~~

The block's port budgets count from the mean clock arrival at its own
registers, and its Liberty views carry that insertion into their arcs. The
chip's registers that talk to the block should therefore be clocked about as
late as the block's, or the chip must add hold delay on its side of the
boundary. The plan's targets are 650 ps on ``clk_core`` and 765 ps on the
divided clocks, from the ``clk_core`` pin. They are missed at SS.

.. list-table:: Register clock arrival from the clock pin (t07 run 7)
   :header-rows: 1

   * - Clock
     - SS, across the hierarchy
     - SS, the top's own registers
     - FF, across the hierarchy
   * - ``clk_core``
     - 688.9 to 762.8 ps over 94,062 registers, mean 721.8 ps
     - 710.8 to 711.1 ps (6 registers)
     - 381.4 to 443.1 ps, mean 410.3 ps
   * - ``clk_half``
     - 772.2 to 830.3 ps, mean 799.5 ps
     - 758.9 to 814.4 ps, mean 784.7 ps
     - 408.3 to 448.2 ps
   * - ``clk_qtr``
     - 771.3 to 828.1 ps, mean 793.8 ps
     - 764.2 to 819.9 ps, mean 783.3 ps
     - 413.2 to 464.0 ps
   * - ``clk_rxN``
     - 275.2 to 282.6 ps
     - no register of the top
     - 147.3 to 153.8 ps

Across the hierarchy is ``make cta_top-flat-clocks`` on the sign-off
netlists and parasitics of both levels; the top's own registers are
``make cta_top-clocks`` on the top's routed database. The partition's own
share of ``clk_core`` is 364 ps at SS (p09).

Divider phase and reset order
-----------------------------

A rising edge of ``clk_half`` is the core edge that starts a core cycle in
which ``phase_half`` is 1, and a rising edge of ``clk_qtr`` the one that
starts a cycle in which ``phase_qtr`` is 1. Both divided clocks rise together
on a ``clk_core`` rising edge. After ``rst_n`` is released they first rise on
the core edge after the one at which the core reset synchronizer first reads
1 (Bravoite-CTA interface, section "Divider phase after reset").
``phase_half`` and ``phase_qtr`` are ``clk_core`` registers, 0 while the core
reset is asserted, and leave on the west edge.

``rst_n`` and ``rst_rx0_n`` to ``rst_rx7_n`` are active low. Each is asserted
asynchronously and released through synchronizers inside the block, so the
clocks must run when a reset is released, ``clk_core`` for each reset and
``clk_rxN`` as well for port N's receive side. Each reset may be asserted
alone, at any time (Bravoite-CTA interface, section "Resets"). After ``rst_n``
is released the block comes out of reset in this order:

1. The ``clk_core`` domain releases after two core edges, and the divided
   clocks start on the next core edge.
2. The ``clk_half`` and ``clk_qtr`` domains release through their
   synchronizers.
3. Each partition is released four core cycles after the ``clk_qtr`` domain.
4. Each enabled port hunts for the flit boundary and, once its aligner has
   locked, sends its initial credit advertisement (``crd_pN_valid`` and
   ``crd_pN_init``).

While ``rst_n`` is asserted the divided clocks stop, ``fab_pN_valid`` and the
AXI4-Lite ready and valid outputs are 0, and no credit update leaves.
``rst_rxN_n`` alone resets port N's receive side and leaves the rest of the
block running. Clearing a port's enable bit acts like a port reset of its core
side.

Register port
-------------

The AXI4-Lite slave (``s_axi_*``, west edge, M6) runs on ``clk_half``, one
transaction at a time (Bravoite-CTA interface, section "Registers"). The
master runs on ``clk_core`` and keeps to the ``clk_half`` phase. Both budgets
count from the block's ``clk_half`` edge at its registers, on average 825 ps
after the ``clk_core`` pin edge at SS (t03, run 6):

- The master launches the inputs from ``clk_core`` registers on the core edge
  that starts a ``phase_half`` cycle. They must reach the block at most
  640 ps after the block's edge, and not before it.
- The outputs change at the block's edge and are valid 640 ps after it. The
  master samples them on the next core edge or later.

The four AXI register inputs of ``u_regs`` missed setup by 15.7 ps at SS in
the routed check of 7f107ce (t03, run 6).

Test mode and shift
-------------------

- ``test_mode`` is static and must be 0 in functional operation. At 1 every
  clock mux selects ``clk_core``, for the divided clocks and for each
  ``clk_rxN``, so the PHY clocks need not run during test.
- In shift ``clk_core`` runs at 5 ns and ``scan_en`` is 1. There are 16
  chains on ``scan_in[15:0]`` and ``scan_out[15:0]``. Chains 0 to 7 run
  through partitions 0 to 7, and chains 8 to 15 through the top's columns 0 to
  7. Chains 8 to 15 start on falling-edge ``clk_half`` registers.
- Only the flow's netlists carry the chains, and ``scan_out`` is 0 in the
  RTL. Each chain reaches its ``scan_out`` through an AND gate with
  ``scan_en``, so ``scan_out`` is 0 whenever ``scan_en`` is 0.
- The asynchronously cleared flops are not scanned: the reset and
  clock-crossing synchronizers, the Gray pointers, the FIFO empty flags, the
  divided-domain flops that drive ``fab_pN_valid`` and the AXI4-Lite ready
  and valid outputs, and the two divider flops of ``cta_clock_gen``.

Pins
----

Signal pins of the top are on M5 on the north and south edges and on M6 on
the west and east edges, as ``flow/cta_top/pins.tcl`` places them. Each PHY,
credit and partition scan pin sits straight under the partition pin that it
feeds, on the same M5 track.

.. list-table:: Pins of ``cta_top``
   :header-rows: 1

   * - Edge
     - Layer
     - Pins
     - Ports
   * - south
     - M5
     - 1,508
     - ``phy_pN_*``, ``crd_pN_*``, ``clk_rxN`` and ``rst_rxN_n`` under
       partition N, ``clk_core`` at the middle between partitions 3 and 4
       with ``rst_n``, ``test_mode`` and ``scan_en`` beside it, the other
       scan pins in the channels
   * - north
     - M5
     - 4,624
     - ``fab_pN_*`` above column N, in port order
   * - west
     - M6
     - 1,164
     - ``pt_in`` over the partition band, and ``s_axi_*``, ``phase_half``
       and ``phase_qtr`` over the SRAM band
   * - east
     - M6
     - 1,056
     - ``pt_out`` over the partition band
   * - VDD, VSS
     - M7
     - 31 each
     - the top grid's M7 straps

.. list-table:: Pins of ``cta_port``
   :header-rows: 1

   * - Edge
     - Layer
     - Pins
     - Ports
   * - south
     - M5
     - 188
     - ``phy_*``, ``clk_rx``, ``rst_rx_n``, ``crd_*``, ``test_mode``,
       ``scan_en``, ``scan_in``, ``scan_out``
   * - north
     - M5
     - 364
     - ``clk_core``, ``rst_n``, ``phase_*``, ``cfg_*``, ``qf_*``, ``qw_*``,
       ``sts_*``
   * - VDD, VSS
     - M5
     - 12 each
     - the partition grid's M5 straps

The counts are those of the hand-off LEF of each level.

Port budgets
------------

The budgets below are the delays outside the block that the constraints
allow. The PHY budget counts from the ``clk_rxN`` pin edge, because the PHY
launches data and clock together. ``rst_n`` counts from the ``clk_core`` pin
edge, because it reaches only the core reset synchronizer on an early tap of
the tree, and ``rst_rxN_n`` from the ``clk_rxN`` pin edge, since no register
of the top runs on that clock. Every other budget counts from the mean clock
arrival at the block's registers. The constraints drive each input from a
``BUFx4_ASAP7_75t_R`` and load each output with 5 fF. The chip's drivers
should be at least as strong, and its loads no larger.

.. list-table:: Budgets of ``cta_top`` in ``func``
   :header-rows: 1

   * - Ports
     - Clock
     - Input max / min (ps)
     - Output max / min (ps)
   * - ``phy_pN_*``
     - ``clk_rxN``, from the pin edge
     - 256 / 40
     -
   * - ``crd_pN_*``
     - ``clk_core``
     -
     - 256 / 0
   * - ``fab_pN_ready``, ``fab_pN_valid``, ``_data``, ``_desc``
     - ``clk_qtr``
     - 1,150 / 0
     - 1,150 / 0
   * - ``pt_in``, ``pt_out``
     - ``clk_qtr``
     - 1,400 / 0
     - 1,280 / 0
   * - ``s_axi_*``
     - ``clk_half``
     - 640 / 0
     - 640 / 0
   * - ``phase_half``, ``phase_qtr``, ``scan_out[7:0]``
     - ``clk_core``
     -
     - 256 / 0
   * - ``test_mode``, ``scan_en``, ``scan_in[7:0]``
     - ``clk_core``
     - 256 / 0
     -
   * - ``scan_in[15:8]``, ``scan_out[15:8]``
     - ``clk_half``, inputs from the falling edge
     - 512 / 0
     - 512 / 0
   * - ``rst_n``, ``rst_rxN_n``
     - ``clk_core``, ``clk_rxN``, from the pin edge
     - 256 / 0
     -

The resets are also bounded to 640 ps with no hold check, since their release
passes a synchronizer. In ``shift`` every input and output has 2,000 ps of
the 5,000 ps cycle, and the resets keep their functional budget.

The partition's budgets follow from the top's. Each adds the top's path
between its pin or register and the partition's edge, as the reasons in
``constraints/cta_port.func.sdc`` give them.

.. list-table:: Budgets of ``cta_port``
   :header-rows: 1

   * - Ports
     - Top's budget
     - Added at the top
     - Partition's budget (ps)
   * - ``phy_*``, from the ``clk_rx`` pin
     - 256 max, 40 min
     - about 10 um of wire and an input buffer, 5 to 30 ps, with the
       partition's ``clk_rx`` up to 15 ps after the top's pin
     - 290 max (256 + 30, rounded up), 30 min
   * - ``rst_rx_n``
     - 256
     - 30 ps of wire and buffer
     - 290
   * - ``crd_*`` out
     - 256
     - 30 ps of wire and output buffer, 10 ps between the two levels' mean
       ``clk_core`` arrival
     - 300
   * - ``cfg_*``, ``qf_*`` in
     - launched by ``clk_half`` and ``clk_qtr`` registers above
     - divided clocks 115 ps after ``clk_core`` (765 against 650 ps
       planned), 120 ps clock-to-output, 60 ps of column wire
     - 300
   * - ``qw_*``, ``sts_*`` out
     - captured by ``clk_half`` registers above
     - 40% of the core cycle for their wire and setup
     - 256
   * - ``phase_*``, ``rst_n``
     - launched by ``clk_core`` registers of ``cta_clock_gen``
     - 40% of the core cycle for clock-to-output and column wire
     - 256
   * - ``scan_en``, ``scan_in``, ``scan_out``
     - 256 at the top's pins
     - nothing, the same 40% of the core cycle
     - 256

Inside the partition the FIFO pointers cross between ``clk_rx`` and
``clk_core`` under a 320 ps bound with no hold check, and both resets under
the 640 ps bound. Flat timing found that the partitions' ``qw_*`` and
``crd_*`` outputs leave about 200 ps later at SS than the partition's views
told the top: -217.4 ps on ``clk_half`` and -121.5 ps on ``clk_core`` (t04).

Power and layers
----------------

The block routes on M1 to M7. The partitions route on M1 to M5 inside their
outline, and M6 and M7 over the partitions belong to the top. The top runs
its M6 and M7 straps there (0.288 um and 0.544 um wide, every 21.6 um) and its
signal wires, the pass-through bus among them. M8 and above belong to the
chip, which may route over the whole block there.

The chip feeds the block where its M8 straps cross the block's M7 straps, 31
for VDD and 31 for VSS. We assume a pair of M8 straps every 20 um over the
whole block, and the block's IR figures hold only with that feed. The top's
sign-off run took each of the 31 M7 pin shapes of a rail as an ideal supply
(t04).

Static IR drop is judged at SS (0.63 V). The block's 3% per rail is split
between the levels, because their drops add. Drop in the chip's grid above
M7 is outside these 3%.

.. list-table::
   :header-rows: 1

   * - Level
     - Share
     - Measured from
     - Measured
   * - ``cta_top``
     - 2.0% (12.6 mV)
     - the M7 pins to the top's cells, the SRAM pins and each partition's M5
       supply pins
     - 1.37% VDD and 1.47% VSS, worst 9.26 mV (t12)
   * - ``cta_port``
     - 1.0% (6.3 mV)
     - the partition's M5 supply pins to its cells
     - 0.45% VDD, 0.33% VSS (p08, p09)

The top's sign-off run t12 puts the whole block at 410.6 mW at SS on the
``workload`` run, about 652 mA at 0.63 V: each partition counted at the
18.41 mW of its own run (p13), the SRAMs at the powers that their views and
``signoff/cta_top.limits.toml`` state, and the top's own cells. The SRAM figures are
estimates for the kit's abstract model.

Credit interface
----------------

``crd_pN_*`` leaves port N's partition from ``clk_core`` registers on the
south edge and goes to the transmit flit packer of the same port, which
carries it to the link partner. The fields are given in the Bravoite-CTA
interface, section "Top-level ports", and the protocol in its section
"Receive protocol". The packer, and the link partner through it, must keep to
these rules:

- After any reset of the port the packer holds no credits for it until an
  update with ``crd_pN_init`` set. That update replaces all credits the packer
  holds for the port.
- An update without ``crd_pN_init`` returns credits, and each channel's count
  is added to that channel's credits.
- No slot of a channel is sent without a credit of that channel. A slot's
  credit returns within 12 core cycles of the fabric taking it, so a fabric
  that stalls a port throttles that port's link.
- ``crd_pN_retry`` is a one-cycle request to replay from
  ``crd_pN_retry_seq``, repeated every 512 core cycles while the port waits. A
  second replay is harmless, because the port drops its flits as duplicates.
- ``crd_pN_ack_seq`` is the sequence number of the next flit expected. The
  partner may free its retry buffer up to that number, and the buffer must
  hold fewer than 128 flits.
- When the partner takes ``crd_pN_init`` it discards its retry buffer,
  numbers its next protocol flit 0 and stamps every flit, null flits
  included, with the epoch on ``crd_pN_epoch``.
- The partner sends flits without a break, null flits when it has nothing
  else, also while it waits for ``crd_pN_init``. These flits are of the
  port's flit size: 68 bytes after ``rst_n`` until software sets CONTROL.
  Software sets the same flit mode on both ends while the port is disabled,
  and the partner changes its size only then. After ``rst_n`` the port
  reads the partner's epoch from these flits and sends ``crd_pN_init`` only
  once its aligner has locked on them.
- A port reset, ``rst_n`` included, must last longer than one round trip of
  the link, from ``crd_pN_init`` at the packer to a flit of the partner at
  the PHY.
- Retry requests may be lost on the way to the partner. Credit updates,
  acknowledgements and ``crd_pN_init`` must not be.

Fabric interface
----------------

- ``fab_pN_valid``, ``fab_pN_data`` and ``fab_pN_desc`` leave ``clk_qtr``
  registers and hold until the fabric takes the word, on a ``clk_qtr`` rising
  edge at which ``fab_pN_valid`` and ``fab_pN_ready`` are both 1.
- ``fab_pN_ready`` must arrive within 1,150 ps of the ``clk_qtr`` edge, since
  the gearbox uses it with no skid buffer. It may be held low for any time.
  The port then fills its queue and withholds credits, and no data is lost.
- A slot with abort set closes a data or CXL.io message that a port reset
  cut. Its payload is 0, and the fabric must treat the message as cut. With
  ``fab_pN_ready`` at 1 it reaches ``fab_pN_*`` at most 49 core cycles after
  ``rst_rxN_n`` falls (Bravoite-CTA interface, section "Messages").
- ``rst_n`` cuts open messages without an abort slot. The fabric must treat
  every open message of the block as cut when ``rst_n`` is asserted.

Pass-through bus
----------------

``pt_in`` (1,056 bits) enters on the west edge and ``pt_out`` leaves on the
east edge exactly two ``clk_qtr`` cycles later, through one register stage
in a strip at each edge. The latency is fixed. The bus has no reset and no
flow control, and it stops with ``clk_qtr`` while ``rst_n`` is asserted:
``pt_in`` is not sampled and ``pt_out`` holds its last value until the
divided clocks start again. At power-up ``pt_out`` is unknown until two
``clk_qtr`` cycles after ``rst_n`` is first released. The neighbouring
adapter must keep its bus idle while ``rst_n`` is asserted (``phase_qtr`` is
0 then). It crosses the die on M6 over the partition band, where M6 was at
most 72.7% used in the top's global route (t03). The bench run
``pass_through`` checks the latency, and passed in the partition's sign-off
run 4 (p07).

Hand-off views
--------------

``make handoff`` writes the views of both levels into
``build/handoff/LEVEL/``, with ``MANIFEST.txt`` beside them. It reads each
level's final layout as it stands and does not rebuild it. Make fails if any
view is missing, if a read-back check fails, or if the final database changed
while the views were written.

.. list-table::
   :header-rows: 1

   * - View
     - File
     - Source
   * - GDS
     - ``LEVEL.gds``
     - the GDS named in ``signoff/LEVEL.toml``
   * - LEF
     - ``LEVEL.lef``
     - abstract of the final database
   * - Liberty at SS, TT and FF
     - ``LEVEL_CORNER.lib``
     - abstract of the final database, one corner a session, from the
       functional and layout constraints without the driving cells. The top
       reads the SRAM and partition views, so its arcs run through them.
   * - netlist
     - ``LEVEL.v``
     - sign-off's ``layout/final.v`` where the level's sign-off run judged
       this layout, the flow's final netlist otherwise
   * - SPEF at SS, TT and FF
     - ``LEVEL_CORNER.spef``
     - sign-off's ``parasitics/CORNER.spef``, otherwise the flow's. Each
       comes from one extraction and is the same at every corner.
   * - database
     - ``LEVEL.odb``
     - sign-off's ``layout/final.odb``, otherwise the flow's final database,
       which only the layout tool reads
   * - constraints
     - ``LEVEL.MODE.CORNER.sdc``
     - the committed ``constraints/LEVEL.MODE.sdc``, traced on the final
       database and written with every object named

The committed constraints count port budgets from the register nearest the
mean clock arrival, which the port budget procedures of the sign-off
installation pick at each corner. The hand-off constraints name that
register as ``-reference_pin`` and source no file. The register differs
from corner to corner, and with one register for every corner the read-back
check below failed on the partition, so each corner has a file of its own.
The comments of the committed file stay above each command, the reasons of
every exception among them. As in the committed files the clocks are ideal,
so a session on the routed database adds ``set_propagated_clock
[all_clocks]``. The bounds on the partitions' FIFO crossings, which
``constraints/cta_top.func.sdc`` applies only when the partitions are timed
flat, are not in the top's file.

Each hand-off SDC is read back on the final database at its corner. The
database is timed once with the committed file and once with the hand-off
file, and the worst setup and hold slack of every path group must agree
within 0.1 ps, and the number of endpoints in each group exactly
(``make handoff-sdc-check``). ``make handoff-sdc-case`` drops the bound from
``clk_rx`` to ``clk_core`` from the partition's SS file and checks that the
read-back fails.

``MANIFEST.txt`` names the commit and the paths where the working tree
differs from it, and for each view its source, its SHA-256, how it was made
and the sign-off run that read the same content, with the run's verdict. The
reports hold no date, so the manifest gives the time at which the report was
last written. It says "no sign-off run" for a view that no run read.

Open items
----------

The partition is signed off (p08 to p10 and p12, and the release run p11).
The top's whole run t11 (layout of 199692d) says SIGNOFF OPEN, with one
check open: the clocks check's port skew of ``clk_core``, under a ``tool:``
row of ``signoff/pending``; 28 checks passed. ``signoff/pending`` lists what
stays open:

- ``cta_top`` clocks: sign-off's port skew of ``clk_core`` counts the
  registers that ``[[timing.offset]]`` lists as clocked apart into the mean
  that the port registers are held to (a ``tool:`` row); the project's own
  measurement gives 0.1 ps at SS against 32 ps (t11).
- Insertion delay at SS across the hierarchy: ``clk_core`` 767.9 ps,
  ``clk_half`` 836.2 ps and ``clk_qtr`` 840.9 ps against 650 and 765 ps
  (t11).

Flat timing of the top with its partitions, which the sign-off command does
not judge, is met at SS and FF in ``func`` and ``shift`` (t11); the
``phase_half`` and ``phase_qtr`` outputs have +29.7 and +27.4 ps of setup at
SS against the budget of 256 ps, counted from a reference register inside a
partition.

These have not been measured:

- A layout built after the runs p09 and t08 carries the flow's netlist,
  SPEF and database into the hand-off until a sign-off run reads it, and the
  manifest says so.
