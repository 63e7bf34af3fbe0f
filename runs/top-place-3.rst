top-place-3: bank access stage, clock gates and scannable macro registers
=========================================================================

``make top`` after the bank access stage (``doc/specification.rst``,
"Replay"), with clock gates, the shared scan stage and DFFLQx4 kept out of
synthesis, 8 threads. func_full, SS, ideal clocks, placement parasitics.

.. list-table::
   :header-rows: 1

   * - figure
     - top-place-2
     - top-place-3
   * - synthesized cells
     - 50,859
     - 54,173
   * - placed standard cells
     - 77,658
     - 80,207
   * - clk_core WNS (ps)
     - -300.0
     - -168.9
   * - clk_core TNS (ps)
     - -219,636
     - -55,597
   * - hclk WNS (ps)
     - -1,097.0
     - +384.1
   * - clk_pf worst (ps)
     - +24.6
     - +14.1
   * - top scan chains
     - 1,072 flops left out
     - 7 x 1,469 on clk_core and 54 on hclk, 4 reset-synchronizer flops left out

::

    scan_in0 -> g_bank[0].u_bank.macro_ce$_DFF_N_/SI (SDFLx1)          -168.9
    sw0_tx_valid -> g_port[0].u_staging.seq[1][4]$_DFFE_PP_/D (SDFHx1)   -136.7

The bank forward path now closes. Two groups of paths remain:

- The functional-mode budget of the scan inputs (444 ps, half the core period)
  lands on the scan input of a negative-edge flop, which has half a cycle. The
  scan stage puts the negative-edge flops first in each chain, so the budget
  must be smaller than a quarter of the period, or the scan enable must be held
  at 0 in the functional modes. This is a constraint fault, not a design path,
  and is not yet fixed.
- ``swN_tx_valid``, which arrives 440 ps after the clock at the north edge,
  still selects the staging entry's sop fields (``seq``, ``tc``, ``len``) through
  four gates and a 28-way buffer after crossing the macro row (about 120 ps of
  wire). These fields have per-bit enables, so clock gating left their hold
  muxes. The fix is a register for the switch-core inputs in the north band,
  which the plan left out to save cells (about 1,100 flops for four ports), or
  loading the sop fields one cycle later from a registered copy. Not yet done.

clk_core therefore misses the -44 ps goal by 125 ps. func_half and scan_shift
were not reported in this run, nor hold at FF. All figures are estimates
(ideal clocks, typical-only SRAM views, a partition view without a clock tree).
