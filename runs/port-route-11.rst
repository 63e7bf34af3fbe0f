port-route-11: the partition rebuilt from an empty build folder, equal to port-route-10 file for file
====================================================================================================

``make port-eco THREADS=8`` on commit ``95bae81``, from an empty build
folder on a replaced machine (Intel Xeon at 2.00 GHz, 15 cores), with the
partition's RTL, SDC, flow scripts and tool versions of ``port-route-10``.

.. list-table::
   :header-rows: 1

   * - stage
     - time (s)
   * - synthesis, scan, floorplan, power grid
     - 58, 62, 11, 39
   * - placement, clock tree, hold (func_half, scan_shift)
     - 264, 193, 152, 141
   * - global route, detailed route, final, ECO
     - 544, 5,484, 92, 136

Every stage took 1.4 to 2.3 times as long as in ``port-route-10``; the
detailed route most (5,484 s against 2,401 s). The results did not change.
The detailed route ended with no marker in 7 iterations (13,924, 1,645,
1,044, 30, 2, 2, 0) with 467,603 vias, the ECO made the same 4 Vt swaps and
ended on the same line::

    final |       0 |       4 |        0 |      0 |     0 |    +0.0% |    0.220 |        0.0 |        0.0 |      0 | core_ack_seq[6]

``make port-final-check`` passes 6 of 6 (59.6% of 13,122 um2, chains of 1,311
to 1,336 flops, 8.3% SLVT). The MD5 sums of the files that carry no date
equal those of ``port-route-10``::

    f42e348299604d1a78bf2b9e1ff09cc0  build/llr_port/6_final.def
    fe307e11c766bbaff633247835a329c4  build/llr_port_eco/6_final.def
    2bb5bbdd9053d7f3cd03d85984266b11  build/llr_port_eco/6_final.v

This is therefore ``port-route-10``'s layout.

Sign-off
--------

``signoff run signoff/llr_port_eco.toml -j 3 --record`` at commit
``4045973``, on this run's ECO database, beside the top's stages, ends::

    SIGNOFF OPEN llr_port_eco (not signed off): 25 passed; open: slack, clocks, goals; not applicable: macros, antenna, rebuilt, levels, faults, record

Every check line but the times and the order equals that of
``port-route-10``, and ``runs/signoff.csv`` is unchanged. The lines are in
``runs/port-route-11_eco_signoff.txt``. Its report is the one that the top's
sign-off reads for the partition.
