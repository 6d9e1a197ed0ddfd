p07: the partition's fourth whole sign-off run, recorded
========================================================

``signoff run signoff/cta_port.toml -j 4 --record`` on the partition of the
flow of 7f107ce (the partition the top reads since 17872ec), 35 minutes with
the top's runs beside it. Its row is in ``runs/signoff.csv``.

Every check passed but slack: hold in shift mode -5.4 ps at FF on three
inputs of the Gray pointer synchronizers (``u_rx_fifo.read_gray`` to
``u_read_gray_sync.first_stage``). In shift both ends run on ``clk_core``,
while the functional constraints, which the layout repairs against, take
hold off this crossing; run 3 had met it by +2.5 ps. It is open in
``signoff/pending``.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - setup slack, func SS / TT / FF
     - +16.8 / +123.3 / +181.9 ps
   * - hold slack, func SS / FF; shift SS / FF
     - +32.2 / +7.8 ps; +14.0 / -5.4 ps
   * - clock latency, skew, port skew, clock slew
     - 380 ps (SS), 31.7 ps, 17.7 ps, 30.2 ps
   * - static IR drop at SS
     - 0.42%
   * - power, workload at SS
     - 19.7 mW
   * - cells placed, cell area, utilization
     - 42,699, 7,970.5 um2, 79.6%
   * - lines, branches, mutants (control)
     - 100%, 100%, 86.7% (95.0%)
   * - DRC (deck), router violations
     - 0, 0
