handoff-8: hand-off views of port-route-12 and top-eco-12, and their check
==========================================================================

``make handoff handoff-check THREADS=2`` on commit ``80e72f6``, beside the
top ECO's partial sign-off and flat timing, 2,074 s: the partition from its
ECO database (run ``port-route-12``), the top from its ECO database (run
``top-eco-12``), and the partition views that the top was built with. Each
Liberty view was written in a session of its own with one corner loaded.
The view and check scripts are those of ``handoff-6`` and ``handoff-7``.
These are the first hand-off views of the present RTL taken from the top
after its ECO.

Views
-----

Every view of both levels was written. The nine checks that the views agree
with each other pass::

    PASS llr_port abstract: 1285 signal pins, obstructions on M1 to M6, size 79.92 x 170.91 um
    PASS llr_port Liberty against the abstract: 9 views, 1285 pins each
    PASS llr_port netlist ports against the abstract: 1285 ports
    PASS llr_port pin orders against the abstract: 1266 pins
    PASS llr_top abstract: 4679 signal pins, obstructions on M1 to M7, size 352.944 x 424.71 um
    PASS llr_top Liberty against the abstract: 9 views, 4679 pins each
    PASS llr_top netlist ports against the abstract: 4679 ports
    PASS llr_top pin orders against the abstract: 4500 pins
    PASS partition pins in the top's netlist: 4 partitions, 1285 pins each

Check
-----

``make handoff-check`` fails on the top's timing at the partition pins
against the partition's own budgets, in both functional modes (4 checks)::

    FAIL top timing at the partition pins within the partition's budgets, func_full ss (max): 3371
      u_port3/core_tx_data[114] arrives 703.6 ps after the partition's mean, budget 500.0
    FAIL top timing at the partition pins within the partition's budgets, func_full ff (min): 17
      u_port2/core_link_init must hold 21.7 ps past the partition's mean, budget 0.0
    FAIL (the same two in func_half)

Against ``handoff-7`` (``top-route-10`` without its ECO): 3,371 late pins
against 3,379, at most 703.6 ps against 741.1 ps; 17 pins under the hold
budget at FF against 85. Against ``handoff-6`` (``top-eco-8``, the RTL
before the repairs): 3,344 pins at 712.3 ps, 104 hold pins.

The top timed from the hand-off views, worst slack in ps:

.. list-table::
   :header-rows: 1

   * - mode
     - SS setup
     - SS hold
     - TT setup
     - TT hold
     - FF setup
     - FF hold
   * - func_full
     - -54.6
     - 8.7
     - 58.5
     - 10.9
     - 117.5
     - -6.6
   * - func_half
     - -54.6
     - 8.7
     - 58.5
     - 10.9
     - 117.5
     - -6.6
   * - scan_shift
     - 2176.8
     - 61.1
     - 2585.8
     - 36.3
     - 2615.0
     - 8.3

Not run
-------

The views were not read by any tool other than OpenROAD and the project's
check script.
