Runs
====

One row for each run that decided something. Slacks are at SS with 5% OCV
and the specification's setup uncertainty, on the placed database with ideal
clocks unless the stage says otherwise. The bench's first mutation check,
which failed, is recorded in `b01 <b01_first_mutants.rst>`_. Hold is the worst hold slack at the
same corner. Overflow and DRC are n/a before global and detailed routing.

.. list-table::
   :header-rows: 1

   * - Run
     - Level
     - Commit
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
     - Overflow
     - DRC
     - Cell area (um2)
     - Record
   * - p01
     - ``cta_port``
     - 2d20c6e
     - synthesis, sizes 48 to 64
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - 5,936 at 48
     - `p01 <p01_first_synthesis.rst>`_
   * - p02
     - ``cta_port``
     - 8a01ef3
     - placement
     - clk_core +28.5, clk_rx +121.3
     - 0
     - +56.2
     - n/a
     - n/a
     - 7,290
     - `p02 <p02_placed.rst>`_
   * - p03
     - ``cta_port``
     - bd64c46
     - placement, after the epoch change
     - clk_core +38.8, clk_rx +99.0
     - 0
     - +55.5
     - n/a
     - n/a
     - 7,257
     - `p02 <p02_placed.rst>`_ (rerun)
   * - p04
     - ``cta_port``
     - 5432e59
     - detailed route, extracted
     - clk_core +42.0, clk_rx −2.5, reset ports −47.3
     - −2.5 on the clocks, −251.5 on the reset ports
     - +23.2 (FF +15.4)
     - none
     - 0
     - 7,667
     - `p04 <p04_routed.rst>`_
   * - t01
     - ``cta_top``
     - bd64c46
     - placement, against the placed partition's views
     - clk_core +47.7, clk_half +41.7, clk_qtr +429.2, clk_rx +81.9
     - 0
     - +16.7
     - n/a
     - n/a
     - 12,603 of own cells, 134,735 of macros
     - `t01 <t01_top_placed.rst>`_
   * - t02
     - ``cta_top``
     - 0ed3b52, with stand-in partition views
     - global route
     - n/a
     - n/a
     - n/a
     - 239 gcell edges
     - n/a
     - as t01
     - `t02 <t02_top_congestion.rst>`_
   * - p05
     - both
     - 8c05dc7
     - GDS; the partition's first whole sign-off run
     - partition -451.2 (SS, scan enables); top -675 (SS)
     - n/a
     - partition +25.3, top +1.86
     - top 1,165 gcell edges
     - 0 (router); 44 V1.S.3 (deck)
     - partition 7,924
     - `p05 <p05_first_routed_pass.rst>`_
   * - p06
     - ``cta_port``
     - ae39be4
     - sign-off runs 2 and 3, extracted
     - +20.3 (func SS)
     - 0
     - +2.5 (shift FF)
     - none
     - 0
     - 7,930
     - `p06 <p06_partition_signoff.rst>`_
   * - p07
     - ``cta_port``
     - 7f107ce
     - sign-off run 4, recorded
     - +16.8 (func SS)
     - 0
     - -5.4 (shift FF)
     - none
     - 0
     - 7,970
     - `p07 <p07_partition_record.rst>`_
   * - t03
     - ``cta_top``
     - 347edd4
     - detailed route, extracted (routed check)
     - -7.1 (SS), +120.4 (FF)
     - see record
     - +27.2 (SS), +5.1 (FF)
     - 711 gcell edges at placement's global route, 372 in the flow
     - 0
     - 21,292 of own cells (t04)
     - `t03 <t03_top_clocking.rst>`_
   * - t04
     - ``cta_top``
     - 3d904b6
     - sign-off run 1 and flat timing
     - -1.38 ns (shift SS); flat -217.4 (func SS)
     - see record
     - -25 (shift FF)
     - n/a
     - 0 (502 of 2,508 windows)
     - 21,292
     - `t04 <t04_top_signoff.rst>`_
   * - t05
     - ``cta_top``
     - 5a68746
     - six layouts to detailed route (routed check, with views)
     - -19.1 (SS, run 6); with the committed functional constraints the
       partitions' scan ports fail (see record)
     - see record
     - +26.9 (SS), +8.3 (FF)
     - none
     - 0
     - see record
     - `t05 <t05_top_closure.rst>`_
   * - p08
     - ``cta_port``
     - 5a68746
     - sign-off run, recorded: SIGNOFF PASS
     - +20.2
     - 0
     - +9.1
     - none
     - 0
     - 7,951
     - `p08 <p08_partition_pass.rst>`_
   * - t06
     - ``cta_top``
     - 5a68746
     - sign-off run 2, recorded: 25 pass, 4 open
     - -162 (shift SS), -28.4 (func SS)
     - see record
     - -38 (shift FF), +4.1 (func FF)
     - none
     - 0 (502 of 2,508 windows)
     - 22,113
     - `t06 <t06_top_signoff.rst>`_
   * - p09
     - ``cta_port``
     - ec492a9
     - sign-off run again on the rebuilt layout: PASS
     - +20.2
     - 0
     - +9.1 (FF)
     - none
     - 0
     - 7,950.8
     - `p09 <p09_partition_again.rst>`_
   * - p10
     - ``cta_port``
     - 442cd02
     - sign-off run on the layout of 442cd02: PASS
     - +20.2
     - 0
     - +9.1 (FF)
     - none
     - 0
     - 7,950.8
     - `p10 <p10_partition_record.rst>`_
   * - p11
     - ``cta_port``
     - a354d81
     - release run on the layout of a354d81: PASS
     - +20.2
     - 0
     - +9.1 (FF)
     - none
     - 0
     - 7,950.8
     - `p11 <p11_partition_release.rst>`_
   * - p12
     - ``cta_port``
     - c916f89
     - sign-off run on a rebuilt build folder: PASS
     - +20.2
     - 0
     - +9.1 (FF)
     - none
     - 0
     - 7,950.8
     - `p12 <p12_partition_new_machine.rst>`_
   * - p13
     - ``cta_port``
     - 26c512a
     - detailed route with the phase budget of 256 ps: routed check met,
       but the top missed ``phase_qtr`` by 43 ps and did not route
     - +3.0
     - 0
     - +8.9 (FF)
     - none
     - 0
     - n/a
     - `p13 <p13_partition_epoch.rst>`_
   * - p13
     - ``cta_port``
     - 26c512a
     - detailed route, phase budget 420 / 0 ps (not committed): routed
       check failed
     - -5.5
     - n/a
     - +10.2 (FF)
     - none
     - 0
     - n/a
     - `p13 <p13_partition_epoch.rst>`_
   * - p13
     - ``cta_port``
     - 26c512a
     - detailed route, phase budget 410 / 0 ps (not committed): routed
       check failed on setup and hold of one enable
     - -6.9
     - n/a
     - -9.8 (FF)
     - none
     - 0
     - n/a
     - `p13 <p13_partition_epoch.rst>`_
   * - p13
     - ``cta_port``
     - 4765c5d
     - phase budget 400 / 30 ps; whole sign-off run, recorded: PASS
     - +5.2
     - 0
     - +6.7
     - none
     - 0 (36 of 112 windows)
     - 7,901.1
     - `p13 <p13_partition_epoch.rst>`_
   * - t07
     - ``cta_top``
     - f90dd62
     - detailed route, seven layout runs
     - +10.4 (routed check, SS)
     - 0
     - +3.6 (FF)
     - none
     - 0
     - 22,089.9
     - `t07 <t07_top_closure.rst>`_
   * - t08 (stopped)
     - ``cta_top``
     - f90dd62
     - whole sign-off run stopped at 40 minutes: crossings failed on the
       partitions' ``scan_in`` (listed in 8b3ed0f); slack had passed
     - +4.5
     - 0
     - +9.0
     - none
     - n/a
     - 22,089.9
     - `t07 <t07_top_closure.rst>`_
   * - t08
     - ``cta_top``
     - f90dd62
     - sign-off run 3, recorded: 28 pass, clocks open (tool row)
     - +4.5
     - 0
     - +9.0
     - none
     - 0 (502 of 2,508 windows)
     - 22,089.9
     - `t08 <t08_top_signoff.rst>`_
   * - t09 runs 1 to 4
     - ``cta_top``
     - b4765de
     - shift delay at the clock muxes, shift reset budget, phase ECO;
       routed check of run 4, no router violation
     - +2.1
     - 0
     - +7.0 (FF)
     - none
     - 0
     - n/a
     - `t09 <t09_top_shift_clock.rst>`_
   * - t09
     - ``cta_top``
     - b4765de
     - whole sign-off run: FAIL (netlist names, parasitics, timing audit
       time-out); slack passed
     - +9.5
     - 0
     - +8.1
     - none
     - 0
     - 22,125
     - `t09 <t09_top_shift_clock.rst>`_
   * - t10 runs 1 to 3
     - ``cta_top``
     - 5e66fc0
     - phase pins moved (dropped); branches of their own for the phase
       outputs and credit port buffers as delay cells, both by ECO; routed
       check of run 3, no router violation
     - +2.4
     - 0
     - +5.9 (FF)
     - none
     - 0
     - n/a
     - `t10 <t10_top_output_ecos.rst>`_
   * - t10
     - ``cta_top``
     - 5e66fc0
     - whole sign-off run, recorded: 28 pass, clocks open (tool row)
     - +9.6
     - 0
     - +8.1
     - none
     - 0 (502 of 2,508 windows)
     - 22,128.3
     - `t10 <t10_top_output_ecos.rst>`_
   * - t11
     - ``cta_top``
     - 199692d
     - phase branches on free sites along their way (ECO); routed check, no
       router violation; flat timing met in both modes at SS and FF
     - +2.1
     - 0
     - +6.9 (FF)
     - none
     - 0
     - n/a
     - `t11 <t11_top_phase_branches.rst>`_
   * - t11
     - ``cta_top``
     - 858b4f9
     - whole sign-off run, recorded (first run stopped at 130 minutes on
       the timing audit's time-out): 28 pass, clocks open (tool row)
     - +9.6
     - 0
     - +8.1
     - none
     - 0 (502 of 2,508 windows)
     - 22,128.3
     - `t11 <t11_top_phase_branches.rst>`_
   * - t12
     - ``cta_top``
     - 26c512a
     - global and detailed route on p13's first partition: 9,961 router
       violations, repair at -628 ps
     - -628.5 (GRT)
     - -21,607
     - -212.0 (GRT)
     - 10,752 tracks
     - 9,961
     - n/a
     - `t12 <t12_top_epoch.rst>`_
   * - t12
     - ``cta_top``
     - 2177bdc
     - phase chains trimmed and SLVT launch registers (ECO); routed check
     - +3.0
     - 0
     - +7.0 (FF)
     - none
     - 0
     - n/a
     - `t12 <t12_top_epoch.rst>`_
   * - t12
     - ``cta_top``
     - 2177bdc
     - whole sign-off run, recorded: 28 pass, clocks open (tool row)
     - +7.3
     - 0
     - +6.7
     - none
     - 0 (502 of 2,508 windows)
     - 21,940.0
     - `t12 <t12_top_epoch.rst>`_
   * - t13
     - ``cta_top``
     - 281217e
     - no-op phase hold ECO out of the build; same DEF and netlist as t12;
       whole sign-off run, recorded: 28 pass, clocks open (tool row)
     - +7.3
     - 0
     - +6.7
     - none
     - 0 (502 of 2,508 windows)
     - 21,940.0
     - `t13 <t13_top_rerun.rst>`_
   * - p14
     - ``cta_port``
     - b30b3cc
     - release run (``--release``) on p13's layout: 28 pass, nothing open
     - +5.2
     - 0
     - +6.7
     - none
     - 0
     - 7,901.0
     - `p14 <p14_partition_release.rst>`_
   * - t14
     - ``cta_top``
     - 1ab2e7f
     - RTL comments only, same DEF and netlist as t12; clocks group alone
       (``--only clocks``): 13 of 16 items, port skew open (tool row)
     - +3.0 (routed check)
     - 0
     - +24.0 (routed check)
     - none
     - 0 (router)
     - 21,940.0
     - `t14 <t14_top_clocks_again.rst>`_
