port-route-12: the partition rebuilt from an empty build folder, equal to port-route-10 file for file
====================================================================================================

``make port-eco THREADS=8`` on commit ``80e72f6``, from an empty build
folder on a replaced machine (AMD EPYC, 15 cores), with the partition's
RTL, SDC, flow scripts and tool versions of ``port-route-10`` and
``port-route-11``.

.. list-table::
   :header-rows: 1

   * - stage
     - time (s)
   * - synthesis, scan, floorplan, power grid
     - 23, 23, 5, 21
   * - placement, clock tree, hold (func_half, scan_shift)
     - 118, 94, 56, 52
   * - global route, detailed route, final, ECO
     - 219, 1,872, 54, 67

The whole make took 44 minutes, against 53 in ``port-route-10``. The
detailed route ended with no marker in 7 iterations with 467,603 vias, the
ECO made the same 4 Vt swaps and ended on the same line::

    final |       0 |       4 |        0 |      0 |     0 |    +0.0% |    0.220 |        0.0 |        0.0 |      0 | core_ack_seq[6]

``make port-final-check`` passes 6 of 6 (59.6% of 13,122 um2, chains of 1,311
to 1,336 flops, 8.3% SLVT). The MD5 sums of the files that carry no date
equal those of ``port-route-10`` and ``port-route-11``::

    f42e348299604d1a78bf2b9e1ff09cc0  build/llr_port/6_final.def
    fe307e11c766bbaff633247835a329c4  build/llr_port_eco/6_final.def
    2bb5bbdd9053d7f3cd03d85984266b11  build/llr_port_eco/6_final.v

This is therefore ``port-route-10``'s layout, and ``top-eco-12`` is built on
it.

Sign-off
--------

``signoff run signoff/llr_port_eco.toml -j 3 --record`` at commit
``80e72f6``, on this run's ECO database, beside the top's stages, took
2,469 s and ends::

    SIGNOFF OPEN llr_port_eco (not signed off): 25 passed; open: slack, clocks, goals; not applicable: macros, antenna, rebuilt, levels, faults, record

Every check line but the times and the order equals that of
``port-route-11``, and ``runs/signoff.csv`` is unchanged. The misses are
those of ``port-route-8``: hold -7.8 ps at FF on
``core_rx_credit_beats[6]`` and -0.6 ps in shift on ``scan_en``, 3 port
registers 51.3 ps from their mean, 7 clock pins at 61.5 ps of slew at TT,
and the throughput goal. Its gate-level bench (``gatesim``, 24 of 24 items)
is the first on the partition's final netlist to include the link resets
that test=errors gained at ``1bc91be``. The lines are in
``runs/port-route-12_eco_signoff.txt``. Its report is the one that the top's
sign-off reads for the partition.
