port-synth-1: first synthesis count
===================================

The first synthesis of both levels at full size, with ``FIFO_DEPTH`` = 8, SS
libraries and no clock gating. Units kept their own modules up to the count
(``scripts/count_cells.py`` on ``build/LEVEL/reports/1_synth_hier.json``). The
plan's figures for the top's per-port units are totals over the four ports.

.. list-table:: llr_port
   :header-rows: 1

   * - unit
     - cells
     - flops
     - plan
     - ratio
   * - tx_link
     - 12,179
     - 1,919
     - 6,500
     - 1.87
   * - link_sync (with rx_credit)
     - 11,074
     - 2,347
     - 2,000
     - 5.54
   * - rx_fifo
     - 10,173
     - 2,481
     - 4,500
     - 2.26
   * - tx_fifo
     - 8,715
     - 2,102
     - 4,600
     - 1.89
   * - rx_link
     - 6,773
     - 1,432
     - 6,500
     - 1.04
   * - clock_reset, link_state
     - 66
     - 19
     - 200
     - 0.33
   * - **llr_port**
     - **48,981**
     - **10,300**
     - **26,000**
     - **1.88**

.. list-table:: llr_top (partitions excluded)
   :header-rows: 1

   * - unit (four instances where per port)
     - cells
     - flops
     - plan
     - ratio
   * - port_staging
     - 32,930
     - 4,800
     - 9,500
     - 3.47
   * - port_admission
     - 9,506
     - 1,280
     - 2,000
     - 4.75
   * - bank_channel
     - 7,653
     - 1,072
     - 5,500
     - 1.39
   * - port_replay
     - 5,805
     - 932
     - 1,500
     - 3.87
   * - ahb_regs
     - 2,817
     - 619
     - 1,500
     - 1.88
   * - rescale_ctrl
     - 304
     - 64
     - 800
     - 0.38
   * - **llr_top**
     - **59,044**
     - **8,773**
     - **21,000**
     - **2.81**

Both levels are off the plan with ``FIFO_DEPTH`` set as derived. The flop
counts follow the planned storage closely (8 x 287 and 8 x 272 FIFO bits, four
staging entries of about 300 bits a port, 1,072 macro input registers). The
cells are not in the storage itself but around it:

- ASAP7 has no flop with an enable, so each of the 10,300 partition flops and
  most of the 8,773 top flops that hold their value took a hold mux, and each
  DFFHQN took an output inverter (5,803 inverters in the partition).
- The two CRC-32 engines over 256 bits took about 8,300 XOR and XNOR cells.
- ``link_sync`` carries the per-class credit accounting of the Interface
  ("Credits"): four 12-bit counts, a target and a stepping counter for eight
  classes, and 13 Gray crossings.

Nothing was cut or padded. The locked limits give 48,000 cells for the
partition and 38,000 for the top (the size check allows 1.5 times that), so the
plan's 26,000 and 21,000 are the figures that were wrong. The fix that followed
is clock gating in synthesis (run ``port-place-2``), which removes the hold
muxes: the partition fell to 37,218 cells and 5,966 um2.
