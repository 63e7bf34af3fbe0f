top-place-2: clock gates at the top
===================================

The top RTL of ``top-place-1``'s last row, with clock gates inferred in
synthesis as in the partition (111 ICGs) and the shared scan stage. Only
func_full was reported.

.. list-table::
   :header-rows: 1

   * - figure
     - top-place-1
     - top-place-2
   * - synthesized cells
     - 60,871
     - 50,859
   * - placed standard cells
     - 89,500
     - 77,658
   * - clk_core WNS (ps)
     - -292.4
     - -300.0
   * - clk_core TNS (ps)
     - -975,624
     - -219,636
   * - clk_pf worst (ps)
     - +21.8
     - +24.6

::

    g_bank[2].u_bank.owner[0]$_SDFF_PN0_ -> g_bank[2].u_bank.macro_data[27]$_DFF_N_   -300.0
    g_bank[2].u_bank.owner[0]$_SDFF_PN0_ -> g_bank[2].u_bank.macro_data[68]$_DFF_N_   -287.6

Clock gating cut TNS by 78%, and the worst path is now the one that the plan
listed as a risk: the slot owner selects, through the 4:1 forward mux, data
from staging entries up to 300 um away into the negative-edge macro input
registers, in half a cycle. The fix is a positive-edge pipeline register after
the forward mux in each bank channel, so that the long path gets a full cycle
and the negative-edge registers keep only their local path to the macro. It
adds one core cycle to the replay latency (4 to 7 becomes 5 to 8, against 8).

This run also left the 1,072 negative-edge macro input registers out of scan,
because Yosys mapped them to DFFLQx4, which has no scan twin. DFFLQx4 is now
kept out of synthesis, so they map to DFFLQN and get SDFL twins.
