port-route-9: the partition rebuilt from an empty build folder on a new machine
===============================================================================

``make port-eco THREADS=8`` on commit ``3a808e5``, from an empty build
folder: the machine had been replaced, and no database of ``port-route-8``
was left. The partition's RTL, SDC and flow scripts are those of
``port-route-8`` (no change between ``723133f`` and ``3a808e5``), and so are
the tool versions (OpenROAD 26Q2, Yosys 0.69+post). A CI trial ran beside the
placement and clock tree, so the stage times are longer there.

.. list-table::
   :header-rows: 1

   * - stage
     - time (s)
   * - synthesis, scan, floorplan, power grid
     - 32, 33, 9, 30
   * - placement, clock tree, hold (func_half, scan_shift)
     - 191, 195, 94, 72
   * - global route, detailed route, final, ECO
     - 312, 2,054, 58, 73

The detailed route ended with no marker in 7 iterations (13,924, 1,645,
1,044, 30, 2, 2, 0), with 298,548 um of wire and 467,603 vias. The ECO stage
made the same 4 Vt swaps as ``port-route-8`` and ended on the same line::

    final |       0 |       4 |        0 |      0 |     0 |    +0.0% |    0.220 |        0.0 |        0.0 |      0 | core_ack_seq[6]

with ``worst slack max 0.2``, ``worst slack min 17.9``, ``tns max 0.0`` in
its own report. ``make port-final-check`` prints the same lines as in
``port-route-8``::

    pass utilization  (59.6% of 13122 um2)
    pass scan chains  (chains of 1336, 1335, 1335, 1312, 1312, 1312, 1312, 1311 flops)
    pass threshold voltages  (8.3% SLVT)
    6 passed, 0 failed

The rebuild gives the figures of ``port-route-8`` at the same thread count,
so that run's sign-off (``runs/port-route-8_eco_signoff.txt``) stands for
this database; sign-off was not run again on it. The GDS of
``port-route-8`` was lost with the machine, so the two layouts were not
compared file against file.
