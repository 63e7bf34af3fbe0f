port-route-10: the partition rebuilt again from an empty build folder
=====================================================================

``make port-eco THREADS=8`` on commit ``4541fe6``, from an empty build
folder: the machine had been replaced again, and no database of
``port-route-9`` was left. The partition's RTL, SDC and flow scripts are
those of ``port-route-8`` and ``port-route-9``, and so are the tool versions
(OpenROAD 26Q2, Yosys 0.69+post).

.. list-table::
   :header-rows: 1

   * - stage
     - time (s)
   * - synthesis, scan, floorplan, power grid
     - 41, 30, 8, 29
   * - placement, clock tree, hold (func_half, scan_shift)
     - 155, 118, 72, 74
   * - global route, detailed route, final, ECO
     - 295, 2,401, 78, 79

The detailed route ended with no marker in 7 iterations (13,924, 1,645,
1,044, 30, 2, 2, 0), with 467,603 vias, as in ``port-route-9``. The ECO stage
made the same 4 Vt swaps and ended on the same line::

    final |       0 |       4 |        0 |      0 |     0 |    +0.0% |    0.220 |        0.0 |        0.0 |      0 | core_ack_seq[6]

``make port-final-check`` prints the same lines as in ``port-route-8`` and
``port-route-9``::

    pass utilization  (59.6% of 13122 um2)
    pass scan chains  (chains of 1336, 1335, 1335, 1312, 1312, 1312, 1312, 1311 flops)
    pass threshold voltages  (8.3% SLVT)
    6 passed, 0 failed

So that a later rebuild can be compared file against file, the MD5 sums of
this run's files, which carry no date, are::

    f42e348299604d1a78bf2b9e1ff09cc0  build/llr_port/6_final.def
    fe307e11c766bbaff633247835a329c4  build/llr_port_eco/6_final.def
    2bb5bbdd9053d7f3cd03d85984266b11  build/llr_port_eco/6_final.v

The SPEF and the GDS carry the time they were written, so their sums differ
from run to run.

Sign-off
--------

``signoff run signoff/llr_port_eco.toml -j 6 --record`` on this run's ECO
database, at commit ``4541fe6`` with the pending rows of ``port-route-8``,
took 1,836 s beside the top's stages up to its global route, and ends::

    SIGNOFF OPEN llr_port_eco (not signed off): 25 passed; open: slack, clocks, goals; not applicable: macros, antenna, rebuilt, levels, faults, record

Every check line but the times equals that of ``port-route-8``'s ECO
sign-off, and the recorded figures equal those in ``runs/signoff.csv``, which
is unchanged. Slack, clocks and goals are open only on their pending rows:
hold -7.8 ps at FF on one credit input and -0.6 ps in shift, 3 port registers
51.3 ps from their mean, clock-pin slew 61.5 ps at TT on 7 pins, and 199
against 200 Gb/s. The verdict lines are in
``runs/port-route-10_eco_signoff.txt``. ``signoff/llr_port.toml`` (the
partition before its ECO) was not run on this rebuild.
