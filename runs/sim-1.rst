sim-1: rate-mux pulses, scan flush and four-state reset on gate netlists
=========================================================================

``make sim-mux-pulse``, ``make sim-scan-port``, and ``make sim-scan-top`` and
``make sim-reset`` with ``SIM_TOP_NETLIST`` set to a netlist written from the
top's clock-tree database (``top-cts-1``, ``6_2_hold.odb``), since the top is
not routed. The partition is its routed netlist from ``port-route-1``. The
kit's cell models are used as they are (Icarus), and the scan flush uses
two-state models that Yosys writes from the Liberty functions (Verilator).

Rate mux, switching both ways at every 10 ps step of a clk_ph period and with
the select changing on its own, with clk_ph's edges on clk_pf's and 50 ps
either way::

       skew  rapid  switches  pulses  shortest high  shortest low  under 640ps  unknown  unsettled
          0    yes      4512  138322            640           640            0        0           0
         50     no      2512  111628            640           640            0        0           0
        -50     no      2512  114031            640           640            0        0           0

A stress run (``make sim-mux-pulse-stress``) toggles the select again before a
switch has finished, with clk_ph 50 ps either side of clk_pf. With clk_ph 50 ps
early it fails with 38 low pulses of 590 ps: when the select returns within
about one clk_ph cycle, the half side's second synchronizer stage still holds
the old request, both enables are on for one cycle, and the low phase shrinks
by the skew. The rescale controller never changes the select before a switch
has finished, so normal operation does not reach this case, but the mux alone
does not guard against it. It is listed as a weakness of the mux.

Scan flush, every chain at once::

    llr_port:  chains 8, shift cycles 1360, chains failed 0
               SCAN FLUSH PASS: 8 chains, 1360 shift cycles
    llr_top:   chains 40, shift cycles 1525, chains failed 0
               scan flops in the netlist: 51485, on chains: 51485
               SCAN FLUSH PASS: 40 chains, 1525 shift cycles

Four-state reset, every reset at its minimum length, every clock running::

    pcs0_tx_sop, pcs0_tx_eop                           20.48 ns      870.68 ns            33906
    sw0_rx_sop, sw0_rx_eop                             20.48 ns      870.68 ns            34009
    sw0_rx_err                                         20.48 ns      870.68 ns            34009
    82 of 98 watched signals never unknown, faults 16
    RESET XCHECK FAIL: 16 faults

The check fails. In every port, ``pcsN_tx_sop`` and ``pcsN_tx_eop`` and the
switch-core side's ``swN_rx_sop``, ``swN_rx_eop`` and ``swN_rx_err`` stay
unknown after reset until the first beat, because their registers have no
reset and load only with a beat. Every valid and ready is known from the end of
reset. The fix is a reset on those registers (``tx_link`` and the RX FIFO's
output register), which changes the frozen RTL on the reason of this failing
test and needs the partition to be laid out again. Not done in this pass.

Each check was seen to fail on a bad input (``make sim-fail-checks``): a plain
AND-OR mux (``tests/cases/rate_mux_and_or.v``), a netlist with one scan input
swapped, and a transmit valid register whose input is unknown.
