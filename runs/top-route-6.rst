top-route-6: the top routed to GDS on the write-bus RTL
========================================================

``make top-route THREADS=12`` and ``make top-gds THREADS=12`` on commit
``3674e91``, from the global route of ``top-gr-8``, with the partition of
``port-route-6`` after its ECO. Then ``signoff run signoff/llr_top.toml -j 11``
on the routed top, the project's flat timing and clock-tree scripts
(``make flat`` with ``FLAT_TOP_NETLIST`` and ``FLAT_TOP_SPEF`` set to the
routed top, since the top's ECO has no database), ``make sim-reset`` and
``make sim-scan-top`` on the same netlist.

Detailed route
--------------

The route converged in 14 iterations and 3,572 s at 12 threads, with a peak
of 28 GB, and ended with no marker::

    39510  9279  6864  1201  518  263  122  74  35  35  17  14  14  0

``top-route-5`` had stood at 2,724 markers after nine iterations with 379
edges of overflow. The final stage took 310 s. The layout picture is
``runs/llr_top_route_top-route-6.png`` (fill cells left out).

Sign-off
--------

.. list-table::
   :header-rows: 1

   * - check
     - ``top-route-2``
     - ``top-route-6``
   * - DRC, LVS
     - 13 rules on 296 windows, 448 shorts
     - clean on the deck's 310 windows, no short
   * - port buffers
     - 2,200 ports without a buffer
     - met
   * - setup at SS, func_full and func_half
     - -298.9 ps, 2,669 endpoints
     - -69.4 ps, 113 endpoints, TNS -2,281 ps
   * - setup at TT and FF
     - -97.3 and -33.8 ps
     - met
   * - hold
     - -180.4 ps at SS, 1,150 endpoints
     - -1.8 ps at TT (1 endpoint), -7.4 ps at FF (32 endpoints)
   * - output setup
     - -56.0 ps, -469.8 ps in func_half
     - met
   * - slew at SS
     - 500 pins, worst 1,762 ps
     - 83 pins, worst 401 ps (``scan_out32``)
   * - registers against the RTL
     - 104 differ
     - 1,024 differ, 16 undecided
   * - routing check
     - 7,439 markers
     - clean
   * - port registers against the mean
     - 139.7 ps
     - met
   * - clock-pin slew at TT
     - 114.0 ps on 15 pins
     - 154.8 ps on 23 of 14,793 pins (the hclk tree at ``u_regs.ahb_hrdata``)
   * - gate-level bench, coverage, mutants
     - 
     - 24 of 24 items (synthesized and routed netlists), lines 99.7% and branches 99.3%, 29 of 30 and 15 of 20
   * - verdict
     - 
     - ``SIGNOFF FAIL``, 18 checks pass

The two worst setup paths at SS are the switch-core credit inputs into the
partition (``sw1_rx_credit_valid`` to ``u_port1/core_rx_credit_valid``,
-69.4 ps) and the write bus from a staging entry's bank copy to a far bank's
access stage (``g_port[2].u_staging.write_bank[0]`` to
``g_bank[0].u_bank.stage_data[178]``, -68.9 ps). The hold misses at FF run
from the staging entries into the access stage of the bank beside them.

Static IR drop did not run in this sign-off: the committed feed points held a
VDD point (M7 at 88.08, 9.72 um) that lies on no wire of the present grid.
The feed points were written again from the grid with ``make power-sources``,
and ``--only ir`` on them after this run passes with 1.35% on VDD and 1.34% on
VSS, against 2.976% in ``top-route-2``. ``record`` fails
because ``runs/signoff.csv`` still holds the top's figures of ``top-route-1``.

The 1,024 registers that the ``rtl`` check reports are the four banks'
``stage_data``, whose 64-bit groups each read their own kept copy of the bank
owner. Equivalence of the whole netlist passes. The cause inside the check was
not traced further. ``crossings`` fails on one entry of the configuration,
which named the partition outputs that reached the top's ports unbuffered in
``top-route-2`` and now cross nothing. That entry was trimmed after this run.

Project checks
--------------

Flat timing across both levels, with the PCS and port scan budgets counted
from the top's pins (see below), and the clock trees:

.. list-table::
   :header-rows: 1

   * - figure
     - result
   * - clk_core setup, func_full SS
     - -131.5 ps, 473 endpoints (``sw1_rx_credit_valid`` through the partition's hold delay on ``core_rx_credit_valid``)
   * - clk_core hold, func_full and func_half FF
     - -17.6 ps, 493 endpoints (``sw2_tx_data`` into the north band's boundary buffer, ``core_link_init`` into the staging), and -3.8 ps on one hclk register
   * - PCS and port clock paths, both functional modes, SS and FF
     - met but for ``pcsN_tx_ready`` into ``u_tx_link.out_data_frame`` of ports 1 to 3, -1.1 ps at SS (+0.1 ps on port 0)
   * - bound on ``rst_core_n`` into the partitions' reset gates
     - -33.8 ps, 8 endpoints
   * - scan_shift hold, SS and FF
     - -15.8 and -32.9 ps, 8 endpoints (``pcsN_rate_half`` and ``pcsN_rate_req`` into the partition's first synchronizer stage)
   * - clk_core skew and insertion, SS
     - 178.0 and 600.4 ps (partition registers 422.4 to 524.8 ps, the top's 495.1 to 600.4 ps)
   * - clk_core port-path registers against the mean
     - 86.1 ps
   * - four-state reset (``make sim-reset``)
     - 98 of 98 watched signals never unknown
   * - scan flush (``make sim-scan-top``)
     - 40 of 40 chains, 2,160 shift cycles

The first flat run took the PCS budgets from the top's SDC, which places
them at the mean arrival of the port clock's registers. Flat, those lie
inside the partition 352 ps after the pin, so every PCS input missed by up to
353.4 ps while the top's own sign-off met them. ``flow/flat_timing.tcl`` now
sets the PCS and port scan budgets from the top's pins, where the PHY launches
and captures, and the figures above come from that version.

The partitions' registers reach ``clk_core`` about 70 ps ahead of the top's
(mean 472 against 543 ps). The top's tree delivers each partition's pin early
by the 287.3 ps of insertion that the partition's view gives, and the flat
figures show that this is more than the partition's registers take. The
difference was not measured pin by pin.

Top ECO
-------

``make top-eco THREADS=4`` ran beside the sign-off. Its repair took setup from
-68.9 to -51.5 ps and hold from -8.4 to +10.0 ps on the routed parasitics
(971 cells added, 1,972 nets unrouted), and the session was then stopped by
the out-of-memory killer in its detailed route. There is no ECO database.

Not run
-------

The top's ECO to the end and its sign-off, and the hand-off views of the top
and their check.
