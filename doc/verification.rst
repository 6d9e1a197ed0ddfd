Verification
============

One self-checking testbench, ``cta_tb``, drives all eight ports of
``cta_top`` through their link partners and checks every fabric word, credit
update, retry request and register read against the reference model of each
port. Its twelve runs are listed in the Bravoite-CTA plan, section
"Verification plan". A run may hold several tests, each from its own
power-up, because the sign-off command takes twelve runs at most:
``crc_retry`` is followed by ``retry_reset_sweep`` and ``block_reset`` by
``block_reset_epoch``. The link partners send null flits whenever they have
nothing else, also while they wait for ``crd_init``. The partition has no bench of its own. It is measured
where it stands, as ``dut.u_port0`` of the top's bench.

Every run passes in Verilator and in the four-state simulator (``make sim``
on the RTL of 26c512a). The workload run's slowest port delivers 199.937
Gb/s (``FIGURE sustained_gbps``), against the 199.9 that the plan asks for.
Two tests fail on the RTL of 4070f52, before the repairs of 1204d2b and
26c512a, and pass now:

- ``block_reset_epoch`` holds ``rst_n`` for 660 core cycles, longer than
  the round trip of 600, while the partner is on its first epoch, and the
  partner sends its first protocol flit (sequence 0, epoch 1) before it
  takes the new ``crd_init``. The old RTL advertised epoch 1 again and took
  that flit.
- ``retry_reset_sweep`` asserts ``rst_rxN_n`` from 6 cycles before to 2
  after a timer retry, and 1 to 9 cycles after the last beat of a flit that
  fails its CRC, and compares the rise of RETRIES with the cycles of
  ``crd_retry``. The old RTL counted one more at -3 and at +6.

The mutation check caught 29 of 30 mutants over all modules and 19 of 20 in
control logic at the partition, and 30 of 30 and 20 of 20 at the top, against
bars of 26 and 14 (``signoff run ... --only
lock,design,bench,coverage,mutants`` on the bench of 465d66c). Two partition
mutants survive, and both need an input that the interface forbids:

- 10, the first stage of the write pointer's synchronizer never reset,
  shows only with an ``rst_rx_n`` pulse shorter than a core cycle.
- 92, hold queue slot 9 open while the queue is full, needs a request while
  16 are held, which the request pool of 16 does not allow.

Coverage
--------

The sign-off command's coverage check builds the bench with line and branch
coverage and adds up the twelve runs. It asks for 90% of the RTL's lines and
of its branches at each level. A branch is each arm of an ``if`` or ``?:`` and
each case item. The instances of one module count as one, so the top's figure
covers the eight partitions as one module.

.. list-table:: Coverage with the bench of 465d66c
   :header-rows: 1

   * - Level
     - Lines
     - Branches
     - Produced by
   * - ``cta_port``
     - 100% (705 of 705)
     - 100% (288 of 288)
     - ``signoff run signoff/cta_port.toml --only coverage``
   * - ``cta_top``
     - 100% (996 of 996)
     - 100% (412 of 412)
     - ``signoff run signoff/cta_top.toml --only coverage``

At each level the command leaves 18 points out of the count. We checked the
per-line counts of the runs, and the only RTL lines that no run reaches are
those of the functions that build the CRC matrices in ``cta_crc16`` and
``cta_crc64``. These functions are evaluated only at elaboration.

Exclusions
----------

There are none. Every counted line and branch is reached, so
``signoff/cta_port.coverage.toml`` and ``signoff/cta_top.coverage.toml``
hold no ``[[coverage.exclude]]`` entry. An exclusion added later must give
its reason from the RTL, and must never cover code that an input can reach.

Own checks
----------

The checks of ``tools/checks.mk`` look at what the bench can't see from the
ports, and at the netlists. ``make checks`` runs them all, each with bad
inputs that must fail with a given message.

.. list-table::
   :header-rows: 1
   :widths: 18 42 40

   * - Target
     - What passes
     - Bad inputs, each of which must fail
   * - ``divider-phase``, ``divider-phase-verilator``
     - The clock generator's RTL against the generated clocks of both modes'
       constraints. After each of four ``rst_n`` releases at different
       offsets, ``clk_half`` and ``clk_qtr`` rise together at edge *R+1*
       and keep the SDC's edges for 512 core cycles, and ``phase_half`` and
       ``phase_qtr`` are as the interface states them.
     - an SDC that puts ``clk_qtr`` two core cycles late, an SDC with an
       option the extraction does not read, and a clock generator whose
       quarter divider starts from 1 (``clk_qtr`` first rises at *R+3*)
   * - ``divider-phase-netlist``
     - The same bench on the top's netlist (``DIVIDER_NETLIST``, by default
       ``build/cta_top/final/cta_top.v``) with the kit's cell models and no
       delays. The partitions run as RTL. The clock pins and the core reset
       synchronizer are found by their instance names, so a renamed
       instance fails the check.
     - the final netlist with the half clock mux fed from the divider
       register's QN, which is the divide-by-2 started from 1 (``clk_half``
       first rises at *R+2*)
   * - ``reset-x``, ``reset-x-netlist``
     - The top from unknown state through the interface's reset, with idle
       inputs. Valid and ready outputs are known early in the reset, and
       every control output after its release. With the PHY idle the
       aligner never locks, so no ``crd_init`` may leave.
     - an AXI valid driven unknown, a run without ``rst_n``, and a credit
       counter that advertises 19 cycles after ``rst_n`` without waiting
       for the lock
   * - ``reset-release``
     - The bench's ``port_reset``, ``hunt`` and ``block_reset`` runs on the
       RTL, with checks bound into each partition. A beat offered in the
       first ``clk_rx`` cycle after the write-side reset synchronizer
       releases is written into the FIFO, and ``crd_init`` leaves in the
       first core cycle after a port reset ends when the port's epoch is
       known, otherwise in the first cycle after the aligner locks, and at no
       other time. Each run must offer such a beat.
     - a FIFO whose write side opens one cycle late, a credit counter that
       advertises one cycle late, and ``workload`` with a 64-cycle link
       latency, which offers no first beat
   * - ``async-flops``
     - Every flop of the final netlists of both levels with an asynchronous
       clear or set is listed by unit and held to
       ``tests/reset_x/async_flops.txt``, which the fixes of design review
       R3, R6 and C1 require. A flop of a listed pattern without its clear
       fails, and so does any other flop with one.
     - the top's netlist with ``u_gearbox3.fab_valid`` cleared
       synchronously, and the partition's with an aligner flop cleared from
       its reset synchronizer
   * - ``scan-shift-sample``
     - The scan chain walk and shift on hand-written netlists of a partition
       and a top. ``make own-checks`` also runs them (``scan-shift``) on the
       routed chains of both levels.
     - a scan input moved two flops back, and the ``scan_out`` gate on
       ``test_mode``

We ran ``reset-x``, ``reset-release`` and their bad inputs on the RTL of
26c512a; each check passes and each bad input fails as expected. In
``reset-release`` the initial advertisements (16 and 8 in ``port_reset``, 16
in ``hunt``, 48 in ``block_reset``) all left on time. The netlist forms run
in CI on the netlists of the layout (``make own-checks``). ``async-flops``
listed 30 cleared flops at the top and 31 in the partition on the netlists
of 7f107ce.

What the figures do not show
----------------------------

- A line that runs is not thereby checked. The bench still does not check
  the counter rule for an event in the cycle of a write, nor that an abort
  slot leaves within 8 core cycles (only its place among the slots is
  checked).
- ``+link_latency`` delays the credit outputs on their way to the partner,
  but only some tests allow for it: ``registers``, ``snoop_collide`` and
  ``hunt`` fail with it, because their fixed waits assume no latency.
- The shift mode is not simulated by the bench. ``scan_en`` stays at 0 in
  every run, so the test-enable inputs of the clock gates are never 1.
- The divider phase on the netlist runs without delays. It shows the phase
  of the divided clocks, not their skew or glitches, which static timing
  judges.
- The listing of asynchronously cleared flops reads cell pins and register
  names, not the reset's path. A clear driven from the wrong reset passes
  it, and the four-state reset and the bench runs have to find that.
- Toggle coverage and condition coverage are not measured. The modules with
  no procedure (``cta_top``, the clock mux and clock gate wrappers and the
  SRAM wrappers) hold no line or branch points.
