port-place-2: clock-gated partition
===================================

The same flow after the fixes of ``port-place-1``: clock gates inferred by
Yosys (``clockgate`` with ``ICGx1_ASAP7_75t_R``, test enable on ``scan_en`` in
the scan stage), the new core-side budgets, eight scan chains, and the
registered receive-credit input.

.. list-table::
   :header-rows: 1

   * - figure
     - port-place-1
     - port-place-2
   * - synthesized cells
     - 48,981
     - 37,218
   * - placed cells (taps aside)
     - 52,458
     - 39,746
   * - utilization
     - 59.2%
     - 59.1%
   * - clk_core WNS, func_full (ps)
     - -85.2
     - -21.7
   * - clk_core TNS (ps)
     - -63,788
     - -3,277
   * - clk_pf WNS, func_full (ps)
     - 67.3
     - 163.3
   * - clk_ph WNS, func_half (ps)
     - 808.9
     - 858.7
   * - worst hold at SS (ps)
     - 19.8
     - 19.8
   * - SLVT share
     - 1.1%
     - 0.5%
   * - scan chains (longest)
     - 6 (1,884, over the limit)
     - 8 (1,304)

::

    clk_core     -21.7     4  llr_port     u_tx_fifo    core_tx_sop -> u_tx_fifo.storage[2][4]$_DFFE_PP_/D
    clk_core     -21.7     7  u_tx_fifo    llr_port     u_tx_fifo.u_read_sync.g_bit[2].u_second/QN -> core_tx_idle
    clk_core      224     -21.7  core_tx_sop -> u_tx_fifo.storage[*][*]/D
    clock gates with their test enable on scan_en: 77

clk_core is now within 5% of its period (-44 ps). The remaining misses are
``core_tx_sop`` into the FIFO storage at the 700 ps input budget (the sop beat
carries its sequence number and class into bits 27:0, which adds a select),
and ``core_tx_idle`` at the 250 ps output budget. The clock tree is not built,
so these figures use ideal clocks; hold at FF was not reported.
