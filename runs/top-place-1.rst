top-place-1: first placed top
=============================

``make top`` on the top RTL with plain enables (no clock gating), the
partition placed from its abstract and timed from a Liberty view per mode and
corner written from its placed database, SS, ideal clocks, placement
parasitics. The outline was derived from the partition's LEF and the macro
sizes: 352.9 x 359.9 um against the plan's 356 x 310, because the partition is
153.9 um tall. The staging channel was widened to 45 um.

.. list-table::
   :header-rows: 1

   * - change
     - clk_core WNS (ps)
     - clk_pf worst (ps)
     - overflow (global-route cells)
   * - first run (PCS pass-through nets buffered far off, partition scan pins on the west edge)
     - -708.7
     - -66.3
     - over 20,000 (report capped)
   * - PCS pass-through nets left as wires, scan pins over their partition
     - -512.4
     - +49.3
     - about the same
   * - staging channel 45 um
     - -512.2
     - +25.6
     - 16,058
   * - top RTL with one crossing of the macro row (``runs.rst``)
     - -292.4 (TNS -975,624)
     - +21.8
     - 16,951

::

    standard cells 89500, 10354.2 um2, 21.6% of the 47996.4 um2 outside the blocks
    clk_core         -292.4    -975624.2      22011
    hclk            -1097.2      -1097.2        153
    scan_clk         4013.6          0.0      24359

Diagnosis:

- The -708 and -512 ps paths ran from a staging register north to admission
  and back south to the staging write enable, and then to 256 hold muxes. The
  RTL was changed so that no path crosses the macro row twice in a cycle, and
  clock gating removes the hold muxes (``top-place-2``).
- hclk failed on ``ahb_hreadyout``, which the core reset synchronizer now gates:
  the clock-to-clock bound of 888.9 ps was counted with the 1.8 ns output
  budget. The constraint now bounds that path to one core period beyond the
  budget, with its reason.
- The crossbar buses (``entry_data``, ``bank_data``) overflow the staging
  channel and the macro row in the global-route estimate. This is left for the
  routing stage and is not yet diagnosed further.

Not checked: hold at FF, IR drop, and every figure rests on ideal clocks,
typical-only SRAM models and a partition view without a clock tree, so all
are estimates.
