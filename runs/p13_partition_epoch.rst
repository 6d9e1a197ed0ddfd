p13: the partition after the epoch and retry-count repairs
===========================================================

Two receive-protocol faults of the signed-off partition were mended in the
RTL (1204d2b, 26c512a, ``doc/plan.rst``, RTL freeze):

- ``rst_n`` cleared ``crd_epoch``, so the first ``crd_init`` after ``rst_n``
  could carry the epoch that the link partner still held, and a flit 0 that
  the partner sent before it took that ``crd_init`` was accepted. Now the
  first advertisement after ``rst_n`` waits for the aligner's lock and steps
  from the epoch of the flit that completes it. Bench run
  ``block_reset_epoch`` and ``make model MODELS=messages-old-reset`` fail
  on the old RTL and rule.
- ``sts_retry`` counted a retry request loaded as the port reset fell, which
  ``crd_retry`` suppressed, so RETRIES ran one ahead. The event is gated
  with the port reset too. Bench run ``retry_reset_sweep`` fails on the old
  RTL.

Layout
------

The first layout of the new RTL met its own routed check (setup +3.0 ps at
SS), but the top's did not route: the partition's setup arc at
``phase_qtr`` went from -95 ps to +5 ps, because the 256 ps budget of the
phase inputs let the enable of the 64 fabric descriptor registers grow. After
the top's clock tree the ``phase_qtr`` nets, which leave registers at the end
of the top's balancing chain, missed it by 43 ps, the top's repair after
global route chased the miss to -628 ps with 20,639 buffers in the register
row, and detailed routing ended with 9,961 violations around x = 350 um,
y = 200 um. The phase inputs now have budgets taken from the top's arrivals
(4765c5d):

.. list-table::
   :header-rows: 1

   * - Phase budget (max / min)
     - Routed check, SS setup
     - SS hold
     - FF hold
     - ``phase_qtr`` setup arc
   * - 256 / 0 ps (before)
     - +3.0 ps
     - +25.5 ps
     - +8.9 ps
     - +5 ps
   * - 420 / 0 ps
     - -5.5 ps (39 ends)
     - +24.2 ps
     - +10.2 ps
     - not written
   * - 410 / 0 ps
     - -6.9 ps (8 ends)
     - -4.2 ps
     - -9.8 ps
     - not written
   * - 400 / 30 ps
     - +6.1 ps
     - +29.3 ps
     - +7.2 ps
     - -159 ps

The fast corner's minimum of 30 ps comes from the top: its phase nets reach
the nearest partition 237 ps after the partition's ``clk_core`` pin at FF,
and the partition's registers are clocked at most 200 ps after the pin.

Sign-off
--------

``signoff run signoff/cta_port.toml -j 3 --record`` (sign-off 1.6d) on the
layout of 4765c5d, 66 minutes beside the top's route and bench studies. Its
bench was the one of 465d66c without the two snoop_collide cases and the tag
reuse check, which came during the run; the function checks on 465d66c's
bench (``--only lock,design,bench,coverage,mutants``) gave the same
verdicts, with 29 of 30 and 19 of 20 mutants caught and 705 of 705 lines
and 288 of 288 branches covered. Its verdict was **SIGNOFF PASS**: 27
checks passed, none failed; frozen, macros, antenna, rebuilt, levels, faults
and record do not apply. Excerpt::

   PASS  slack        42 of 42 items passed, 869 s
   PASS  bench        16 of 16 items passed, 3112 s
   PASS  coverage     3 of 3 items passed, 3550 s
   PASS  clocks       13 of 13 items passed, 3700 s
   PASS  drc          3 of 3 items passed, 3818 s
   PASS  gatesim      24 of 24 items passed, 3829 s
   PASS  mutants      2 of 2 items passed, 3977 s
           note: survivor 10 (all): rtl/cta_sync.sv:13: u_rx_fifo.u_write_gray_sync.first_stage is never reset
           note: survivor 92 (control): rtl/cta_order_tracker.sv:301: '!hold_full' stuck at 1, in the logic of u_order_tracker.g_hold[9].open
   SIGNOFF PASS cta_port: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record

.. list-table:: Figures (``runs/signoff.csv``)
   :header-rows: 1

   * - Figure
     - p09 to p12
     - p13
   * - setup slack (func, SS)
     - +20.2 ps
     - +5.2 ps
   * - hold slack
     - +9.1 ps
     - +6.7 ps
   * - cell area
     - 7,950.8 um2
     - 7,901.1 um2
   * - wire
     - 239,774 um
     - 230,443 um
   * - power on ``workload`` at SS
     - 19.71 mW
     - 18.41 mW
   * - sustained rate
     - 199.952 Gb/s
     - 199.937 Gb/s
   * - synthesized cells
     - 32,779
     - 32,559
   * - exceptions
     - 13 on 308 endpoints
     - 13 on 308 endpoints

The deck ran on 36 of the partition's 112 windows. The two surviving
mutants are listed in doc/verification.rst, each with the forbidden input it
needs.
