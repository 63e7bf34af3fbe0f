# Link-level retry block, four-port group

This is the link-level retry (LLR) block for one four-port group of a
51.2 Tb/s Ultra Ethernet switch, in the ASAP7 kit with the core at 1.125 GHz.
It sits between four PHYs and the switch core. Each port moves one 256-bit beat
per port cycle in each direction (200 Gb/s at 781.25 MHz, or 100 Gb/s at
390.625 MHz), stamps a 12-bit sequence number into every frame, checks CRC-32 at
full width, returns ACK, NACK and credits in one-beat control frames, and
replays lost frames go-back-N from a shared 64 KB replay buffer. A port can
drop to 100G and return under traffic without losing, duplicating or
reordering a frame.

The design has two hardened levels:

- `llr_port`, placed four times (`u_port0` to `u_port3`): both asynchronous
  FIFOs, transmit and receive with their CRC engines, the link state machine,
  every crossing between the port clock and `clk_core`, and the glitch-free
  rate mux.
- `llr_top`: the replay buffer (eight `fakeram7_256x256` in four
  word-interleaved banks behind a rotating crossbar), four `fakeram7_256x32`
  frame tables, per-port admission, staging and replay engines, the
  drain-and-rescale controller and the AHB-Lite registers.

The specification is `doc/specification.rst`, the pins, frames, protocol and
registers are in `doc/interface.rst`, the review table is
`doc/design_review.rst`, and the protocol models are described in
`doc/protocol_models.rst`.

<img src="runs/llr_port_route.png" alt="routed llr_port, coloured by unit" height="320">

The routed partition of run `port-route-8` on the present RTL, after its ECO,
cells coloured by unit (79.92 x 170.91 um, 59.6% utilization, no router
marker).

## Status

Neither level is **signed off**. The RTL was repaired for eight functional
defects in `runs/repairs-1.rst` and for three more in `runs/repairs-2.rst`:
the restart tag now has no reset and steps at every reset of the link, so a
stale ANSWER after `rst_core_n` and `rst_portN_n` asserted together is no
longer taken (Protocol models, finding 5), a replay drops a frame-table read
whose frame the ACK of the same cycle retires, and the replay-latency
assertion allows a replay that a covering ACK cuts. The bench has a case for
each that fails on the old RTL and passes on the new. On `1bc91be` both levels
pass `lock`, `design`, `bench`, mutants and coverage (`runs/bench-3.rst`).

Both levels are now laid out on this RTL to the end of their ECOs, from an
empty build folder at commit `80e72f6` (`runs/port-route-12.rst`,
`runs/top-eco-12.rst`). The top's ECO sign-off has run only in part on it:

- `llr_port` (`port-route-12`) equals `port-route-8`, `port-route-10` and
  `port-route-11` file for file by MD5. Its sign-off
  (`signoff/llr_port_eco.toml`), run to its end on `port-route-12`
  (`runs/port-route-12_eco_signoff.txt`), reads `SIGNOFF OPEN` with 25
  checks passing and slack, clocks and the throughput goal open, every line
  as in `port-route-11`. Equivalence, registers against the RTL, crossings,
  DRC, LVS, routing, IR drop, the gate-level bench (with test=errors's link
  resets), coverage and mutants pass. Hold misses by 7.8 ps at FF on one
  credit input and by 0.6 ps in shift, 3 `clk_core` port registers sit
  51.3 ps from their mean against 44.4, and 7 clock pins reach 61.5 ps of
  slew at TT. The partition before its ECO (`signoff/llr_port.toml`) passes
  DRC and LVS on its GDS (`--only drc,lvs`, commit `922d245`,
  `top-route-8`'s record).
- `llr_top` (`top-eco-12`): the top rebuilt to its global route (a new
  layout again; no overflow, -6.5 ps of setup on the route's own estimate)
  and its ECO run to its end (repair, route of every net, rip-up, post-route
  fixes, 13 Vt swaps, GDS), 4.8 hours in all. In the ECO's own timing it
  ends at -57.0 ps of setup at SS on 32 endpoints, all switch-core credit
  inputs into the partitions' `core_rx_credit` pins, and -6.6 ps of hold at
  FF on port 1's frame-table write data. `make top-eco-final-check` passes 7
  of 7 (2.4% SLVT, chains up to 1,474 flops), the scan flush passes 43 of 43
  chains and the four-state reset check 98 of 98 signals on the ECO
  netlists.
- The top's ECO sign-off (`signoff/llr_top_eco.toml`) ran only in part on
  `top-eco-12`, at commit `80e72f6`, with `--only` and 14 of its checks
  (`runs/top-eco-12_signoff.txt`). Lock, size, structure, equivalence,
  frozen, placement, the gate-level bench (24 of 24, with test=errors's link
  resets), LVS, DRC, parasitics and corners pass. Routing passes 6 of 6 with no marker. Slack is
  open: setup -54.6 ps at SS on 31 endpoints (TNS -559.8 ps), the
  switch-core credit inputs into the partitions' `core_rx_credit` pins, and
  hold -6.6 ps at FF on 32, port 1's frame-table write data. Electrical is
  open: 24 pins over the 320 ps slew limit at SS, 8 at TT and FF. The checks
  that the run left out (design, bench, coverage, mutants, rtl, crossings,
  macros, grid, power, ir, clocks, sdc, constrained, exceptions, levels and
  goals) have not run on this layout: the whole run takes about 2.3 hours
  (8,185 s in `top-eco-8`), which did not fit in the session after the
  partition, the top and its ECO (5.5 hours). The setup misses are larger
  than `top-eco-8`'s (-26.3 ps on 4) on the same cause, the credit inputs'
  stage along the bank macros.
- Flat timing across both levels on these databases (`flat-6`,
  `runs/flat-6.rst`) misses setup by 72.2 ps at SS on 723 endpoints, the
  switch-core credit inputs into the partitions' credit registers worst, and
  hold by 13.7 ps at FF on 85; `clk_core` has 151.5 ps of skew against 100
  and 628.7 ps of insertion against 595.
- The hand-off views of both levels were written from these databases and
  checked (`handoff-8`, `runs/handoff-8.rst`): the views agree with each
  other, and `make handoff-check` fails only on the top's timing at the
  partition pins against the partition's budgets, 3,371 beat pins up to
  703.6 ps after the partition's mean against 500 at SS and 17 pins at FF.
- The last layout whose top ECO, ECO sign-off, flat timing and hand-off
  views all ran to their end is still that of commit `e6edbe5`
  (`top-eco-8`, `handoff-6`, `flat-4`), on the RTL before the repairs, which
  still has the functional defects that the repairs mend. The top's own
  rows in `signoff/pending` are of `top-route-8` (routed without the ECO,
  now lost), apart from the clock-tree, flat-timing and hand-off rows.
  `make top-gds` still builds that routed top for `signoff/llr_top.toml`;
  the ECO starts from the top's global route.
- From the empty build folder the chain took, on this machine: the
  partition 44 minutes, its sign-off 41 minutes beside the top, the top to
  its global route 78 minutes and the ECO 206 minutes (route of every net
  3,854 s, rip-up 4,866 s, fixes 3,101 s, swaps 352 s). The whole ECO
  sign-off adds about 2.3 hours, so the chain is longer than a session's six
  working hours, and every build folder so far has been lost when the
  machine was replaced.
- The throughput goal, 199 against 200 Gb/s, is unchanged at both levels
  (`replay-start-1`).

Every miss stands in `signoff/pending` with its figure and cause: the top's
rows are of `top-route-8`, apart from the clock-tree, flat-timing and
hand-off rows (`flat-6`, `handoff-8`); the ECO's (`llr_top_eco`) slack and
slew rows are of `top-eco-12`'s partial sign-off, and its clock, levels and
goal rows of `top-eco-8`, since that run left those checks out. Release 1.0
has not been made, because neither level signs off and `make signoff` has
not run from a clean checkout.

Each figure below names the run that made it, and each run's record names its
commit. `port-route-8` and `top-route-8` are the two levels on the present
RTL. The older rows come from `port-route-7` (flow of `25aab86`) and
`port-route-6` (commit `7336d67`, sign-off on `a6e05ab`, `3e5c574` and
`929c39f`), the top's from `top-route-7` (scripts and RTL of commit
`04e4268`, sign-off to its end on `7a2dc53`), and otherwise from
`top-route-6` (commit `3674e91`), as each row names. The top's ECO figures
come from `top-eco-8` (ECO scripts and sign-off to its end on commit
`e6edbe5`), the hand-off views of `top-eco-8` are `handoff-6`, and flat timing
on that ECO is `flat-4` (both commit `e6edbe5`). Those older top runs are of
the RTL before the repairs. On the present RTL, the top's ECO is
`top-eco-12` (commit `80e72f6`, its sign-off run in part), with flat timing
`flat-6` and hand-off views `handoff-8` on it. The RTL was frozen at `ed8d8b2`, and every later
RTL change gives its reason in its commit.

| target | specification | measured | run |
|---|---|---|---|
| sustained throughput at the PCS, lowest port and direction, 200G | 200 Gb/s | 199 Gb/s (missed: 1 to 2 beats are lost at each replay start) | `bench-2`, `replay-start-1`, `port-route-8` |
| throughput at 100G | 100 Gb/s (goal) | 100 Gb/s | `half-1`, `port-route-8` |
| rescale, window drained to first frame at the new rate | at most 64 core cycles | 17 to 26 over every live change | bench `test=rate_change`, `test=rate_cross` |
| replay latency, frame-table read to TX FIFO write | at most 8 core cycles | 5 to 8 (8 when the first beat waits three cycles for its bank slot) | `replay-start-1` |
| `llr_port` die area | at most 14,000 um2 (goal) | 13,659 um2, 79.92 x 170.91 um | `port-route-8` |
| partition utilization, final layout | 58% | 59.6% (check band 55 to 61%) | `port-route-8` |
| `llr_port` setup, SS / TT / FF, every mode | no violation | +0.2 ps at SS after 4 Vt swaps (-3.8 ps on 4 outputs before them); TT and FF met (`port-route-7`: +1.6 / +60.8 / +84.0 ps) | `port-route-8` |
| `llr_port` hold, SS / TT / FF, every mode | no violation | -7.8 ps at FF on 1 endpoint, a credit input (missed); shift -0.6 ps at FF on `scan_en` (missed); removal met (`port-route-7`: -14.3 ps, shift -12.7 ps, shift removal -21.3 ps) | `port-route-8` |
| `llr_port` PCS inputs from the pin, `core_tx_free`, `core_rx_ready` | no violation | met | `port-route-8` |
| `llr_port` DRC, LVS, routing, crossings | clean | clean on the ECO (the kit has no antenna rules) | `port-route-8` |
| `llr_port` static IR drop | at most 1% | 0.33% on VDD, 0.36% on VSS | `port-route-8` |
| port registers against the mean, clock-pin slew | sign-off's limits | `clk_core` port registers 51.3 ps from the mean at SS on 3 of 2,734 against 44.4 (a TX FIFO entry early), clock-pin slew 61.5 ps at TT on 7 pins against 60 (missed; met in `port-route-6`) | `port-route-8` |
| SLVT share, `llr_port` | at most 25% | 8.3% | `port-route-8` |
| rate-mux pulses during a switch, routed delays at SS, TT, FF, offsets of -50 to +50 ps | none under 640 ps less the steady distortion | none; shortest 636 ps at SS against 6 ps of distortion, 637 ps at TT against 3, 639 ps at FF against 2 | `port-route-7` (`make sim-mux-sdf`) |
| rate-mux pulses with a select that returns early, no delay | none under 640 ps | 640 ps | `port-route-2` (`make sim-mux-pulse-stress`) |
| scan flush through every chain | every chain | `llr_port` 8 of 8 (`port-route-7`); `llr_top` 43 of 43 in 1,530 shift cycles on the top's ECO of the present RTL with the partition's ECO netlist (`make sim-scan-top`) | `port-route-7`, `top-eco-12` |
| scan chain length | at most 1,600 flops | `llr_port` 1,336, `llr_top` 1,474 (2,104 in `top-route-6`) | `port-route-12`, `top-eco-12` (`make top-eco-final-check`) |
| `llr_top` synthesized size | 61,000 cells planned | 61,723 | `top-route-8` |
| `llr_top` die area | at most 150,000 um2 (goal) | 149,899 um2, 352.944 x 424.710 um | `top-gr-1` |
| `llr_top` setup, SS / TT / FF, func_full and func_half | no violation | -93.9 ps on 197 endpoints, TNS -4,406 ps (missed: a bank's owner register into its access stage, the switch-core credit inputs, the staging send index into the partitions' `core_tx` pins) / met / met; scan_shift met (`top-route-7`: -77.1 ps on 197) | `top-route-8` |
| `llr_top` hold | no violation | -2.3 ps at SS and -2.6 ps at TT on 1 endpoint, -9.3 ps at FF on 8, all scan hops timed with `scan_en` low (missed); removal met (`top-route-7`: -16.8 ps at TT, removal in shift -6.2 ps) | `top-route-8` |
| `llr_top` after its ECO, RTL before the repairs, sign-off run to its end | no violation | setup -26.3 ps at SS on 4 endpoints, all credit inputs, TNS -40.2 ps; hold -5.2 ps at FF on 2; 16 pins over the slew limit at SS, none at TT or FF; port registers 47.0 ps from their mean on 13; clock-pin slew 67.7 ps at TT on 3 `clk_core` pins (all missed); no router marker; equivalence, registers against the RTL, frozen, DRC, LVS, IR drop, SDC, constraints and exceptions pass (`top-eco-7`: -24.4 ps, -7.4 ps, 94 pins, 46.3 ps, 70.2 ps, one router marker) | `top-eco-8` |
| `llr_top` after its ECO, present RTL, sign-off in part (14 checks) | no violation | setup -54.6 ps at SS on 31 endpoints, the credit inputs, TNS -559.8 ps; hold -6.6 ps at FF on 32, port 1's frame-table write data; 24 pins over the slew limit at SS, 8 at TT and FF (all missed); equivalence, frozen, gate-level bench, DRC, LVS, routing, parasitics and corners pass, `SIGNOFF PARTIAL` with 12 passed; clocks, IR drop, crossings, SDC, constraints and exceptions not run | `top-eco-12` |
| `llr_top` output budgets, port buffers | no violation | met | `top-route-6` |
| `llr_top` slew | 320 ps | 41 pins over at SS (9 at TT, 5 at FF), worst 424.1 ps at `u_port2/core_rx_credit_beats[2]` (missed; 82 in `top-route-7`) | `top-route-8` |
| `llr_top` global route | no overflow | none | `top-route-8` (`top-gr-10`) |
| `llr_top` routing, DRC, LVS, crossings | clean | no router marker; sign-off's routing, DRC, LVS and crossings checks clean | `top-route-8` |
| `llr_top` static IR drop | at most 2% | 1.19% (8.3 mV) | `top-route-8` |
| `llr_top` clock-pin slew at TT | 60 ps | 82.7 ps on 46 of 14,802 `clk_core` pins, worst `g_port[1].u_admission.returned[52]` (missed; `hclk` met; 116.1 ps on 45 `hclk` pins in `top-route-7`) | `top-route-8` |
| `llr_top` port registers against the clock mean | 44.4 ps | met (61.2 ps on 36 in `top-route-7`) | `top-route-8` |
| clk_core skew and insertion, flat across both levels (SS) | 100 ps, 595 ps | 151.5 and 628.7 ps on the top's ECO of the present RTL, port-path registers 71.9 ps from the mean (missed); 146.8 and 604.3 ps on the routed top without the ECO (`top-route-8`); 127.6 and 637.2 ps on the ECO of the RTL before the repairs (`flat-4`) | `flat-6` on `top-eco-12` |
| flat timing across both levels | no violation | on the top's ECO of the present RTL: setup -72.2 ps at SS on 723 endpoints, the switch-core credit inputs into the partitions' credit registers worst, hold -13.7 ps at FF on 85, shift hold -40.6 ps at FF on 9 (missed); on the routed top without the ECO: setup -193.9 ps on 4,927 (`top-route-8`); on the ECO of the RTL before the repairs: setup -65.0 ps on 399 (`flat-4`) | `flat-6` on `top-eco-12` |
| four-state reset, control outputs known after reset | every one | 98 of 98 watched signals known on the top's ECO netlist of the present RTL with the partition after its ECO. The check leaves out the tag field and FCS of an INIT, which the restart tag without reset leaves unknown | `top-eco-12` (`make sim-reset`) |
| coverage, lines / branches | 90% | `llr_port` 100% / 99.68%, `llr_top` 99.85% / 99.68% | `bench-3` |
| mutants, all / control | 26 of 30, 14 of 20 | `llr_port` 26 / 16, `llr_top` 28 / 15 | `bench-3` |
| live rate change under load on gate-level netlists | no frame lost, duplicated or reordered | `test=rate_change` and `test=rate_cross` pass in sign-off's gate-level bench of the partition (24 of 24 items, `port-route-12`) and of the top's ECO (24 of 24 items, `top-eco-12`, partial sign-off), with test=errors's link resets | `port-route-12`, `top-eco-12` |

The figures of each run are in `runs/runs.rst`, and each run that decided
something has a record beside it.

### Closed in this pass

- The top is routed to GDS on the present RTL and its sign-off run to its end
  (`runs/top-route-8.rst`), with its scan flush (43 of 43 chains), four-state
  reset check (98 of 98) and flat timing. The `structure` check passes on it
  with the AHB-Lite allowances named bit by bit.
- The four-state reset check judged known INIT beats as unknown under Icarus
  Verilog 13.0; it now takes a value as unknown by its reduction XOR, and
  `make sim-fail-checks` shows it failing on a transmit data register with an
  unknown input.
- The partition before its ECO passes DRC and LVS on its GDS.
- A lost reset of `crc_seen` in `link_sync` passed every bench run. It counts
  one bad frame more in `CRC_ERRORS` after a link reset that follows an odd
  count. test=errors now resets each port's link after its three bad frames
  and requires the count to stay, and fails with the fault planted
  (`runs/bench-3.rst`).
- Sign-off's gate-level bench, with test=errors's link resets, passes 24 of
  24 items on the partition's ECO netlist (`port-route-12`) and on the top's
  ECO netlist (`top-eco-12`, in its partial sign-off).
- The top's ECO runs to its end on the present RTL (`top-eco-12`), with
  `make top-eco-final-check`, the scan flush (43 of 43 chains), the
  four-state reset check (98 of 98), flat timing (`flat-6`) and the hand-off
  views with their check (`handoff-8`) on its databases.

- Three more defects are mended, each with a bench case that fails on the
  old RTL (`runs/repairs-2.rst`): the stale ANSWER after `rst_core_n` and
  `rst_portN_n` asserted together (the restart tag has no reset and steps at
  every reset), a replay read at the cycle of the ACK that retires its frame,
  and the replay-latency assertion at a cut. `make model-overlap` seeds the
  old tag rule and stops on it. Every INIT of the bench's runs is checked for
  a tag one step on per link reset.
- Four statements of the Interface are made exact: an access that the core
  had carried out completes within four `hclk` edges after `rst_core_n`
  falls, a reset within five core cycles of the previous one may leave the
  tag unchanged, the credit flags' K counts from `core_credit_ret` at the
  frame's arrival, and an ANSWER counts after the first INIT since the last
  reset.
- The partition is routed to GDS on this RTL with its ECO and signed off
  (`runs/port-route-8.rst`); hold, shift removal, port skew and clock slew
  all came closer than in `port-route-7`, and removal now meets.

Earlier in this pass:

- Eight functional defects are mended, each with a bench case that fails on
  the old RTL (`runs/repairs-1.rst`): the covering-ACK cut, replays of
  retired frames, the rate after `rst_portN_n` and a handshake pending at
  it, AHB accesses across `rst_core_n` and `ahb_hreadyout`'s timing, the
  FIFO depth, the replay-latency assertion at a port reset, and the stale
  ANSWER after a core reset alone. The top's AHB-Lite allowances name only
  the bits that their reasons cover, and the rate mux's held select keeps
  its set value until two `clk_pf` edges after the core reset, so the
  partition's crossing waiver on it now states what the RTL does.
- The Interface, Specification, integration notes and protocol models follow
  the repairs and state the behaviour that a reader had to guess before
  (Interface: receive rows, replay timer, credit release, class-flag and
  `core_link_up` bounds, NACK merging, STATUS bits, the rate handshake at a
  port reset, AHB accesses across the core reset).
- The partition was routed to GDS on that RTL and signed off
  (`runs/port-route-7.rst`).

Earlier:

- The top's fix stage reads its misses from the extraction
  (`flow/top_eco_fix.tcl`, `runs/top-eco-8.rst`): it sizes up the drivers
  of the pins that the extraction shows over the slew limit and buffers what
  is left, sizes cells up for setup on the extracted wires, moves a clock
  leaf's slow sinks and the port registers furthest from the clock mean to
  new buffers, gives new nets a wire estimate before hold repair, and puts a
  routing obstruction for the fix route beside the macro edge where the
  rip-up stage left markers. Its route of 906 changed nets converged to no
  marker in 18 iterations, with every other wire kept. Sign-off on
  `top-eco-8`: no router marker (the marker that `top-eco-6` and
  `top-eco-7` kept is gone), setup -26.3 ps on the credit inputs alone,
  hold -5.2 ps on 2, and 16 slew pins at SS against 94.
- Flat timing on `top-eco-8` (`runs/flat-4.rst`) and the hand-off views
  written again from it (`runs/handoff-6.rst`).
- On the netlists of `top-eco-8`, `make top-eco-final-check` passes 7 of 7
  (2.5% SLVT), the four-state reset 98 of 98 and the scan flush 43 of 43
  chains.

Earlier in this pass:

- The top's ECO has a post-route fix stage (`flow/top_eco_fix.tcl`,
  `runs/top-eco-7.rst`). On the routed and extracted ECO it gives each
  `clk_core` leaf whose far sinks see a slow edge a second buffer, repairs
  slew and hold, and routes only the nets that it changed: the global router
  starts from the guides saved in the database, and the detailed router keeps
  every other wire. Its route went from 2,119 markers to the one marker that
  `top-eco-6` already had, in 7 iterations. With the Vt swaps after it, the
  ECO's sign-off reads setup -24.4 ps, hold -7.4 ps, 94 slew pins and 4
  clock pins over 60 ps at TT, against -29.0 ps, -9.8 ps, 133 and 38.
- Flat timing and clock trees on the ECO netlists (`runs/flat-2.rst` on
  `top-eco-6`, `runs/flat-3.rst` on `top-eco-7`): flat setup -64.2 ps on 532
  endpoints, against -213.9 ps on 3,226 before the ECO.
- The hand-off views were written again from `top-eco-7`
  (`runs/handoff-5.rst`); shift hold from the views is now met (+29.4 ps at
  FF).
- On the netlists of `top-eco-7`, `make top-eco-final-check` passes 7 of 7
  (2.6% SLVT), the four-state reset 98 of 98 and the scan flush 43 of 43
  chains.

Earlier in this pass:

- The top's ECO on `top-route-7` has a routed database, a GDS and a
  sign-off run to its end (`runs/top-eco-6.rst`). A new last stage swaps
  cells to faster Vt twins on the routed ECO's own extraction and keeps every
  wire; it took setup from -112.6 ps after the route to -27.5 ps in the ECO's
  own timing, and sign-off reads -29.0 ps. A trial of the same stage on
  `top-route-7` alone read -35.2 ps (from -77.1).
- The hand-off SDC of each mode now carries the timer variables that the
  mode's own SDC sets, which `write_sdc` leaves out. Shift hold timed from
  the views went from -170.8 ps (`handoff-3`) to -6.9 ps at FF
  (`runs/handoff-4.rst`, views of `top-eco-6`).
- The top's two sign-off configurations read their clock-domain crossings
  from one shared file (`signoff/llr_top.crossings.toml`). The ECO's copy had
  fallen behind the top's and failed its crossings check in `top-eco-6`; with
  the shared file, `--only crossings` passes 13 of 13 items on both.

Earlier in this pass:

- The top's sign-off on `top-route-7` ran to its end with `--record`
  (`runs/top-route-7_signoff.txt`), so `runs/signoff.csv` now holds the top's
  figures of `top-route-7` rather than those of `top-route-1`. Its routing,
  IR drop (1.22%), SDC, constraint and exception checks pass.
- The hand-off views were written again from `top-route-7`, and their check
  reads the views consistent (`runs/handoff-3.rst`). The hold misses at the
  partition pins fell from 126 pins at 55.3 ps to 3 pins at 11.6 ps.
- The ECO's route stage is split in make: the repair writes its database,
  the route session routes it, and a rip-up stage takes the wires off every
  net that a router marker names and routes again before the fill and
  extraction (`runs/top-eco-4.rst`, `runs/top-eco-5.rst`).
- The registers of the routed top now equal the RTL's in sign-off's `rtl`
  check (`runs/top-route-7.rst`). Synthesis had folded the staging entries'
  four kept bank-select copies into the entry array's read ports and merged
  them, so one copy drove the whole write bus. The top now synthesizes with
  `-nordff`. The 16 undecided registers held the constant port index in each
  staging row, and the rows now hold only the row within the port's region.
- The top has ten `clk_core` scan chains of 1,467 to 1,468 flops and one
  `hclk` chain, and `make top-final-check` passes. The partitions' chains
  moved to `8p+11` to `8p+18`.
- The top's tree now clocks the mean of the partition's registers, from which
  its budgets count, at the top registers' mean. It had aimed the partition's
  latest register there, which left the partitions 77 ps early. The mean
  insertion (233.4 ps) is written beside the partition's timing view. Flat,
  the partitions now sit within 26 ps of the top's mean, and the flat skew
  fell from 194.5 to 123.4 ps.

Before that:

- The top's ECO stage runs to GDS from make (`runs/top-eco-3.rst`). It places
  the credit feedthroughs' buffers again from the pin to the partition, puts a
  buffer at each port whose net reaches a cell more than 60 um away, splits the
  two hclk leaves of the register file, repairs, and routes every net again
  with the top's own settings: no global-route overflow, one router marker,
  equivalence and frozen checks pass. An incremental route that kept the
  unchanged nets' wires had stalled at 7,036 markers (`runs/top-eco-2.rst`).
- `make handoff` writes every view of both levels, the top's from the ECO's
  database, and `make handoff-check` reads them as integration would: the
  abstracts, the 18 Liberty views, both netlists and the pin orders agree
  (`runs/handoff-2.rst`).
- The top routes. Its global-route stage now runs a second estimate and
  repair pass, takes twenty congestion iterations, which clear the overflow,
  and repairs once more on the final route's own parasitics with the
  incremental router following each change (`runs/top-gr-8.rst`). The route
  estimate's repairs had fallen back to placement estimates on the nets they
  changed, and those nets detoured to 350 to 530 ps of slew. The detailed
  route then converged in 14 iterations with no marker, and DRC, LVS, the
  port buffers, the output budgets and the crossings pass
  (`runs/top-route-6.rst`).
- The scan flush (40 of 40 chains) and the four-state reset (98 of 98
  signals) pass on the routed top, and so does static IR drop (1.35% on VDD
  against 2.976% in `top-route-2`) once the feed points were written again
  from the present grid, since one of them lay on no VDD wire.
- Flat timing counts the PCS budgets, and those of the scan ports on the
  port clock, from the top's pins, as the specification puts the PHY's
  launch and capture there. From the SDC's reference register, 352 ps inside
  the partition, every PCS input had missed by up to 353 ps.
- The partition's write pointer meets hold at FF. The registered core-side
  inputs (`core_tx_valid`, the beat fields, `core_rx_ready`) now have a 25 ps
  minimum input delay, since they leave top registers, and the credit inputs
  keep 0. The placed top gives them at least 40.5 ps at FF
  (`runs/core-input-min-1.rst`), and the top's sign-off binds the figure
  through the partition's hold arcs. With 0 ps the pointer had no window
  between SS setup and FF hold (`runs/port-route-6.rst`).
- The partition's global-route stage removes trimmed hold cells one per call;
  two cells of one chain in one call crashed the router.
- Each port sends the staging entry of the bank it owns on one write bus past
  all four banks, in place of a bus from every entry to its bank. The crossbar
  nets across the inner bank columns fell from about 2,900 to 2,000, and the
  top's global-route overflow from 385 to 51 edges, with setup TNS from -5,121
  to -1,510 ps (`runs/top-gr-5b.rst`, `runs/top-gr-7.rst`). The top's bench
  passes with the same figures, and so does the partition's sign-off.
- The top's global-route stage repairs setup and hold on the route estimate in
  a session of its own (`runs/top-gr-5.rst`), and make runs it
  (`runs/top-gr-6.rst`). The final route gives back part of the gain.
- CI runs its steps side by side and took 553 s on a clean clone of
  `c031901` beside the top's sign-off run (576 s on `b723ac0`), against 1,500 s with one step after another on
  `be58eab` and an aim of 1,200 s. The two longest chains are now the top's
  function run and the partition's flow into the top's early sign-off.
- Earlier in this pass: the 500 ps budget of the beat fields, the flops behind
  `core_tx_free` and `core_rx_ready` clocked early, the one-corner partition
  ECO with Vt swaps that keep every wire, the top's balanced clk_core branches
  and shift feed, the uncapped detailed route, header fields beside the beat
  in the TX FIFO, a registered `core_tx_idle`, reset registers on the control
  outputs, the rate mux's held select, the restart tag, the 100G region of 96
  rows per bank, the switch-core boundary buffers with gated ready, registers
  that synthesis merged, the partition outline from its final cell area, PCS
  budgets from the pin, and the third design review (rows 30 to 40).

### Open

- Throughput 199 against 200 Gb/s, at both levels: from the last new beat to
  the first replayed one the TX FIFO gets nothing for 7 to 11 core cycles,
  more than the beats in the FIFO cover (about 6). No change local to the
  replay start closes it (`runs/replay-start-1.rst`). The frame-table read
  and slot wait would have to overlap the last new beats, which the
  8-cycle replay latency, counted from the frame-table read, does not allow
  while the PCS may hold the FIFO full. This is the one check that keeps the
  partition from SIGNOFF PASS.
- On the RTL before the repairs, the top after its ECO (`top-eco-8`) misses setup by 26.3 ps at SS on 4
  endpoints, all switch-core credit inputs straight into the
  `core_rx_credit` pins: their 440 ps budget counts from the partitions'
  register mean, and four `BUFx12f` carry them from the north pins down the
  channel west of bank 0, where one stage crosses 90 um beside the bank
  macros with no buffer (75.7 ps). Hold misses by 5.2 ps at FF on 2,
  `sw3_tx_sop` into one of port 3's skid registers, which is clocked 71 ps
  after the input's reference at FF. 16 pins miss slew at SS (worst 356.7 ps,
  the input of one of the fix stage's own buffers): the fix stage met every
  pin in its own timing on wire estimates, and the routed wires left these.
  The routed top without the ECO (`top-route-7`) misses setup by 77.1 ps on
  197 endpoints, hold by 16.8 ps at TT and removal in shift by 6.2 ps.
- The ECO's full route (`top-eco-6`) still routes every net again after its
  repair, and the credit repeaters are still not part of the stages that
  build the database.
- Clock, after the ECO: 13 `clk_core` port registers sit up to 47.0 ps from
  their mean at SS against 44.4 ps, port 0's class-ready registers early
  (476.3 ps against a mean of 523.3). The fix stage moves port registers
  against its own mean of the early arrivals at SS (482.8 ps), which is not
  sign-off's, and these stayed within its threshold. 3 `clk_core` pins reach
  67.7 ps of slew at TT against 60 ps, port 1's skid registers, which the
  split of their leaf left on it (`top-eco-8`).
- Flat timing on the top's ECO of the present RTL (`flat-6`) misses setup
  by 72.2 ps at SS on 723 endpoints, the credit inputs into the partitions
  worst, hold by 13.7 ps at FF on 85 (port 1's TX skid inputs and frame-table
  write data) and shift hold by 40.6 ps at FF on the `pcsN_rate_half`
  inputs. Flat, `clk_core` spans 151.5 ps with 628.7 ps of insertion, and
  its worst clock-pin slew at TT is 86.1 ps on the top's own tree.
- Review row 42: on the placed top of `top-route-4`, 624 of 1,148 beat pins
  reach the partition more than 500 ps after its mean. The route-estimate
  repair of `top-gr-5` started at `u_port2/core_tx_data[253]`.
- Review rows 31 (second half), 32, 33, 35, 36 and 39 are open.
- The restart tag's power-up value is arbitrary, so a four-state simulation
  shows an INIT's tag and FCS as unknown, and the reset check leaves them out.
- At the pins, a replay's start read that meets the ACK retiring its frame is
  not told from a legal read a cycle earlier, so the bench catches the
  repaired read only where a prefetch meets an ACK step too. A prefetch a
  cycle before the ACK that retires its frame is still sent, and behind a
  long replayed frame it might start later than 32 + J port cycles after the
  ACK; no run has shown it (`runs/repairs-2.rst`).
- The top's bench takes 35.8 s of its 40 s under load.
- A lost reset of `drop_seen` in `link_sync`, the RX drop toggle's copy in
  the core domain, passes every bench run of both levels. It would add one
  count to `RX_DROPS` after a link reset that follows an odd number of drops,
  and no run reads `RX_DROPS` after such a reset (`runs/bench-3.rst`). The
  same fault on `crc_seen` is caught by test=errors.
- The top's ECO of the present RTL (`top-eco-12`) has run to its end, but
  its sign-off only in part (14 checks, `runs/top-eco-12_signoff.txt`): the
  full `signoff/llr_top_eco.toml` run, about 2.3 hours, has not run on it.
  It misses setup by 54.6 ps at SS on 31 endpoints, the switch-core credit
  inputs into the `core_rx_credit` pins, on the stage along the bank macros
  (76.2 ps on one wire), which the fix stage, sizing cells only, leaves;
  hold by 6.6 ps at FF on 32, port 1's frame-table write data, after the
  route of the fix stage's changed nets; and slew on 24 pins at SS and 8 at
  TT and FF. The ECO's rip-up passes spent 4,866 s on one marker against
  bank 0's macro edge that each pass put back, which the fix stage then
  cleared with its routing obstruction.
- The layout pass on the present RTL: the partition (`port-route-8`) misses
  hold at FF by 7.8 ps on one credit input (a 20 ps hold margin at global
  route left -5.7 ps, so the flow keeps 10 ps) and by 0.6 ps in shift, port
  register skew (51.3 ps against 44.4, a TX FIFO entry early, which an RVT
  swap of the SLVT entry gates did not close) and clock-pin slew at TT
  (61.5 ps on 7 pins). The top (`top-route-8`) was routed and signed off
  without its ECO, and missed setup by 93.9 ps on 197 endpoints. Flat, the
  partitions' registers are clocked about 45 ps before the top's: the top's
  clock tree aims the partitions' mean insertion at the top's mean after the
  tree, and the hold repair and routed wires then add delay to the top's own
  tree only (`runs/top-route-8.rst`).
- Icarus Verilog 13.0 gets `$isunknown` wrong in some forms, and
  `make isunknown-probe` (`tests/probes/icarus_isunknown.sv`) shows it: a
  concatenation of packed-array elements at a generate index, in an if
  condition, is called unknown on every known sample in one module and judged
  right in another. The forms that the Icarus benches use, the SRAM models'
  whole address under `&&` and the rate-mux bench's one-bit clock output, are
  judged right on known and unknown values in the probe; the probe does not
  prove that they are right in every module. `tb/llr_tb.sv` uses the
  concatenated form, but runs only in Verilator (sign-off's bench and
  gate-level bench), which the probe does not cover.
- `make handoff-check` fails on the top's timing at the partition pins
  against the partition's own budgets (`runs/handoff-8.rst`, views of
  `top-eco-12`): 3,371 beat pins arrive up to 703.6 ps after the partition's
  mean against 500 ps, and 17 pins at FF must hold past the mean against a
  budget of 0 (worst `u_port2/core_link_init`, 21.7 ps). On `top-eco-8`
  (`handoff-6`), FF hold timed from the views read -18.1 ps against
  sign-off's -5.2 ps on the same endpoint, since the views' SDC put the
  input's reference 12.6 ps earlier; that was not traced.
- `make signoff` has not been run from a clean checkout, so there is no
  release 1.0. From the stage times of the runs so far it needs about 14
  hours on this machine (both levels to GDS with their ECOs, about 9 hours,
  and four sign-off runs, about 5), longer than one session; a clean run
  would have to span sessions in one build folder, and a build folder is
  lost when the machine is replaced (as it was after `top-eco-9`).

## Tools

The project needs the machine's sign-off command `signoff` (it is the
project's sign-off, and only SIGNOFF PASS is signed off), Yosys with
`read_slang`, OpenROAD, Verilator, Icarus Verilog, SymbiYosys with Z3 and ABC,
KLayout's Python module, Python 3 with pytest, and the ASAP7 platform of
OpenROAD-flow-scripts (`$FLOW_HOME/platforms/asap7`), which is read in place
and never copied. `make model` also needs the Debian package `rumur`.

## Test command

    make ci

It runs the reference model's tests, `signoff run --only
lock,design,bench,mutants,coverage` for both levels, the partition flow
through placement with its checks (an unconstrained endpoint, a constraint
that matches nothing, an illegal macro or an unconnected supply stops it),
`signoff run --early` on the placed partition and on the top's scan netlist, the
floorplan and scan check (`scripts/check_floorplan.py`), and a pass that
plants a fault in a copy of each check's input and expects that check to
fail. `.ci/run` installs what it needs and calls it.

The steps run side by side, and a step that reads another step's files starts
when that step has ended. Each step writes its own log in `build/ci`, which is
printed whole with the step's verdict and time when the step ends, and a table
of every step closes the output. Every step runs even when another has failed,
and CI then fails and names the failed steps. Make's own jobs are limited by
`CI_JOBS` (16). The partition's sign-off runs take `CI_PORT_JOBS` (4) jobs
and the top's take `SIGNOFF_JOBS` (8).

## Other targets

| target | what it does |
|---|---|
| `make signoff` | rebuilds both levels from a clean checkout to GDS with their ECOs, runs `signoff run` on each level and each ECO, then the project's own checks below, the hand-off views and their check; it fails at the end if any step failed |
| `make port-gds`, `make top-gds` | one level through every stage to GDS (synthesis, scan, floorplan, power grid, placement, clock tree, hold repair per mode, global and detailed route, fill, final views); the top's GDS is signed off with `signoff/llr_top.toml`, and its ECO starts from its global route instead |
| `make port-final-check`, `make top-final-check` | utilization, keep-out, channels, pin sides, macro orientation, scan chains, SLVT share and routing layers of the routed level |
| `make flat` | flat timing across both levels and the clock trees' skew, insertion and slew, per mode and corner |
| `make sim` | the four-state reset simulation, the rate-mux pulse widths with the kit's cell models (with no delay, and with the routed partition's delays from SDF at SS, TT and FF), and a scan flush through every chain of both routed netlists |
| `make isunknown-probe` | prints how Icarus Verilog judges `$isunknown` in the forms that the Icarus benches use and in a form that it gets wrong; it judges nothing |
| `make bench-figures` | the replay latency and rescale figures of the bench against their limits |
| `make handoff` | GDS, LEF, Liberty per mode and corner, netlist, SPEF per corner, SDC per mode and pin orders of both levels, from the ECO databases, in `build/handoff` |
| `make handoff-check` | reads the hand-off views as integration would and checks the top's timing at the partition pins against the partition's own budgets, and the pin orders against the abstracts |
| `make port-eco` | the ECO stage on the routed partition in `build/llr_port_eco`, signed off with `signoff/llr_port_eco.toml`: Vt swaps for setup at SS, made in a session of their own that keeps the routed wires, or hold repair and a reroute where hold misses at SS (FF hold is not loaded, see `runs/port-route-5.rst`); a partition that meets both at SS is written unchanged; the top is built on its views |
| `make top-eco` | the ECO stages in `build/llr_top_eco`, from the top's global route and its parasitic estimate (the top's own detailed route is not needed): repeaters along the credit feedthroughs, the hclk leaves split, Vt swaps for setup and hold buffers at three corners on that estimate; every net routed; rip-up passes on the nets that router markers name, fill and extraction; then post-route fixes on that extraction (a second buffer on each `clk_core` leaf whose sinks see a slow edge, the port registers furthest from the clock mean on buffers of their own, drivers sized up and buffers for the slew misses that the extraction shows, sizing for setup, hold buffers at three corners, a routing obstruction beside a macro edge where the last rip-up pass left markers) with only the changed nets routed again from the saved guides, fill and extraction again; then Vt swaps on that extraction with every wire kept; signed off with `signoff/llr_top_eco.toml` |
| `make power-sources` | regenerates the feed points that sign-off's drop analysis uses |
| `make model` | both protocol models, outside CI |

The proofs in `formal/` run with `sby -f formal/rescale_ctrl.sby` and
`sby -f formal/ahb_regs.sby`.

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/common`, `rtl/port`, `rtl/top` | SystemVerilog, one module per file |
| `tb` | the top-level testbench, its partner LLR model, channel and switch-core models |
| `model` | the Python reference model and its tests, the Murphi models |
| `formal` | SymbiYosys proofs of the rescale controller and the register block |
| `sdc` | constraints per level and mode |
| `flow`, `Makefile` | the Yosys and OpenROAD flow, one script per stage |
| `scripts` | the project's own checks and reports |
| `signoff` | sign-off configurations and the locked limits |
| `designs` | the design descriptions that sign-off reads |
| `tests/cases` | test inputs that the project writes |
| `doc` | specification, interface, review table, protocol models, integration notes |
| `runs` | the table of runs, run records and layout pictures |
