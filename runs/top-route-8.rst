top-route-8: the top on the RTL of repairs-2, routed and signed off without its ECO
====================================================================================

``make top-gds THREADS=12`` on commit ``922d245``, in the build folder of
``top-gr-10`` (same RTL, scripts and partition views, those of
``port-route-8`` after its ECO): every stage up to the global route matched its
stamp and was not run again, and the detailed route, the final stage and the
GDS ran. Then ``signoff run signoff/llr_top.toml -j 12 --record`` on the
routed top, and the project's scripts on its netlist with the partition's ECO
netlist: ``make top-final-check``, ``make sim-reset`` and ``make
sim-scan-top`` (``SIM_TOP_NETLIST=build/llr_top/6_final.v``), and ``make flat
-j2 THREADS=1`` (``FLAT_TOP_NETLIST`` and ``FLAT_TOP_SPEF`` set to the routed
top). The top's ECO was not part of this run.

Stages
------

.. list-table::
   :header-rows: 1

   * - stage
     - time (s)
     - result
   * - synthesis to global route
     - as in ``top-gr-10``
     - 61,723 synthesized cells; global route without overflow, 2,158,060 um
   * - detailed route
     - 5,859 at 12 threads
     - 17 iterations, no marker
   * - final (fill, supplies, extraction), GDS
     - 405, then about 4 min
     - 1,968,794 um of wire, 1,094,194 vias; GDS of 211 cells

Markers by iteration of the detailed route::

    40184  10468  8642  2283  1307  884  455  333  283  204  78  78  16  8  1  1  0

The layout picture is ``runs/llr_top_route_top-route-8.png`` (``scripts/layout_image.py``
on ``build/llr_top/6_final.def``; the picture of ``top-route-7`` is
``runs/llr_top_route_top-route-7.png``) and the congestion map of the global
route ``runs/top-route-8_congestion.png``.

Sign-off
--------

``signoff run signoff/llr_top.toml -j 12 --record``, at commit ``922d245``
with the top's pending rows of ``top-route-7``, took 10,419 s (the run's
layout checks waited while the ECO's route held 29 GB) and ends::

    SIGNOFF FAIL llr_top (not signed off): 24 passed; failed: slack, clocks; open: electrical, levels, goals; not applicable: frozen, antenna, rebuilt, faults, record

``slack`` and ``clocks`` failed only on two pending rows of ``top-route-7``
under which nothing fails any more: removal in ``scan_shift`` and the
``clk_core`` port registers against their mean now meet. Both rows were
removed, and every other row of the top now carries this run's figures;
``--only slack,clocks`` was not run again with them. Check lines are in
``runs/top-route-8_signoff.txt``, and the figures went into
``runs/signoff.csv``.

.. list-table::
   :header-rows: 1

   * - item
     - top-route-7
     - top-route-8
   * - setup at SS, func_full and func_half
     - -77.1 ps, 197 endpoints, TNS -3,120 ps
     - -93.9 ps, 197 endpoints, TNS -4,406 ps: a bank's owner register into
       its access-stage row (``g_bank[1].u_bank.owner[0]`` to
       ``stage_row[3]``, 12 endpoints), the switch-core credit inputs into the
       partitions' ``core_rx_credit`` pins (-86.0 ps, 45), the staging send
       index into the partitions' ``core_tx`` pins (-57.4 ps, 104, port 2
       worst), 36 others (staging data into a bank's ``read_macro``,
       -36.4 ps; the core reset synchronizer into the replay engines,
       -34.5 ps)
   * - setup at TT and FF, scan_shift
     - met
     - met
   * - hold
     - -16.8 ps at TT on 4, -16.2 ps at SS on 3, -10.2 ps at FF on 22
     - -2.3 ps at SS and -2.6 ps at TT on 1 (``scan_in3`` into the scan
       input of ``g_port[0].u_staging.data[3][238]``), -9.3 ps at FF on 8
       (scan hops between a bank's ``macro_data`` registers), TNS -32.5 ps
   * - removal, scan_shift
     - -6.2 ps at SS on 2
     - met
   * - slew over 320 ps, SS / TT / FF / shift at SS
     - 82 / 19 / 11 / 23, worst 488 ps
     - 41 / 9 / 5 / 11, worst 424.1 ps at ``u_port2/core_rx_credit_beats[2]``
   * - clock-pin slew at TT
     - 116.1 ps on 45 pins of the ``hclk`` tree
     - 82.7 ps on 46 of 14,802 ``clk_core`` pins, worst
       ``g_port[1].u_admission.returned[52]/CLK``; ``hclk`` met
   * - ``clk_core`` port registers from their mean, SS
     - 61.2 ps on 36
     - met
   * - routing, DRC, LVS
     - no marker, clean
     - no marker, no router violation, DRC clean on 310 of 1,548 windows,
       LVS 7 of 7
   * - IR drop, static
     - 1.22% on VDD, 1.28% on VSS
     - 1.19% (8.3 mV), worst rail
   * - structure, equivalence, registers against the RTL, crossings, SDC,
       constraints, exceptions, macros, grid, power, gate-level bench
     - pass
     - pass; ``structure`` with the AHB-Lite allowances named bit by bit
       (11 constant outputs, 19 unread inputs listed)
   * - mutants, coverage
     - 
     - 28 of 30 and 15 of 20; 99.85% of lines and 99.68% of branches
   * - levels, goals
     - open
     - open: the partition's report reads FAIL (its slack and clocks rows
       came after it), and throughput is 199 against 200 Gb/s

The top is not yet repaired after routing: the setup misses are those that
``top-eco-8`` repaired on the RTL before the repairs (credit inputs, bank
stage rows, the write path into the partitions).

Project checks
--------------

.. list-table::
   :header-rows: 1

   * - check
     - top-route-7
     - top-route-8
   * - floorplan and scan targets (``make top-final-check``)
     - 7 of 7 pass, chains of 1,467 to 1,468 and 54 flops, 2.2% SLVT
     - 7 of 7 pass, chains of 1,473 to 1,474 and 54 flops, 2.1% SLVT
   * - scan flush (``make sim-scan-top``)
     - 43 of 43 chains
     - 43 of 43 chains, 1,530 shift cycles
   * - four-state reset (``make sim-reset``)
     - 98 of 98
     - 98 of 98 with the check of commit ``e08704d``; 90 of 98 with the
       check before it, whose 8 faults were false (below)
   * - flat timing, ``func_full`` and ``func_half`` at SS
     - setup -213.9 ps on 3,226
     - setup -193.9 ps on 4,927 endpoints (TNS -128,168 ps), worst
       ``sw2_rx_credit_beats[2]`` into port 2's credit counter; hold
       -23.4 ps on 1 (``scan_in3`` into a staging register's scan input);
       the port clocks -0.8 to -1.6 ps on one endpoint each
   * - flat timing at FF
     - 
     - ``clk_core`` hold -21.6 ps on 165 endpoints (TNS -534.7 ps)
   * - flat timing, ``scan_shift``
     - 
     - hold -29.4 ps at SS on 8 and -37.0 ps at FF on 9; removal -6.2 ps at
       SS and -16.6 ps at FF on 2
   * - ``clk_core`` flat, SS
     - skew 123.4 ps, insertion 623.4 ps
     - skew 146.8 ps, insertion 604.3 ps, port-path registers 77.2 ps from
       the mean; 12 register clock pins without a clock

Flat, the partitions' ``clk_core`` registers have a mean of 512.4 to
513.9 ps against 558.4 ps for the top's own registers at SS: the partitions
are clocked about 45 ps early, which is most of the flat setup misses on the
paths into them. After the clock tree the partitions' registers (pin plus
their mean insertion of 232.6 ps) sat at 519.8 ps against medians of 520.2 to
530.2 ps for the top's groups; after the global route, at 525.1 ps against
547.2 to 558.8 ps. The hold repair and the routed wires added delay to the
top's own tree and not to the trunk of the partitions.

The four-state reset check first reported the INIT beat and its length as
unknown on all four ports. A display of the same samples showed every
judged bit known: in Icarus Verilog 13.0, ``$isunknown`` of an element of a
packed array picked by a variable index returned 1 for a known value right
after a call that returned 1, which a standalone test reproduces. The check
now takes a value as unknown when its reduction XOR is X (commit
``e08704d``). With it, the netlists pass 98 of 98; a partition netlist whose
``pcs_tx_data[100]`` register has an unknown input fails on
``pcs0_tx_data`` to ``pcs3_tx_data`` alone, and one whose ``pcs_tx_valid``
register has an unknown input on ``pcs0_tx_valid`` to ``pcs3_tx_valid``
alone. ``make sim-fail-checks SIM_TOP_NETLIST=build/llr_top/6_final.v`` ran
both cases so, then the two rate-mux cases, which failed as they should, and
then stopped at its next step, which needs ``make sim-mux-sdf`` (not run on
this machine), so its scan cases did not run.

Not run
-------

The top's ECO, its sign-off and its hand-off views on this database. ``make
top-eco THREADS=8`` was started on it beside the sign-off: its repair stage
ended (129 cells added, 72 Vt swaps, 26 hold buffers), and its full route was
stopped 40 minutes in, at 29 GB, when the machine had 8 GB left and the
sign-off's layout checks had not yet run.
