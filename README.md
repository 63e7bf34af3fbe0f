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

The routed partition of run `port-route-5`, cells coloured by unit (79.92 x
170.91 um, 59.5% utilization, no router marker).

## Status

Neither level is **signed off**. The partition's last run (`port-route-5`)
meets setup in every mode and corner and passes every layout, clock,
electrical, bench and gate-level check, and misses hold at FF by 9.6 ps on 24
endpoints of the TX FIFO write pointer. Both levels miss the throughput goal
(199 against 200 Gb/s). The top on this RTL has been taken to global route
(`top-route-4`, `top-route-5`) but has no routed database, so its routed
figures below still come from run `top-route-2`, whose RTL is older. Every
miss stands in `signoff/pending` with its figure and cause.

Each figure below names the run that made it, and each run's record names its
commit. The partition's figures come from `port-route-5` (commit `85b1e58`,
ECO on `41d0c26`), the top's from `top-route-5` (stage scripts of `7810dc8`),
and coverage and mutants from the CI trial on `41d0c26`. The RTL was frozen at
`ed8d8b2`, and every later RTL change gives its reason in its commit.

| target | specification | measured | run |
|---|---|---|---|
| sustained throughput at the PCS, lowest port and direction, 200G | 200 Gb/s | 199 Gb/s (missed: 1 to 2 beats are lost at each replay start) | `bench-2`, `replay-start-1` |
| throughput at 100G | 100 Gb/s (goal) | 100 Gb/s | `half-1`, `port-route-5` |
| rescale, window drained to first frame at the new rate | at most 64 core cycles | 17 to 26 over every live change | bench `test=rate_change`, `test=rate_cross` |
| replay latency, frame-table read to TX FIFO write | at most 8 core cycles | 5 to 8 (8 when the first beat waits three cycles for its bank slot) | `replay-start-1` |
| `llr_port` die area | at most 14,000 um2 (goal) | 13,659 um2, 79.92 x 170.91 um | `port-route-5` |
| partition utilization, final layout | 58% | 59.5% (check band 55 to 61%) | `port-route-5` |
| `llr_port` setup, SS, func_full and func_half | no violation | met (-25.1 ps in `port-route-4`, -2.5 ps in `port-route-3`) | `port-route-5` |
| `llr_port` hold, SS / TT / FF | no violation | met / -1.7 / -9.6 ps, `core_tx_valid` into the TX FIFO write pointer, 24 endpoints (missed) | `port-route-5` |
| `llr_port` PCS inputs from the pin, `core_tx_free`, `core_rx_ready` | no violation | met | `port-route-5` |
| `llr_port` scan shift setup / hold | no violation | met, every register timed | `port-route-5` |
| `llr_port` DRC, LVS, routing, crossings | clean | clean (the kit has no antenna rules) | `port-route-5` |
| `llr_port` static IR drop | at most 1% | 0.28% | `port-route-5` |
| port registers against the mean, clock-pin slew, `scan_mode` slew | sign-off's limits | met (21 of 21 clock items, every electrical item) | `port-route-5` |
| SLVT share, `llr_port` | at most 25% | 8.0% | `port-route-5` |
| rate-mux pulses during a switch, routed delays at SS, TT, FF, offsets of -50 to +50 ps | none under 640 ps less the steady distortion | none; shortest 636 ps at SS and TT against 4 ps of distortion | `port-route-5` (`make sim-mux-sdf`) |
| rate-mux pulses with a select that returns early, no delay | none under 640 ps | 640 ps | `port-route-2` (`make sim-mux-pulse-stress`) |
| scan flush through every chain | every chain | `llr_port` 8 of 8 (`port-route-5`); `llr_top` 40 of 40 on the routed netlists of the first pass only | `port-route-5`, `top-route-2` |
| `llr_top` synthesized size | 61,000 cells planned | 65,324 | `top-gr-1` |
| `llr_top` die area | at most 150,000 um2 (goal) | 149,899 um2, 352.944 x 424.710 um | `top-gr-1` |
| `llr_top` setup, SS | no violation | -116.4 ps on the global-route estimate (missed); -298.9 ps routed on the RTL of `top-route-2` | `top-route-5`, `top-route-2` |
| `llr_top` hold | no violation | -31.9 ps on the global-route estimate (missed) | `top-route-5` |
| `llr_top` global route | no overflow | 379 edges (226 in `top-route-4`) (missed) | `top-route-5` |
| `llr_top` routing, DRC, LVS, IR | clean, IR at most 2% | not routed on this RTL; `top-route-2` had 7,439 router markers, 448 LVS shorts and 2.976% | `top-route-2` |
| clk_core skew and insertion, flat across both levels (SS) | 100 ps, 595 ps | the top's registers span 111.7 ps, latest 587.6 ps, partitions' registers at 501 ps, on the global-route estimate (missed); 223.8 and 704.7 ps routed in `top-route-2` | `top-route-5` |
| four-state reset, control outputs known after reset | every one | 98 of 98 watched signals known, on the top's scan netlist with the routed partition; not run on a routed top | `top-route-5` and `port-route-5` (`make sim-reset`) |
| coverage, lines / branches | 90% | `llr_port` 100% / 99.7%, `llr_top` 99.7% / 99.3% | CI trial on `41d0c26` |
| mutants, all / control | 26 of 30, 14 of 20 | `llr_port` 26 / 16, `llr_top` 29 / 15 | CI trial on `41d0c26` |
| live rate change under load on gate-level netlists | no frame lost, duplicated or reordered | `test=rate_change` and `test=rate_cross` pass on the synthesized and routed partition inside the top's RTL (sign-off's gate-level bench); no routed top of this RTL | `port-route-5` |

The figures of each run are in `runs/runs.rst`, and each run that decided
something has a record beside it.

### Closed in this pass

- The partition's transmit beat fields have a 500 ps input budget and
  `core_tx_valid` keeps 700 ps, since only the valid waits for the top's
  decision on `core_tx_free`. The TX FIFO storage then meets setup and hold
  (`runs/port-route-4.rst`). A TX FIFO input register was tried first and
  taken out again, because it would have put the storage write at 9 core
  cycles after the frame-table read (review row 41).
- The flops behind `core_tx_free` and `core_rx_ready` are clocked early
  against the mean, so the partition meets setup at every corner
  (`runs/port-route-5.rst`). The `scan_mode` slew is repaired at global route.
- The partition's ECO loads one corner, as sign-off does, and makes Vt swaps
  in a session of its own that keeps every routed wire.
- The top's crossings list the port reset's core-clock synchronizer beside the
  transmit boundary buffer.
- The top's clock-tree stage balances the clk_core branches and feeds the
  clk_core test mux's scan input from the scan_clk trunk (`runs/top-gr-4.rst`).
  On its own placement that brought the top's registers to 80.7 ps of spread
  and shift hold to +3.7 ps on the route estimate.
- The top's detailed route runs without an iteration cap.
- Earlier in this pass: header fields beside the beat in the TX FIFO, a
  registered `core_tx_idle`, reset registers on the control outputs, the rate
  mux's held select, the restart tag, the 100G region of 96 rows per bank, the
  switch-core boundary buffers with gated ready, registers that synthesis
  merged, the partition outline from its final cell area, PCS budgets from the
  pin, and the third design review (rows 30 to 40).

### Open

- Partition hold at FF: `core_tx_valid` into the TX FIFO write pointer misses
  by 9.6 ps on 24 endpoints. The pointer captures the valid 700 ps into the
  cycle and also launches `core_tx_free`; two tree levels early it missed setup
  by 13.8 ps at SS, one level early it misses hold, and a pad that mends FF
  hold costs about 24 ps at SS. The flow did not see the miss, because its
  sessions pick the reference register before reading parasitics and load
  several corners at once, while sign-off reads one corner with extracted
  parasitics. A trial with `core_tx_valid` at 670 ps and the pointer two
  levels early, placed anew, read -41.9 ps at the pointer at global route and
  was stopped (`runs/port-route-5.rst`). These core-side families move by 20
  to 40 ps between placements, so the next step is structural (the valid's
  path through the pointer increment, the 287-bit enable fan-out from
  `core_rx_ready`), with the flow's repair stages reading the constraints
  after the parasitics and one corner a session.
- Throughput 199 against 200 Gb/s: from the last new beat to the first
  replayed one the TX FIFO gets nothing for 7 to 11 core cycles, more than
  the beats in the FIFO cover. No change local to the replay start closes it
  (`runs/replay-start-1.rst`); the frame-table read and slot wait would have to
  overlap the last new beats.
- The top: global route overflows by 379 edges and setup misses by 116.4 ps on
  the route estimate (`runs/top-route-5.rst`). Its uncapped detailed route
  fell from 44,570 to 2,724 markers in nine iterations and had not converged
  when these records were written. With the clk_core branches
  balanced, the replay engine's read issue from the north band to a far bank's
  access stage has no skew in its favour (853 ps of data path,
  `runs/top-gr-4.rst`). Bank regions raised the overflow (`runs/top-gr-3.rst`).
  The placement of `top-gr-2` read -93.3 ps on its stage's own route estimate,
  not the -5.3 ps that its record gave.
- Review row 42: on the placed top of `top-route-4`, 624 of 1,148 beat pins
  reach the partition more than 500 ps after its mean; the in-order select's
  fan-out is the longest term.
- Review rows 31 (second half), 32, 33, 35, 36 and 39 are open, and a stale
  ANSWER after a core reset can still carry tag 0 (row 18).
- The top cannot pass sign-off's `levels` check while the partition is open.
- `make signoff` has not been run from a clean checkout. The top's runs call
  its stage scripts directly, because the clock-tree and hold scripts that both
  levels share changed after the partition was routed, and make would rebuild
  the partition first. Run `top-route-5`'s tree session ended with an error
  after it wrote its database, because `flow/cts.tcl` was edited for the
  partition while it ran.
- CI took 1,853 s on the trial of `41d0c26` and 1,658 s on `b10f707`, each
  beside detailed routes, against an aim of 1,200 s.
- The four-state reset passes on the top's scan netlist with the routed
  partition, but neither it nor the top's scan flush has run on a routed top,
  and flat timing has no routed top to read.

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

## Other targets

| target | what it does |
|---|---|
| `make signoff` | rebuilds both levels from a clean checkout to GDS with their ECOs, runs `signoff run` on each level and each ECO, then the project's own checks below, the hand-off views and their check; it fails at the end if any step failed |
| `make port-gds`, `make top-gds` | one level through every stage to GDS (synthesis, scan, floorplan, power grid, placement, clock tree, hold repair per mode, global and detailed route, fill, final views) |
| `make port-final-check`, `make top-final-check` | utilization, keep-out, channels, pin sides, macro orientation, scan chains, SLVT share and routing layers of the routed level |
| `make flat` | flat timing across both levels and the clock trees' skew, insertion and slew, per mode and corner |
| `make sim` | the four-state reset simulation, the rate-mux pulse widths with the kit's cell models (with no delay, and with the routed partition's delays from SDF at SS, TT and FF), and a scan flush through every chain of both routed netlists |
| `make bench-figures` | the replay latency and rescale figures of the bench against their limits |
| `make handoff` | GDS, LEF, Liberty per mode and corner, netlist, SPEF per corner, SDC per mode and pin orders of both levels, from the ECO databases, in `build/handoff` |
| `make handoff-check` | reads the hand-off views as integration would and checks the top's timing at the partition pins against the partition's own budgets, and the pin orders against the abstracts |
| `make port-eco` | the ECO stage on the routed partition in `build/llr_port_eco`, signed off with `signoff/llr_port_eco.toml`: Vt swaps for setup at SS, made in a session of their own that keeps the routed wires, or hold repair and a reroute where hold misses at SS (FF hold is not loaded, see `runs/port-route-5.rst`); a partition that meets both at SS is written unchanged; the top is built on its views |
| `make top-eco` | the ECO stage on the routed top with extracted parasitics (setup, hold and electrical repair, then an incremental route), in `build/llr_top_eco`, signed off with `signoff/llr_top_eco.toml` |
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
