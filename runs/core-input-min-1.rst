core-input-min-1: what the top gives the partition's core-side inputs at FF
===========================================================================

Commit ``7336d67`` gives ``core_tx_valid``, the beat fields (``core_tx_data``,
``core_tx_sop``, ``core_tx_eop``, ``core_tx_len``, ``core_tx_seq``,
``core_tx_tc``, ``core_tx_abort``) and ``core_rx_ready`` a minimum input delay
of 25 ps in the partition, counted from the mean ``clk_core`` arrival at its
registers. Its reason is that the top drives these pins only from registers.
We checked that reason on the top's netlist and measured the delay that the
placed top really gives. The SDC, RTL and sign-off files were not changed.

The short answer is that every data startpoint of these cones is a register.
The only other startpoints are the core reset and ``scan_mode``, both outside
the functional hold checks. The earliest pin reads 40.5 ps against the 25 ps.

Cones
-----

``scripts/input_cones.py`` walks each pin's fan-in in the top's scan netlist
(``2_scan.v`` of the latest top run, whose RTL and top SDC equal those of
``7336d67``) back to registers, SRAM and partition outputs, input ports and
constants. Through a register's asynchronous set or reset it goes on, since
the output can change there without a clock edge::

    python3 scripts/input_cones.py 2_scan.v --liberty <FF cell Liberty> \
      fakeram7_256x256.lib fakeram7_256x32.lib llr_port_func_full_ff.lib \
      --partition u_port0 u_port1 u_port2 u_port3 --pins core_tx_valid ...

The four partitions have the same cones.

.. list-table::
   :header-rows: 1

   * - pin group
     - startpoints (each partition)
     - not a register
   * - ``core_tx_valid``
     - 9 staging flops (``unsent``, ``send_index``, ``flushing``,
       ``cut_pending``, ``cut_for_link``), 4 bits of ``core_tx_free``
     - ``u_portN/core_tx_free``
   * - ``core_tx_data``
     - 1,026 staging flops (4 entries of 256 bits, ``send_index``)
     - none
   * - ``core_tx_sop``, ``eop``, ``abort``
     - 13, 7 and 8 staging flops
     - none
   * - ``core_tx_len``, ``seq``, ``tc``
     - 54, 50 and 14 staging flops
     - none
   * - ``core_rx_ready``
     - ``u_rx_skid.full[1:0]``, ``u_core_reset.u_second``
     - ``rst_core_n`` (asynchronous set of ``u_core_reset.u_second`` and the
       scan bypass), ``scan_mode`` (bypass select)
   * - ``core_rx_credit_*``
     - none
     - ``swN_rx_credit_*``, straight from the input ports

``core_tx_free`` is the partition's output, and the same walk on the
partition's scan netlist shows what launches it in ``tx_fifo``::

    core_tx_free: 4 bits, 42 nets in the cone
           1  input port rst_core_n
           1  input port rst_port_n
           1  input port scan_mode
           1  register DFFASRHQNx1
           8  register SDFHx1
              u_clock_reset.u_link_reset.u_second
              u_tx_fifo.u_read_sync.g_bit[0].u_second  (and bits 1 to 3)
              u_tx_fifo.write_bin[0]$_SDFFE_PN0P_       (and bits 1 to 3)

Its data path starts at ``write_bin`` and the second stage of the read-pointer
synchronizer, both on the partition's ``clk_core``. The zero that it reads in
reset comes from ``rst_link_core_n``, the output of ``u_link_reset``, whose
asynchronous set and scan bypass pass ``rst_core_n & rst_port_n`` from the
pins.

So the data cones start at registers. The exceptions are reset and test.

* ``rst_core_n`` reaches ``core_rx_ready`` when the reset asserts, through the
  set of ``u_core_reset.u_second``, and ``core_tx_valid`` through
  ``core_tx_free`` (``rst_core_n`` and ``rst_portN_n`` into
  ``u_link_reset``). The top's SDC and the partition's take these inputs out
  of every hold check (``set_false_path -hold``), and the partition's
  registers that take ``core_rx_ready`` and ``core_tx_valid`` go into reset
  from the same pins. The 25 ps does not hold for this edge, which is
  asynchronous.
* ``scan_mode`` selects the reset bypass. It is held at 0 in every functional
  mode.

Measurement
-----------

``scripts/core_input_min.tcl`` loads the top's hold-stage database
(``6_2_hold.odb`` of the top run above, after the tree stage's func_full
repair and the func_half and scan_shift hold stages) at FF alone. The cell
Liberty is FF, the SRAMs use their typical views with the SDC's derates, and
the partitions use ``llr_port_func_full_ff.lib`` of the same run, written
before ``7336d67``. The SDC is ``sdc/llr_top_func_full.sdc`` with the clock
tree built, and parasitics are estimated from placement::

    LEVEL=llr_top BUILD_DIR=<copy of the top build> DB=6_2_hold.odb \
      openroad -threads 2 -exit scripts/core_input_min.tcl

For every pin group it takes the earliest timed arrival at FF, rise and fall
searched apart, and subtracts the late ``clk_core`` arrival at the partition's
pin and the partition's insertion. The view gives that insertion as 126.0 ps
(``min_clock_tree_path``) to 187.5 ps (``max_clock_tree_path``). We count
from the midpoint, 156.7 ps, and give the margin to the latest register as
well. Two routed partition databases (the partition build folder's current
one and an earlier one) read a mean register arrival at FF of 154.0 and
145.6 ps. The register that ``at_mean_arrival`` picks there has an
early arrival of 143.1 and 133.7 ps, and the 25 ps counts from that, so the
midpoint understates the margin by 13 to 23 ps::

    partition insertion at FF: 126.0 to 187.5 ps, midpoint 156.7 ps
    u_port0/clk_core at FF: early 129.7 ps, late 147.3 ps
    u_port1/clk_core at FF: early 129.4 ps, late 146.9 ps
    u_port2/clk_core at FF: early 129.3 ps, late 146.9 ps
    u_port3/clk_core at FF: early 129.0 ps, late 146.5 ps
    every pin group meets its minimum input delay

In ps, worst first. The margin is the arrival less the pin's late clock and
the insertion. The top's hold slack is the worst at the group's pins against
the view's hold arcs.

.. list-table::
   :header-rows: 1

   * - partition
     - pin group
     - earliest arrival
     - margin (mean)
     - margin (latest register)
     - top hold slack
     - earliest pin and its startpoint
   * - ``u_port3``
     - ``core_tx_data``
     - 343.7
     - **40.5**
     - 9.7
     - 79.8
     - ``data[27]`` from ``u_staging.data[3][27]``
   * - ``u_port2``
     - ``core_tx_data``
     - 344.2
     - 40.6
     - 9.8
     - 81.5
     - ``data[12]`` from ``u_staging.data[1][12]``
   * - ``u_port1``
     - ``core_tx_data``
     - 350.1
     - 46.4
     - 15.6
     - 82.8
     - ``data[18]`` from ``u_staging.data[2][18]``
   * - ``u_port0``
     - ``len``, ``seq``, ``tc``
     - 352.6
     - 48.6
     - 17.8
     - 120.8
     - ``tc[0]`` from ``u_staging.tc[2][0]``
   * - ``u_port2``
     - ``len``, ``seq``, ``tc``
     - 358.8
     - 55.3
     - 24.5
     - 121.9
     - ``seq[8]`` from ``u_staging.seq[1][8]``
   * - ``u_port0``
     - ``sop``, ``eop``, ``abort``
     - 367.3
     - 63.3
     - 32.5
     - 132.9
     - ``sop`` from ``u_staging.sop[0]``
   * - ``u_port3``
     - ``len``, ``seq``, ``tc``
     - 370.9
     - 67.6
     - 36.8
     - 137.0
     - ``len[2]`` from ``u_staging.len[1][2]``
   * - ``u_port0``
     - ``core_tx_data``
     - 372.1
     - 68.1
     - 37.3
     - 103.6
     - ``data[93]`` from ``u_staging.data[1][93]``
   * - ``u_port3``
     - ``sop``, ``eop``, ``abort``
     - 383.3
     - 80.1
     - 49.3
     - 132.0
     - ``sop`` from ``u_staging.sop[1]``
   * - ``u_port2``
     - ``sop``, ``eop``, ``abort``
     - 386.7
     - 83.1
     - 52.3
     - 133.3
     - ``sop`` from ``u_staging.sop[3]``
   * - ``u_port1``
     - ``len``, ``seq``, ``tc``
     - 391.0
     - 87.3
     - 56.6
     - 159.0
     - ``len[4]`` from ``u_staging.len[1][4]``
   * - ``u_port3``
     - ``core_tx_valid``
     - 392.2
     - 88.9
     - 58.1
     - 114.1
     - from ``u_staging.cut_for_link``
   * - ``u_port1``
     - ``sop``, ``eop``, ``abort``
     - 395.6
     - 91.9
     - 61.1
     - 136.1
     - ``abort`` from ``u_staging.cut_for_link``
   * - ``u_port0``
     - ``core_tx_valid``
     - 406.5
     - 102.5
     - 71.7
     - 132.4
     - from ``u_staging.unsent[0]``
   * - ``u_port2``
     - ``core_tx_valid``
     - 412.8
     - 109.2
     - 78.4
     - 134.4
     - from ``u_staging.cut_for_link``
   * - ``u_port1``
     - ``core_tx_valid``
     - 434.3
     - 130.6
     - 99.8
     - 156.2
     - from ``u_staging.cut_for_link``
   * - ``u_port2``
     - ``core_rx_ready``
     - 451.5
     - 147.9
     - 117.1
     - 178.3
     - from ``u_rx_skid.full[1]``
   * - ``u_port1``
     - ``core_rx_ready``
     - 473.2
     - 169.5
     - 138.7
     - 199.3
     - from ``u_rx_skid.full[0]``
   * - ``u_port0``
     - ``core_rx_ready``
     - 496.4
     - 192.4
     - 161.6
     - 221.8
     - from ``u_rx_skid.full[1]``
   * - ``u_port3``
     - ``core_rx_ready``
     - 502.0
     - 198.7
     - 168.0
     - 227.0
     - from ``u_rx_skid.full[1]``

The credit pins, which keep 0 ps, arrive at 376.6 to 382.8 ps, with margins
of 73.0 to 78.8 ps. The top puts the switch-core change at its own mean
register arrival, and its hold repair pads these ports against the view's
hold arcs.

The worst path shows why the reason in ``7336d67`` is incomplete. The staging
register is clocked 31.8 ps before the partition's registers (271.4 ps
against 146.5 + 156.7 ps). Its clock-to-output is 39.2 ps at FF, and the
select logic adds 33.1 ps::

    0.34  271.42 ^ g_port[3].u_staging.data[3][27]$_DFFE_PP_/CLK (SDFHx1_ASAP7_75t_R)
   39.22  310.64 v g_port[3].u_staging.data[3][27]$_DFFE_PP_/QN (SDFHx1_ASAP7_75t_R)
   ...
    1.55  343.73 ^ u_port3/core_tx_data[27] (llr_port)
          343.73   data arrival time

The 25 ps therefore rests on the top's tree keeping its staging registers
within about a clock-to-output of the partition's registers, not on the
clock-to-output alone. The check that binds it is the top's hold at these
pins against the view, which reads +79.8 ps at worst here.

The reset's assertion, timed in the same session with the top's hold
exception lifted and OpenSTA's set and reset arcs switched on, reaches
``core_rx_ready`` at 358.2 ps at the earliest (``u_port1``, falling) from a
0 ps input delay at ``rst_core_n``. That is a margin of 54.6 ps from the
midpoint, but it is only a figure for the record, because the reset can
assert at any time.

Bad input
---------

With the registered groups' limit raised to 45 ps, above the measured
40.5 ps, the same script marks both groups below it and stops::

    u_port3  core_tx_data  256  343.7 rise  146.5  40.5  9.7  45.0  79.8  ... BELOW
    u_port2  core_tx_data  256  344.2 fall  146.9  40.6  9.8  45.0  81.5  ... BELOW
    Error: core_input_min.tcl, 134 2 pin groups reach their partition earlier than its minimum input delay

The credit pins would not have served as the bad input here, since the top
delays them beyond 25 ps. The cone walk shows its bad inputs in the table
above. Both ``core_rx_ready`` and the credit pins list input ports.

Not run
-------

* The top is measured on placement parasitics of the placed top after hold
  repair, not on a routed or extracted top. Routing can move these arrivals
  by some picoseconds either way.
* Only FF and func_full were measured. func_half shares the ``clk_core``
  side, and its view was not loaded.
* The partition's insertion is taken from the view. The mean of the
  partition database behind the view was not measured, because the top run
  does not record which database that was. The two databases that we measured
  both lie below the midpoint used.
* Neither ``signoff`` nor flat timing was run for this check.
