top-eco-12: the top rebuilt to its global route on port-route-12, and its ECO
=============================================================================

``make top-eco THREADS=12`` on commit ``80e72f6``, from an empty top build
folder, started as soon as ``port-route-12`` had ended, beside that run's
sign-off (3 jobs). The top's RTL, SDC and flow are those of ``top-eco-11``
(flow of ``53cc5be``): the ECO starts from the top's global route and its
parasitic estimate, so the top's own detailed route did not run. The
machine is an AMD EPYC with 15 cores.

Top stages
----------

.. list-table::
   :header-rows: 1

   * - stage
     - time (s)
     - result
   * - partition views (LEF, 9 Liberty views by mode, 3 by corner), from
       ``port-route-12``'s ECO
     - 4, 24 to 36 each
     -
   * - synthesis, scan, floorplan, power grid
     - 27, 50, 3, 117
     - 61,723 synthesized cells, as in ``top-route-10`` and ``top-eco-11``
   * - placement
     - 625
     -
   * - clock tree, hold (func_half, scan_shift)
     - 532, 222, 227
     - after hold: ``worst slack min 13.2`` ps
   * - route estimate and repair, twice
     - 527, 130, 696, 115
     - setup at SS on the estimate -218.5 ps (TNS -3,977.3 ps), then
       -78.5 ps (TNS -1,275.3 ps) at the second estimate
   * - global route
     - 1,022
     - no overflow on any layer (25.88% of the resources), 2,160,172 um;
       -80.6 ps (TNS -4,032.6 ps) before the last repair, then on the final
       route's own parasitics ``worst slack max -6.5``, ``worst slack min
       5.1``, ``tns max -16.9``

The route estimates and the global route differ from ``top-eco-11``'s
(-125.7 and -106.4 ps, 2,153,828 um, +0.3 ps), so this is a new layout
again, from the same files on another machine. The congestion map of the
global route is ``runs/top-eco-12_congestion.png`` (highest use 178% of a
2 um tile's tracks, 954 tiles at full use); its hot spots are those of
``top-eco-11``, in the channels between the bank columns and along the north
edge.

ECO repair
----------

``flow/top_eco.tcl`` on the global route's database and estimate, SS, TT and
FF loaded, 144 s:

- switch-core credit feedthroughs rebuffered: 48 nets, 92 buffers moved and
  100 added; 2 hclk leaf buffers added;
- setup: one endpoint at -5.5 ps, the scan input of
  ``g_bank[0].u_bank.macro_ce``; the Vt swaps that the repair may make did
  not meet it (``RSZ-0062``), so none was made;
- hold with 5 ps of margin: 23 endpoints, 20 hold buffers (from +3.6 to
  +5.1 ps);
- 122 cells added, 92 changed otherwise, 283 nets changed.

Its timing on the global route's estimate reads -5.5 ps of setup and
+5.1 ps of hold after the repairs and after legalization (``worst slack
max -5.5``, ``worst slack min 5.1``, ``tns max -5.5``), with no slew or
capacitance violator line.

ECO route and rip-up
--------------------

``flow/top_eco_route.tcl`` routed every net again from the repaired
database, 3,854 s: global route with no overflow (25.94% of the resources,
2,153,100 um), then the detailed route from 40,281 markers in iteration 0
to 1 by iteration 16, which stayed to the end of the router's iterations:
one M2 spacing marker between ``bank_data[119]`` and the west edge of
``g_bank[0].u_bank.u_macro1`` at x = 57.0 um, the place of ``top-eco-6``'s
and ``top-eco-7``'s marker. 1,976,330 um of wire and 1,068,697 vias.

``flow/top_eco_reroute.tcl`` took 4,866 s: its three rip-up passes each
unrouted that net and routed it again, and each ended with markers of that
net against the same macro edge (1, 2, then 3), each pass running about 40
iterations with no change in its count. The fix stage, which turns such
markers into M2 obstructions for its own route, starts from the third
pass's report. The route and the rip-up stage together took 8,720 s, and in
about 160 of their iterations the marker count did not change.

Post-route fixes and Vt swaps
-----------------------------

``flow/top_eco_fix.tcl`` on the filled and extracted ECO, SS, TT and FF
loaded, 3,101 s:

- ``bank_data[119]`` taken off its driver and put back for a new global
  route, and its three markers made one M2 routing obstruction for the fix
  route (56.924 to 57.024 um by 273.68 to 298.099 um), taken out after it;
- seven ``clk_core`` leaves with a sink over 72 ps at SS split (2 to 11 of
  15 to 22 sinks to the new buffer);
- port registers against the mean of the early ``clk_core`` arrivals at SS
  (489.9 ps over 13,678 registers): the worst of 4,477 was 36.5 ps early,
  within the stage's 40 ps threshold, so none moved;
- slew: 201 pins over at the start, 165 drivers sized up in four rounds and
  33 nets split by a buffer, 3 pins over in the stage's own estimate after;
- setup by sizing only: 272 cells sized up, worst setup -64.7 ps on 43
  endpoints in the stage's view (TNS from -4,319.9 to -914.5 ps);
- hold at three corners with 5 ps of margin: 42 endpoints, 47 buffers;
- 87 cells added, 192 changed, 585 nets changed; largest move in
  legalization 30.5 um. The route of the changed nets went from 6,119
  markers in iteration 0 to none in iteration 16, keeping every other wire.

``flow/top_eco_swap.tcl`` then chose 13 Vt swaps on the fixed ECO's
extraction, none undone for hold (352 s), and ``scripts/write_gds.py``
wrote the GDS.

Timing in the ECO's own sessions
--------------------------------

Three corners loaded, ``func_full``, on OpenROAD's own extraction (not
sign-off's). The last column counts the lines of
``report_check_types -max_slew -max_capacitance -violators``.

.. list-table::
   :header-rows: 1

   * - database
     - setup, worst (SS)
     - setup TNS
     - hold, worst
     - report lines
   * - the rip-up stage's filled ECO (``6_eco_filled.odb``)
     - -105.6 ps
     - -5,148.8 ps
     - -6.9 ps
     - 204
   * - after the fixes, before their route
     - -64.7 ps
     - -914.5 ps
     - +5.0 ps
     - 7
   * - after the fixes and their route (``6_eco_fixed.odb``)
     - -64.7 ps
     - -1,051.5 ps
     - -6.6 ps
     - 27
   * - after the Vt swaps (``6_final.odb``)
     - -57.0 ps on 32 endpoints, all switch-core credit inputs into the
       partitions' ``core_rx_credit`` pins
     - -632.4 ps
     - -6.6 ps at FF, on 32 ``wd_in`` pins of port 1's frame table
       (``g_port[1].u_replay.u_frame_table.u_macro``)
     - 27
   * - top-eco-8 after its Vt swaps, for comparison
     - -24.9 ps
     - -35.9 ps
     - -5.5 ps
     - 16

The worst setup path is ``sw0_rx_credit_valid`` into
``u_port0/core_rx_credit_valid``: 440 ps of input delay from the
partitions' register mean, then four ``BUFx12f`` (SLVT) down to the
partition's pin, where the stage from ``place42981`` to
``feed_sw0_rx_credit_valid_250952`` takes 76.2 ps. This is the stage along
the bank macros that ``top-eco-8`` missed on (75.7 ps there); the fix
stage sizes cells and adds no buffer for setup, so it does not shorten that wire.

The ECO's final placement, coloured by unit, is ``runs/llr_top_eco.png``
(``scripts/layout_image.py`` on ``build/llr_top_eco/6_final.def``).

MD5 sums of the files that carry no date::

    5819de4c08ade37bc0721e679a5a4d27  build/llr_top/6_3_global_route.odb
    a4a5c8e240f53719e726b3b2d9f5f2aa  build/llr_top_eco/6_final.def
    6097a58d89327f7fd7194f281c8c301d  build/llr_top_eco/6_final.v

The whole ``make top-eco`` took 17,144 s (4.8 hours).

Project checks on the ECO
-------------------------

Beside the sign-off run below, at commit ``80e72f6``:

- ``make top-eco-final-check``: 7 of 7 pass (keep-out, channels of 8.21 um,
  pin sides, 16 macros' orientation, chains of 54 to 1,474 flops, 2.4% SLVT,
  routing layers);
- ``make sim-reset``: ``RESET XCHECK PASS``, 98 of 98 watched signals never
  unknown, on the ECO netlists of both levels;
- ``make sim-scan-top``: ``SCAN FLUSH PASS: 43 chains, 1530 shift cycles``;
- flat timing ``flat-6`` and hand-off views ``handoff-8``, in their own
  records.

Sign-off, in part
-----------------

``signoff run signoff/llr_top_eco.toml -j 10 --only
lock,size,structure,equiv,frozen,placement,gatesim,lvs,drc,routing,parasitics,electrical,slack,corners
--out build/signoff/llr_top_eco_part`` at commit ``80e72f6``, without
``--record``. The whole run (8,185 s in ``top-eco-8``) did not fit in the
session after the ECO, so 14 checks that would end within it were
chosen; design, bench, coverage, mutants, rtl, crossings, macros,
grid, power, ir, clocks, sdc, constrained, exceptions, levels and goals did
not run on this layout, and the run is no sign-off. Its lines are in
``runs/top-eco-12_signoff.txt``.

.. list-table::
   :header-rows: 1

   * - item
     - top-eco-8 (RTL before the repairs, whole run)
     - top-eco-12 (present RTL, in part)
   * - setup, SS, func_full and func_half
     - -26.3 ps on 4, TNS -40.2 ps, credit inputs
     - -54.6 ps on 31, TNS -559.8 ps, credit inputs
       (``sw0_rx_credit_valid`` into ``u_port0/core_rx_credit_valid``)
   * - hold, FF, func_full and func_half
     - -5.2 ps on 2
     - -6.6 ps on 32, TNS -120.1 ps: 30 ``wd_in`` pins of port 1's frame
       table and two of port 1's TX skid registers
   * - slew over 320 ps
     - 16 pins at SS, none at TT or FF
     - 24 pins at SS (worst ``place37127/A``, 337.1 ps), 8 at TT (worst
       ``g_bank[0].u_bank.cell_2318/A2``, 325.7 ps) and FF, 8 in scan_shift
       at SS
   * - gate-level bench
     - 24 of 24
     - 24 of 24, with test=errors's link resets
   * - equivalence, frozen, structure, LVS, DRC
     - pass
     - pass
   * - routing
     - pass (with its stale pending row removed)
     - pass, 6 of 6
   * - verdict
     - ``SIGNOFF FAIL`` on a stale routing row, 24 checks pass
     - ``SIGNOFF PARTIAL``, 12 passed, open: slack, electrical; 3,033 s
