top-cts-1: the top's clock trees and first global route
=======================================================

``make -j3 top-gds`` on commit ``ed8d8b2`` (RTL) with the partition's views
written from the routed partition of ``port-route-1``, 8 threads. The run
reached global route and was stopped there. Figures are at SS with placement
parasitics and the tree built, unless named otherwise.

Clock trees
-----------

The SRAM clock pins were taken off the net before the tree was built and put
on the nearest ungated leaf of the register tree afterwards, each next to its
own input registers::

    g_bank\[0\].u_bank.u_macro0.u_macro clocked from clknet_leaf_0_core_clock_regs
    g_port\[0\].u_replay.u_frame_table.u_macro clocked from clknet_leaf_62_core_clock_regs

The tree builder took the partitions' ``clk_core`` pins with the insertion of
their views (222 to 331 ps) and fed them early::

    Clock clk_core
      579.8 source latency g_port[2].u_staging.data[3][65]$_DFFE_PP_/CLK ^
     -233.9 target latency u_port2/clk_core ^

The latest top register sees clk_core 580 ps after the pin, against 595 ps flat,
so the top's tree leaves 15 ps. The partitions' own registers are at about
234 + 252 = 486 ps. Flat timing across both levels was not run on this
database.

Timing after the tree and repair
--------------------------------

.. list-table::
   :header-rows: 1

   * - mode
     - setup WNS (ps)
     - setup TNS (ps)
     - hold WNS (ps)
   * - func_full
     - -195.3
     - -21,281
     - -181.0
   * - func_half
     - -112.8
     - -27,996
     - -180.7
   * - scan_shift
     - +2,607.2
     - 0
     - -814.2

The worst setup endpoints are the partitions' ``scan_outK`` pins to the top's
``scan_out`` ports, which the functional modes hold to 400 ps after the clock
although they carry no functional data, and the partitions' RX outputs to
``swN_rx_*``. The worst hold endpoints are the PCS pins, which pass straight
through to the partitions: the top's SDC counts the PCS budget from the top's
pin, while the partition's registers see the clock 194 to 312 ps later, so the
view asks for about 135 ps of hold at the pin. Hold repair cannot buffer these
pass-through nets (they are kept as single wires) and inserted 1,725 buffers
elsewhere. The scan-shift hold miss of 814 ps is the same effect on the scan
pins, where ``scan_clk`` reaches the partitions' registers through their test
muxes.

The staging entries' clock gates, which missed by 280 ps in a trial on the
placement of ``top-place-3``, no longer appear among the failing endpoints.

Global route
------------

The first global route overflowed. With ten congestion iterations and
``-allow_congestion``, the router ran rounds of ten extra iterations, taking
the non-default rules off clock nets between rounds, at 1 to 4 minutes an
iteration. After 31 iterations in four rounds and 60 minutes it had not
finished, and the run was stopped. No detailed route, GDS or sign-off run of
the top exists yet. A trial global route of an earlier clock-tree database of the
top, with 30 iterations, was also stopped unfinished after 70 minutes.

A global route of the same database with no extra iterations gives the
overflow and its place::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    M2             1373056        409443           29.82%            10 /  0 / 34867
    M4             1623883        566073           34.86%            10 /  0 / 30065
    M6             1674524        559627           33.42%            11 /  0 / 15120
    Total         10310054       3113485           30.20%            33 / 30 / 84906

The layers are used to only 30% in all. Of the 11,555 congested cells, 10,000
are horizontal, and 9,700 lie between y = 160 and 240 um, across the whole
width: the staging channel between the partitions and the bank macro row, and
the lower edge of that row. Every port's staging entries reach all four banks
there, so the crossbar's horizontal buses share a channel about 30 um tall
(about 600 tracks a horizontal layer). The channel must grow, or the buses
must cross the macros on M5 to M7, which the macros leave free.

Next pass:

- Count the PCS and scan pins' budgets at the top from the partitions'
  register clock, and relax the functional budget of the scan outputs.
- Give the crossbar room: a taller staging channel, or the buses over the
  bank macros on M5 to M7.
