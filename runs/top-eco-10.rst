top-eco-10: the top's ECO on top-route-9, started
=================================================

``make top-eco THREADS=12`` on commit ``63d5122`` (ECO scripts of
``e6edbe5``, unchanged), started by make after the GDS of ``top-route-9`` in
the same build folder. This record was written while the run's route stage
was running; nothing after the repair stage had ended, and nothing of it is
signed off.

Repair stage
------------

277 s. On the routed top's extraction, with SS, TT and FF loaded, as the
stage's log reads: the switch-core feedthroughs rebuffered (48 nets, 86
buffers moved and 106 added), 2 ``hclk`` leaf buffers added, 84 Vt swaps
for setup (worst ``u_port1/core_rx_credit_beats[5]``, 17 endpoints left),
131 hold buffers; 239 cells added in all, 86 changed otherwise, 502 nets
changed and 263 nets' wires removed. Largest move in legalization 30.5 um.
The repair's own timing at its end::

    worst slack max -44.4
    worst slack min 5.0
    tns max -267.1

The route stage (every net routed again), the rip-up passes, the fix stage,
the Vt swaps and the GDS follow in the same build folder.
