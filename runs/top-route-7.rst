top-route-7: the top rebuilt with its write-bus copies kept, ten scan chains and the partitions clocked at their mean
=====================================================================================================================

``make top-gds THREADS=12`` from synthesis with the scripts and RTL of commit
``04e4268``, on the partition of port-route-6 after its ECO. Then
``signoff run signoff/llr_top.toml -j 12 --record`` on the routed top, and the
project's scripts on its netlist: ``make top-final-check``, ``make flat``
(with ``FLAT_TOP_NETLIST`` and ``FLAT_TOP_SPEF`` set to the routed top),
``make sim-scan-top`` and ``make sim-reset`` (``SIM_TOP_NETLIST`` likewise).
The top's ECO was not run on this database.
Three causes found in top-route-6 and top-eco-3 were fixed at their source
before this run:

- Sign-off's ``rtl`` check reported 1,024 ``stage_data`` registers whose next
  state differs from the RTL. The staging entry array was inferred as a
  memory, and Yosys folded the four kept ``write_bank`` copies into its read
  ports, merged the ports and kept one copy, which then drove all 256 bits of
  the write bus while the other three drove only scan. The top now
  synthesizes with ``-nordff``. Its 16 undecided registers were staging row
  bits that held the constant port index. The rows now hold only the seven
  bits of the row within the port's region (post-freeze RTL change).
- The top's seven ``clk_core`` chains held 2,104 flops against 1,600. The top
  now has ten, and chain 10 on ``hclk``.
- The partitions' registers were clocked 77 ps ahead of the top's (flat, SS),
  because the trunk aimed the partition's latest register at the top's mean.
  The trunk now aims the mean of the partition's registers (233.4 ps of
  insertion, written beside the partition's view) at it.

Stages
------

.. list-table::
   :header-rows: 1

   * - stage
     - top-route-6
     - top-route-7
   * - synthesized cells
     - 67,420
     - 60,730
   * - clk_core chains
     - 7 of 2,103 to 2,104 flops
     - 10 of 1,467 to 1,468 flops
   * - trunk, partitions' registers against the top's mean after the tree
     - latest register at the mean
     - +12.5 ps after four delay buffers (partition pins 314.9 ps)
   * - route estimate, setup before and after its two repairs
     - -29.1 ps after the second (top-gr-8)
     - -166.5 to -7.7 ps, then -153.0 to +0.0 ps
   * - global route, overflow
     - 0
     - 0 (2,123,614 um)
   * - global route, setup / hold
     - -20.1 / +5.2 ps
     - -27.0 / +4.9 ps (TNS -27.8 ps, four endpoints)
   * - detailed route
     - 14 iterations, 3,572 s, no marker
     - 19 iterations, 5,578 s at 12 threads, no marker

The detailed route ran to convergence with no iteration cap::

    39186  9988  7770  2311  1182  862  589  384  354  259  180  100  30  14  6  6  8  8  0

After the global route the partitions' registers (pin plus their mean
insertion) sit at 549.8 ps against medians of 555.2 to 570.1 ps for the
top's groups at SS::

    group       sinks     min  median     max  spread
    partitions      4   544.5   549.8   551.6     7.0
    srams          12   546.9   579.2   600.2    53.4
    staging      4824   521.7   555.2   592.1    70.4
    bank         2172   529.6   567.8   607.8    78.2
    boundary     4424   533.7   570.1   596.4    62.7
    north        3265   518.5   559.1   608.3    89.8

The layout picture is ``runs/llr_top_route_top-route-7.png`` and the congestion map of
the global route ``runs/top-route-7_congestion.png``.

The global route's worst setup endpoint is a scan path in the functional
constraints, ``scan_in0`` into the first flop of chain 0 (the bank 0 macro
enable register on the falling edge, half a cycle from its 200 ps budget),
at -27.0 ps. Three ``tc_ready`` registers of the admission miss by under
1 ps.

Sign-off
--------

``signoff run signoff/llr_top.toml -j 12 --record``, started at the end of the
route. The checks below had ended when this record was written, and
``clocks``, ``routing``, ``ir``, ``sdc``, ``constrained``, ``exceptions``,
``levels``, ``goals`` and ``record`` had not, so no verdict and no
``runs/signoff.csv`` rows come from this run::

    PASS  size         2 of 2 items passed, 83 s
    PASS  design       14 of 14 items passed, 85 s
    PASS  structure    7 of 7 items passed, 179 s
    PASS  bench        25 of 25 items passed, 231 s
    PASS  coverage     3 of 3 items passed, 258 s
    PASS  equiv        6 of 6 items passed, 264 s
    PASS  gatesim      24 of 24 items passed, 933 s
    FAIL  rtl          6 of 7 items passed, 934 s
            fail pending/registers: nothing fails under the pending row llr_top:rtl:registers: remove the row
    PASS  grid         7 of 7 items passed, 1016 s
    PASS  placement    4 of 4 items passed, 1272 s
    PASS  mutants      2 of 2 items passed, 1314 s
    PASS  crossings    13 of 13 items passed, 1385 s
    PASS  lvs          7 of 7 items passed, 1743 s
    PASS  drc          3 of 3 items passed, 2266 s
    PASS  macros       15 of 15 items passed, 3744 s
    PASS  power        13 of 13 items passed, 3903 s
    PASS  parasitics   3 of 3 items passed, 4189 s
    OPEN  electrical   10 of 19 items passed, 4189 s
    PASS  corners      14 of 14 items passed, 4194 s
    FAIL  slack        57 of 66 items passed, 4194 s

``rtl`` now finds every register's next state equal to the RTL's, and fails
only on the pending row that listed the 1,024 registers. The row was removed
after the run. ``crossings`` passes in the full run.

The run above was stopped with the session. The sign-off was run again to
its end on the same database, from commit ``7a2dc53`` (pending file without
the two stale rows), as ``signoff run signoff/llr_top.toml -j 12 --record``
in a worktree with copies of the database, the GDS, the partition views and
the partition's report. It took 8,076 s and ends::

    SIGNOFF FAIL llr_top (not signed off): 24 passed; failed: clocks, record; open: slack, electrical, levels, goals; not applicable: frozen, antenna, rebuilt, faults

Its check lines and failed items are in ``runs/top-route-7_signoff.txt``,
and its figures are in ``runs/signoff.csv``. Besides the checks above,
``sdc``, ``constrained``, ``exceptions``, ``ir`` (static drop 1.22% on VDD,
1.28% on VSS), ``macros`` and ``routing`` pass, and ``rtl`` passes 6 of 6.

- ``clocks`` fails on two items. The ``clk_core`` port registers sit up to
  61.2 ps from their mean at SS against 44.4 ps, on 36 of 4,489 registers,
  worst the admission's registered class-ready outputs
  (``g_port[0].u_admission.tc_ready[3]`` at 473.2 ps against a mean of
  534.4 ps); top-route-6 met this. Clock-pin slew at TT is up to 116.1 ps on
  45 pins of the ``hclk`` tree, worst ``u_ahb_reset.u_first/CLK``, which the
  pending row covers. Both now have pending rows.
- ``record`` fails only on the stale pending row ``llr_top:record:*``, since
  this run wrote 17 figures to ``runs/signoff.csv``. The row was removed.
- ``levels``: the partition's report is ``OPEN`` (throughput), and it is also
  older than three top RTL files that the partition's configuration lists
  (``llr_top.sv``, ``port_admission.sv``, ``port_staging.sv``), changed after
  it by the seven-bit staging rows.
- ``goals``: throughput 199 against 200 Gb/s, as before.

.. list-table::
   :header-rows: 1

   * - check
     - top-route-6
     - top-route-7
   * - registers against the RTL
     - 1,024 differ, 16 undecided
     - all equal
   * - setup at SS, func_full and func_half
     - -69.4 ps, 113 endpoints, TNS -2,281 ps
     - -77.1 ps, 197 endpoints, TNS -3,120 ps
   * - credit inputs into ``core_rx_credit``
     - -69.4 ps
     - -58.1 ps
   * - setup at TT and FF
     - met
     - met
   * - hold
     - -7.4 ps at FF on 32, -1.8 ps at TT on one
     - -16.8 ps at TT on 4, -16.2 ps at SS on 3, -10.2 ps at FF on 22
   * - removal, scan_shift
     - met
     - -6.2 ps at SS on 2 (``rst_ahb_n`` into ``u_ahb_reset.u_second``)
   * - slew at SS
     - 83 pins, worst 401 ps
     - 82 pins, worst 488 ps (``u_port0/core_rx_credit_valid``)

The worst setup path is still the write bus to a far bank,
``g_port[0].u_staging.write_bank[6]`` to ``g_bank[0].u_bank.stage_data[208]``.
Each select copy now drives its own 64 bits, but the path is the wire across
the bank channels and not the fan-out, so the split did not shorten it. The
credit inputs gain 11 ps from the partitions' later clock, and their one
BUFx12f still drives the whole 245 um run to the partition pin with 488 ps of
slew. The ECO's repeaters along that run (top-eco-3) are not part of the
stages. The worst hold path is a scan path that the functional constraints
time with ``scan_en`` low, from ``capture_available[11]`` into the scan input
of ``capture_beats[0]``.

Project checks
--------------

.. list-table::
   :header-rows: 1

   * - check
     - top-route-6 (top-eco-3 for flat)
     - top-route-7
   * - floorplan and scan targets (``make top-final-check``)
     - scan chains of 2,104 flops fail
     - 7 of 7 pass, chains of 1,467 to 1,468 and 54 flops, 2.2% SLVT
   * - scan flush (``make sim-scan-top``)
     - 40 of 40 chains, 2,160 shift cycles
     - 43 of 43 chains, 1,524 shift cycles
   * - four-state reset (``make sim-reset``)
     - 98 of 98
     - 98 of 98 watched signals never unknown
   * - clk_core skew, insertion, port-path registers, flat SS
     - 194.5, 616.5, 92.8 ps
     - 123.4, 623.4, 62.2 ps
   * - partitions' register mean against the top's, flat SS
     - about 77 ps ahead
     - 546.0 to 550.8 ps against 572.2 ps
   * - flat setup at SS, func_full
     - -97.0 ps on 783 endpoints
     - -213.9 ps on 3,226 endpoints
   * - flat hold at FF, func_full
     - -14.1 ps on 39
     - -13.5 ps on 1,039
   * - flat shift hold at FF
     - -31.9 ps on 8
     - -34.2 ps on 9
   * - ``rst_core_n`` bound, flat
     - -9.8 ps
     - -39.7 ps on 9

Flat setup is led by the credit inputs, where the partition's hold buffer
on ``core_rx_credit_valid`` (HB4xp67) takes 412 ps behind the 53 fF wire::

    440.0  997.6 v input external delay
     40.2 1057.2 v wire31816/Y (BUFx12f_ASAP7_75t_R)
    412.4 1469.6 v u_port0/hold5164/Y (HB4xp67_ASAP7_75t_R)
    503.8 1392.7   clock network delay (propagated)
                  -213.9   slack (VIOLATED)

The top's sign-off times the same input from the partition's view and reads
-58.1 ps, so the view's setup arc does not carry the whole slew dependence of
that cell. The flat FF hold misses are the switch-core beat inputs into the
boundary buffer, counted from the mean of both levels' registers, which the
partitions now pull 13 ps earlier than the top's own mean. The endpoints of
the flat setup misses were not sorted beyond the ten worst.

Not done
--------

- The sign-off checks listed above as not ended, and so no verdict.
- The top's ECO on this database, and the hand-off views and their check.
