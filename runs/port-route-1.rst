port-route-1: the partition routed to GDS and signed off in three modes
=======================================================================

``make port-gds`` on commit ``ee2d598`` (RTL) with the stage scripts of
``a58a699`` and the detailed route of ``5f25696``, 6 threads up to global
route and 8 for detailed route, then ``signoff run signoff/llr_port.toml
--record`` with the sign-off configuration of ``6637f03`` (verdict FAIL). The
partition is tested where it stands, inside the top's bench.

Detailed route converged in 19 iterations, from 12,391 markers after the first
to none::

    [INFO DRT-0199]   Number of violations = 12391.
    [INFO DRT-0199]   Number of violations = 1638.
    ...
    [INFO DRT-0199]   Number of violations = 0.
    [INFO DRT-0198] Complete detail routing.

Sign-off passed equivalence, structure, LVS, DRC (no marker beyond a stock
block's), routing (no router marker, no open or short), grid, IR drop (0.28%
against 1%), power, bench and gate-level simulation (18 items each), coverage
(100% of lines, 98.9% of branches), mutants (26 of 30, 15 of 20), the SDC and
exception checks, and the port skew (43.6 ps). With the clock-domain crossings
listed (the first run had none), crossings pass in all three modes.

What failed::

    fail setup/func_full/SS: -0.059069 ns, core_tx_sop to u_tx_fifo.storage[1][25]$_DFFE_PP_/D; 523 of 20663 endpoints miss
    fail hold/func_full/SS: -0.019311 ns, core_tx_data[83] to u_tx_fifo.storage[6][83]$_DFFE_PP_/D; 557 of 20316 endpoints miss
    fail output_setup/func_full/SS: -0.032413 ns, u_tx_fifo.u_read_sync.g_bit[2].u_second/QN to core_tx_idle
    fail slew/func_full/SS: 4 pins over; worst u_clock_reset.u_port_test_mux.u_mode_inv/A 0.3298 ns (at most 0.32)
    fail port_buffers: 2 ports meet logic with no buffer or pad between: scan_clk, scan_en
    fail tree/func_full: clk_pf, clk_ph: drives 3 registers with no tree between

- ``core_tx_sop`` selects the header substitution of the TX FIFO's write data
  (28 bits into every entry) 700 ps into the cycle. Storing the header fields
  beside the beat and substituting them on the read side, in the port clock
  domain, would take ``core_tx_sop`` off the path. Not done in this pass.
- The hold misses are core-side inputs (minimum 0 ps at the mean arrival) into
  FIFO entries whose clocks arrive up to 40 ps after the mean. Hold repair
  left them because the same endpoints also miss setup.
- ``scan_mode`` is driven by the port's own driver over 150 um to both test
  muxes, and ``scan_clk`` and ``scan_en`` get no port buffer, because
  ``buffer_ports`` skips inputs that case analysis holds.
- The clock-tree stage takes the tree builder's buffers off the port clock
  pins, so the rate mux's synchronizer flops hang on the pins directly, which
  sign-off does not accept as a built tree.

An ECO that buffers ``clk_pf``, ``clk_ph``, ``scan_clk``, ``scan_en`` and
``scan_mode`` beside their pins was tried on the routed database. Its
incremental detailed route stopped with ``DRT-1231`` (scan pins without an
access point) after 20 minutes, and the ECO is not part of the flow.

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - setup WNS, SS (func_full, func_half)
     - -59.1 ps
   * - setup WNS, TT / FF
     - -2.0 ps / +24.5 ps
   * - hold WNS, SS / TT / FF
     - -21.1 ps (scan_shift) / -16.9 ps / -17.9 ps
   * - scan_shift setup, SS
     - +5,241.8 ps
   * - clock latency, latest register (scan_clk, SS)
     - 340.7 ps
   * - mean clock arrival, clk_core / clk_pf / clk_ph, SS
     - 251.7 / 312.4 / 311.8 ps
   * - utilization
     - 65.0% (placed cells 45,162, cell area 7,615 um2)
   * - wire length, vias
     - 286,027 um, 458,015
   * - power (workload), IR drop
     - 15.7 mW, 0.28%
   * - DRC, router markers
     - 0, 0
