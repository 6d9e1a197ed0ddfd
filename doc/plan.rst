Bravoite-CTA plan
=================

Bravoite-CTA is the receive side of eight CXL.io and CXL.cache fabric ports of
a host router, built in ASAP7 for a 1.5625 GHz core clock. Each port takes
128-bit PHY beats, finds the 68-byte or 256-byte flits in them, checks their
CRC, splits their slots into request, response, data and CXL.io traffic, holds
snoops behind earlier responses to the same cache line, and queues the traffic
for the router fabric. The fabric takes one 512-bit word per port per
quarter-rate cycle. A port sustains one beat per core cycle (200 Gb/s). The
block also carries the neighbouring PCIe tunnel adapter's 1,056-bit bus from
its west edge to its east edge, two cycles late.

Ports, flit and slot formats, the credit and retry protocol, the reset table
and the register map are in the Bravoite-CTA interface. This plan gives the
structure behind them, the floorplan and clocking, and the derivation of the
main sizes and margins. Sizes from the first floorplan are estimates until the
first synthesis and placement replace them.

Levels and names
----------------

We harden two levels. Their names are fixed because the sign-off limits use
them.

.. list-table::
   :header-rows: 1

   * - Level
     - Module
     - Instances
     - Planned cells
   * - Port partition
     - ``cta_port``
     - ``u_port0`` to ``u_port7`` in ``cta_top``, all in orientation R0
     - 32,000
   * - Top
     - ``cta_top``
     - one
     - 33,000 of its own, plus 8 partitions and 24 SRAMs (measured: 61,751
       after synthesis, see Size)

The partition is instantiated with no parameter override. Its sizing
parameter ``TRACKER_ENTRIES`` was planned at 48 and may lie between 8 and 64.
The first synthesis gave 29,936 cells at 48 and 32,107 at 58, so it is set to
58, the value nearest 32,000 cells, and is left alone from now on. Fewer entries throttle only response
traffic, because the response credit pool equals ``TRACKER_ENTRIES``.

There is one module per file. SRAMs, clock gates, clock muxes and
synchronizers sit behind the wrappers ``cta_sram_256x256``,
``cta_sram_256x64``, ``cta_clock_gate``, ``cta_clock_mux``, ``cta_sync`` (two
flops, cleared asynchronously) and ``cta_reset_sync`` (asserts at once,
releases after two edges). Register banks that are written rarely (FIFO
entries, flit buffer entries, tracker entries) are clock-gated per entry
through ``cta_clock_gate``.

Clocks and modes
----------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Source
     - Period
     - Drives
   * - ``clk_core``
     - top port, from the router PLL
     - 640 ps
     - both levels, root of both dividers
   * - ``clk_half``
     - divide-by-2 in ``cta_clock_gen``
     - 1,280 ps
     - queue manager, SRAMs, AXI4-Lite slave
   * - ``clk_qtr``
     - divide-by-4 in ``cta_clock_gen``
     - 2,560 ps
     - gearbox, fabric ports, pass-through bus
   * - ``clk_rx0`` to ``clk_rx7``
     - top ports, one per PHY (``clk_rx`` at the partition)
     - 639.936 ps in the constraints (+100 ppm)
     - write side of one port's FIFO

Each ``clk_rx`` is asynchronous to every other clock. The three others are
synchronous, and all paths between them are timed as one cycle of the faster
clock.

There are two modes, ``func`` and ``shift``. In ``shift`` the static input
``test_mode`` is 1, every clock mux selects ``clk_core``, and ``clk_core``
runs at 5 ns. The muxes are the two on the divided clocks in
``cta_clock_gen`` and one per port on ``clk_rx`` inside ``cta_port``. The
constraints of ``shift`` create ``clk_core`` alone.

After ``rst_n`` is released, ``clk_half`` and ``clk_qtr`` both rise on the
core edge after the one at which the ``clk_core`` reset synchronizer first
reads 1 (edge *R+1* of the Bravoite-CTA interface, section "Divider phase
after reset"). The two divided clocks therefore rise together on a rising
edge of ``clk_core``, which is what the generated clocks of the constraints
assume. Our divider phase simulation checks this. ``phase_half`` and
``phase_qtr`` are ``clk_core`` registers in ``cta_clock_gen`` that mark the
core cycle beginning on a divided rising edge. They drive the partitions and
the top ports of the same name, because the registers at a boundary must
know which core edge is also a divided edge.

Port partition
--------------

The units are listed in pipeline order. All of them run on ``clk_core``,
except the write side of the FIFO.

Clock-crossing FIFO
~~~~~~~~~~~~~~~~~~~

``cta_rx_fifo`` holds eight 128-bit entries, written on ``clk_rx`` and read on
``clk_core``.

- Beats with ``phy_valid`` low (rate-matching idles) are not written.
- The pointers are four-bit Gray counters (three index bits and a wrap bit).
  Each is registered in its own domain, steps by one, is never loaded, and
  goes through ``cta_sync`` with no logic between the Gray register and the
  first synchronizer stage.
- An entry is read only after the synchronized write pointer shows it
  written. The 128 data bits do not pass a synchronizer.
- The read side reads in each cycle in which the FIFO is not empty. The
  write side cannot stall the PHY and has no full input to act on. An
  assertion checks that no beat is written while the write side's view shows
  eight entries.

These follow "Where Gray Fails" (sections "Jumps: loads and resets to
arbitrary values" and "Combinational logic after the Gray conversion") and "A
bit synchronizer does not align a bus" (section "Gray code helps adjacent
increments under its constraints"). The data cross as a FIFO, the pattern
that "Removing Reconvergence" (section "Fix patterns") gives for streams and
rate matching. Each pointer bit passes the two-flop synchronizer of "Clock
Domain Crossing and Synchronisers" (section "The two-flop synchroniser"),
which is safe for the pointer only because one bit changes per step. When
``clk_rx`` is the faster clock, the write pointer can advance twice between
two core samples. The reader uses the pointer only as a bound on how far it
may read, and a skipped value does no harm ("Where Gray Fails", section
"Multi-step increments between samples").

A reset of either domain clears both pointers and their synchronizers
together (see Resets). A reset to zero is a jump of several Gray bits, and
clearing the reader's synchronizer at the same moment is what keeps the jump
from being sampled.

**Depth.** We count the round trip from a write until the write side sees the
entry read.

.. list-table::
   :header-rows: 1

   * - Step
     - Cycles
   * - beat and Gray write pointer registered on one ``clk_rx`` edge
     - 0
   * - wait for the first ``clk_core`` synchronizer edge
     - up to 1
   * - second synchronizer stage
     - 1
   * - registered empty flag, entry read, Gray read pointer registered
     - 1
   * - wait for the first ``clk_rx`` synchronizer edge
     - up to 1
   * - second synchronizer stage
     - 1
   * - round trip
     - up to 5
   * - round trip with a late-resolving first stage on each side
     - up to 7

A beat is therefore read at most 3 core cycles after it is written (4 with a
late first stage), plus one cycle for each earlier beat still waiting in the
FIFO, and the write side's view of the fill reaches 7 in steady flow. Eight
entries are the round trip plus one entry of margin.

**Clock offset.** ``clk_rx`` and ``clk_core`` are each within 100 ppm of
1.5625 GHz and differ by at most 200 ppm. With a valid beat in each
``clk_rx`` cycle and ``clk_rx`` at the fast extreme, the writer gains one
beat on the reader every 1 / 200 ppm = 5,000 cycles. Each rate-matching idle
gives that beat back, since the reader keeps reading while the writer skips a
cycle. One idle in every 5,000 beats therefore holds the fill at the round
trip, and the margin entry covers a further 5,000 beats. Rate matching for
±100 ppm clocks sends idles far more often than that, and the FIFO does not
fill. The integration notes state the condition on the PHY. With ``clk_rx``
slower than ``clk_core`` the reader finds the FIFO empty now and then, which
costs nothing.

Flit aligner and CRC
~~~~~~~~~~~~~~~~~~~~

``cta_flit_aligner`` finds flit boundaries in the byte stream of the valid
beats, checks each flit's CRC, and holds the flit in the flit buffer until its
verdict is known.

- The flit mode comes from ``cfg_flit_256`` and may be changed only while the
  port is disabled.
- A 256-byte flit starts at byte 0 of a beat. A 68-byte flit starts four bytes
  later in a beat than the one before it. A four-byte-granular shifter over a
  two-beat window aligns it.
- Both CRCs are computed over 128 bits a cycle, with the polynomials and bit
  order of the Bravoite-CTA interface (section "CRC"). The FEC bytes of a
  256-byte flit are not checked.
- A CRC-64 remainder bit is the XOR of up to about 100 terms, seven levels of
  XOR2 at up to 60 ps each at SS. That is more than one core cycle. The
  remainder takes two stages and the compare with the received CRC a third.
  The verdict is known 3 core cycles after the flit's last beat is written
  into the flit buffer.

**Alignment.** After a port reset, or when ``cfg_enable`` rises, the aligner
hunts. It takes a beat boundary as a flit start and checks the CRC there. A
failure moves the boundary on by one beat (256-byte flits) or four bytes
(68-byte flits), and two consecutive passes lock it. While hunting, no slot
is delivered and no retry is requested. Once locked, four consecutive
failures return the aligner to hunting. This recovers the boundary after a
reset that lost the first beats of a flit.

**Flit buffer.** The PHY cannot be stalled, and the next flit keeps arriving
while the verdict is computed. The buffer is a ring of one flit, plus the
verdict latency, plus the beat written in the cycle in which the released
flit's first beat is read.

.. list-table::
   :header-rows: 1

   * - Flit
     - Beats of one flit
     - Verdict latency
     - Beat read and written together
     - Ring
   * - 256-byte
     - 16
     - 3
     - 1
     - 20
   * - 68-byte
     - 5 (68 bytes span five beats at most)
     - 3
     - 1
     - 9

As a worked case, the beats of a 256-byte flit *n* are written in cycles 0 to
15 and its verdict comes in cycle 18. Flit *n+1* writes its beats 0 to 2 in
cycles 16 to 18, and its beat 3 in cycle 19, the cycle in which flit *n*'s
first beat leaves. The ring then holds 20 beats, and from there on one beat
leaves for each beat that arrives. One ring of 20 beats serves both modes.

The drain keeps up with the fill. A 256-byte flit brings 16 beats and gives 15
slots, and four 68-byte flits bring 17 beats and give 16 slots. The spare
cycles, and those of empty slots and idles, carry released requests.

**Acceptance and retry.** A locked flit that passes its CRC is accepted by its
sequence number alone, as the Bravoite-CTA interface gives in section
"Acceptance and retry". A flit that fails, or that arrives ahead of the
expected sequence number, is dropped and counted, and a retry from the
expected number is requested. In replay wait the request is repeated every 512
core cycles until a flit is accepted. A second error during a replay therefore
cannot hang the port. A flit whose sequence number lies 1 to 128 behind the
expected one is a duplicate and is dropped. This needs the link partner's
retry buffer to hold fewer than 128 flits. Null flits are
dropped silently and take no sequence number.

The message model found two holes after a port reset, and the specification
closes both. Flits that the partner sent while the aligner hunted were lost
and never requested again, so the port now leaves a reset in replay wait with
E = 0, and the replay-wait timer asks for sequence 0 once the aligner locks.
A flit that the partner sent before it saw the reset could carry the new E
and be taken, which broke the credit balance, so every protocol flit now
carries a 2-bit epoch that steps with each ``crd_init``, and a flit of another
epoch is dropped as a discard without a retry. Four advertisements within one
round trip of the link would let an old flit through again, so a port reset
must last longer than that round trip (see the integration notes). ``rst_n``
clears the epoch with the rest of the block, so after it the port reads the
partner's epoch from the flit on which the aligner locks and advertises the
next one. Failed, discarded and
duplicate flits take no queue space, and no flit is delivered twice or ahead
of an earlier one.

Slot decoder
~~~~~~~~~~~~

``cta_slot_decoder`` classes each 16-byte slot, at flit byte 2 + 16\ *k*, as
request, response, data or CXL.io from the flit header's format field (table
in the Bravoite-CTA interface, section "Slot formats"). In a 256-byte flit
slot *k* takes the class of position *k* mod 4. Empty slots are dropped, and
at most one slot per core cycle leaves.

- Requests (snoops among them) and responses are one slot each, with eom set.
  Their slots carry the 46-bit cache-line address in bits 53:8.
- Data and CXL.io messages are four slots each. The decoder counts each
  channel's slots modulo 4, sets eom on the fourth, and lets a message run on
  into the next flit.
- When a port reset cuts an open data or CXL.io message, the port emits one
  abort slot on that channel within 8 core cycles (valid, eom and abort set,
  payload 0). Abort slots take no credit and return none. A port reset adds
  at most two of them.

Order tracker
~~~~~~~~~~~~~

``cta_order_tracker`` has ``TRACKER_ENTRIES`` entries, each a valid bit and a
line address. A response allocates an entry (its tag) as it passes, and the
entry is freed when the fabric takes the word that carries the tag. A snoop is
compared with every valid entry and with the responses allocated in the two
cycles before it, and the hold decision is made two core cycles after the
snoop enters. A snoop that matches waits in the hold queue with a mask of the
entries it waits for, and leaves when the mask is empty.

- Responses that arrive after the snoop do not hold it.
- Requests stay in order. Once a request is held, all later requests wait
  behind it, and held requests are released in order into core cycles that
  carry no other slot.
- The hold queue is 16 deep, the size of the request pool, and cannot
  overflow.

**Pipeline.** The free entry is picked in the cycle after a response passes,
and valid and address are written in the cycle after that. The array that a
snoop's first stage reads therefore lacks the responses of the two cycles
before the snoop, and the snoop is compared with the two allocation registers
instead. The 46-bit compare and the 48-way OR do not fit one cycle together
and are split over the two cycles that the hold decision allows.

.. list-table::
   :header-rows: 1

   * - Stage
     - Work
     - Gate levels (planned)
   * - 1
     - snoop address buffered out to 48 entries (2), XNOR per bit (about 2),
       46-input AND as a tree of two-input gates (6), qualified by valid and
       cleared by this cycle's frees (1)
     - about 11
   * - 2
     - partial match vector joined with the two bypass compares, cleared by
       this cycle's frees (1), 48-way OR (6), hold decision and mask write (2)
     - about 9

Stage 1 is the partition's tightest path and the first to check in placed
timing.

Frees are bypassed like allocations. The free vector of each cycle clears
the partial match vector in both stages and the mask as it is written. A free
that lands just after a stage has latched a match then cannot leave a snoop
waiting on an entry that is already gone. The picker skips entries freed in
the two previous cycles, to keep a free in flight and a new allocation off one
entry.

Credit counter
~~~~~~~~~~~~~~

``cta_credit_counter`` keeps one pool per channel, counted in slots.

.. list-table::
   :header-rows: 1

   * - Channel
     - Pool (slots)
   * - request
     - 16
   * - response
     - ``TRACKER_ENTRIES``
   * - data
     - 112
   * - CXL.io
     - 32

A credit returns to the transmit packer only when its slot has left the block
at the fabric. A held snoop's credit is therefore withheld until the snoop has
been released and taken. Each update returns the slots of one fabric word, at
most four per channel. During a port reset no update leaves. Slots past the
decoder keep draining, and their frees reduce the outstanding counts without
returning credit. When the reset ends (after ``rst_n``, once the aligner has
locked), one initial advertisement (``crd_init``) gives each pool less the slots of that channel still in the block. Because it
replaces the packer's credits, no credit is returned twice.

**Pools against the queue.** A port's queue holds 256 words, and a word
carries at least one slot, because a partly filled word is closed by a flush
after 8 core cycles with no new slot. The worst fill is one slot per word. The
slots in the block at any time are bounded by the pools:

    16 + ``TRACKER_ENTRIES`` + 112 + 32 ≤ 16 + 64 + 112 + 32 = 224 slots,
    which fill at most 224 of the 256 words.

At 58 entries the pools come to 218 slots. The 32 or more spare
words hold abort slots, which take no credit. At two abort slots per port
reset they cover 16 port resets during one fabric stall. A word that reaches a
full queue is dropped and counted in OVERFLOWS, which a link partner that
keeps to its credits cannot cause.

**Credit return.** The quarter-to-core path that carries the fabric's frees
back to the partition (``qf_*``) is timed as one core cycle and is never given
extra stages, because a freed credit must reach ``crd_*`` within 12 core
cycles of the fabric handshake. We count the planned registers from the
``clk_qtr`` edge at which the fabric takes the word.

.. list-table::
   :header-rows: 1

   * - Core edge
     - Register
   * - 0
     - fabric handshake, gearbox loads ``qf_valid`` and ``qf_desc``
   * - 1
     - partition boundary register at the north edge (cycle marked by
       ``phase_qtr``)
   * - 2
     - per-channel slot counts, tag free vector
   * - 3
     - outstanding counts, return accumulators, tracker free
   * - 4
     - update selection (return or initial advertisement)
   * - 5
     - ``crd_*`` output registers at the south edge
   * - 6
     - transmit packer samples ``crd_*``

That is 6 core cycles. A repeater register between the north-edge boundary
register and the south-edge ``crd_*`` registers, 123 um apart, would make it
7 if placement needs one. Both are within the 12 allowed.

Port output
~~~~~~~~~~~

``cta_port_output`` packs slots in order, two to a 256-bit half-word with
their 16-bit descriptors, and offers each half-word on ``qw_*`` for two core
cycles, starting on the core edge that ``phase_half`` marks. A word is sent
as half 0 and then half 1. Half 1 is sent even when it holds no valid slot,
and closes the word. A word that stays partly filled for 8 core cycles with
no new slot is closed by a flush, and a lone response does not wait for
traffic behind it. Released requests fill the cycles that the flit overhead
leaves empty.

Top
---

Each port has a column of the floorplan above its partition, holding the
port's queue manager, gearbox and register slice.

Queue manager
~~~~~~~~~~~~~

``cta_queue_manager`` runs on ``clk_half``. The data queue is two
``fakeram7_256x256`` banks at one address (bank 0 the low 256 bits of a
512-bit word, bank 1 the high 256 bits). The header queue is one
``fakeram_256x64`` holding a 64-bit descriptor for each word (the four slot
descriptors). Both are 256 words deep.

**Bank schedule.** The macros are single-port, and each access takes one
half-cycle.

- Into the queue, one beat (one 128-bit slot) per core cycle makes two slots,
  one half-word, per half-cycle. One bank is written in each half-cycle.
- Out of the queue, one 512-bit word per quarter cycle reads each bank once
  per quarter cycle.
- A quarter cycle has two half-cycles. Each bank therefore sees one write and
  one read in each quarter cycle, two accesses in two half-cycles.

.. list-table::
   :header-rows: 1

   * - Half-cycle of ``clk_qtr``
     - Bank 0
     - Bank 1
     - Header
   * - first
     - write
     - read
     - write
   * - second
     - read
     - write
     - read

As a check, 512 bits per 2,560 ps and 128 bits per 640 ps are both 200 Gb/s.
The schedule carries one beat per core cycle in and one word per quarter cycle
out with no access to spare. A half-word that arrives in the wrong
half-cycle waits in a staging register for its bank's write slot.

- The macros' read data follows every access, writes included. Each read is
  therefore captured in a ``clk_half`` register on the half edge after it,
  before the same bank's write in the next half-cycle changes the output.
- SRAM inputs are launched from falling-edge ``clk_half`` registers in the
  channel. That gives a setup path of half a cycle (640 ps) and half a cycle
  of hold margin against the macros' 50 ps hold. The 4,848 SRAM inputs
  (8 ports of 2 x 266 plus 74) then need no hold buffers. The SRAM figures
  come from the kit's abstract model and are estimates.

Gearbox
~~~~~~~

``cta_gearbox`` runs on ``clk_qtr``. It assembles the two 256-bit halves and
the descriptor into one fabric word in its output register, which loads when
``fab_pN_ready`` is 1 or the register is empty. ``fab_pN_ready`` arrives
1,150 ps into the 2,560 ps cycle, early enough to be used directly, and
there is no skid buffer. When the fabric takes a word, its descriptor goes
back to the partition on ``qf_*``.

Registers
~~~~~~~~~

``cta_axi_regs`` is the AXI4-Lite slave at the west edge, on ``clk_half``,
with a pipelined register bus along the columns. Each port's registers sit in
its column, and configuration reaches a partition as a short half-to-core
path (``cfg_*``). Events come back on ``sts_*``. A register write reaches
the partition, and a partition event reaches its counter, within 8
``clk_half`` cycles.

Pass-through bus
~~~~~~~~~~~~~~~~

``cta_pass_through`` runs on ``clk_qtr``. Its 1,056 bits pass two flop
stages, the first in a strip at the west edge and the second in a strip at the
east edge. The latency is two cycles and is not changed. The data registers
have no reset.

Clock generator
~~~~~~~~~~~~~~~

``cta_clock_gen`` holds the divide-by-2 and divide-by-4 registers, the
``test_mode`` muxes of ``clk_half`` and ``clk_qtr``, the phase registers, and
the reset synchronizers of the three synchronous domains. It also drives each
partition's ``rst_n``.

``phase_qtr`` samples both dividers through one AND gate. The quarter
divider, on the early tap, needs hold delay at FF against ``phase_qtr``'s
clock at the end of the top's balancing chain; the half divider launches
about 80 ps later at SS through the same gate, so hold cells after the gate
cost it its setup (-22.2 ps at SS in t09, run 2; -57.8 ps in the routed
check on p13's partition). An ECO on the routed database
(``flow/cta_top/route/phase_trim_eco.tcl``) takes the hold cells nearest the
gate out of the chains ahead of ``phase_half`` (two) and ``phase_qtr``
(three), and puts two ``HB2xp67`` on the gate's input from the quarter
divider, which keeps that path's hold (record t12). The ECO of t09 to t11,
which moved one hold cell onto that input, found none to move on t12's
layout and is kept out of the build (``flow/cta_top/retired/``; it runs at
commit a9e6d02).

The phase registers also drive the ``phase_*`` ports on the west edge, about
480 um away by the Manhattan route. The repair after the clock tree built one
buffer tree for all their loads, and it ran past the eight partitions'
``phase_*`` pins along the top of the partition band before it turned to the
ports: seven buffers and 257 ps at SS from the register's output to
``phase_qtr``, and flat timing missed that output's setup at SS (record t09).
A second ECO on the routed database
(``flow/cta_top/route/phase_output_eco.tcl``) takes each port off that tree
and gives it a branch of its own: an inverter on the register's ``QN``, then
a ``BUFx12f`` every 60 um west along the register's row and north along the
west edge to the pin. The buffers that drove only the old branch to the port
are taken out (record t10). Each cell of the branch takes a free site within
20 um of its point such that the branch never turns back east or south, and
joins the group of a placement region that holds its site, since detailed
placement keeps other cells out of the register slices' regions and had moved
buffers up to 30 um off the way (555 um where the way is 480). The branches
are now 481 um long, and flat timing meets both outputs at SS with 27 ps and
more (record t11).

Resets
------

The Bravoite-CTA interface gives what each reset alone does (section
"Resets", table "What each reset alone does"). The decisions behind it are
these.

- ``rst_n`` resets the three synchronous domains and the dividers. It is
  asserted asynchronously and released through a synchronizer in each domain,
  ``clk_core`` first, so that the dividers run before the divided domains
  leave reset. Each partition's ``rst_n`` is released four core cycles after
  the ``clk_qtr`` synchronizer. The queue manager and registers are then out
  of reset before any partition.
- The divided clocks stop while ``rst_n`` is asserted. The flops in those
  domains that drive a top port's valid or ready (``fab_pN_valid`` and the
  AXI ready and valid outputs) are therefore cleared asynchronously by their
  domain's synchronizer and are not scanned. The other flops there are reset
  synchronously in the divided cycles before their synchronizer releases.
- ``rst_rxN_n`` resets port N's ``clk_rx`` domain. Inside the partition
  ``rst_rx_n`` and ``rst_n`` are joined (AND) ahead of one reset synchronizer
  on ``clk_rx`` and one on ``clk_core``. A reset of either domain therefore
  clears both FIFO pointers together. Only the Gray pointers, their
  synchronizer flops and the read-side empty flag take the asynchronous
  assertion.
- The core-side port reset used by the aligner, flit buffer, decoder and retry
  logic is that synchronizer's output passed through two more ``clk_core``
  flops with no asynchronous clear. Its assertion and its release are both
  synchronous. The two thousand flops behind it change on one edge, and no
  slot is torn. This is the pattern "synchronise one, derive the rest" of
  "Removing Reconvergence" (section "Fix patterns").
- A port reset alone restarts alignment. Slots already past the decoder keep
  draining to the fabric. Open data and CXL.io messages are closed by abort
  slots, and the initial advertisement after the reset counts only free
  space.
- Clearing the enable bit acts on the partition as a port reset of its core
  side.
- No port accepts a transfer while the logic behind it is in reset. PHY beats
  are not written, ``fab_pN_valid`` is 0, the AXI ready outputs are 0 and no
  credit update leaves.
- Synchronous resets are used everywhere else, because the kit's scan flops
  have no asynchronous reset.

Boundaries between clocks
-------------------------

The asynchronous crossings are the FIFO pointers and the reset synchronizers,
and nothing else. Paths between ``clk_core``, ``clk_half`` and ``clk_qtr``
are timed as one cycle of the faster clock. One multicycle rests on an
enable: the queue manager's read capture (``candidate_*``) loads only on the
``clk_half`` edges between ``clk_qtr`` edges (enable ``high_read_done``), so
its hold check into the gearbox moves to the next ``clk_half`` edge. The
constraints give the reason, and the assertion
``read_capture_between_quarter_edges`` in ``rtl/cta_top.sv`` checks the
enable in every bench run. Before this, the low half was captured on a
``clk_qtr`` edge, and about 4,600 paths from the read capture to the gearbox
needed hold delay for the OCV of the two divided trees (37,111 hold cells in
the routed top of t04, 15,804 after the change).

We time every path between the three clocks flat across the top and its
eight partitions, at SS and FF, grouped by source and destination unit
(``make cta_top-clock-pairs``, reports in ``runs/clock_pairs/``). Each group
is timed at one cycle of the faster clock unless a multicycle covers it whose
comment names the enable (``# Enable: FILE SIGNAL``), the assertion that
shows it (``# Assertion: FILE NAME``) and the reason. The groups that must
have paths are listed in ``flow/timing/cta_top.pairs``, and the report fails
on an empty or unlisted group, a missing corner or anything it can't read.

At each partition boundary the crossings are registered on both sides.

.. list-table::
   :header-rows: 1

   * - Signals
     - From
     - To
     - Rule
   * - ``qw_*``, ``sts_*``
     - partition, ``clk_core``
     - queue manager or registers, ``clk_half``
     - change only on a core edge that is also a ``clk_half`` edge, hold two
       core cycles
   * - ``qf_*``
     - gearbox, ``clk_qtr``
     - partition, ``clk_core``
     - sampled at the end of the core cycle marked by ``phase_qtr``
   * - ``cfg_*``
     - registers, ``clk_half``
     - partition, ``clk_core``
     - sampled every core cycle

The divided clocks leave the root through the divider registers and
``clk_core`` does not. The divided clocks therefore arrive later at their
registers, and the insertion targets allow for that. Their difference, 765 −
650 = 115 ps, is about the clock-to-Q of the divider flop at SS (114 ps for
SDFHx1 in the table below). We expect hold repair on the core-to-half paths and
the same loss of setup on the half-to-core and quarter-to-core paths.

As laid out (run t03 in ``runs/``), the tree builder would balance the
divider flops with every other ``clk_core`` sink, the partitions' registers
included, whose views carry about 355 ps of their own insertion; the divided
clocks then came 530 ps after ``clk_core``. The dividers, the core reset
synchronizer that releases them and the test inputs of both clock muxes are
therefore taken off ``clk_core`` before the tree is built and joined after
it: the ``clk_half`` side at the tree's first branch beside
``cta_clock_gen``, the ``clk_qtr`` side on the clock port's own net, because
the ``clk_qtr`` tree, which reaches the pass-through registers at both die
edges, is about 110 ps deeper than the ``clk_half`` tree. Each divider, its
inverter and its mux are placed together, and the nets between them are kept
from repair. The two divided trees then reach their registers within 2 ps of
each other on average, about 150 ps after the top's own ``clk_core``
registers (placement estimate after the tree). Each of the about 4,600 paths
from the queues' read capture to the gearbox needed hold delay for the 5% OCV
on the two trees after they part, until the read capture moved off the
``clk_qtr`` edges (see above); the RVT delay cells stay freed for hold repair
at the top.

A quarter-to-core path launches 115 ps late and is captured one core cycle
after its launch edge. After 115 ps clock-to-Q, 33 ps setup, the quarter
clock's 75 ps uncertainty, 32 ps OCV and 30 ps local skew, about 240 ps is
left for the wire from the gearbox register to the partition's boundary
register. That is an estimate for a buffered route of under 200 um, to be
checked in flat timing.

At the top edge the same holds for the outside world. The divided clocks do
not leave the block, and ``phase_half`` and ``phase_qtr`` carry the divider
phase to the logic that drives or receives ``fab_*``, ``pt_*`` and
``s_axi_*``.

Floorplan
---------

The die is about twice as wide as it is tall, with one column per port in
port order from west to east. The figures below are the first sizing, derived
from the columns, and are to be redone from the first synthesis. The outline
is fixed at RTL freeze.

::

               north edge: fab_* of port 0 ... port 7, in port order
    +----+--------------------+--------------------+-- ... --+----+
    | pt | H0 | L0 | B0 / B1  | H1 | L1 | B0 / B1  |         | pt |
    | in |    |    | stacked  |    |    | stacked  |         | out|
    | AXI|    |    |          |    |    |          |         |    |
    |    +--------------------+--------------------+-- ... --+    |
    |    |           cta_clock_gen row (middle of the die)    |    |
    |    +--------------------+--------------------+-- ... --+    |
    |    |  cta_port u_port0  | ch | u_port1       | u_port7 |    |
    +----+--------------------+--------------------+-- ... --+----+
      south edge: phy_*, clk_rxN, rst_rxN_n, crd_* under each partition,
      clk_core at the middle

    H  header SRAM (MY)   L  logic channel   B0 / B1  data banks (R0)
    ch channel between partitions (at most 12 um)

.. list-table:: First sizing (estimate)
   :header-rows: 1

   * - Item
     - Derivation
     - Size
   * - Partition
     - about 5,600 um² of cells with the flit buffer, at 68% utilization
     - 67 x 123 um, 8,250 um²
   * - SRAMs
     - 16 x (33.25 x 84 um) + 8 x (16.72 x 42 um) = 44,690 + 5,620 um²
     - 50,300 um²
   * - Top cells
     - about 16,700 flops and their logic
     - about 9,000 um²
   * - Column
     - header SRAM 16.72 + logic channel 29 + bank stack 33.25 um
     - 79 um wide
   * - Partition pitch
     - 67 um partition + 12 um channel
     - 79 um, equal to the column
   * - Core width
     - 8 x 79 + 2 x 10 um pass-through strips + 4 um margins
     - about 656 um
   * - Core height
     - partition band 123 + clock row 14 + SRAM band 2 x 84 + 12 um margins
     - about 317 um
   * - Core area
     - 656 x 317 um
     - about 208,000 um²
   * - Top utilization
     - (9,000 + 50,300 + 8 x 8,250) / 208,000
     - about 60%, against 62% planned

The first placement (runs p02 and t01 in ``runs/``) replaced this sizing. A
partition is 67.392 x 156.6 um: its 5,935 um² of synthesized cells and 909 um²
of scan flops at 68%. The partition band therefore grows by 34 um, and the die
is 658.26 x 352.89 um with a core of 656.1 x 350.73 um. The top's own logic
came to about 56,600 cells, not 33,000, mostly the 576-bit read capture and
577-bit output registers of each column, and the top's utilization is 65.6%
against the planned 62%. The outline is fixed from these figures at RTL
freeze.

The register slices then moved into the row between the partition band and
the SRAM band, over their own columns, and the row grew from 15.12 to
33.75 um (run t03). The die is 658.26 x 371.52 um with a core of 656.1 x
369.36 um, and cells, SRAMs and partitions fill 62.2% of it at placement.

Size
~~~~

The top's own logic came to 56,570 cells after synthesis at the RTL freeze,
and to 61,751 after the read capture gained its ``low_capture`` stage
(6bcecca), against the 33,000 that the first plan gave it. The 18,863
registers of the freeze (21,423 now) explain nearly all of it. The kit's
flops have an inverted output only, so each register has an inverter behind
it, and a register with a load enable has a hold multiplexer (an AO32 gate).
Registers, inverters and these multiplexers are 53,003 of the 56,538
standard cells of the freeze.

The flow's netlist of the top is flat and names only the registers after
their unit. For the breakdown the RTL of commit bebfbdf was synthesized
again with the same script and settings and every module kept, in a scratch
run that is not part of the flow; it has 907 cells more than the flat
netlist (inverters at module edges, and each register slice decoding the
register bus alone).

.. list-table:: Synthesized cells of the top by unit (bebfbdf, hierarchy kept)
   :header-rows: 1

   * - Unit
     - Instances
     - Cells
     - Registers
   * - queue manager (``u_queue0`` to ``u_queue7``)
     - 8
     - 32,320 (4,040 each)
     - 10,376
   * - gearbox (``u_gearbox0`` to ``u_gearbox7``)
     - 8
     - 15,527
     - 5,224
   * - register slice (``u_regs.gen_slice[0]`` to ``[7]``)
     - 8
     - 5,145
     - 1,096
   * - pass-through (``u_pass_through``)
     - 1
     - 4,224
     - 2,112
   * - register file (``u_regs`` without its slices)
     - 1
     - 177
     - 41
   * - clock generator (``u_clock_gen``)
     - 1
     - 39
     - 14
   * - ``cta_top`` itself (input buffers, tie cells)
     -
     - 13
     - 0
   * - sum, hierarchy kept
     -
     - 57,445
     - 18,863
   * - flat netlist of the flow
     -
     - 56,538
     - 18,863

``make cta_port-cell-counts`` and ``make cta_top-cell-counts``
(``flow/scripts/cell_counts.tcl``) count each level's placed and final
database by kind; a cell that can't be classed fails the count. Taps,
fillers and decaps are not counted as placed logic. The partition's figures
are those of p13's layout (4765c5d), the top's those of t12's (2177bdc),
counted at commit ff16408.

.. list-table:: Cells by kind
   :header-rows: 1

   * - Kind
     - ``cta_port`` placed
     - ``cta_port`` final
     - ``cta_top`` placed
     - ``cta_top`` final
   * - logic from synthesis
     - 32,039
     - 31,869
     - 61,360
     - 61,359
   * - tie cells and scan chain ends
     - 16
     - 16
     - 63
     - 63
   * - port buffers
     - 524
     - 523
     - 8,141
     - 8,139
   * - clock tree buffers
     - 0
     - 834
     - 0
     - 1,197
   * - timing repair buffers and gates
     - 2,818
     - 3,012
     - 41,603
     - 94,376
   * - hold delay cells
     - 1
     - 5,518
     - 0
     - 13,625
   * - placed logic
     - 35,398
     - 41,772
     - 111,167
     - 178,759

The requirements give about 290,000 cells for the whole design as placed,
close to the sum of the two synthesis estimates (8 x 32,000 + 33,000). The
layouts measure 394,351 placed (36% over) and 512,935 after routing:
8 x 35,398 + 111,167 and 8 x 41,772 + 178,759. Most of the excess is the
top's repair buffers on the long data nets to the fabric ports and across
the pass-through strips (41,603 at placement, 94,376 after routing), and the
top's own logic at nearly twice its estimate.

RTL freeze
~~~~~~~~~~

The RTL is frozen at commit 0ed3b52, the last commit that changed ``rtl/``;
the runs of p05, p06 and t03 called for no RTL change. The outline fixed with
it:

.. list-table::
   :header-rows: 1

   * - Level
     - Die (um)
     - Core (um)
     - Utilization
   * - ``cta_port``
     - 67.392 x 156.6
     - 65.232 x 154.44
     - 67.9% at the floorplan (68% planned)
   * - ``cta_top``
     - 658.26 x 371.52
     - 656.1 x 369.36
     - 62.2% at placement (62% planned)

After the freeze an RTL change needs a reason from a report, a review finding
or a failing test, and the README names it.

Two changes followed, each for a cause that the layout showed:

- 6bcecca, ``cta_queue_manager``: the low half of a read waits in
  ``low_capture`` and moves to the read capture with the high half, so the
  capture changes only between ``clk_qtr`` edges. The cause was about 20,000
  hold delay cells on the read capture's paths into the gearbox (t04, t05).
  The assertion ``read_capture_between_quarter_edges`` in ``cta_top``
  checks it.
- ae2c7fb, ``cta_clock_gen``: an assertion alone,
  ``port_delay_released_at_zero``, on which the constraints leave out the
  removal checks from the core reset synchronizer into the port reset delay
  (about 50 hold buffers on that path, t05).

The bench, coverage and mutants ran again on both (p08, t06).

Two more followed for faults of the receive protocol that the message model
and the bench show (record p13):

- 1204d2b and 26c512a, ``cta_flit_aligner``, ``cta_credit_counter``: after
  ``rst_n`` the first ``crd_init`` waits for the aligner's lock and steps from
  the epoch of the flit that completes it, because an epoch cleared by
  ``rst_n`` could equal the one the partner held and let its stale flit 0
  through (Bravoite-CTA interface, section "Epochs"). Bench run
  ``block_reset_epoch`` and the message model's old-rule copy show the
  fault.
- 1204d2b, ``cta_port``: the status event of a retry request is gated with
  the port reset as ``crd_retry`` is, so RETRIES counts only requests that
  leave. Bench run ``retry_reset_sweep`` shows the fault.

- A partition fills the south part of its column. Above it, from west to
  east, sit the header SRAM in orientation MY, the logic channel of about
  29 um, and the two data banks stacked in orientation R0. The SRAM pins are
  on the macros' west edge on M4 in R0. With the header SRAM mirrored, all
  SRAM pins face the channel.
- The SRAM input registers are falling-edge ``clk_half`` registers in the
  channel, next to the pins.
- ``clk_core`` enters at the middle of the south edge. ``cta_clock_gen`` sits
  in the middle of the 33.75 um row between the partition band and the
  SRAM band, close to both the partitions' north-edge ``clk_core`` pins and
  the queue managers. The register slices share the row, each over its own
  column.
- Each ``clk_rx`` test mux sits inside its partition beside the ``clk_rx``
  pin. The PHY clock then reaches the FIFO through the partition's short
  tree, and the PHY inputs, whose budget counts from the pin edge, keep their
  hold margin in flat timing.
- Fabric words leave each column's channel northwards on M5 and M7. The
  pass-through bus runs west to east on M6 over the partition band, which the
  fabric words do not cross, with its two flop stages in 10 um strips at the
  west and east edges. It takes about 1,056 of the roughly 1,900 M6 tracks
  over the band (64 nm pitch), about 92% of what is left after the straps and
  the global router's adjustment. Global route decides whether part of it
  moves to M6 over the SRAM band.
- Partition pins are on M5. PHY, ``clk_rx``, ``rst_rx_n``, ``crd_*``, scan
  pins and ``test_mode`` are on the south edge, in the order of the top's
  pins. ``qw_*``, ``qf_*``, ``cfg_*``, ``sts_*``, ``phase_*``, ``clk_core``
  and ``rst_n`` are on the north edge.

Layers and power
----------------

- Partitions route on M1 to M5. The top routes on M1 to M7, and M6 and M7
  over the partitions belong to the top.
- The partition grid has M1 rails with M2 rails over them, and M4 and M5
  straps, with its supply pins on M5. The M2 rails give each V1 of the grid
  an M2 end cap; stacks from M1 straight to M5 broke the deck's V1.S.3 beside
  the router's own V1 cuts (run p06).
- The top grid has M6 and M7 straps over the whole die, M5 straps over the
  SRAM band to reach the SRAMs' M4 supply pins, and vias from M6 down to each
  partition's M5 straps.
- The top is fed where the chip's M8 straps cross its M7 straps, taken as a
  pair of M8 straps every 20 um. The integration notes state this assumption.

Static IR drop is judged at SS. The limit of 3% per rail is split between the
levels because their drops add.

.. list-table::
   :header-rows: 1

   * - Level
     - Share
     - At 0.63 V
     - Measured over
   * - Top
     - 2.0%
     - 12.6 mV
     - M7 and M8 crossings to the top's cells, the SRAM pins and each
       partition's M5 supply pins
   * - Partition
     - 1.0%
     - 6.3 mV
     - the partition's M5 supply pins to its cells
   * - Total
     - 3.0%
     - 18.9 mV
     -

- Each ``fakeram7_256x256`` counts 8 mW and each ``fakeram_256x64`` 3 mW,
  19 mW per column and 152 mW for the block (about 240 mA at 0.63 V). The
  requirements give these figures for the kit's abstract SRAM model, and they
  are estimates.
- The top's IR analysis must load each partition's M5 supply pins with that
  partition's own power from its workload analysis. A top run without these
  loads sees no partition current and passes falsely.
- SLVT cells are at most 32% of the cells at each level. RVT is the first
  library, and it gives the flops, the clock tree and the port drivers.

Timing budget
-------------

The budget is set at SS (0.63 V, 100 C) from the kit's NLDM Liberty. The
values below were read from the SS sequential, SIMPLE and INVBUF libraries of
RVT and LVT at a clock slew of 40 ps, typical of a placed clock tree, and at
loads around a fanout of four. Interpolated values are marked.

.. list-table:: Liberty figures at SS
   :header-rows: 1

   * - Cell
     - Arc
     - Slew and load
     - Value (ps)
   * - SDFHx1_ASAP7_75t_R
     - CLK to QN
     - clock 20 ps, 2.88 fF
     - 97 rise, 99 fall
   * - SDFHx1_ASAP7_75t_R
     - CLK to QN
     - clock 40 ps, 5.76 fF
     - 125 rise, 125 fall
   * - SDFHx1_ASAP7_75t_R
     - CLK to QN
     - clock 40 ps, 4.3 fF (interpolated)
     - 114 rise, 115 fall
   * - SDFHx1_ASAP7_75t_R
     - setup D to CLK (SE low)
     - data 40 ps, clock 40 ps
     - 33 rise, 20 fall
   * - SDFHx1_ASAP7_75t_R
     - setup D to CLK (SE low)
     - data 20 to 40 ps, clock 20 to 40 ps
     - 16 to 37
   * - DFFHQNx1_ASAP7_75t_R
     - CLK to QN
     - clock 40 ps, 4.3 fF (interpolated)
     - 112 rise, 112 fall
   * - DFFHQNx1_ASAP7_75t_R
     - setup D to CLK
     - data 40 ps, clock 40 ps
     - 17 rise, −2 fall
   * - SDFHx1_ASAP7_75t_L
     - CLK to QN
     - clock 40 ps, 4.3 fF (interpolated)
     - 86 rise, 85 fall
   * - SDFHx1_ASAP7_75t_L
     - setup D to CLK (SE low)
     - data 40 ps, clock 40 ps
     - 25 rise, 16 fall
   * - DFFHQNx1_ASAP7_75t_L
     - CLK to QN
     - clock 40 ps, 4.3 fF (interpolated)
     - 84 rise, 83 fall
   * - NAND2xp5_ASAP7_75t_R
     - A to Y
     - input 40 ps, 1.84 fF (4 x 0.46 fF, interpolated)
     - 38.5 rise, 32.1 fall
   * - INVx1_ASAP7_75t_R
     - A to Y
     - input 40 ps, 2.32 fF (4 x 0.58 fF, interpolated)
     - 33.0 rise, 28.6 fall
   * - XOR2xp5_ASAP7_75t_R
     - A to Y
     - input 40 ps, 2.0 fF (interpolated)
     - 36 to 60, by the other input's state

The flops are budgeted as scan flops, because they are swapped for SDFHx1
after the floorplan. A netlist with DFFHQNx1 shows a setup about 16 ps
shorter, and a stage that only just meets before the swap will miss after
it.

**Core cycle.**

.. list-table::
   :header-rows: 1

   * - Item
     - ps
   * - period
     - 640
   * - setup uncertainty
     - −20
   * - clock-to-Q (SDFHx1, 40 ps clock slew, about 4.3 fF)
     - −115
   * - setup (SDFHx1, 40 ps data and clock slew)
     - −33
   * - OCV, 5% of the period
     - −32
   * - local skew
     - −30
   * - left for logic and wire
     - 410

A gate at a fanout of four costs about 33 ps, the mean of NAND2xp5 (35.3 ps
over rise and fall) and INVx1 (30.8 ps). With about 10% for wire once placed,
that is about 36 ps a level, and 410 / 36 gives about 11 RVT gate levels per
core cycle. RTL stages on ``clk_core`` are written to that depth. LVT
flops save about 28 ps of clock-to-Q and 8 ps of setup (about 36 ps) and do
not count against the SLVT limit. The first placed run decides which flavour
the flops and the clock tree take. It is accepted when placed slack at SS,
with scan flops, clock gates, OCV and uncertainty in, is within 32 ps (5%) of
the period.

.. list-table:: Timing targets (SS 0.63 V 100 C, hold also at FF)
   :header-rows: 1

   * - Target
     - Value
   * - setup uncertainty
     - 20 ps on ``clk_core`` and ``clk_rx``, 40 ps on ``clk_half``, 75 ps on
       ``clk_qtr``
   * - hold uncertainty
     - 8 ps
   * - OCV
     - 5%
   * - skew per domain
     - 120 ps across the hierarchy, 60 ps inside a partition
   * - insertion delay
     - 650 ps on ``clk_core``, 765 ps on ``clk_half`` and ``clk_qtr``
   * - SLVT share
     - at most 32% of the cells at each level
   * - static IR drop
     - 3% per rail, 2.0% top and 1.0% partition

The port budgets are listed in the integration notes. A partition's
budgets follow from the top's: at an output, the top's budget plus the
top's wire and buffer to the port (30 ps) and the offset between the
partition's mean register clock arrival and the top's reference register
(10 ps); at an input from a top register, the same amounts taken off. Flat
timing of the routed levels (t05 run 6, ``make cta_top-flat-clocks-SS``)
puts the eight partitions' mean ``clk_core`` arrivals at 716 to 747 ps
against 729.5 ps over all 94,062 registers, so the offset lies within
+-18 ps, and the budgets stand. The partition's timing views agree with
flat timing within 5.0 ps at SS and 2.0 ps at FF on every functional pin
group and on ``scan_in`` (``make cta_top-views`` on t12, ``runs/views/``).
A path that starts at a top input is compared by its slack less its arrival
at the port, since the input's delay counts from the mean register clock
arrival, which flat timing takes over the partitions' registers too: 598.0
ps at SS, against 642.2 ps through the views. The views do not see
``scan_en`` held at 0 inside the partition, so at the top they keep the
scan ports' arcs, which flat timing blocks, and they leave out the removal
checks of the partition's reset inputs, which flat timing keeps.

DFT
---

- Scan is mux-D. Our scripts swap the flops after the floorplan and stitch
  them by location after global placement.
- In ``shift`` all domains run on ``clk_core``, and chains may cross domains
  without lockup latches.
- There are 16 chains. Chains 0 to 7 run through partitions 0 to 7, and
  chains 8 to 15 through the top's columns 0 to 7.
- The kit's scan flop has no asynchronous clear. The asynchronously cleared
  flops therefore stay out of the chains. These are the reset synchronizers,
  the ``cta_sync`` stages, the Gray pointers, the read-side empty flags and
  the divided-domain flops that drive a port's valid or ready. No chain ends
  on a synchronizer's first stage.
- The falling-edge SRAM input registers lead their chains. A falling-edge flop
  placed after a rising-edge flop would take the same bit in the same shift
  cycle.
- ``scan_en`` is static through shift, and the ``shift`` constraints hold it
  at 1. The tester changes it only with ``clk_core`` stopped and gives it
  3 ns before the next clock edge. That change is timed in the layout, whose
  constraints bound ``scan_en`` to every scan enable by 3,000 ps (the 5 ns
  shift cycle less the tester's 2 ns). Timed as an input of the 5 ns shift
  clock instead, ``scan_en`` had 500 ps to reach the falling-edge registers
  that lead the chains and missed by 1.38 ns in the top's first sign-off run.
- Hold is repaired in both modes. After the clock tree the layout times the
  ``shift`` constraints as a second mode beside the functional ones, so
  paths that only shift times get hold repair: in the partition the FIFO
  pointers into their synchronizers, which the functional constraints leave
  without a hold check (-5.4 ps at FF in the partition's fourth sign-off run,
  cleared since).
- In ``shift`` the clock muxes of ``cta_clock_gen`` pass ``clk_core`` to the
  ``clk_half`` and ``clk_qtr`` trees from the tap that clocks the dividers.
  In ``func`` the divided clocks reach the same muxes through the divider's
  clock-to-output and the inverter after it, so in shift the divided trees
  ran 56 to 67 ps (FF) and 120 to 143 ps (SS) ahead of their functional
  arrival, and flat timing found the ``fab_*``, ``pt_out`` and ``s_axi_*``
  outputs up to 26.2 ps short of hold at FF in shift (record t08). The
  layout puts three ``BUFx4`` cells (about 20 ps each at FF and 38 ps at SS)
  between the tap and each mux's ``clk_core`` input
  (``flow/cta_top/route/clock_gen_attach.tcl``), so that shift clocks the
  divided trees about as ``func`` does. Flat timing in shift then meets hold
  at SS, and at FF leaves 29 ``crd_p1_*`` outputs short by up to 4.6 ps
  (record t09, run 3), where t08 had 797 outputs short by up to 26.2 ps.
- The credit outputs leave each partition's register through the
  partition's output buffer and then the top's port buffer, on short nets
  that the repair leaves alone. Flat timing with sign-off's extraction of
  both levels read the copies whose clock pins the top's tree reaches first
  8 to 13 ps shorter of hold at FF than the top's own timing through the
  partition's view (record t09). An ECO on the routed database
  (``flow/cta_top/route/crd_hold_eco.tcl``) turns each ``crd_*`` port buffer
  with under 20 ps of hold and over 60 ps of setup into an ``HB2xp67`` of the
  same width in the same place, about 10 ps more at FF (94 ports in record
  t10).
- The shift constraints count each ``rst_rx*_n`` budget from the
  ``clk_core`` pin edge, as ``rst_n``'s. Its only end is the partition's
  ``rst_rx_n`` pin, which the partition's view times against ``clk_rx``,
  and no clock reaches that pin in shift; a budget counted from the mean
  register arrival charged the whole tree's latency to the port's wire
  (-266 ps in a timer session), and the layout's repair after the clock
  tree stopped at that end (record t09).

Verification plan
-----------------

The specification (this plan and the Bravoite-CTA interface) and a reference
model of one port, its queue and the fabric come before the RTL.

**Models.** Two Murphi models run with ``make model``, outside CI, at the
smallest size at which requests collide.

- The message model covers responses, snoops, credits, the queue, fabric
  dequeue, CRC failure and replay, and port reset. A message that a state
  does not expect is an error.
- The tracker pipeline model follows the tracker cycle by cycle, with its
  tables and only the stalls and bypasses stated here (the two previous
  allocations and frees in any cycle).
- Both check order, credits, data and deadlock. Their sizes, what they leave
  out and their results will be recorded here when they have run.

**Testbench.** The top-level testbench ``cta_tb`` is written from the
specification by someone other than the RTL's author. It tests the
partitions where they stand, does not reach inside the design, and has at most
12 runs, under 40 s together.

.. list-table::
   :header-rows: 1

   * - Run
     - Checks
   * - workload
     - all eight ports at one beat per core cycle with the fabric ready,
       each word compared with the reference model using the kit's SRAM
       model, and activity for power. It prints ``FIGURE sustained_gbps``,
       which must be at least 199.9.
   * - back_to_back
     - back-to-back flits of each size with no idles, each payload checked
       at the fabric
   * - snoop_collide
     - snoops and responses on one line, with a free placed from two cycles
       before to two cycles after the compare, and the request pool
       refilling afterwards
   * - crc_retry, retry_reset_sweep
     - CRC failures, replay, a second error during a replay, duplicates;
       then ``rst_rxN_n`` swept around a timer retry and an error retry,
       with RETRIES held to the cycles of ``crd_retry``
   * - port_reset
     - each ``rst_rxN_n`` alone in mid-traffic at varied phases, abort
       slots, hunt after the reset, credits advertised plus returned equal
       to the pool
   * - block_reset, block_reset_epoch
     - ``rst_n`` in mid-traffic at each divider phase, valid and ready
       outputs 0 through the reset, an AXI access in the first cycle after;
       then ``rst_n`` longer than a 600-cycle round trip with the partner
       on its first epoch, and its stale flit 0 not taken
   * - backpressure
     - ``fab_pN_ready`` held low, queue fill, credits withheld, flush of a
       lone response
   * - registers
     - register map, counters, enable and flit mode
   * - pass_through
     - two-cycle latency of ``pt_out``
   * - ppm_fast
     - ``clk_rx`` 200 ppm faster than ``clk_core``, no beat lost
   * - ppm_slow
     - ``clk_rx`` 200 ppm slower than ``clk_core``, no beat lost
   * - hunt
     - alignment from an arbitrary offset in both flit sizes, loss of lock

Assertions in the RTL and the bench check the FIFO's write-side fill, the
flit buffer's occupancy, and that each freed credit reaches ``crd_*``
within 12 core cycles.

**Scripts.** Our scripts cover scan shift through each chain, a four-state
reset simulation in which no control output is unknown, the divider phase
simulation, flat timing across the hierarchy with all paths between the three
synchronous clocks at both corners, a check of the placed design against the
floorplan and scan targets, and measurement of skew, insertion delay, SLVT
share and utilization.
