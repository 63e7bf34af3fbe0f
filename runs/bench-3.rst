bench-3: a link reset must keep CRC_ERRORS
==========================================

A fault was shown to pass every bench run: ``link_sync`` without the reset of
``crc_seen`` (``rtl/port/link_sync.sv``, the first line of the event block's
reset branch). ``crc_seen`` is the core domain's copy of the port domain's CRC
event toggle, and an event is a change between the two. ``rst_portN_n`` resets
the toggle to 0. Without its own reset, ``crc_seen`` keeps the toggle's old
value through the link reset, and when that value was 1 the first core cycle
after the release sees a change and counts one bad frame that never arrived.
The counters are cleared by ``rst_core_n`` alone (Interface, Registers), so
the extra count stays in ``CRC_ERRORS``.

No run had a link reset after an odd number of bad frames followed by a read
of ``CRC_ERRORS``. ``rate_link_check`` compares the counter over 800 ns after
the link is up again, which starts after the extra count.

Test
----

test=errors ends with three bad frames counted on every port. It now resets
each port's link in turn, at the minimum length, on an idle link after the
drain, waits for the partner's restart and the link up, and requires
``CRC_ERRORS`` to read the same count. The partner is not reset, so it sends
only whole frames, and a frame cut at the block's own receiver by the reset
has no ``sop`` after it and is not counted (Interface, Receive rules). A
1000 ns wait after the last reset lets port 3's credit return before the end
checks, which otherwise found ``sw3_tx_tc_ready`` low.

We planted the fault in a scratch copy of the RTL (not committed), in the
``link_sync`` module, so all four ports carry it. The bench was built with the
Verilator command that sign-off's bench check writes beside its log
(``build.log.cmd``).
Each port's check reads its own counter, so port 0's failure stands without
the other three.

.. list-table::
   :header-rows: 1

   * - RTL
     - bench
     - test=errors
     - other runs
   * - fault planted
     - before (``d93f8d7``)
     - BENCH PASS
     - test=reset_port and test=reset_min pass
   * - fault planted
     - after (``1bc91be``)
     - BENCH FAIL on ``+verilator+seed+1`` to ``+6``, on every port: ``CRC_ERRORS is 4 after rst_port0_n on an idle link, expected 3``
     - the other 12 runs of both levels' lists pass
   * - unchanged
     - after (``1bc91be``)
     - BENCH PASS on seeds 1 to 6
     -

Function runs
-------------

``signoff run signoff/llr_top.toml --only lock,design,bench,mutants,coverage
-j 8`` and the same for ``signoff/llr_port.toml`` with ``-j 6``, on the
content of ``1bc91be``. Every check passes at both levels. The draw holds no
lost reset of ``crc_seen``, so the mutant figures do not move.

.. list-table::
   :header-rows: 1

   * - level
     - bench
     - coverage, lines / branches
     - mutants, all / control
     - simulation time of the runs
   * - ``llr_port``
     - 18 of 18 items
     - 100% / 99.68% (315 of 316)
     - 26 of 30 / 16 of 20
     - 21.4 s
   * - ``llr_top``
     - 25 of 25 items
     - 99.85% / 99.68% (628 of 630)
     - 28 of 30 / 15 of 20
     - 21.4 s

Not checked
-----------

- Sign-off's gate-level bench has not run the new check. It needs the
  synthesized and the final netlists of both levels, and no build of them
  exists in this build folder.
- The same fault on ``drop_seen``, the copy of the RX drop toggle one line
  below, also passes every run of both levels' lists (planted the same way,
  ``+verilator+seed+1``). It would add one count to ``RX_DROPS`` after a link
  reset that follows an odd number of drops. No run reads ``RX_DROPS`` after
  such a reset, and no test for it was added here.
