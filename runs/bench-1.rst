bench-1: the testbench on the RTL of both levels
================================================

``signoff run signoff/llr_top.toml --only bench`` (and the same for
``llr_port``, tested where it stands as ``dut.u_port0`` to ``u_port3``). The
testbench was written from the specification, not from the RTL, and drives the
top against a partner LLR model through a lossy channel model.

The first run on the full RTL passed 9 of 12 runs:

.. list-table::
   :header-rows: 1

   * - run
     - first result
     - cause
     - fix
   * - test=half
     - STATUS showed 200G with ``pcs0_rate_half`` = 1
     - the rate capture in ``link_sync`` was reset with the port, so the rescale controller loaded 0 in reset
     - the capture is no longer reset
   * - test=reset_port
     - ``swN_tx_ready`` high during ``rst_portN_n``
     - admission kept ready up to drain the cut frame
     - ready is low while ``core_link_up`` is low
   * - test=reset_ahb, test=reset_min
     - the first AHB access after ``rst_ahb_n`` took 0 wait cycles and read 0
     - the bus side answered while its synchronized reset was still low
     - ``ahb_hreadyout`` is low while either side is in reset (and the interface now says so)
   * - test=replay_stop
     - a replayed frame went out whole after a covering ACK
     - the interface said "at once" without a bound, and the ACK reaches the top 16 + J port cycles after it arrives
     - the interface now bounds the stop; the bench checks that bound with a covering ACK early in a 128-beat frame
   * - test=reset_min (later)
     - a sop left on the first port edge inside ``rst_core_n``
     - ``pcs_tx_valid`` is a register with a synchronous reset
     - it is also gated by the synchronized reset

After these fixes all twelve runs pass on the RTL of both levels, in about 40
to 67 s of wall time including the Verilator build:

::

    PASS  bench        25 of 25 items passed, 67 s
    figures: bench_gbps_min=200 bench_cycles=5237 bench_gbps_half_min=81 bench_rescale_cycles=25

Mutants (``--only mutants``, bars 26 of 30 over all modules and 14 of 20 in
control logic). The first draws failed on both levels; each survivor that a
legal stimulus can reach was answered with a new bench check or stimulus (a
lost NACK now must start a replay within 512 port cycles, ``pcsN_tx_valid``
must never be high at a port edge inside a reset, the PCS holds
``pcsN_tx_ready`` low in 10% of the cycles of test=errors, and others). Final
figures, on commit ``3a419be``:

.. list-table::
   :header-rows: 1

   * - level
     - first draw, all / control
     - final, all
     - final, control
   * - llr_port
     - 21 of 30 / 12 of 20 (failed)
     - 26 of 30 (86.7%)
     - 15 of 20 (75%)
   * - llr_top
     - 25 of 30 / 14 of 20 (failed)
     - 27 of 30 (90%)
     - 17 of 20 (85%)

The survivors left are the ``scan_mode`` bypass of the reset synchronizers,
synchronizer structure that a zero-delay simulation cannot show, the
request-withdrawn branch of ``rescale_ctrl``, which the four-phase handshake of
the interface never allows, and a few paths that need a resize or a stray beat
in one exact cycle (``port_staging`` ``link_held`` and ``out_open``,
``port_admission`` ``slow_ok``, ``link_sync`` ``init_edge`` and ``busy_port``).

Coverage, measured with ``--only coverage`` but not yet in CI: ``llr_top``
99.67% of lines and 99.07% of branches, ``llr_port`` 100% and 98.93%.

Not checked by this run: gate-level simulation, and the four-state reset simulation. ``gbps_half_min`` = 81 is the
half-rate run's lowest figure against a 100G line; the specification's goal of
200 applies to the full-rate workload only.
