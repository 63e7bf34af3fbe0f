top-gr-3: bank logic held in its channel, core reset at its pin, to global route
================================================================================

The top of run top-gr-2 (same scan netlist, same partition views of run
port-route-2) from floorplan to global route with the scripts of commit
``4d12b6d``, whose bank regions were reverted after this run. The stage scripts were called directly with
``openroad`` in a build folder of its own, 4 threads (2 for each of the two
global-route sessions). No detailed route and no sign-off ran.

Where the overflow came from
----------------------------

The 634 overflowed edges of top-gr-2 were horizontal (M2 350, M4 195,
M6 88) and sat at the two edges of bank 2's column. The placement of that run
shows why. Of the 3,003 cells of each bank, these lay outside the bank's own
channel and the column below it:

.. list-table::
   :header-rows: 1

   * - bank
     - 0
     - 1
     - 2
     - 3
   * - cells outside channel and column
     - 1,451
     - 751
     - 653
     - 1,572

Most of them are the return select (AO21 and AND2 cells, 256 of each a
bank). The placer put the selects of all four banks at x = 130 to 180 um,
just under the macro row, between the four staging entries that each select
feeds. The two 256-bit read buses of every macro pair then ran from the macros
to the middle of the die, 2,048 nets converging on the top of the staging
band, and the crossbar buses into bank 2's column had to pass through them.
The worst setup path of top-gr-2 on its own route estimate is this return
path (bank 3's ``rd_out[249]`` to port 0's entry 3, -93.3 ps).

Bank regions
------------

Each bank's logic was given a region over its channel and the column below
it. Three placements led there:

- A region over the channel and the column stopped in legalization on 251
  cells (``DPL-0036``). With the channels taken, the macro row had no free
  site for the buffers of the nets that cross it (switch-core feeds, the
  AHB-Lite tie buffers), which the placer had put in the channels before.
- A region over the column alone made global placement diverge::

      [ERROR GPL-0305] RePlAce diverged during gradient descent calculation, resulting in an invalid step length (Inf or NaN).

  Its routability pass had raised the weighted congestion of most regions
  to 1.8 to 2.1.
- Back to channel and column, a cell that lay over a bank macro joined
  the nearest bank region (``join_regions``), which left 94 cells without a
  site within 60 um. Those are legalized in a second pass that may move a
  cell up to 200 um (the largest move was 81.8 um)::

      legalization within 60 um failed (DPL-0036), second pass
      max displacement           81.8 u

After placement 0 to 8 cells of each bank lie outside its channel and column,
against 653 to 1,572 in top-gr-2 (``runs/top-gr-3_place.png``).

Core reset synchronizer
-----------------------

``u_core_reset`` is placed beside ``rst_core_n`` on the north edge, between
the boundary strips of ports 1 and 2, and held there through global
placement, so that the buffers of its net are built from there. After
legalization it sits at x = 179.0 um, y = 418.2 um, next to the clk_core test
mux.

Scan inputs of the partitions
-----------------------------

The buffers of the partitions' south-edge ``scan_in`` pins share the PCS
strip, and ``keep_pcs_nets`` kept their nets from repair with the PCS nets.
They are now left out, so hold repair treats them as any other top net.

Slew on the route estimate
--------------------------

A second session of the global-route stage repaired slew and capacitance
once more on the route's own estimate and routed the changed nets again
incrementally, beside the stage as committed on the same database.

Global route
------------

The bank regions did not clear the congestion. They raised it. Ten
congestion iterations left::

    top-gr-2   Total  13317231  3693800  27.74%  10 /  0 /  634
    top-gr-3   Total  13317220  4454179  33.45%  15 / 12 / 1979

.. list-table::
   :header-rows: 1

   * - overflow after ten iterations (edges)
     - top-gr-2
     - top-gr-3
   * - M2 / M3 / M4 / M5 / M6 / M7
     - 350 / 1 / 195 / 0 / 88 / 0
     - 740 / 242 / 533 / 189 / 195 / 80
   * - total
     - 634
     - 1,979
   * - routing demand
     - 3,693,800
     - 4,454,179 (+21%)
   * - where
     - edges of bank 2's column, y = 180 to 280 um
     - 586 of 874 reported tiles at x = 40 to 80 um, y = 160 to 200 um
       (foot of bank 0's column over port 0's north pins), then bank 2's
       column and the west edge

The demand rose by a fifth, and vertical overflow (M3, M5, M7) appears where
top-gr-2 had none. The return select no longer sits between its four loads,
so each bank's read data runs the full width of the staging band from one
end, and the bank logic packed into its 19.44 um column and channel leaves
the crossbar buses less room to enter. The congestion map is
``runs/top-gr-3_congestion.png``.

The clock-tree stage's setup repair started from -310.3 ps on 2,910
endpoints (top-gr-2: -218.2 ps on 1,419) and ended at -92.2 ps (top-gr-2:
-50.3 ps). After the tree and hold stages, on placement parasitics:

.. list-table::
   :header-rows: 1

   * - figure
     - top-gr-2
     - top-gr-3
   * - setup WNS / TNS after the tree stage, func_full (ps)
     - -46.6 / -2,226.4
     - -91.4 / -4,184.5
   * - setup WNS / TNS after func_half hold repair (ps)
     - -58.0 / -6,982.6
     - -73.0 / -3,749.6
   * - hold WNS after the hold stages, scan_shift (ps)
     - 10.9
     - 15.7
   * - hold buffers added by the tree stage
     - 4,819
     - 4,269

On the route's estimate, func_full, as the stage reports it:

.. list-table::
   :header-rows: 1

   * - figure
     - top-gr-2
     - top-gr-3
   * - setup WNS / TNS, SS (ps)
     - -93.3 / -14,521.8
     - -517.3 / -52,911.9
   * - hold WNS (ps)
     - -15.2
     - -26.2
   * - slew and capacitance violators
     - 404, worst 577.3 ps
     - 643, worst 750.3 ps (``place49050/A``)

Baseline figures on the route estimate
--------------------------------------

The record of top-gr-2 gives setup of -5.3 ps and hold of -48.8 ps on the
global-route estimate. The stage's own report on that database
(``estimate_parasitics -global_routing`` in the same session as the route)
reads otherwise, and a fresh session on the saved database with the same
estimate gives the same::

    worst slack max -93.3
    worst slack min -15.2
    tns max -14521.8

with the worst setup path on the bank return path (bank 3's
``rd_out[249]`` to ``g_port[0].u_staging.data[3][249]``), 396 pins over the
slew limit at SS, and the ready outputs at -18.3 ps (``sw2_tx_ready``), -3.4,
+18.8 and -2.4 ps. On placement parasitics the same database gives a TNS of
-7,218.5 ps. Neither reproduces -5.3 ps, so the figures of top-gr-2's record
were not taken on the route's estimate.

What was not run or not met
---------------------------

- Overflow is 1,979 edges, three times top-gr-2's 634. The bank regions are
  reverted after this run, and the overflow goal stays open.
- The repair on the route's estimate started after the congested route and
  was stopped unfinished, so its effect on slew is not measured and the step
  is not in the flow. The figures above come from the stage as committed.
- Timing of func_half and scan_shift on the route estimate, and the ready
  outputs and the partitions' scan inputs on that estimate, were not
  measured for this run, so the effect of the core reset placement and of
  repairing the scan inputs is not separated from that of the bank regions.
- No detailed route and no sign-off ran.
