t07: the top's grid, port buffers and shift hold after t06
==========================================================

Layout runs of the top (``make cta_top-route-check``, 8 threads) on the
partition of p08's flow, each taking t06's open items at their cause. Slacks
are those of the routed check (SS setup and hold, FF hold, functional mode,
through the partition's views) unless a line names a timer session of its
own. The runs followed one another; each kept what the one before gained.

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - Result
   * - 1
     - Top grid of 9bc5e6e (M7 straps every 10.8 um at 0.288 um, SRAM M5
       straps 0.216 um, the partitions' macro grid with two more M6 pairs at
       each partition's middle); the partitions' outputs keep their port
       buffers; three buffers of delay on the shift clock at the divided
       clocks' test inputs
     - global route failed (GRT-0232, overflow 23,405 after repair); setup
       -396 ps at ``port_reset_delay[3]`` to ``u_port0/rst_n``; output hold
       -48 ps at ``crd_p1_data[4]``, which repair could not mend, since the
       delay moved the shift clock's mean later. The shift clock delay was
       taken out.
   * - 2
     - Run 1 without the shift clock delay; the nets from the ``scan_in``
       port buffers to the partitions left to hold repair (b1ca481), scan
       setup left to the shift mode in the functional constraints (f58450e)
     - routed: setup +6.8 ps (SS), hold +25.3 ps (SS), +3.6 ps (FF), no
       router violation; a timer session of the shift mode at FF found hold
       -6.7 ps at ``scan_in[7]`` and ``scan_in[3]`` into the partitions
   * - 3
     - Run 2 with a hold repair in the shift mode after detailed routing
     - setup -735 ps on 4,490 ends (3,508 hold buffers): taken out
   * - 4, 5
     - Run 2 with a hold repair after the clock tree that counts the
       partitions' ``scan_in`` with 15 ps, then 50 ps, more hold in hand
     - the repair found -110 ps at ``u_port7/scan_in`` and took its 166
       buffers back for setup slack on the same nets; routed: setup +4.9 ps
       (SS), +162.6 ps (FF), hold +24.4 ps (SS), +6.2 ps (FF); shift hold at
       FF still -14.7 ps (``scan_in[3]``), -10.2, -9.7 and -7.4 ps in a timer
       session
   * - 6
     - Run 5 with that repair allowed to spend setup slack
       (``flow/cta_top/route/post_cts.tcl``)
     - 169 hold buffers kept, the worst at ``u_port7/scan_in`` unchanged
       by them; routed: setup +4.6 ps (SS), +157.5 ps (FF), hold +25.6 ps
       (SS), +4.3 ps (FF), no router violation, no unrouted net. Sign-off
       (``--only timing,power,ir`` at 135c3a0 with this hook, whose shift
       constraints no longer give ``scan_in[8]`` a second budget):
       electrical and IR pass (VDD 1.37%, VSS 1.47%); func setup -6.4 ps at
       SS on 5 ends, ``u_port5/qw_data[52]`` and its neighbours into the
       queues' bank write registers; shift hold -11.2 ps at FF at
       ``u_port7/scan_in`` and -1.7 ps at ``u_port6/scan_in``. The hook
       was dropped.
   * - 7
     - Run 2's flow, with a delay cell (HB4xp67) put ahead of each
       partition's ``scan_in`` by an ECO on the routed database
       (``flow/cta_top/route/scan_hold_eco.tcl``) and setup repaired
       after routing with 20 ps in hand instead of 5 (f90dd62)
     - 8 cells inserted, 16 nets routed again; routed: setup +10.4 ps
       (SS), +169.7 ps (FF), hold +25.3 ps (SS), +3.6 ps (FF), no router
       violation. Sign-off ``--only slack``: every mode and corner passes,
       setup +4.5 ps, hold +9.0 ps

On run 7's layout, before its whole sign-off run (t08):

- ``make cta_top-clocks`` (the top's own database, the partitions through
  their views): ``clk_core`` port skew 0.2 ps at SS and 0.3 ps at FF against
  the mean of the registers not listed apart, ``clk_half`` 29.7 ps,
  ``clk_qtr`` 36.6 ps (targets 32, 64, 128); insertion delay at SS 711.1,
  814.4 and 819.9 ps against 650 and 765 (missed), at FF 396.4, 436.6 and
  457.5 ps; SLVT share 8.1%.
- ``make cta_top-flat-timing`` from the stopped whole run's netlists and
  parasitics (the partitions' from p09): func at SS misses setup at the
  ``phase_half`` and ``phase_qtr`` outputs by 25.4 and 20.2 ps; func at FF
  passes; shift misses hold at 36 outputs at SS (-7.7 ps, ``fab_*``,
  ``pt_out``, ``s_axi_bresp``) and at 797 at FF (-26.2 ps, the same
  outputs). Flat timing counts the port budgets from the register nearest
  the mean over all registers, the partitions' 94,000 among them, which in
  shift lies later than the top's own mean that sign-off and the layout
  count from; the divided trees, which take ``clk_core`` at the early tap in
  shift, launch these outputs. Setup in shift and every path between
  ``clk_core``, ``clk_half`` and ``clk_qtr`` pass.
- ``make cta_top-flat-clocks`` at SS: skew 73.9 ps ``clk_core``, 58.1 ps
  ``clk_half``, 56.9 ps ``clk_qtr`` (limit 120), 28.7 ps at most inside a
  partition copy (limit 60); insertion 762.8, 830.3 and 828.1 ps (missed);
  at FF 443.1, 448.2 and 464.0 ps.
- ``make cta_top-views``: every functional boundary group agrees with flat
  timing within 8.2 ps at SS (``qf`` setup) and 2.4 ps at FF; the reset and
  scan groups differ, as in t05 (the views end the reset and ``scan_out``
  paths at the pin, flat timing at a register; ``scan_in`` hold 23.1 ps at
  SS and 11.2 ps at FF).

A first whole sign-off run on this layout was stopped after 40 minutes,
when ``crossings`` had failed: since f58450e the functional constraints give
``scan_in`` no setup check, and the check took the eight partitions' scan
inputs for asynchronous inputs with no ``[[crossing]]`` entry. They are
listed in ``signoff/cta_top.toml`` with their reason (8b3ed0f). By then
lock, size, design, structure, rtl, equiv, placement, lvs, grid, parasitics,
electrical, slack (setup +4.5 ps, hold +9.0 ps), corners, gatesim and power
had passed.
