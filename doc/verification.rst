Verification
============

One self-checking testbench, ``cta_tb``, drives all eight ports of
``cta_top`` through their link partners and checks every fabric word, credit
update, retry request and register read against the reference model of each
port. Its twelve runs are listed in the Bravoite-CTA plan, section
"Verification plan". The partition has no bench of its own. It is measured
where it stands, as ``dut.u_port0`` of the top's bench.

Every run passes in Verilator and in the four-state simulator (``make sim``).
The workload run's slowest port delivers 199.952 Gb/s
(``FIGURE sustained_gbps``), against the 199.9 that the plan asks for.
The mutation check passes at both levels. At the top the runs catch 30 of 30
mutants over all modules and 20 of 20 in control logic, and at the partition
26 of 30 and 19 of 20, against bars of 26 and 14.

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

What the figures do not show
----------------------------

- A line that runs is not thereby checked. The bench still does not check
  the counter rule for an event in the cycle of a write, nor that an abort
  slot leaves within 8 core cycles (only its place among the slots is
  checked).
- The shift mode is not simulated. ``scan_en`` stays at 0 in every run, so
  the test-enable inputs of the clock gates are never 1.
- Toggle coverage and condition coverage are not measured. The modules with
  no procedure (``cta_top``, the clock mux and clock gate wrappers and the
  SRAM wrappers) hold no line or branch points.
