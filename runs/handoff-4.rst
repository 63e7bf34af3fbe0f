handoff-4: hand-off views of port-route-6 and top-eco-6, and their check
========================================================================

``make handoff handoff-check THREADS=2`` on commit ``5435d25``, beside the
ECO's sign-off: the partition from its ECO database (run port-route-6), the
top from its ECO database (run top-eco-6), which ``make handoff`` takes by
default, and the partition views that the top was built with. The view
script writes the timer variables of each mode's SDC into its hand-off SDC
since ``6bdb1e3``; the check is unchanged since handoff-2.

Views
-----

Every view of both levels was written: GDS, abstract, Liberty for the three
modes at SS, TT and FF (each in a session of its own with one corner
loaded), netlist, SPEF per corner, SDC per mode and the pin orders. The kit
has one set of extraction rules, so the three SPEF files of a level are the
same extraction. ``llr_top_scan_shift.sdc`` now ends with
``set ::sta_cond_default_arcs_enabled 0``, as the top's shift SDC sets it.

Check
-----

The views agree with each other (the same 9 lines as handoff-3)::

    PASS llr_port abstract: 1285 signal pins, obstructions on M1 to M6, size 79.92 x 170.91 um
    PASS llr_port Liberty against the abstract: 9 views, 1285 pins each
    PASS llr_port netlist ports against the abstract: 1285 ports
    PASS llr_port pin orders against the abstract: 1266 pins
    PASS llr_top abstract: 4679 signal pins, obstructions on M1 to M7, size 352.944 x 424.71 um
    PASS llr_top Liberty against the abstract: 9 views, 4679 pins each
    PASS llr_top netlist ports against the abstract: 4679 ports
    PASS llr_top pin orders against the abstract: 4500 pins
    PASS partition pins in the top's netlist: 4 partitions, 1285 pins each

The top's timing at the partition pins misses the partition's own budgets in
both functional modes, so ``make handoff-check`` fails (4 checks)::

    FAIL top timing at the partition pins within the partition's budgets, func_full ss (max): 3351
      u_port0/core_tx_data[11] arrives 714.4 ps after the partition's mean, budget 500.0
    FAIL top timing at the partition pins within the partition's budgets, func_full ff (min): 61
      u_port2/core_tx_len[7] changes 11.7 ps after the partition's mean, budget at least 25.0
      u_port1/core_link_init must hold 11.6 ps past the partition's mean, budget 0.0
    FAIL (the same two in func_half)

Against handoff-3 (on top-route-7): the late beat pins are as many (3,351
against 3,363) and somewhat less late (714.4 against 765.0 ps). The hold
side now has 61 pins, against 3: besides ``core_link_init``, beat,
length and sequence fields (``core_tx_len``, ``core_tx_seq``,
``core_tx_data``) change less than 25 ps after the partition's mean at FF,
at FF. Between the two databases the ECO added hold buffers, swapped cells
to faster Vt twins and routed every net again; which of these moved these
pins was not traced.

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
     - -29.0
     - 7.7
     - 77.9
     - 1.7
     - 114.3
     - -17.3
   * - func_half
     - -29.0
     - 7.7
     - 77.9
     - 1.7
     - 114.3
     - -17.3
   * - scan_shift
     - 2255.9
     - 30.7
     - 2545.0
     - 13.2
     - 2576.7
     - -6.9

Shift hold from the views is now -6.9 ps at FF, against -170.8 ps in
handoff-3: the copied variable keeps the scan flops' default D checks out,
as the top's own shift SDC does. The remaining -6.9 ps was not traced. The
functional setup from the views equals sign-off's (-29.0 ps at SS, run
top-eco-6). FF hold from the views reads -17.3 ps where sign-off reads
-9.8 ps; the gap was not traced.

Not run
-------

The views were not read by any tool other than OpenROAD and the project's
check script.
