handoff-2: hand-off views of port-route-6 and top-eco-3, and their check
========================================================================

``make handoff -j 2 THREADS=2`` then ``make handoff-check -j 2 THREADS=2`` on
commit ``885337b``, with the make defaults: the partition from its ECO
database (run port-route-6), the top from its ECO database (run top-eco-3),
and the partition views that the top was built with. Each of the top's
Liberty views took one to two minutes in a session of its own.

Views
-----

Every view of both levels was written: GDS, abstract, Liberty for the three
modes at SS, TT and FF, netlist, SPEF per corner, SDC per mode and the pin
orders. The kit has one set of extraction rules, so the three SPEF files of a
level are the same extraction.

Check
-----

The views agree with each other::

    PASS llr_port abstract: 1285 signal pins, obstructions on M1 to M6, size 79.92 x 170.91 um
    PASS llr_port Liberty against the abstract: 9 views, 1285 pins each
    PASS llr_port netlist ports against the abstract: 1285 ports
    PASS llr_port pin orders against the abstract: 1266 pins
    PASS llr_top abstract: 4673 signal pins, obstructions on M1 to M7, size 352.944 x 424.71 um
    PASS llr_top Liberty against the abstract: 9 views, 4673 pins each
    PASS llr_top netlist ports against the abstract: 4673 ports
    PASS llr_top pin orders against the abstract: 4500 pins
    PASS partition pins in the top's netlist: 4 partitions, 1285 pins each

The top's timing at the partition pins misses the partition's own budgets in
both functional modes, so ``make handoff-check`` fails::

    FAIL top timing at the partition pins within the partition's budgets, func_full ss (max): 3287
      u_port1/core_tx_data[16] arrives 772.4 ps after the partition's mean, budget 500.0
    FAIL top timing at the partition pins within the partition's budgets, func_full ff (min): 126
      u_port1/core_tx_free[3] must hold 55.3 ps past the partition's mean, budget 0.0

The beat fields leave the top's staging registers, which the tree clocks
about 70 ps after the partition's registers, and cross the staging band, so
3,287 pins arrive later than the 500 ps that the partition assumed. The top's
own timing reads these pins through the partition's Liberty arcs, which count
from the partition's pin, and there the worst beat pin misses by 40.3 ps at SS
(``u_port1/core_tx_data[184]``, run top-eco-3). The 126 hold misses are on ``core_tx_free`` and
``core_credit_ret``, which the partition launches early (``core_tx_free`` from
flops clocked ahead of the mean).

The top timed from the hand-off views, worst slack in ps:

.. list-table::
   :header-rows: 1

   * - mode
     - SS setup / hold
     - TT setup / hold
     - FF setup / hold
   * - ``func_full``, ``func_half``
     - -89.4 / +16.3
     - +36.5 / +12.3
     - +103.0 / -14.1
   * - ``scan_shift``
     - +1,791.7 / -107.0
     - +2,550.6 / -134.1
     - +2,568.0 / -153.5

The shift hold figures are far worse than flat timing's -31.9 ps at FF on the
same netlists (run top-eco-3). Their cause was not traced in this run.
