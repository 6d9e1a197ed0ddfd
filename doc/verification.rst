Verification
============

One self-checking testbench, ``cta_tb``, drives all eight ports of
``cta_top`` through their link partners and checks every fabric word, credit
update, retry request and register read against the reference model of each
port. Its twelve runs are listed in the Bravoite-CTA plan, section
"Verification plan". The partition has no bench of its own. It is measured
where it stands, as ``dut.u_port0`` of the top's bench.

Every run passes in Verilator and in the four-state simulator (``make sim``,
run again on the RTL of ae2c7fb). The workload run's slowest port delivers
199.952 Gb/s (``FIGURE sustained_gbps``), against the 199.9 that the plan
asks for. The mutation check passed at both levels in the sign-off runs t04
and p07, which came before the read capture change of 6bcecca and must be
repeated. At the top the runs caught 30 of 30 mutants over all modules and
20 of 20 in control logic, and at the partition 26 of 30 and 19 of 20,
against bars of 26 and 14.

Coverage
--------

The sign-off command's coverage check builds the bench with line and branch
coverage and adds up the twelve runs. It asks for 90% of the RTL's lines and
of its branches at each level. A branch is each arm of an ``if`` or ``?:`` and
each case item. The instances of one module count as one, so the top's figure
covers the eight partitions as one module.

.. list-table:: Coverage with the bench of a1f29e7
   :header-rows: 1

   * - Level
     - Lines
     - Branches
     - Produced by
   * - ``cta_port``
     - 100% (695 of 695)
     - 100% (284 of 284)
     - ``signoff run signoff/cta_port.toml --only coverage``
   * - ``cta_top``
     - 100% (984 of 984)
     - 100% (408 of 408)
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
       every control output after its release.
     - an AXI valid driven unknown, and a run without ``rst_n``
   * - ``reset-release``
     - The bench's ``port_reset``, ``hunt`` and ``block_reset`` runs on the
       RTL, with checks bound into each partition. A beat offered in the
       first ``clk_rx`` cycle after the write-side reset synchronizer
       releases is written into the FIFO, and ``crd_init`` leaves in the
       first core cycle after the port reset ends. The link partners stream
       through ``rst_rxN_n`` in ``port_reset`` and through ``rst_n`` in
       ``hunt``, so these two runs must offer such a beat.
     - a FIFO whose write side opens one cycle late, a credit counter that
       advertises one cycle late, and ``block_reset`` asked for a beat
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

We ran ``make checks`` on the RTL of ae2c7fb and on the final netlists of
the layout of 7f107ce, which came before the RTL changes of 6bcecca and
ae2c7fb. Every check passes and every bad input fails as expected. In
``reset-release`` the link partners offered 16 beats in the first cycle
after a write-side release in ``port_reset`` and 8 in ``hunt``, and all were
written. Every initial advertisement (27, 24 and 48 in the three runs) left
in the first core cycle after its release. ``async-flops`` lists 30 such
flops at the top and 31 in the partition.

What the figures do not show
----------------------------

- A line that runs is not thereby checked. The bench still does not check
  the counter rule for an event in the cycle of a write, nor that an abort
  slot leaves within 8 core cycles (only its place among the slots is
  checked).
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
