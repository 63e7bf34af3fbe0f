port-place-3: scan shift timed and the outline trimmed
======================================================

The same RTL and budgets as ``port-place-2``, with three flow fixes found by
the scan_shift report of that run:

- a clock gate whose enable synthesis tied high left 67 endpoints
  unconstrained (``u_rx_link.u_crc.cell_2718/ENA``); the scan stage now
  removes such gates,
- with ``scan_en`` held at 1, OpenSTA passes no edge through an ICG, which left
  9,395 endpoints unconstrained in scan_shift, so ``scan_en`` is left free in
  that mode,
- ``scan_en`` drove 10,364 sinks unbuffered (-52,663 ps), so repair_design
  now buffers it (``RSZ-0038 Inserted 923 buffers in 1 nets``).

The core was also trimmed from 179.28 to 151.74 um tall, because clock gating
had cut the area by 16%.

.. list-table::
   :header-rows: 1

   * - figure
     - port-place-2
     - port-place-3
   * - core (um)
     - 77.76 x 179.28
     - 77.76 x 151.74
   * - placed cells (taps aside)
     - 39,746
     - 40,669
   * - utilization
     - 59.1%
     - 61.0%
   * - clk_core WNS, func_full and func_half (ps)
     - -21.7
     - -22.1
   * - clk_core TNS (ps)
     - -3,277
     - -3,265 (243 endpoints)
   * - scan_clk setup, hold in scan_shift (ps)
     - failed (unconstrained)
     - +5,239.7, +19.8
   * - clk_pf, clk_ph WNS (ps)
     - 163.3, 858.7
     - 163.2, 858.7

::

    final | 22 | 365 | 15 | 10 | 20 | +0.1% | -20.754 | -83.2 | -3287.7 | 243 | u_tx_fifo.storage\[5\]\[27\]$_DFFE_PP_/D
    [WARNING RSZ-0062] Unable to repair all setup violations.
    check_setup clean in scan_shift, 15 items accepted as left out of scan

The remaining misses are in ``tx_fifo``: ``core_tx_idle`` behind the Gray
decode (depth 7, -22.1 ps) and the sop header select into storage bits 27:0
(-21.7 ps). Both are within the 44 ps goal. Utilization is 3 points over the
58% target because the outline was trimmed before the ``scan_en`` buffers
were added, and the next outline must be derived again. All figures use ideal
clocks and placement parasitics; hold at FF was not reported.
