port-place-1: first placed partition
====================================

``make port`` on the first full RTL, SS corner, scan flops in, 5% OCV and 3%
setup uncertainty, placement parasitics and ideal clocks, 4 threads. The
outline was derived at 58% utilization from the scanned area with the width
held at 80 um, which gave a core of 77.76 x 179.28 um against the plan's
80 x 112 um.

::

    group          check     wns_ps       tns_ps  failing
    clk_core       max        -85.2     -63787.9     2261
    clk_pf         max         67.3          0.0        0
    clk_ph         max       1099.2          0.0        0
    path delay     max        117.0          0.0        0
    cells 52458 (taps aside), utilization 59.2%, SLVT 1.1%

Every failing path was a core-side interface path, against the budgets then
in the constraints:

.. list-table::
   :header-rows: 1

   * - start to end
     - endpoints
     - worst (ps)
   * - TX FIFO read-pointer synchronizer to ``core_tx_free`` (200 ps inside)
     - 4
     - -85.2
   * - ``core_tx_valid`` (550 ps in) to TX FIFO storage, through 282 hold muxes per entry
     - 1,886
     - -57.5
   * - RX FIFO output register to ``core_rx_data``
     - 73
     - -54.9
   * - ``core_rx_ready`` (600 ps in) to the RX FIFO output register
     - 255
     - -51.1

Before ``repair_timing -setup`` was added to the placement stage the same
netlist gave -212 ps. The internal paths of both port clocks passed with
margin.

Diagnosis: the write enable of each FIFO entry drove a mux on every one of its
flops, and the Gray decode and subtraction behind ``core_tx_free`` took about
200 ps alone. Fix, taken into ``port-place-2``: clock gates inferred in
synthesis on every enable shared by four or more flops, so the write enable
reaches one gate per entry, and a new split of the transmit loop (``core_tx_*``
in at 700 ps, ``core_tx_free`` out at 300 ps) written in the specification.
The receive-credit counts also register the delivered beat before counting
it, because ``core_rx_ready`` arrives late from the switch core.

Not checked in this run: hold at FF, scan shift timing, and the chain limit,
which failed (two chains of 1,884 flops on the core tree), so the partition
moved to eight chains.
