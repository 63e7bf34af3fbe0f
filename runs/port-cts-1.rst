port-cts-1: first clock trees of the partition
==============================================

``make port-gds`` on commit ``a58a699``'s predecessors, 6 threads, stopped after
global route. SS, placement parasitics, propagated clocks, func_full. Three
trials of the clock-tree stage on the same placement decided the stage as it
now stands.

Trial 1 (LVT buffers, stock tree)::

    Clock clk_core   368.4 source latency u_tx_fifo.u_read_sync.g_bit[1].u_second/CLK
                    -181.2 target latency u_tx_fifo.cell_2448/CLK
    Clock clk_pf     652.3 source latency u_tx_link.pcs_tx_valid$_SDFFE_PN0P_/CLK
    core_tx_valid -> u_tx_fifo.cell_2452/ENA (ICGx1)              -198.7 ps

The port clock reached its registers 652 ps after its pin, against the
specification's 420 ps. The path showed three causes:

- The tree builder took the test mux's input for a macro sink and placed the
  two buffers that drive it at the middle of the partition, 65 um from the
  rate mux and the test mux, which sit together at the south edge. The wire
  there and back cost about 140 ps.
- The AO22 test mux and the OR2 of the rate mux drove that wire themselves
  (slews of 131 and 147 ps).
- Latency balancing added chains of up to eight delay buffers on the ungated
  branches to match the branches behind clock gates.

The worst setup path was ``core_tx_valid``, which arrives 700 ps into the
cycle, into the clock gates of the TX FIFO entries. A clock gate is clocked
120 to 180 ps ahead of its registers, so its enable cannot come from a late
input.

Trial 2 put a buffer at each test mux output before the tree was built. The
tree builder then skipped both trees (``CTS-0105 Net "clk_core_root" already
has clock buffer``) and clk_core reached 3.1 ns.

Fixes that followed:

- The clock-mux cells are SLVT, like the tree's buffers (RTL wrappers).
- After the tree is built, the buffers on the clock pins and the rate-mux
  output are taken off again, and a BUFx12f is put beside each test mux.
- The TX FIFO writes its free entry in every cycle and only its pointer waits
  for ``core_tx_valid``. The storage is clock-gated again, with an enable from
  registers.

.. list-table::
   :header-rows: 1

   * - figure
     - trial 1
     - after the fixes
   * - clk_pf latency, latest register (ps)
     - 652.3
     - 378.4
   * - clk_core latency, latest register (ps)
     - 368.4
     - 288.2
   * - setup WNS after the clock-tree repair (ps)
     - -211.0
     - -55.6
   * - worst hold after repair (ps)
     - -20.5
     - -19.9

The same run showed global-route overflow of 312 edges, all at the PCS pins
on the south edge between x = 50 and 80 um, while the layers were used to only
36% in all. Layer adjustments of 0.3 (M2), 0.15 (M3) and 0.1 above, in place
of 0.45, 0.35 and 0.2, routed the same database with no overflow.

The remaining setup misses are all on core-side ports: ``core_tx_sop`` into
the header substitution of the TX FIFO's write data (-60.1 ps) and
``core_rx_ready`` into the RX FIFO's output register (-35.8 ps).
