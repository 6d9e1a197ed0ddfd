b01: first mutation check of the bench (failed)
===============================================

The first ``signoff run signoff/cta_top.toml --only mutants`` on the bench of
commit 0ed3b52 caught 25 of 30 mutants over all modules (83.3%, against 85%)
and passed the control draw. The survivors showed what the bench never did::

   survivor 6   cta_queue_manager.sv:68   '!full' stuck at 1
   survivor 10  cta_register_slice.sv:146 rst_n stuck at 1 (reset of CONTROL)
   survivor 17  cta_clock_mux.sv:17       select_test stuck at 0 (test mode)
   survivor 20  cta_sram_256x256.sv:11    bank address bit 7 stuck at 0
   survivor 26  cta_order_tracker.sv:58   frees taken from an invalid descriptor
   survivor 97  cta_order_tracker.sv:301  hold_full stuck at 0
   survivor 108 cta_queue_manager.sv:298  high_read_done stuck at 1

The queue never filled, the hold queue never filled, no register was read
back after a mid-run reset, the test-mode clock path was never used, the
queue never held more than 128 words, and no check saw a snoop leave the hold
queue before its response's word was taken. The design was left as it was.
The bench now overruns every queue with a partner that ignores its credits and
checks OVERFLOWS, reads every register back after ``rst_n``, runs the receive
side in test mode on ``clk_core``, fills the hold queue on each port with its
head at a different slot, checks that data accepted after a held snoop leaves
ahead of it, and exercises the gearbox's re-read of a missed word.

.. list-table::
   :header-rows: 1

   * - Bench
     - All modules
     - Control logic
     - Verilator, 12 runs
   * - 0ed3b52
     - 25 of 30
     - 18 of 20
     - 21.6 s
   * - ff93c5c
     - 30 of 30
     - 20 of 20
     - 24.6 s

Not checked by the bench: the counter rule for an event in the cycle of a
write, abort slots within 8 core cycles (only their place is checked), and
the shift mode.
