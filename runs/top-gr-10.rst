top-gr-10: the top on the RTL of repairs-2, through global route
=================================================================

``make top-gds THREADS=8`` from an empty top build folder on commit
``90e5144``, on the views of ``port-route-8`` (the partition after its ECO),
beside the partition's sign-off runs. The run reached global route, and its
detailed route was stopped after its second iteration (8,642 markers), because
it could not end before the session's landing. There is no routed top, GDS or
sign-off of this RTL yet.

.. list-table::
   :header-rows: 1

   * - stage
     - time (s)
   * - synthesis, scan, floorplan, power grid
     - 43, 72, 7, 157
   * - placement
     - 850
   * - clock tree, hold (func_half, scan_shift)
     - 795, 321, 317
   * - route estimate and repair, twice
     - 797, 197, 1,029, 162
   * - global route
     - 1,404

Synthesis counts 61,723 cells (61,745 in ``top-gr-9``). The global route has
no overflow on any layer (25.9% of the resources used, 2,158,060 um of wire on
95,344 nets). On the route estimate, setup at SS went from -61.7 ps (TNS
-1,867 ps) to -5.2 ps after the two repair passes, and the final global
route's own parasitics read::

    worst slack max -10.9
    worst slack min 5.9
    tns max -10.9

The one setup miss is a scan hop into ``g_bank[0].u_bank.macro_ce`` (SI pin
of a negative-edge flop), and the credit inputs into ``u_port0`` meet by
0.5 ps. ``top-gr-9`` read 0.0 and -3.0 ps at the same point, on the older
partition.

Not run: detailed route, the ECO, sign-off, flat timing, hand-off views, the
four-state reset and the scan flush on this RTL.
