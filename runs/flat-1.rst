flat-1: clock trees and timing across both levels, before the top is routed
============================================================================

``make flat`` with the routed partition of ``port-route-1`` (its own netlist
and extracted SPEF, read once for each copy) and the top as it stands after
its clock trees and hold repair (``top-cts-1``, ``6_2_hold.odb``, with
placement-estimated parasitics written for the run), one corner a session.
The top is not routed, so every top figure here is an estimate, and the
SRAM figures rest on typical-only views.

::

    clock / root                  sinks     min    mean     max    skew  ports spread   slew
    clk_core                      25373   464.4   526.6   607.0   142.6  16275   62.0  240.9
      u_core_clock_mux            10285   464.4   529.2   607.0   142.6                240.9
      u_port0/u_core_test_mux      3772   485.0   501.2   513.1    28.1                 39.1
    clk_pf0                        6521   330.7   348.2   374.3    43.6    583   21.1   43.4
    hclk                             56   187.9   207.7   226.7    38.8     48   19.8   21.7

.. list-table::
   :header-rows: 1

   * - figure (SS)
     - target
     - flat-1
   * - clk_core skew across both levels
     - 100 ps
     - 142.6 ps (missed)
   * - clk_core insertion
     - 595 ps
     - 607.0 ps (missed)
   * - clk_core port-path registers from the mean
     - 40 ps
     - 62.0 ps (missed)
   * - port clock skew, func_full and func_half
     - 80 ps
     - 43.6 ps
   * - port clock insertion from the top's pin
     - 420 ps
     - 374 to 376 ps
   * - worst clock-pin slew at a top register
     - (sign-off: 60 ps at TT)
     - 240.9 ps

Each partition's own core tree spans 28 ps; the skew and the insertion miss
come from the top's tree, whose registers span 464 to 607 ps. The clock-pin
slew of 241 ps at top registers is on estimated parasitics and has not been
traced yet.

Flat timing failed in every mode and corner on these inputs (func_full at SS:
clk_core setup -2,605.6 ps, 10,138 failing endpoints). The worst paths run
from the top's staging entries into the partitions' TX FIFO storage through
chains of about 45 hold buffers, which the top's hold repair put on the PCS and
core-side pins against the partition views' hold arcs (``top-cts-1``). In
scan shift, ``scan_en`` at the top is an unbuffered net with 10,476 loads
(12.8 pF), because ``sdc/llr_top_scan_shift.sdc`` holds it at 1 and the top's
placement buffers no net under case analysis; the partition's SDC leaves it
free. These are the next pass's work; nothing here is signed off.
