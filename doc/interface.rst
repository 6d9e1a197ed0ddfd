Bravoite-CTA interface
======================

Bravoite-CTA takes the receive side of eight CXL.io and CXL.cache fabric ports
and hands their traffic to the router fabric. This note gives every port of
the top (``cta_top``) and of the port partition (``cta_port``), the flit and
slot formats, the credit and retry protocol, the register map, and the outcome
wherever two requests meet on one address or resource. Figures marked *our
choice* are decisions of this design, not of a protocol document.

Bit 0 is the least significant bit of every bus. Byte *k* of a 128-bit beat is
bits ``[8k+7:8k]``. Times are in core cycles (640 ps) unless stated.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Source
     - Period
     - Notes
   * - ``clk_core``
     - top port
     - 640 ps
     - root of both dividers
   * - ``clk_half``
     - divide-by-2 of ``clk_core`` in ``cta_clock_gen``
     - 1,280 ps
     - queue manager, SRAMs, AXI4-Lite
   * - ``clk_qtr``
     - divide-by-4 of ``clk_core`` in ``cta_clock_gen``
     - 2,560 ps
     - gearbox, fabric ports, pass-through bus
   * - ``clk_rx0`` to ``clk_rx7``
     - top ports, one per PHY
     - 640 ps ±100 ppm
     - asynchronous to every other clock

In ``shift`` mode ``test_mode`` is 1, every clock mux selects ``clk_core``
(5 ns), and the dividers are bypassed. The ``clk_rx`` test mux of each port
sits inside ``cta_port``.

Divider phase after reset
~~~~~~~~~~~~~~~~~~~~~~~~~

Number the rising edges of ``clk_core`` from the edge at which the output of
the ``clk_core`` reset synchronizer in ``cta_clock_gen`` first reads 1 (edge
*R*). The divider registers are held at 0 up to and including edge *R*.
``clk_half`` and ``clk_qtr`` both rise at edge *R+1* (our choice), so after that
``clk_half`` rises at *R+1+2n* and ``clk_qtr`` at *R+1+4n*. The generated clocks
of the constraints assume exactly this: both divided clocks rise together on a
``clk_core`` rising edge.

``phase_half`` is 1 during each core cycle that begins on a rising edge of
``clk_half``, and ``phase_qtr`` is 1 during each core cycle that begins on a
rising edge of ``clk_qtr``. Both are ``clk_core`` register outputs of
``cta_clock_gen``, 0 while the ``clk_core`` reset is asserted, and drive the
partitions and the top ports of the same name.

Resets
~~~~~~

``rst_n`` and ``rst_rx0_n`` to ``rst_rx7_n`` are active low and asynchronous.
Every reset is asserted asynchronously and released through a synchronizer in
the domain it resets. Below, edges are rising ``clk_core`` edges counted from
a pin change or a handshake: edge 1 is the first after a pin change, a
handshake's own edge is edge 0, and an output leaves at edge *k* when its
register loads at that edge.

.. list-table:: What each reset alone does
   :header-rows: 1

   * - Reset
     - Logic reset
     - Logic not reset
     - Ports while asserted
   * - ``rst_n``
     - every ``clk_core``, ``clk_half`` and ``clk_qtr`` register, the
       dividers, and through the port reset every partition (both FIFO sides,
       aligner, decoder, tracker, credit counter, port output)
     - pass-through bus data registers
     - ``fab_pN_valid`` 0, ``s_axi_awready``, ``s_axi_wready``,
       ``s_axi_arready``, ``s_axi_bvalid``, ``s_axi_rvalid`` 0, PHY beats
       not written; divided clocks stopped. The last credit update, retry
       request and step of ``crd_ack_seq`` leave at edge 2 after the pin
       falls, and ``crd_pN_*`` valid outputs are 0 from edge 3
   * - ``rst_rxN_n``
     - port N: both FIFO pointers, aligner, CRC checkers, flit buffer, slot
       decoder, retry state, expected sequence number; alignment restarts
     - port N's order tracker, snoop hold queue, credit counts of slots past
       the decoder, port output, the queue and everything at the top
     - port N: PHY beats not written. The last credit update and retry
       request leave at edge 2 after the pin falls and the last step of
       ``crd_ack_seq`` (a flit accepted) at edge 3. ``crd_ack_seq`` is 0 from
       edge 4
   * - CONTROL write that clears enable
     - as ``rst_rxN_n``, on the core side of port N only
     - as ``rst_rxN_n``, and the FIFO write side
     - port N: with E = H + 2N + 4, where H is the edge of the write's
       handshake, the last flit is accepted at E (``crd_ack_seq`` steps at
       E + 1), the last credit update and retry request leave at E, and
       ``crd_ack_seq`` is 0 from E + 2

Port N's partition sees ``rst_n`` as its ``rst_n`` pin, driven by
``cta_clock_gen``: it is asserted asynchronously with ``rst_n`` and released on
``clk_core`` four core cycles after the ``clk_qtr`` reset synchronizer
releases, so the queue manager and registers are out of reset before any
partition is. Inside the partition ``rst_rx_n`` and ``rst_n`` are combined
(AND) ahead of one reset synchronizer on ``clk_rx`` and one on ``clk_core``.
Only the Gray pointers, their synchronizer flops and the read-side empty flag
take the asynchronous assertion. The core-side port reset that the aligner,
flit buffer, decoder and retry logic use is that synchronizer's output passed
through two more ``clk_core`` flops without asynchronous clear, so both its
assertion and its release are synchronous, and no slot can be torn.

While the port reset is asserted (and for as long as ``cfg_enable`` is 0):

- PHY beats are not delivered. During a reset of the ``clk_rx`` domain they
  are not written into the FIFO, and while ``cfg_enable`` is 0 they are
  written and dropped by the aligner.
- No credit update and no retry request leave on ``crd_*``.
- Slots already past the decoder keep draining to the fabric. Their frees
  reduce the outstanding counts, but their credits are not returned.
- If a data or CXL.io message was cut, an abort slot closes it (see Messages).

When the port reset ends and ``cfg_enable`` is 1, the aligner hunts for the
flit boundary, the expected sequence number is 0 in replay wait, and one
initial credit advertisement (``crd_init``) is sent with each pool less the
slots of that channel still in the block, and with the next epoch on
``crd_epoch``. It leaves at edge 5 after ``rst_rxN_n`` rises, and at edge
H + 2N + 5 after a CONTROL write that sets enable (H its handshake's edge).
After ``rst_n`` it waits for the aligner to lock (see Epochs): it leaves 2
edges after the CRC verdict of the flit that completes the lock, which is 9
edges after the ``clk_rx`` edge that writes that flit's last beat, plus one
edge for each earlier beat still waiting in the receive FIFO, and at
the earliest at edge 30 after ``rst_n`` rises at the top (edge 19 after the
partition's ``rst_n`` pin, with 68-byte flits). The link partner restarts its
sequence numbers at 0 in that epoch when it takes ``crd_init``. No credit
update leaves before the initial advertisement. A word's credit reaches
``crd_*`` four core cycles after its fabric handshake, in ``crd_init`` if
that leaves on or after that edge, otherwise in an update.

The flops in the divided domains that drive a top port's valid or ready
(``fab_pN_valid``, ``s_axi_awready``, ``s_axi_wready``, ``s_axi_arready``,
``s_axi_bvalid``, ``s_axi_rvalid``) are cleared asynchronously by their
domain's reset synchronizer and are not scanned, because the divided clocks
stop while ``rst_n`` is asserted. Every other register is reset synchronously.

An access in the first cycle after a reset ends is taken normally: an AXI
handshake in the first ``clk_half`` cycle in which ``s_axi_awready`` is 1
completes, and a PHY beat in the first ``clk_rx`` cycle after the write-side
synchronizer releases is written. Beats offered while the FIFO write side is
still in reset are lost, and the aligner regains the flit boundary by hunting.

Top-level ports
---------------

``N`` is the port number, 0 to 7. Budgets are the specification's; each is
counted from the mean clock arrival at the registers, except the PHY inputs,
which count from the ``clk_rxN`` pin edge.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Clock
     - Edge
     - Meaning
   * - ``clk_core``
     - in
     - 1
     -
     - south, middle
     - core clock, 1.5625 GHz
   * - ``clk_rxN``
     - in
     - 1
     -
     - south, under port N
     - PHY clock of port N
   * - ``rst_n``
     - in
     - 1
     - async
     - south
     - block reset, active low
   * - ``rst_rxN_n``
     - in
     - 1
     - async
     - south, under port N
     - reset of port N's ``clk_rx`` domain, active low
   * - ``phy_pN_valid``
     - in
     - 1
     - ``clk_rxN``
     - south, under port N
     - beat valid; 0 is a rate-matching idle
   * - ``phy_pN_data``
     - in
     - 128
     - ``clk_rxN``
     - south, under port N
     - beat, byte 0 first in the flit stream
   * - ``crd_pN_valid``
     - out
     - 1
     - ``clk_core``
     - south, under port N
     - credit update in this cycle
   * - ``crd_pN_init``
     - out
     - 1
     - ``clk_core``
     - south, under port N
     - with valid: initial advertisement, which replaces all credits that
       the transmit packer holds for this port
   * - ``crd_pN_req``, ``_rsp``, ``_data``, ``_io``
     - out
     - 8 each
     - ``clk_core``
     - south, under port N
     - credits per channel, in slots (returned, or advertised with init)
   * - ``crd_pN_retry``
     - out
     - 1
     - ``clk_core``
     - south, under port N
     - retry request, one cycle
   * - ``crd_pN_retry_seq``
     - out
     - 8
     - ``clk_core``
     - south, under port N
     - with retry: the sequence number to replay from
   * - ``crd_pN_ack_seq``
     - out
     - 8
     - ``clk_core``
     - south, under port N
     - sequence number of the next flit expected; every earlier flit has
       been accepted
   * - ``crd_pN_epoch``
     - out
     - 2
     - ``clk_core``
     - south, under port N
     - the port's epoch; with ``crd_init``, the epoch the partner takes
   * - ``fab_pN_valid``
     - out
     - 1
     - ``clk_qtr``
     - north, port order
     - fabric word valid
   * - ``fab_pN_data``
     - out
     - 512
     - ``clk_qtr``
     - north, port order
     - four slots, slot position j at ``[128j+127:128j]``
   * - ``fab_pN_desc``
     - out
     - 64
     - ``clk_qtr``
     - north, port order
     - four slot descriptors, position j at ``[16j+15:16j]``
   * - ``fab_pN_ready``
     - in
     - 1
     - ``clk_qtr``
     - north, port order
     - fabric takes the word when valid and ready are both 1
   * - ``pt_in``
     - in
     - 1,056
     - ``clk_qtr``
     - west
     - neighbouring adapter's fabric bus
   * - ``pt_out``
     - out
     - 1,056
     - ``clk_qtr``
     - east
     - ``pt_in`` delayed by exactly two ``clk_qtr`` cycles
   * - ``s_axi_*``
     - both
     - see Registers
     - ``clk_half``
     - west
     - AXI4-Lite slave
   * - ``phase_half``, ``phase_qtr``
     - out
     - 1 each
     - ``clk_core``
     - west
     - divider phase, as defined above
   * - ``test_mode``
     - in
     - 1
     - static
     - south
     - 1 selects ``clk_core`` on every clock mux
   * - ``scan_en``
     - in
     - 1
     - ``clk_core`` in ``shift``
     - south
     - scan shift enable
   * - ``scan_in``, ``scan_out``
     - in, out
     - 16 each
     - ``clk_core`` in ``shift``
     - south
     - chains 0 to 7 run through partitions 0 to 7, chains 8 to 15 through
       the top's columns 0 to 7; ``scan_out`` is 0 while ``scan_en``
       is 0

Fabric word
~~~~~~~~~~~

A word holds up to four slots in arrival order. Valid slots fill positions
from 0 upwards, so an invalid position is never followed by a valid one. A
word with no valid slot is never presented. ``fab_pN_valid``, data and
descriptor hold until the fabric takes the word.

.. list-table:: Slot descriptor (16 bits, also used on ``qw_desc`` and ``qf_desc``)
   :header-rows: 1

   * - Bits
     - Field
     - Meaning
   * - 0
     - valid
     - the position holds a slot
   * - 2:1
     - channel
     - 0 request, 1 response, 2 data, 3 CXL.io
   * - 3
     - eom
     - last slot of its message
   * - 4
     - abort
     - slot closes a message cut by a port reset; payload is 0 and no credit
       is returned for it
   * - 10:5
     - tag
     - tracker entry of a response; 0 for other channels
   * - 15:11
     - reserved
     - 0

Partition ports (``cta_port``)
------------------------------

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Clock
     - Edge
     - Meaning
   * - ``clk_rx``, ``rst_rx_n``
     - in
     - 1 each
     -
     - south
     - PHY clock and its reset (top ``clk_rxN``, ``rst_rxN_n``)
   * - ``phy_valid``, ``phy_data``
     - in
     - 1, 128
     - ``clk_rx``
     - south
     - top ``phy_pN_valid``, ``phy_pN_data``
   * - ``crd_valid``, ``crd_init``, ``crd_req``, ``crd_rsp``, ``crd_data``,
       ``crd_io``, ``crd_retry``, ``crd_retry_seq``, ``crd_ack_seq``,
       ``crd_epoch``
     - out
     - as at the top
     - ``clk_core``
     - south
     - top ``crd_pN_*``, driven from partition registers
   * - ``test_mode``, ``scan_en``, ``scan_in``, ``scan_out``
     - in, in, in, out
     - 1 each
     -
     - south
     - test controls and the partition's scan chain
   * - ``clk_core``, ``rst_n``
     - in
     - 1 each
     -
     - north
     - core clock, and the port reset from ``cta_clock_gen``
   * - ``phase_half``, ``phase_qtr``
     - in
     - 1 each
     - ``clk_core``
     - north
     - divider phase
   * - ``cfg_enable``
     - in
     - 1
     - ``clk_half``
     - north
     - port enable register bit
   * - ``cfg_flit_256``
     - in
     - 1
     - ``clk_half``
     - north
     - 1 for 256-byte flits, 0 for 68-byte flits
   * - ``sts_crc_error``, ``sts_discard``, ``sts_retry``
     - out
     - 1 each
     - ``clk_core``, read on ``clk_half``
     - north
     - one half period high for each CRC failure, discarded flit and retry
       request that leaves on ``crd_retry``
   * - ``qw_valid``, ``qw_half``
     - out
     - 1 each
     - ``clk_core``, read on ``clk_half``
     - north
     - a half-word is offered; ``qw_half`` 0 for slots 0 and 1 of a word
       (bank 0), 1 for slots 2 and 3 (bank 1)
   * - ``qw_data``
     - out
     - 256
     - ``clk_core``, read on ``clk_half``
     - north
     - two slots, the lower position in ``[127:0]``
   * - ``qw_desc``
     - out
     - 32
     - ``clk_core``, read on ``clk_half``
     - north
     - their two slot descriptors
   * - ``qf_valid``, ``qf_desc``
     - in
     - 1, 64
     - ``clk_qtr``, read on ``clk_core``
     - north
     - the fabric took a word of this port; its descriptor

Boundary timing
~~~~~~~~~~~~~~~

Every path between ``clk_core``, ``clk_half`` and ``clk_qtr`` is timed as one
core cycle, and none needs a multicycle exception.

- ``qw_*`` and ``sts_*`` are partition registers that change only at a core
  edge that is also a ``clk_half`` rising edge (the end of a core cycle with
  ``phase_half`` 0), and hold for two core cycles. The queue manager samples
  them at the next ``clk_half`` edge, which is a falling edge, one core cycle
  later.
- ``qf_*`` change at a ``clk_qtr`` edge and hold for one quarter period. The
  partition samples them at the end of the core cycle with ``phase_qtr`` 1,
  the first core edge after the ``clk_qtr`` edge.
- ``cfg_*`` change at a ``clk_half`` edge and are sampled by the partition
  every core cycle.

A word is sent as half 0 and then half 1, each for one half period, with
``qw_valid`` 1. The two halves may be separated by idle half periods. Half 1
is sent even when it holds no valid slot, and closes the word.

Flits
-----

The formats below are our choice. They keep the sizes and the CRC of the
68-byte and 256-byte flits of the Compute Express Link Specification
(Revision 3.0, the chapter on the CXL.cache and CXL.mem link layers) and
simplify their headers. The flit stream is the sequence of bytes of the valid
beats of a port, byte 0 of each beat first.

.. list-table::
   :header-rows: 1

   * - Bytes
     - 68-byte flit
     - 256-byte flit
   * - 0 to 1
     - flit header
     - flit header
   * - 2 to 65
     - slots 0 to 3
     - slots 0 to 14 (bytes 2 to 241)
   * - 66 to 67
     - CRC-16 over bytes 0 to 65
     -
   * - 242 to 249
     -
     - CRC-64 over bytes 0 to 241
   * - 250 to 255
     -
     - FEC bytes; not checked (our choice: the PHY corrects them)

Slot k starts at flit byte ``2 + 16k``. A 68-byte flit starts four bytes
later in a beat than the one before it, so its boundary moves through the
beat in steps of four bytes. A 256-byte flit always starts at byte 0 of a beat.

.. list-table:: Flit header (16 bits, byte 0 holds bits 7:0)
   :header-rows: 1

   * - Bits
     - Field
     - Meaning
   * - 1:0
     - type
     - 0 protocol flit, 1 null flit, 2 and 3 reserved
   * - 5:2
     - format
     - row of the slot-format table
   * - 13:6
     - sequence
     - sequence number of a protocol flit, modulo 256
   * - 15:14
     - epoch
     - the link partner's epoch: the value of the last ``crd_epoch`` it took,
       carried by every flit

A null or reserved-type flit that passes its CRC carries no slots, takes no
sequence number and is dropped silently.

CRC
~~~

Both CRCs are computed over the covered bytes in stream order, most
significant bit of each byte first, from an initial value of 0, with no final
inversion (our choice). The CRC value is stored least significant byte first
in the CRC field.

.. list-table::
   :header-rows: 1

   * - Flit
     - Polynomial
     - Source
   * - 68-byte
     - CRC-16, 0x1F053 (x^16 + x^15 + x^14 + x^13 + x^12 + x^6 + x^4 + x + 1)
     - Compute Express Link Specification, Revision 2.0, the section on the
       68B flit CRC of the CXL.cache and CXL.mem link layer
   * - 256-byte
     - CRC-64, 0x42F0E1EBA9EA3693
     - ECMA-182, Annex B (our choice in place of the protocol's FEC-protected
       CRC)

Slot formats
~~~~~~~~~~~~

The format field selects a row. In a 68-byte flit the row gives slots 0 to 3.
In a 256-byte flit slot k takes the class of position ``k mod 4``. Classes:
E empty, Q request, S response, D data, I CXL.io. The table is our choice, a
subset modelled on the protocol's header and generic slot formats.

.. list-table::
   :header-rows: 1

   * - Format
     - Positions 0 1 2 3
     - Format
     - Positions 0 1 2 3
   * - 0
     - E E E E
     - 8
     - Q Q S S
   * - 1
     - Q Q Q Q
     - 9
     - S Q D D
   * - 2
     - S S S S
     - 10
     - D D S Q
   * - 3
     - D D D D
     - 11
     - S D D D
   * - 4
     - I I I I
     - 12
     - Q D D D
   * - 5
     - S Q E E
     - 13
     - I I D D
   * - 6
     - Q S E E
     - 14
     - D D I I
   * - 7
     - S S Q Q
     - 15
     - S Q S Q

.. list-table:: Request and response slots (128 bits)
   :header-rows: 1

   * - Bits
     - Request
     - Response
   * - 0
     - snoop (1) or other request (0)
     - opcode bit
   * - 7:1
     - opcode
     - opcode
   * - 53:8
     - cache-line address (46 bits)
     - cache-line address (46 bits)
   * - 127:54
     - passed through unchanged
     - passed through unchanged

Data and CXL.io slots are 128 opaque bits. Every slot reaches the fabric
with its 128 bits unchanged. Empty slots are dropped by the decoder.

Messages
~~~~~~~~

Requests and responses are one slot each, with eom set. Data and CXL.io
messages are four slots each (one 64-byte line, our choice for CXL.io too):
the decoder counts each channel's slots modulo 4 and sets eom on the fourth.
A message may continue into the next flit.

When a port reset is asserted while a data or CXL.io message is open (one to
three of its slots delivered), the port emits one abort slot on that channel
within 8 core cycles of the edge at which the core-side port reset is
asserted (edge 2 after ``rst_rxN_n`` falls) to the decoder's output: valid,
eom and abort set, payload 0, after the message's delivered slots. Each slot
that the hold queue releases restarts the port output's flush, so the word
that carries the abort is closed at ``qw_*`` at the latest at edge 35 after
the pin falls, and reaches ``fab_pN_*`` at edge 49 if ``fab_pN_ready`` is 1.
A fabric that holds ``fab_pN_ready`` low delays it behind every earlier
word. Abort slots take no credit and return none. Each
port reset adds at most two of them beyond the credit pools. ``rst_n`` cuts
open messages without an abort slot, so the fabric must treat every open
message of the block as cut when ``rst_n`` is asserted. After the reset
the channel's count starts again at 0.

Receive protocol
----------------

Alignment
~~~~~~~~~

After a port reset, or when ``cfg_enable`` rises, the aligner is in hunt
state: it takes some beat boundary as a flit start and checks the CRC of each
flit at that boundary. A failure moves the boundary on by one beat (256-byte
flits) or four bytes (68-byte flits). Two consecutive flits that pass lock the
alignment; a null flit counts as a pass. The flits seen while hunting,
including the two that lock, are not delivered and their sequence numbers are
not used. In hunt state no slot is delivered and no retry is requested. When
locked, four consecutive CRC failures return the aligner to hunt state, and
the fourth also moves the boundary on. A flit that is being framed when a
failure moves the boundary is ignored without a count. ``cfg_flit_256`` must
not change outside a port reset or while the port is enabled.

Acceptance and retry
~~~~~~~~~~~~~~~~~~~~

The port keeps an expected sequence number E and an epoch. After a port reset
E is 0 and the port is in replay wait, so that flits lost while the aligner
hunted are requested again by the replay-wait timer once it locks. A locked
protocol flit that passes its CRC but carries another epoch than the port's
is dropped and counted as a discard, with no retry request. A locked
protocol flit of the port's epoch that passes its CRC is handled by
``d = (sequence − E) mod 256``:

.. list-table::
   :header-rows: 1

   * - State
     - CRC fails
     - CRC passes, d = 0
     - d in 1 to 127
     - d in 128 to 255
   * - normal
     - drop, count CRC error, request retry from E, go to replay wait
     - accept, E = E + 1
     - drop, count discard, request retry from E, go to replay wait
     - duplicate: drop, count discard
   * - replay wait
     - drop, count CRC error
     - accept, E = E + 1, go to normal
     - drop, count discard
     - drop, count discard

In replay wait, a further retry request from E is sent every 512 core cycles
until a flit is accepted. The timer also runs while the aligner hunts, and a
request that falls due then is dropped. Because flits are taken only by sequence number, a
second replay caused by a repeated request is discarded as duplicates, and no
flit is delivered twice or ahead of an earlier one. A request is one cycle of
``crd_retry`` with ``crd_retry_seq`` = E. ``crd_ack_seq`` is E at all times.
The link partner's retry buffer must hold fewer than 128 flits. It replays
from the later of the requested sequence number and its oldest kept flit.
Retry requests may be lost on the way to the partner; credit updates,
acknowledgements and ``crd_init`` must not be.

Epochs
~~~~~~

The epoch keeps flits that the link partner sent before it saw a port reset
from being taken after it. The port's epoch steps by one, modulo 4, with
every ``crd_init``, which carries the new value on ``crd_epoch``. When the
partner takes ``crd_init`` it replaces its credit counts, discards its retry
buffer, numbers its next protocol flit 0 and stamps its flits with the new
epoch. The port checks the epoch of protocol flits only. A flit of an old
epoch can therefore be taken only if four initial advertisements are sent
within one round trip of the link (``crd_init`` to the partner and a flit
back), which the integration must not allow: a port reset, ``rst_n``
included, must last longer than that round trip.

``rst_n`` clears the port's epoch (``crd_epoch`` reads 0), and the partner
does not see it. After ``rst_n`` the port therefore holds its first
``crd_init`` until the aligner locks, and advertises the epoch field of the
flit that completed the lock plus one. Because ``rst_n`` lasts longer than a
round trip, every flit that arrives after its release and before the partner
takes that ``crd_init`` carries the partner's old epoch, so none of them is
taken. The partner must therefore send flits, null flits when it has nothing
else, while it waits for ``crd_init``.

The verdict of a flit's CRC is known 3 core cycles after its last beat is
written into the flit buffer. The flit buffer holds one flit plus the verdict
latency plus one beat: 20 beats, enough for back-to-back 256-byte flits
(16 + 3 + 1) and 68-byte flits (5 + 3 + 1). Nothing leaves the buffer before
its flit's verdict, and discarded flits take no queue space.

Ordering
~~~~~~~~

- Slots reach the fabric in the order the port accepted them, except that
  requests can be delayed.
- A snoop received after a response to the same cache line reaches the
  fabric in a later word than that response, and only after the fabric has
  taken the response's word. A response received after the snoop never
  delays it.
- Requests stay in order among themselves: once a request is held, every
  later request waits behind it.

Order tracker
~~~~~~~~~~~~~

Each response allocates a tracker entry (its tag) as it passes; the entry is
freed when the fabric takes the word that carries it. A snoop is compared with
every valid entry and with the responses allocated in the two cycles before
it, and the hold decision is made two core cycles after the snoop enters. A
snoop that matches waits in the hold queue with a mask of the entries it
waits for, and leaves when the mask is empty. Held requests are released in
order into core cycles that carry no other slot.

.. list-table:: Requests that meet on one line or resource
   :header-rows: 1

   * - Case
     - Outcome
   * - snoop and an earlier response on one line
     - snoop held until the response's word is taken by the fabric
   * - snoop and a later response on one line
     - snoop not held by it
   * - two responses on one line
     - each takes its own entry; a later snoop waits for both
   * - free of an entry in the same cycle as, or within the two cycles
       around, a snoop's compare
     - the free wins: the entry never holds the snoop after its free
   * - free and allocation of one entry in one cycle
     - cannot occur: an entry is not allocated again within two cycles of
       its free
   * - a credit freed and a credit used in one cycle
     - both count; the outstanding count changes by their difference
   * - a free in the cycle of the initial advertisement
     - counted before it: the advertisement includes the freed slot

Credits
~~~~~~~

Credits are counted in slots per channel. A credit returns only when its slot
has left the block at the fabric, so a held snoop's credit is withheld until
it has been released and taken. Each update returns the slots of one fabric
word, at most four per channel, and a word that returns no credit (abort slots
only) sends no update. The four counts read 0 in a cycle without an update.
A retry request may share a cycle with a credit update. A slot's credit
reaches ``crd_*`` within 12 core cycles of the fabric handshake that takes it
(the design takes 5: the ``qf_*`` register loads on the handshake edge and
``crd_*`` four core cycles later).

.. list-table:: Credit pools
   :header-rows: 1

   * - Channel
     - Pool
   * - request
     - 16, also the depth of the snoop hold queue
   * - response
     - ``TRACKER_ENTRIES``
   * - data
     - 112
   * - CXL.io
     - 32

Each port's queue holds 256 words, and a word holds at least one slot (a
partly filled word is closed by a flush after 8 core cycles with no new
slot). With ``TRACKER_ENTRIES`` at 58 the pools sum to 218 slots, and to at
most 16 + 64 + 112 + 32 = 224 over the legal range, so no legal
sequence from the link partner can overflow the queue. The 32 words left over
hold the abort slots of 16 port resets during one fabric stall. A word that
arrives at a full queue is dropped and counted as an overflow. The word in the
fabric output register is outside the queue, so a stalled port holds 257
words in all.

Registers
---------

AXI4-Lite, 32-bit data, 12-bit byte address, on ``clk_half``. Address bits 1:0
are ignored. The slave takes
one transaction at a time. ``s_axi_awready`` and ``s_axi_wready`` are 1
together, for one cycle, when both ``s_axi_awvalid`` and ``s_axi_wvalid`` are
1 and no write is in progress; ``s_axi_arready`` is 1 for one cycle when
``s_axi_arvalid`` is 1 and no read is in progress. The ready outputs are
registered, so they rise at the earliest one cycle after the valid inputs.
Reads and writes are independent, one of each at a time. A read that meets a
write to the same register in one cycle returns the old value, and a read
whose handshake is later than the write's returns the written value, also
before the write response. A transaction whose response is pending when
``rst_n`` is asserted gets no response. A read
returns at most 24 ``clk_half`` cycles after its handshake (ID and CONFIG
after 1 cycle, port N's registers after 2N + 3), a write response at most 24
cycles after its handshake. Writes to ID and CONFIG answer OKAY and change
nothing. An SLVERR read returns 0. Unmapped addresses answer SLVERR (2), mapped ones OKAY
(0). ``s_axi_wstrb`` is ignored: every write is a whole word. AxPROT is not
used and has no port.

.. list-table:: AXI4-Lite ports
   :header-rows: 1

   * - Port
     - Dir
     - Width
   * - ``s_axi_awaddr``, ``s_axi_araddr``
     - in
     - 12
   * - ``s_axi_awvalid``, ``s_axi_wvalid``, ``s_axi_bready``, ``s_axi_arvalid``, ``s_axi_rready``
     - in
     - 1
   * - ``s_axi_wdata``
     - in
     - 32
   * - ``s_axi_wstrb``
     - in
     - 4
   * - ``s_axi_awready``, ``s_axi_wready``, ``s_axi_bvalid``, ``s_axi_arready``, ``s_axi_rvalid``
     - out
     - 1
   * - ``s_axi_bresp``, ``s_axi_rresp``
     - out
     - 2
   * - ``s_axi_rdata``
     - out
     - 32

.. list-table:: Register map (port N at 0x100 x (N + 1))
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Meaning
   * - 0x000
     - ID
     - RO
     - 0x43544101
     - block identifier
   * - 0x004
     - CONFIG
     - RO
     - 0x2070103A
     - [7:0] ``TRACKER_ENTRIES``, [15:8] request pool, [23:16] data pool,
       [31:24] CXL.io pool
   * - base + 0x00
     - CONTROL
     - RW
     - 0x1
     - [0] enable, [1] 256-byte flits; other bits read 0
   * - base + 0x04
     - CRC_ERRORS
     - RW
     - 0
     - [15:0] flits that failed their CRC while locked
   * - base + 0x08
     - DISCARDS
     - RW
     - 0
     - [15:0] flits dropped by sequence number or during replay wait
   * - base + 0x0C
     - RETRIES
     - RW
     - 0
     - [15:0] retry requests sent (cycles of ``crd_pN_retry``)
   * - base + 0x10
     - OVERFLOWS
     - RW
     - 0
     - [15:0] words dropped at a full queue

The counters are 16 bits and stop at 0xFFFF. A write sets a counter to the
written value plus any event of that same ``clk_half`` cycle, so no event is
lost. The flit mode may be changed only while the port is disabled. Clearing
enable acts on the partition as a port reset of its core side, and setting it
again starts alignment and sends a new initial advertisement. Writing 1 to an
enable that is 1 has no effect. A register
write reaches the partition, and a partition event reaches its counter,
within 8 ``clk_half`` cycles.

Pass-through bus
----------------

``pt_out`` equals ``pt_in`` of exactly two ``clk_qtr`` cycles earlier, with
the first stage at the west edge and the second at the east edge. The data
registers have no reset, and ``clk_qtr`` stops while ``rst_n`` is asserted.
From edge 1 after ``rst_n`` falls to edge *R* (see Divider phase after
reset), ``pt_in`` is not sampled and ``pt_out`` keeps its last value, and
sampling resumes at edge *R+1*. At power-up ``pt_out`` is unknown until two ``clk_qtr`` cycles
after ``rst_n`` is first released (edge *R+5*). The neighbouring adapter must
keep its bus idle while ``rst_n`` is asserted (``phase_qtr`` is 0 then).
