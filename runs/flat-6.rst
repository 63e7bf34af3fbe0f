flat-6: clock trees and timing across both levels on top-eco-12
===============================================================

``make flat -j2 THREADS=1`` at commit ``80e72f6``, beside the top ECO's
partial sign-off and the hand-off views, on the ECO netlists and extracted
SPEF of the top of run ``top-eco-12`` and of the partition after its ECO
(``port-route-12``), 1,704 s. The scripts are those of ``flat-4`` and
``flat-5``. Every run ends FAIL; ``flat-4`` is on the RTL before the repairs.

.. list-table::
   :header-rows: 1

   * - figure
     - flat-4 (top-eco-8)
     - flat-6 (top-eco-12)
   * - setup at SS, func_full and func_half (clk_core)
     - -65.0 ps on 399, TNS -4,143.0 ps
     - -72.2 ps on 723, TNS -7,587.2 ps, the ten worst all switch-core
       credit inputs into the partitions' credit registers
       (``sw0_rx_credit_beats[4]`` into
       ``u_port0/u_link_sync.u_rx_credit.freed_count[4]``)
   * - ``set_max_delay`` paths at SS
     - -46.1 ps on 10
     - met (+118.3 ps)
   * - port clock setup at SS, func_full
     - -0.8 to -1.6 ps, one endpoint each
     - the same (``clk_pf1`` to ``clk_pf3``; ``clk_pf0`` +0.6 ps)
   * - hold at FF, func_full and func_half (clk_core)
     - -7.8 ps on 2, TNS -7.9 ps
     - -13.7 ps on 85, TNS -263.6 ps: ``sw1_tx_valid`` into
       ``g_port[1].u_tx_skid.write_index`` (-13.7), ``sw1_tx_sop`` into
       ``g_port[1].u_tx_skid.control[1][0]`` (-12.5), port 1's frame-table
       write data (-6.6 and up) and ``sw2_tx_data[140]`` (-6.5); hold at SS
       met (+8.7 ps)
   * - shift hold at SS / FF (scan_clk)
     - -6.6 ps on 5 / -23.8 ps on 9
     - -33.6 ps on 8 / -40.6 ps on 9 (``pcsN_rate_half`` and
       ``pcsN_rate_req`` into the partitions' rate registers, and
       ``scan_in6`` into ``g_port[2].u_rescale.rows_half`` at FF)
   * - reset hold in shift, SS / FF (asynchronous group)
     - -27.9 / -27.0 ps on 2
     - +20.9 / -2.8 ps on 1 (``rst_core_n`` into ``u_core_reset``)
   * - clk_core skew, insertion, port-path registers from the mean, SS
     - 127.6, 637.2, 51.7 ps
     - 151.5, 628.7, 71.9 ps (targets 100, 595, 40)
   * - clk_core worst clock-pin slew at TT
     - 67.7 ps
     - 86.1 ps, on the top's own tree behind ``u_core_clock_mux`` (the
       partitions' 61.5 ps)
   * - hclk worst clock-pin slew at TT
     - 58.6 ps
     - 62.6 ps

The clock-tree runs report 12 register clock pins with no clock in
func_full and 40 in func_half, and ``check_setup`` reports unconstrained or
unclocked logic in scan_shift, as before. The top's clock-pin slew at TT
over 60 ps is not judged by these runs; sign-off's ``clocks`` check, which
judges it, has not run on ``top-eco-12``.
