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

<img src="runs/llr_port_place.png" alt="placed llr_port, coloured by unit" height="300"> <img src="runs/llr_top_place.png" alt="placed llr_top" height="300">

Placed `llr_port` (left, run `port-place-3`) and `llr_top` (right, run
`top-place-3`), cells coloured by unit. At the top the four partitions are the
grey blocks along the south edge and the eight bank macros form the row above
them.

## Status

This is a trial netlist: both levels are synthesized at full size and placed,
and nothing is routed. It is **not signed off**. Clock trees, routing, GDS,
the hand-off views and the full `signoff run` are the next stage, and the RTL
is not frozen.

| target | specification | measured | run |
|---|---|---|---|
| sustained throughput, lowest port and direction at the PCS | 200 Gb/s | 200 Gb/s | `bench-1` (test=workload) |
| placed setup, `llr_port` clk_core (func_full, func_half) | at least -44 ps | -22.1 ps | `port-place-3` |
| placed setup, `llr_port` clk_pf (func_full) | at least -64 ps | +163.2 ps | `port-place-3` |
| placed setup, `llr_port` clk_ph (func_half) | at least -128 ps | +858.7 ps | `port-place-3` |
| placed setup, `llr_top` clk_core (func_full) | at least -44 ps | -168.9 ps (missed) | `top-place-3` |
| placed setup, `llr_top` hclk and port clocks (func_full) | no violation | +384.1 ps, +14.1 ps | `top-place-3` |
| partition utilization | 58% | 61.0% (taps included) | `port-place-3` |
| SLVT share, `llr_port` | at most 25% | 0.5% | `port-place-3` |
| cells, `llr_port` (synthesized) | plan 26,000, limit 1.5 x 48,000 | 37,218 | `port-place-3` |
| cells, `llr_top` without partitions (synthesized) | plan 21,000, limit 1.5 x 38,000 | 54,173 | `top-place-3` |
| replay latency, frame-table read to TX FIFO write | at most 8 core cycles | 5 to 8 (worst measured 8), RTL assertion never fired | `bench-1` |
| rescale, window drained to first frame at the new rate | at most 64 core cycles | 25 | `bench-1` (test=rate_change) |
| scan chains | at most 1,600 flops | `llr_port` 8 chains, longest 1,304; `llr_top` 8 own chains, longest 1,469 | `port-place-3`, `top-place-3` |
| clk_core skew and insertion, port-clock skew and insertion | 100/595 ps, 80/420 ps | not built yet | none |
| static IR drop, routing, DRC, LVS, antennas | see the specification | not run yet | none |

The figures of each run are in `runs/runs.rst`, and each run that decided
something has a record beside it. The partition figures come from commit
`d3b3b3e` (the top's too), and the bench figures from `0e8f290`.

### Open

- `llr_top` placed timing misses its goal by 125 ps (`runs/top-place-3.rst`):
  the functional budget of the scan inputs lands on negative-edge flops, and
  `swN_tx_valid` still selects the staging entries' sop fields after crossing
  the macro row. func_half and scan_shift were not reported for that run.
- The global-route estimate of the top overflowed in 16,951 cells
  (`runs/top-place-1.rst`); the crossbar buses are the cause and routing is
  not yet attempted.
- The bank access stage that closed the forward path changes the architecture
  after its review, and the replay latency is now at its limit of 8 cycles
  (row 22 of the review table).
- The link model found two cases that the INIT/ANSWER/RUN exchange still loses
  (rows 18 and 19 of the review table). The fix, a restart tag carried in INIT
  and echoed by ANSWER, is not yet in the RTL or the bench.
- At half rate the workload reaches 81 Gb/s in its lowest port and direction
  against the 100 Gb/s line (run `bench-1`). The cause is not diagnosed yet; the
  256-beat region at 100G against the round trip is the first suspect.
- The pipeline model does not finish in five minutes; it stops with no error
  after 2.65 million states.
- Coverage is measured (99.7% of lines and 99.1% of branches at the top, 100%
  and 98.9% in the partition, run `bench-1`) but not yet in CI. Mutants run in
  CI on both levels: 26 of 30 and 15 of 20 in the partition, 27 of 30 and 17 of
  20 at the top.
- The four-state reset simulation, the scan flush, the mux pulse-width
  simulation, flat timing across the hierarchy and the skew script are not yet
  written as project scripts.

## Tools

The project needs the machine's sign-off command `signoff` (it is the
project's sign-off, and only SIGNOFF PASS is signed off), Yosys with
`read_slang`, OpenROAD, Verilator, Icarus Verilog, SymbiYosys with Z3 and ABC,
KLayout's Python module, Python 3 with pytest, and the ASAP7 platform of
OpenROAD-flow-scripts (`$FLOW_HOME/platforms/asap7`), which is read in place
and never copied. `make model` also needs the Debian package `rumur`.

## Test command

    make ci

It runs the reference model's tests, `signoff run --only lock,design,bench`
for both levels, the partition flow through placement with its checks (an
unconstrained endpoint, a constraint that matches nothing, an illegal macro or
an unconnected supply stops it), `signoff run --early` on the placed partition
and on the synthesized top, the floorplan and scan check
(`scripts/check_floorplan.py`), and a pass that plants a fault in a copy of
each check's input and expects that check to fail. `.ci/run` installs what it
needs and calls it.

Other targets: `make port` and `make top` (each level through placement and
reports), `make model` (both protocol models, outside CI), and the proofs in
`formal/` (`sby -f formal/rescale_ctrl.sby`, `sby -f formal/ahb_regs.sby`).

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
