top-eco-9: the top's ECO on top-route-8, ended with its session before the GDS
==============================================================================

``make top-eco THREADS=12`` on the routed top of ``top-route-8`` (present
RTL), with the ECO scripts of commit ``e6edbe5`` unchanged, at commit
``a15283c``. The run ended when its session stopped, in the route of the fix
stage. Its build folder and log did not survive: the machine was replaced
before the next session, so no database, report or picture of this run
exists. The figures below were read off the run's log while it ran; nothing
of this run was signed off, and no check of the project's ran on it.

Beside it, ``signoff run signoff/llr_top.toml --only slack,clocks -j 3`` ran
on ``top-route-8`` with the top's pending rows of ``top-route-8``: ``slack``
read OPEN with 58 of 66 items passing after 1,951 s, every miss on a pending
row. ``clocks`` had not ended when the session stopped.

Stages that ended
-----------------

.. list-table::
   :header-rows: 1

   * - stage
     - time
     - result
   * - repair, route of every net
     - about 95 min (global route about 17 min, detailed route 4,434 s)
     - no marker after the detailed route; peak memory 32.3 GB
   * - rip-up, fill, extraction
     - about 9 min
     - no marker to rip up; fill and extraction only

Fix stage, up to its route
--------------------------

On the extraction of the rerouted ECO, with SS, TT and FF loaded:

- Worst setup at SS at the start: -96.8 ps (the repair stage had estimated
  -43.2 ps before the route).
- Eight ``clk_core`` leaves split, one of them ``hclk``'s
  ``clkbuf_2_1__f_ahb``.
- Port registers against the mean of the early ``clk_core`` arrivals at SS:
  464.7 ps over 13,678 registers, worst -39.8 ps, within the stage's
  threshold.
- Slew: 171 pins over at the start; 152 drivers sized up and 27 nets split,
  one pin over in the stage's own estimate after it.
- Setup by sizing: 246 cells sized up, worst from -95.1 to -33.5 ps in the
  stage's view (worst ``u_port0/core_rx_credit_beats[2]``, 24 endpoints).
- Hold at three corners: 47 buffers, worst from -13.2 to +5.1 ps.
- 82 cells added, 167 changed, 502 nets changed.

The fix route had 2 markers at its iteration 15 when the session stopped.
The Vt swaps and the GDS did not run.
