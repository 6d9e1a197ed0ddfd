t12: the top on the repaired partition
======================================

The partition of p13 changed the top's boundary in two ways: its clock
tree is about 45 ps shorter at SS, so its inputs keep that much less of the
cycle, and the first layout (phase budget 256 ps) raised the setup arc at
``phase_qtr`` from -95 to +5 ps. Both reached the top.

First layout: no route
----------------------

On the partition of 26c512a the top's clock tree left ``phase_qtr`` 43 ps
short at ``u_port0``. The repair after global route chased it to -628 ps
with 20,639 buffers, most of them in the register row around x = 350 um,
y = 200 um, where 3,887 ``load_slew`` buffers stood in 35 x 30 um. The
clock chain of the phase registers was pushed apart there (its stages grew
from about 16 to 40 ps), the overflow rose to 10,752 tracks on 7,438 gcell
edges, and detailed routing ended with 9,961 violations after six rounds
(4,357 end-of-line keep-out, 1,935 shorts). The same top on the partition
of 4070f52 kept +8.3 ps after global route and 592 tracks of overflow. The
partition's phase budget was then taken from the top's arrivals (p13).

Second layout: two misses after routing
---------------------------------------

On the partition of 4765c5d the top routed clean, but the routed check read
setup -57.8 ps at SS on four endpoints:

.. list-table::
   :header-rows: 1

   * - Endpoint
     - Setup at SS
     - Hold at FF
     - Cause
   * - ``phase_qtr/D`` (half divider's path)
     - -57.8 ps
     - +54.1 ps (quarter divider's path)
     - 20 hold cells after the dividers' AND gate
   * - ``phase_half/D``
     - -39.2 ps
     - +129.6 ps
     - 24 hold cells
   * - ``u_port0/qf_desc[49]``
     - -16.7 ps
     - +156.8 ps
     - the partition's shorter tree
   * - ``u_port1/qf_desc[38]``
     - -5.3 ps
     - +152.7 ps
     - the partition's shorter tree

The phase registers are clocked about 1.1 ns after the dividers at SS, and
the hold chains that this needs at FF (BUFx4, 16 ps at FF and 41 ps at SS)
grow more from FF to SS than the clock chain does. The repair after routing
was taken back, because timed in full it ended worse than it began. The
phase hold ECO of t09 found no HB4 cell in the chain and moved nothing.

Two ECO stages followed (2177bdc): ``phase_trim_eco.tcl`` takes 2 hold
cells out ahead of ``phase_half`` and 3 ahead of ``phase_qtr``, and puts two
HB2 cells on the AND gate's input from the quarter divider, whose path
shares the chain (its setup had +116.1 ps); ``launch_vt_eco.tcl`` gives the
six registers that launch into a partition pin with under 15 ps of setup
the SLVT cell of the same size. Tried first on the routed database in a
session of its own: ``phase_half`` +42.9 ps, ``phase_qtr`` +28.5 ps, and the
worst setup +3.0 ps after the swaps.

Routed check of ``make layout`` at 2177bdc: setup +3.0 ps and hold +24.0 ps
at SS, setup +183.0 ps and hold +7.0 ps at FF, no router violation.

Sign-off
--------

``signoff run signoff/cta_top.toml -j 4 --record`` (sign-off 1.6d) with the
partition folder of p13, 177 minutes. Verdict **SIGNOFF OPEN: 28 checks passed, and only the clocks check's port skew of ``clk_core`` is open, under the ``tool:`` row**. Excerpt::

   PASS  slack        48 of 48 items passed, 3386 s
   PASS  ir           2 of 2 items passed, 3779 s
   PASS  gatesim      24 of 24 items passed, 4947 s
   OPEN  clocks       13 of 16 items passed, 6802 s
           fail port_skew/func/SS/clk_core: 0.20884 ns (at most 0.032), u_clock_gen.phase_qtr$_DFF_P_/CLK at 0.6986, mean 0.4898; 2 of 2 port registers over [open: tool: ...]
   PASS  mutants      2 of 2 items passed, 7842 s
   PASS  drc          3 of 3 items passed, 10592 s
           note: the deck ran on 502 of the die's 2508 windows; --seed draws others
   PASS  levels       1 of 1 items passed, 0 s
   SIGNOFF OPEN cta_top (not signed off): 28 passed; open: clocks; not applicable: frozen, antenna, rebuilt, faults, record

The ``tool:`` row was tried again: sign-off reads ``clk_core``'s port skew
as 208.8 ps at SS (152.4 ps at TT, 118.5 ps at FF), ``phase_qtr`` at
0.699 ns against a mean of 0.490 ns that counts the four registers listed
apart. ``make cta_top-clocks`` gives 3.1 ps at SS and 2.1 ps at FF.

Figures: setup +7.3 ps and hold +6.7 ps (worst over both modes and three
corners, through the partition's views), 410.57 mW on ``workload`` at SS
(an estimate on the kit's abstract SRAM model), static IR drop 1.37% VDD
(8.66 mV) and 1.47% VSS (9.26 mV), cell area 21,940 um2, wire 2.86 m,
exceptions 16 on 4,796 endpoints; t11: +9.6 / +8.1 ps, 423.2 mW, 1.37% /
1.47%, 22,128 um2.

Flat timing and clocks
----------------------

``make cta_top-flat-timing`` on the run's netlists and parasitics: met in
all four sessions.

.. list-table::
   :header-rows: 1

   * - Mode, corner
     - Setup WNS
     - Hold WNS
   * - func, SS
     - +0.1 ps (``clk_core``), +4.3 ps (``clk_half``)
     - +23.5 ps
   * - func, FF
     - +136.9 ps
     - +6.7 ps
   * - shift, SS
     - met
     - +3.8 ps
   * - shift, FF
     - met
     - +1.6 ps

``make cta_top-flat-clocks``: skew at SS 71.7 ps ``clk_core``, 57.2 ps
``clk_half``, 47.0 ps ``clk_qtr``, 24.3 ps ``clk_rxN``, 27.7 ps at most
inside a partition copy; insertion 703.8, 866.7 and 816.2 ps at SS (missed,
pending row) and 411.5, 478.7 and 451.0 ps at FF.

The margins of flat timing are small (+0.1 ps setup, +1.6 ps shift hold at
FF).

Made afterwards on this layout, at commit ff16408:

- ``make cta_top-clock-pairs``: every pair met at SS and FF
  (``runs/clock_pairs/``).
- ``make cta_top-views``: failed. The functional groups agree within 5.0 ps
  (SS) and 2.0 ps (FF); the reset and ``scan_out`` groups end at the pin in
  the views and at a register flat, and ``scan_in`` hold reads 208.1 ps
  through the views against 167.2 ps flat at SS (85.5 against 69.6 ps at
  FF), 41.4 and 16.2 ps apart, against 18.1 and 6.7 ps on t11. The input's
  delay counts from the mean clock arrival of the registers: 642.2 ps at SS
  through the views (the top's registers), 598.0 ps flat (the partitions'
  too), 359.0 and 341.9 ps at FF. With that arrival taken out of the slack
  (commit cea021f), ``scan_in`` agrees within 3.5 ps (SS) and 1.4 ps
  (FF), and the check fails on the reset and ``scan_out`` groups alone
  (``runs/views/``).
- ``make cta_top-cell-counts`` and ``make cta_port-cell-counts``: 111,167
  placed and 178,759 routed cells of the top's logic, 35,398 and 41,772 of
  the partition's; 394,351 and 512,935 in the whole design
  (``doc/plan.rst``, Size).
