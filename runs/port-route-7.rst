port-route-7: the partition on the repaired RTL, first layout of the new pass
==============================================================================

``make port-gds THREADS=8`` and ``make port-eco THREADS=6`` from an empty build
folder on commit ``25aab86`` (the partition's RTL, SDC and flow are the same at
``18e4822``), then ``signoff run signoff/llr_port.toml -j 8 --record`` on
``18e4822``, beside the bench runs and the top's flow. The RTL against
``port-route-6`` has the rate mux's release synchronizer, the rescale
handshake at a port reset, the restart tag kept through a core reset with its
port-reset synchronizer, and the FIFO depth check (``runs/repairs-1.rst``).

Stages
------

.. list-table::
   :header-rows: 1

   * - stage
     - time (s)
   * - synthesis, scan, floorplan, power grid
     - 30, 27, 7, 30
   * - placement, clock tree, hold (func_half, scan_shift)
     - 156, 131, 88, 68
   * - global route, detailed route, final
     - 283, 2,374, 62

The detailed route ended with no marker. ``make port-final-check``::

    pass utilization  (59.4% of 13122 um2)
    pass scan chains  (chains of 1336, 1336, 1336, 1312, 1312, 1312, 1312, 1311 flops)
    pass threshold voltages  (8.7% SLVT)
    6 passed, 0 failed

The ECO stage read ``worst slack max 1.6``, ``worst slack min 2.5`` at SS and
wrote the database unchanged.

Sign-off
--------

::

    FAIL  slack        47 of 58 items passed, 169 s
    FAIL  clocks       16 of 21 items passed, 722 s
    FAIL  mutants      1 of 2 items passed, 1254 s
    OPEN  goals        2 of 3 items passed, 0 s
    SIGNOFF FAIL llr_port (not signed off): 23 passed; failed: mutants, slack, clocks; open: goals; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record

Crossings (17 of 17, with the new port-reset synchronizer and the rate mux's
release), equivalence, DRC, LVS, routing, IR drop, gate-level bench, coverage
and RTL pass. The slack check failed partly on the old pending row for setup,
which nothing failed under: setup now meets at SS (+1.6 ps) with no Vt swap.
The row was removed and rows were added for what fails. ``--only slack,clocks``
then read the slack check OPEN.

.. list-table::
   :header-rows: 1

   * - check
     - port-route-6 (ECO)
     - port-route-7
   * - setup, SS (ps)
     - +4.9
     - +1.6
   * - hold, TT / FF, functional (ps)
     - +15.1 / +2.7
     - -7.6 on 1 / -14.3 on 5 (credit inputs)
   * - shift hold, FF (ps)
     - +8.7
     - -12.7 on 2 (``scan_en``)
   * - removal, scan_shift, FF (ps)
     - met
     - -21.3 on 2 (``rst_core_n`` into the core reset synchronizer)
   * - ``clk_core`` port registers from the mean, SS (ps)
     - 42.0
     - 48.0 on 148 of 2,734 (limit 44.4)
   * - clock-pin slew, TT (ps)
     - met
     - 68.3 on 8 pins (limit 60)
   * - mutants, all
     - 26 of 30
     - 25 of 30 (limit 26); 26 of 30 with the bench of ``9929919``
   * - cell area (um2), SLVT
     - 7,744, 8.0%
     - 7,728, 8.7%

Cause and next step
-------------------

- Hold at TT and FF: the flow repairs hold at SS in each mode, and the ECO
  stage loads only SS, so a miss that shows only at the faster corners passes
  both. The credit inputs keep a 0 ps minimum input delay. The next run needs
  a hold pass at FF in the ECO stage (in a session of its own, as sign-off
  loads one corner at a time).
- Removal in shift: ``scan_mode`` bypasses the reset synchronizer, so
  ``rst_core_n`` reaches the first stage's reset pin as data, and nothing
  repairs removal.
- Port skew: the RX FIFO's output registers are clocked late (300.2 ps
  against a mean of 252.2 ps). The tree script balances the port registers
  against 40 ps and missed here, which ``port-route-6`` met with the same
  script. Not traced.
- Mutants: the draw moved with the RTL and five mutants survived. A new case
  in ``test=link_restart`` (beats without sop after an expected frame must
  deliver nothing and raise no NACK) catches the receive shape register stuck
  inside a frame, and ``--only mutants`` on the partition then read 26 of 30
  and 16 of 20 (``9929919``). The four left are a clock inversion at the rate
  mux's select flop and at one event synchronizer, the core-side link reset
  synchronizer shortened to one stage, and a lost reset on a staged flag that
  is read only with its valid; none changes behaviour that the documents
  bound at the pins.

``make sim-mux-pulse`` and ``make sim-mux-pulse-stress`` pass on the routed
netlist (31 cells of the mux with the new release synchronizer, shortest pulse
640 ps, no unknown or unsettled output).
``make sim-mux-sdf`` passes at SS, TT and FF over offsets of -50 to +50 ps
(30 of 30 runs, shortest low pulse 636 ps at SS against 6 ps of steady
distortion). ``make sim-scan-port`` passes, 8 of 8 chains in 1,392 shift
cycles.

Not run
-------

The partition's ECO configuration (``signoff/llr_port_eco.toml``), whose
frozen table names the old database; flat timing and the four-state reset,
which need a routed top of this RTL.
