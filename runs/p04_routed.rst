p04: partition through clock tree and routing
=============================================

The placed partition of p03 was taken through the clock tree, global route
and detailed route with ``make cta_port-route``, in ``build/cta_port_route/``
from a copy of the placed database. The settings are in
``flow/cta_port/route/``:

- a tree of BUFx12 alone, its wires estimated on M5 and routed on M4 and M5,
  with its skew held to 50 ps
- the SDC read again once the tree is built, so that the port budgets follow
  the registers' mean clock arrival, then setup and hold repair at SS and FF
  with a hold margin of 6 ps
- global route on M2 to M5 with the platform's 25% adjustment, and repair
- detailed route, hold repair once more on the extracted route, and a second
  detailed route of the nets that changed

The whole of ``make cta_port-route`` took 1 min 50 s. The figures come from
``make cta_port-route-report ROUTE_STAGE=STAGE``, one session a corner. Clock arrival is taken at each register's clock pin,
midway between early and late, so clock gates do not count as sinks.

.. list-table::
   :header-rows: 1

   * - Figure (SS unless stated)
     - After the tree
     - After global route
     - After detailed route
   * - Parasitics
     - placement estimate
     - global route estimate
     - extracted
   * - ``clk_core`` insertion, mean (range), ps
     - 360.6 (348.2 to 374.3)
     - 366.7 (353.7 to 386.2)
     - 335.5 (323.1 to 348.8)
   * - ``clk_core`` skew, ps
     - 26.1
     - 32.5
     - 25.7
   * - ``clk_rx`` insertion, mean, ps
     - 242.4
     - 246.4
     - 231.9
   * - ``clk_rx`` skew, ps
     - 15.2
     - 13.2
     - 17.1
   * - ``clk_core`` setup WNS, ps
     - +21.4
     - +41.2
     - +42.0
   * - ``clk_rx`` setup WNS, ps
     - +6.6
     - +5.9
     - −2.5 (1 end)
   * - Reset ports (group ``asynchronous``) WNS / TNS, ps
     - −110.2 / −585.4
     - −88.5 / −495.5
     - −47.3 / −251.5 (6 ends)
   * - Hold WNS at SS / FF, ps
     - +29.5 / +7.2
     - +17.7 / +10.3
     - +23.2 / +15.4
   * - ``clk_core`` insertion and skew at FF, ps
     - 192.9, 16.8
     - 196.7, 20.2
     - 181.3, 15.7
   * - Cells, utilization, SLVT share
     - 37,817, 76.0%, 6.1%
     - 38,414, 76.5%, 8.0%
     - 38,518, 76.6%, 8.0%
   * - Global route overflow
     - n/a
     - none (4 gcell edges over the adjusted capacity, all with free tracks)
     - n/a
   * - Detailed route violations
     - n/a
     - n/a
     - 0
   * - Stage time on 4 threads
     - 39 s
     - 26 s
     - 37 s

The tree has 951 buffers on ``clk_core`` (12,795 sinks through the clock
gates and the ``clk_rx`` test mux) and 7 levels at most. Skew at the
registers is within the 60 ps target at both corners. The tree builder's own
figure, which takes both edges and the 5% derates, is 82 ps on ``clk_core``
and 53 ps on ``clk_rx``. ``report_clock_skew`` gives 221 ps, because it pairs
a register with a clock gate, which the tree taps up to 196 ps early on
purpose. The 336 ps of insertion inside the partition leaves about 314 ps of
the 650 ps target for the top's tree.

Hold repair after the tree added 1,222 buffers (+1.5% area). Its worst ends
were the scan inputs of the FIFO entries and of the fabric word registers,
which the functional SDC still times. Global route added 377 and the extracted route
104 more.

Reset ports
-----------

Six recovery checks from ``rst_n`` fail once the tree is built. They passed
at +130 ps on the placed database, with ideal clocks::

   256.0  657.5 ^ input external delay
    25.3  773.5 ^ _52321_/Y (AND2x4_ASAP7_75t_SL)
          773.8   data arrival time
   640.0  640.0   max_delay
          -110.2   slack (VIOLATED)

The input delay of ``rst_n`` counts from the reference register's clock
arrival (``at_mean_arrival``), but ``set_max_delay -ignore_clock_latency``
drops only the capture side's latency. The 640 ps bound is therefore spent
by the tree before the wire starts. With the same line written without
``-ignore_clock_latency``, both latencies count and the worst of these paths
passes at +157.8 ps on the routed database. The SDC was not changed in this
run, and the line should be fixed in ``constraints/cta_port.func.sdc``.

PHY inputs
----------

The PHY inputs are timed against the ``clk_rx`` port edge with a minimum of
30 ps, while the partition's own ``clk_rx`` tree behind the test mux is
232 ps long. Hold repair therefore puts chains of buffers on the PHY inputs
(ten on ``phy_valid``), and these take the setup margin of the FIFO write
side. The one
failing end is ``phy_valid`` to ``u_rx_fifo.write_gray[1]`` (−2.5 ps). In a
trial that repaired setup as well on the extracted route, one resized cell
gave +6.3 ps. The lasting fix is either a short ``clk_rx`` tree to the PHY
capture registers or input delays taken against the mean ``clk_rx`` arrival,
as the core's ports are.

Not checked
-----------

- The shift mode (``cta_port.shift.sdc``) and the TT corner.
- Fill, the final report and GDS, sign-off, and abstract views from the
  routed database. The views that the top reads are still the placed ones.
- Crosstalk and IR drop.
