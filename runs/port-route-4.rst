port-route-4: split core-side budget and early port flops
=========================================================

``make port-route-report THREADS=4`` and ``make port-gds THREADS=6`` on commit
``009aa89``, from synthesis, then ``signoff run signoff/llr_port.toml -j 4``.
Against ``port-route-3`` this run changes three things:

- The beat fields of the transmit stream (``core_tx_data``, ``core_tx_sop``,
  ``core_tx_eop``, ``core_tx_len``, ``core_tx_seq``, ``core_tx_tc``,
  ``core_tx_abort``) get an input budget of 500 ps instead of 700 ps. Only
  ``core_tx_valid`` waits for the top's decision on ``core_tx_free``, and the
  top now forms ``core_tx_sop`` without it (``port_staging``, ``filler_due``).
- The clock-tree stage clocks the read pointer synchronizer three tree levels
  early, the write pointer two and ``core_rx_valid`` one.
- Global route repairs the slew of the ``scan_mode`` net with its case
  analysis lifted, as placement does.

A TX FIFO input register was tried first (``3090280``). Its review found that
the storage would then be written 9 core cycles after the frame-table read in
the worst slot phase, against the limit of 8, so it was taken out again
(``2965adc``, review row 41).

Global route
------------

The first pass, with the budget split alone, cleared the TX FIFO storage but
left the flops on their own leaves late against the mean, which the lifted
TX FIFO entries set (``6_3_timing_func_full.rpt``, SS setup and hold, FF
hold)::

    ss     setup     -13.7        3  u_tx_fifo.write_bin[2]$_SDFFE_PN0P_/QN -> core_tx_free[3]
    ss     hold      -28.7        9  core_rx_ready -> u_rx_fifo.core_rx_valid$_SDFFE_PN0P_/D
    ff     hold      -26.6       20  core_tx_valid -> u_tx_fifo.write_bin[3]$_SDFFE_PN0P_/D

The write pointer sat 60 ps after the reference register at both corners and
``core_rx_valid`` 56 ps after it at FF. With the write pointer two levels up
and the read pointer synchronizer two, ``core_tx_free`` still missed by 13.2 ps
from the synchronizer and ``core_rx_valid`` hold by 22.8 ps. A variant without
the entry lift crashed twice in ``remove_buffers`` of the PCS hold trim
(signal 11 in ``GlobalRouter::removeNet``) and was not pursued. The committed
settings give, on the same placement:

.. list-table::
   :header-rows: 1

   * - global route, ps
     - port-route-3
     - budget split only
     - port-route-4
   * - setup SS
     - +0.4 (``core_tx`` into the storage)
     - -13.7 (``core_tx_free``)
     - 0.0 (``core_tx_free`` from the link reset)
   * - hold SS
     - 
     - -28.7 (``core_rx_valid``)
     - +4.9
   * - hold FF
     - -20.3 (1,859 endpoints)
     - -26.6 (20)
     - -4.0 (4, ``core_rx_ready`` into the RX FIFO output register)
   * - global-route overflow
     - 0
     - 0
     - 0
   * - utilization
     - 
     - 59.6%
     - 59.6%

The global-route report picks its reference register before it reads any
parasitics, so it placed the mean about 14 ps early against sign-off. Read
the other way round on the same databases (parasitics first, SS alone), the
worst setup at global route is -19.7 ps here, against -25.1 ps at sign-off.

Detailed route converged in six iterations (13,750 markers after the first, 0
at the end), 2,710 s at 6 threads beside other runs.

Sign-off
--------

``signoff run signoff/llr_port.toml -j 4`` gives SIGNOFF FAIL with 24 checks
passing. Hold now meets at every corner and in every mode, and the
``scan_mode`` slew meets its limit, so sign-off asks to remove both pending
rows::

    fail pending/slew/*: nothing fails under the pending row llr_port:electrical:slew/*: remove the row
    fail pending/hold/*: nothing fails under the pending row llr_port:slack:hold/*: remove the row
    fail setup/func_full/SS: -0.02514 ns (at least 0), core_rx_ready to u_rx_fifo.core_rx_data[216]$_SDFFE_PP0P_/D; 87 of 21219 endpoints miss, by 1.021 ns in all

.. list-table::
   :header-rows: 1

   * - check
     - port-route-3
     - port-route-4
   * - setup, SS, func_full and func_half
     - -2.5 (9), ``core_tx_data`` into the storage
     - -25.1 (87), ``core_rx_ready`` into the RX FIFO output register
   * - hold, SS / TT / FF
     - -0.5 / -5.8 / -13.0
     - met at every corner
   * - ``scan_mode`` slew
     - 329.6 ps against 320
     - met
   * - clocks (port registers, skew, slew)
     - pass
     - pass, 21 of 21
   * - DRC, LVS, routing, IR, crossings, bench, gate-level bench, coverage
     - pass
     - pass

The ``record`` check also fails, because the figures moved from those
recorded for this configuration (setup, hold, power, timed endpoints, wire
length, exceptions). Mutants and goals run as before (the workload's
199 Gb/s).

The miss is the RX FIFO output register's enable from ``core_rx_ready``
(600 ps budget): an input buffer, two gates and a BUFx6f to 61 loads, 116 ps of
it on the last wire, against a capture clock 6.7 ps ahead of the reference
register (``u_link_sync.u_rx_credit.err_beats[0][40]`` at 266.2 ps).

ECO
---

The ECO first read -2.6 ps on 9 endpoints, with all three corners loaded in
one session. A session of SS alone reads sign-off's -25.1 ps, so the ECO now
loads the slow corner alone. Its Vt swaps (57 cells) take setup to -13.9 ps;
what remains is ``core_tx_valid`` into the write pointer (7 endpoints), whose
flops sit 22.6 ps ahead of the reference, two tree levels up, while
``core_tx_free`` from them keeps +29.6 ps. That is the cause that run
``port-route-5`` takes on, with the write pointer one level up.

The first ECO database had 179 signal nets without a wire: in the ECO's
timing session the global router drops the wires of each net on a swapped
cell. Its sign-off failed on parasitics and was stopped. The swaps are now
made in a session of their own (``flow/port_eco_swap.tcl``), which on this
database kept every wire and extracted all 46,128 loaded nets.

What was not run
----------------

The ECO database of this run was not signed off, and no top was built on it.
