top-eco-2: the top's ECO with rebuffered credit feedthroughs, routed incrementally
================================================================================

``make top-eco THREADS=12`` on the routed top of run top-route-6, with
``flow/top_eco.tcl`` and ``flow/top_eco_ports.tcl`` of commit ``7ae5839``. The
repair reached legalization, and the incremental route did not converge: it
was stopped after 64 iterations that stayed at 7,036 markers. There is no
routed database, GDS or sign-off of this run.

Two earlier attempts of the same stage stopped before routing and are not
runs of their own: one with ``DPL-0033`` (44 moved buffers were locked before
legalization, since the lock compared the master only), and one in the
detailed route with ``DRT-1231``, whose retry did not start because the error
that the router returns holds only its code.

Changes over top-eco-1
----------------------

- The 48 switch-core credit inputs (``swN_rx_credit_*``), which run
  unregistered 245 um from the north edge to the partitions'
  ``core_rx_credit`` pins, had their chain of 84 buffers placed again along the
  straight line from the pin, one every 80 um, with 108 buffers added. In
  top-route-6 the first buffer sat up to 106 um from its pin and one buffer
  drove the rest of the run (-69.4 ps at SS).
- 402 other ports whose net reached a cell more than 20 um from the pin got a
  buffer at the pin (``scan_out32`` had 401 ps of slew at SS).
- The two hclk leaves of the register file were split into groups of
  registers, one buffer each (4 buffers; 154.8 ps of clock-pin slew at TT).
- Tie cells: 54 TIEHI and 67 TIELO for the tie nets' loads.

Repair
------

As in top-eco-1, the repair reads the start's SPEF for unchanged nets and no
parasitics for new ones (``EST-0027``); an estimate beside the routed
parasitics stops the first change with ``EST-0104``. Figures at SS,
``func_full``:

.. list-table::
   :header-rows: 1

   * - step
     - result
   * - start
     - setup -68.9 ps (``stage_data`` from ``write_bank``), hold -8.4 ps
   * - ``repair_design``
     - 44 buffers in 80 nets, one cell resized
   * - ``repair_timing -setup``
     - 64 cells resized (51 Vt swaps), 3 pin swaps; -39.5 ps on
       ``u_port1/core_rx_credit_beats[1]``, whose moved nets still carried the
       start's parasitics
   * - ``repair_timing -hold``
     - 803 hold buffers on 791 endpoints, +10.0 ps
   * - legalization
     - 1,482 cells added, 132 changed, 2,998 nets unrouted, largest move
       38.6 um

Route
-----

The incremental global route finished with congestion (``GRT-0115``). The
detailed route stopped once on ``DRT-1231`` at
``g_port[3].u_tx_skid.data[0][95]/SE``; the retry unrouted that cell's nets and
started again. Its markers by iteration:

.. list-table::
   :header-rows: 1

   * - iteration
     - markers
   * - 0
     - about 15,000
   * - 1
     - 7,888
   * - 2
     - 7,526
   * - 10 to 64
     - 7,036, unchanged

Of the 7,036 markers, 3,727 are shorts, 1,895 end-of-line keep-outs and 495
metal spacings. They lie at y = 200 to 280 um (3,070, the staging band and
the foot of the macro row) and at y = 400 to 420 um (1,069, the north edge
where the 402 port buffers went). Shorts to VDD on M3 lie on the credit
feedthroughs' repeaters that the script had moved sideways into the bank
channels (x = 42 um, beside bank 0).

Cause and change
----------------

- Repeaters in the bank channels put the feedthroughs' wires on M3 between
  the banks' pins. The script now moves a repeater that falls in the macro
  row up or down to the row's edge, so that the wire crosses above the
  macros.
- A 20 um reach put 402 buffers along the crowded north edge. The reach is
  now 60 um, which takes 98 ports (the scan ports, ``ahb_hrdata`` and a few
  switch-core pins), the credit feedthroughs among them.
- The router kept the wires of unchanged nets and made no progress on
  markers against them. The ECO now writes its legalized database, and a
  second session (``flow/top_eco_route.tcl``) routes every net again with
  the top's own global and detailed route settings.

The next run is top-eco-3.
