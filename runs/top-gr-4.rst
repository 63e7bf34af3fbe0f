top-gr-4: balanced clk_core branches and the top's shift feed on the scan_clk trunk
===================================================================================

The top's clock-tree, hold and global-route stages, run again on the
placement of run top-gr-2 (same RTL, floorplan and partition views). The
stage scripts were called directly with ``openroad`` at 4 threads, in a build
folder of their own, as in top-gr-2. There were two trials. Trial A ran the
scripts of commit ``a865dbc`` and trial B those of ``b0af5af``. No detailed
route and no sign-off ran.

The figures on the route estimate come from the global-route session itself
(``estimate_parasitics -global_routing``). For ``scan_shift`` the same
estimate was written as SPEF in that session (one file a corner) and read
into a ``scan_shift`` session of the global-route database. Note that
``estimate_parasitics -global_routing`` in a fresh session of a global-route
database does not see the route. On the database of top-gr-2 it gave a shift
register mean of 845.6 ps, close to the 852.0 ps on placement parasitics,
so the figures of this run are not compared with route-estimate figures taken
that way.

clk_core tree
-------------

The tree builder balances the levels below the 109 clock gates, but leaves
whole branches apart. In top-gr-2 the north band came in at 437 ps and the
bank channels at 580 ps on the route estimate. The clock-tree stage now adds
a branch balance after the SRAMs have joined their leaves:

- The late arrival of every ``clk_core`` sink of the top is taken on
  placement parasitics, and the latest one is the ceiling.
- The tree is walked from the root buffer down. A node (clock buffer or
  clock gate) whose sinks all lie below the window gets a chain of BUFx2 at
  its input, enough to lift its earliest sink into the window, and never so
  many that its latest sink passes the ceiling. Its children are then judged
  with that delay added.
- A register that stays early on a leaf whose other sinks are late gets a
  chain at its own clock pin.
- The walk is repeated until no sink is left below the window.

Trial A used a 70 ps window. On the route estimate the groups did not move
alike:

.. list-table::
   :header-rows: 1

   * - group
     - sinks
     - route estimate less placement, median (ps)
     - 90th percentile (ps)
     - largest (ps)
   * - staging
     - 4,832
     - 16.5
     - 41.7
     - 66.7
   * - boundary registers
     - 4,432
     - 13.5
     - 19.0
     - 28.4
   * - north band
     - 3,265
     - 7.4
     - 17.5
     - 48.6
   * - SRAM clock pins
     - 12
     - 6.5
     - 10.7
     - 27.9
   * - bank channels (rising edge)
     - 1,104
     - 5.0
     - 7.5
     - 15.8

The late staging sinks sit on a few leaves of the staging gates' subtrees
(``clkbuf_leaf_*__38152_`` and ``__38153_`` among them), 534 to 553 ps on
placement parasitics and 580 to 605 ps on the route estimate. Trial A also
had two faults of its own:

- The trunk balance delayed the partitions by one buffer (13.6 ps early,
  then 22.9 ps late) and then the whole top tree by one more, which put
  30 ps on every top sink::

      trunk round 0: top registers 494.9 ps (13637), partition pins 207.3 207.0 206.9 206.5, partition registers 481.3 ps, 13.6 ps early, 0 delay buffers
      trunk round 1: top registers 487.8 ps (13637), partition pins 236.6 236.3 236.1 235.8, partition registers 510.6 ps, -22.9 ps early, 1 delay buffers
      trunk round 2: top registers 518.4 ps (13637), partition pins 236.6 236.3 236.1 235.8, partition registers 510.6 ps, 7.8 ps early, 2 delay buffers

- One bank register stayed at 470.3 ps on a leaf that also fed late sinks.

Trial B counts the staging sinks 12 ps late in the balance, uses a 65 ps
window, delays a lone early register at its pin, and stops the trunk balance
once its last chain has passed the mean::

    branch balance round 0: 14717 sinks 386.9 to 532.1 ps, 9194 below 467.1 ps, 0 delay buffers
    branch balance round 1: 14717 sinks 465.1 to 534.0 ps, 62 below 467.1 ps, 30 delay buffers
    branch balance round 2: 14717 sinks 468.1 to 534.0 ps, 0 below 467.1 ps, 35 delay buffers
    trunk round 0: top registers 498.0 ps (13637), partition pins 207.3 207.0 206.9 206.5, partition registers 481.3 ps, 16.7 ps early, 0 delay buffers
    trunk round 1: top registers 490.9 ps (13637), partition pins 236.6 236.3 236.1 235.8, partition registers 510.6 ps, -19.7 ps early, 1 delay buffers

(The staging sinks are counted 12 ps late in these lines.)

Clock arrivals after the tree (placement parasitics, SS, late rise, ps):

.. list-table::
   :header-rows: 1

   * - group
     - top-gr-2
     - trial A
     - trial B
   * - partitions (pin + 274.4 ps)
     - 480.3 to 480.7
     - 509.9 to 510.3
     - 509.9 to 510.3
   * - SRAM clock pins
     - 518.5 to 570.4
     - 509.4 to 561.3
     - 481.1 to 531.8
   * - staging
     - 440.5 to 552.6
     - 496.3 to 554.4
     - 460.6 to 518.1
   * - bank channels
     - 471.9 to 572.5
     - 461.0 to 561.2
     - 469.9 to 534.2
   * - boundary registers
     - 440.0 to 571.2
     - 493.2 to 562.1
     - 475.1 to 532.6
   * - north band
     - 426.3 to 571.0
     - 491.8 to 561.9
     - 466.7 to 532.4
   * - setup WNS after the tree's repair (ps)
     - -46.6
     - -32.4
     - -7.5

Clock arrivals on the route estimate (SS, late rise, ps), min / median / max,
from ``runs/top-gr-2_global_route.txt`` and ``runs/top-gr-4_global_route.txt``
(trial B; ``runs/top-gr-4_clock_tree.txt`` holds its tree stage). Both are
written by ``write_clock_latency`` in ``flow/clock_latency.tcl``.

.. list-table::
   :header-rows: 1

   * - group
     - sinks
     - top-gr-2
     - trial A
     - trial B
   * - partitions (pin + 274.4 ps)
     - 4
     - 473.3 / 478.2 / 479.3
     - 513.1 / 518.4 / 522.3
     - 510.4 / 522.3 / 523.2
   * - SRAM clock pins
     - 12
     - 524.1 / 544.2 / 568.5
     - 522.1 / 542.2 / 564.6
     - 488.4 / 520.9 / 531.7
   * - staging
     - 4,832
     - 460.0 / 484.5 / 578.4
     - 504.6 / 541.0 / 608.8
     - 469.3 / 507.5 / 550.0
   * - bank channels
     - 2,172
     - 475.0 / 529.2 / 579.8
     - 470.3 / 535.7 / 573.7
     - 474.6 / 507.8 / 540.2
   * - boundary registers
     - 4,432
     - 452.9 / 471.1 / 569.5
     - 507.2 / 528.6 / 566.2
     - 491.2 / 512.2 / 536.3
   * - north band
     - 3,265
     - 437.2 / 520.4 / 569.1
     - 502.7 / 526.3 / 572.1
     - 474.3 / 501.0 / 540.6
   * - all sinks, spread
     - 14,721
     - 142.6
     - 138.5
     - 80.7

In trial B every ``clk_core`` sink group of the top, the partitions'
registers and the SRAM clock pins lie between 469.3 and 550.0 ps, within the
100 ps flat skew target, and the latest arrival is 45 ps under the 595 ps
insertion target. The 4,477 registers that the ``sw*`` ports reach, or that
reach them, lie 22.4 ps below to 30.4 ps above the mean of the top's
13,637 registers (505.9 ps), and 30.1 ps below to 22.6 ps above their own
mean, both within 44 ps. Trial A's were -27.7 / +31.3 ps from the top's mean.
These port-register figures are taken at the top alone, with the
partitions as their views, and not by sign-off.

The balance added 35 delay buffers to the tree in trial B (19 in trial A).
The trunk balance added one buffer on the partitions' side in trial B, and
one on each side in trial A. Cell counts and area were not taken.

Timing on the route estimate
----------------------------

.. list-table::
   :header-rows: 1

   * - figure
     - top-gr-2
     - trial A
     - trial B
   * - setup WNS / TNS, func_full, SS (ps)
     - -5.3 / -57.2
     - -85.5 / -3,220.2
     - -116.3 / -1,585.4
   * - hold WNS, func_full, SS and FF (ps)
     - -48.8 (partitions' ``scan_in3`` to ``scan_in7``)
     - -18.2
     - -15.5
   * - global-route overflow (edges)
     - 634
     - 613
     - 639
   * - hold buffers of the func_half stage
     - 2,594
     - 415
     - 1,834

Setup at the tree stage was -7.5 ps in trial B, but on the route estimate it
is -116.3 ps, against -5.3 ps in top-gr-2. The worst path runs from
``g_port[0].u_replay.flushing_north`` in the north band across the die to
``g_bank[3].u_bank.stage_ce``::

     489.6  489.6   clock network delay (propagated)
     184.3  673.9 ^ g_port[0].u_replay.flushing_north$_DFF_P_/QN (SDFHx1_ASAP7_75t_R)
     128.0  801.8 ^ g_port[0].u_replay.cell_163/Y (AND5x2_ASAP7_75t_L)
     ...
     175.9 1119.4 ^ place33525/Y (BUFx2_ASAP7_75t_L)
      ...
      97.4 1342.8 ^ g_bank[3].u_bank.stage_ce$_SDFF_PN0_/D (SDFHx1_ASAP7_75t_R)
     418.6 1307.5   clock network delay (propagated)
      33.9 1314.8   clock reconvergence pessimism
            -111.4   slack (VIOLATED)

(-111.4 ps in the check session that read the route estimate as SPEF,
-116.3 ps in the global-route session.) Two things fall on it. The data path
has 853 ps of cells and wire, 176 ps of it in one BUFx2 stage
(``place33525``). And the balance took away the skew that helped
such paths in top-gr-2, where the north band launched from 437 ps and the bank
channels captured up to 580 ps. Now both lie near 490 ps, and with the 5%
derates on 470 to 490 ps of tree the capture clock's early arrival is 71 ps
before the launch clock's late one, of which 33.9 ps comes back as common
path. Trial A, with staging late, had its worst paths into the same bank
registers from the staging band (-85.5 ps). The setup repair of the tree
stage runs on placement parasitics and sees neither the wire nor the
route's clock shifts, and no setup repair runs at global route.

The functional hold misses of trial B (-15.5 ps at FF) are at scan inputs of
``g_port[1].u_admission`` and ``g_port[2].u_staging``, which hold repair met
on placement parasitics. The partitions' ``scan_in3`` to ``scan_in7`` now
meet (2.9 ps or more).

Shift clock
-----------

In top-gr-2 the scan input of the ``clk_core`` test mux hung on the
``scan_clk`` pin's input buffer, over about 240 um of signal wire from the
west edge to the middle of the north edge. By the figures of its record,
placement parasitics made that wire about 360 ps slower than the route estimate did, so the shift balance,
made on placement parasitics, was about 140 ps off on the route estimate,
and the 18 delay buffers that the shift hold stage put ahead of the hclk tree
were far too many there.

The mux's scan input now hangs on a BUFx12f beside the mux, fed from the
second buffer of the ``scan_clk`` trunk, so both sides of the balance run on
clock nets of the same kind up to their split. The shift hold stage puts the
partitions' delay below the split (at the trunk's third buffer).

Shift figures at SS, mean late arrival of the 3,215 top registers that the
balance counts against the partitions' registers (pin plus the
``max_clock_tree_path`` of ``scan_clk`` in the partition's ``scan_shift``
view, 365.9 ps):

.. list-table::
   :header-rows: 1

   * - figure
     - top-gr-2
     - trial A
     - trial B
   * - delay buffers, partitions' side / top's side / hclk tree
     - 6 / 1 / 18
     - 0 / 0 / 11
     - 0 / 1 / 11
   * - top registers, placement parasitics (ps)
     - 852.0
     - 691.4
     - 696.0
   * - top registers, route estimate (ps)
     - 493.4
     - 700.6
     - 686.5
   * - partitions' registers against the top's mean, placement (ps)
     - +1.3
     - +3.1
     - -1.5
   * - partitions' registers against the top's mean, route estimate (ps)
     - +136.5 to +149.4
     - +8.7 to +9.9
     - -17.2 to -8.6
   * - ``u_regs`` and ``u_ahb_*`` registers (567), min / mean / max, route estimate (ps)
     - not measured
     - 631.3 / 693.3 / 710.8
     - 632.1 / 679.0 / 702.9
   * - shift hold WNS, SS and FF, route estimate (ps)
     - -193.8 (``u_ahb_reset``)
     - 7.0 (``u_core_reset``)
     - 3.7 (``u_core_reset``)
   * - ``u_ahb_reset`` / ``u_regs`` scan input, hold (ps)
     - -193.8 / -127.9
     - 72.3 / 73.7
     - 55.2 / 57.3

The top-gr-2 figures on the route estimate are those of its record, taken
with a method that this run could not repeat (see above). Trial B keeps the
balance on the route estimate to within 17.2 ps. The registers of ``u_regs``
and ``u_ahb_*`` lie 7.5 ps before the top's mean on average and at most
16.4 ps after it (top-route-2 had the AHB-Lite read registers 688 ps from the
mean against the 500 ps port skew limit in shift, which sign-off judges and
which was not run here). Shift hold meets at every endpoint on the route estimate, the
AHB-Lite reset synchronizer with 55.2 ps and ``u_regs.ahb_hrdata[0]`` with
57.3 ps.


What was not run or not met
---------------------------

- No detailed route and no sign-off ran. The clock figures are from the
  top's own session with the partitions as their views, not from sign-off's
  clocks check or flat timing, and FF clock figures were not taken.
- Setup on the route estimate misses by 116.3 ps (TNS -1,585.4 ps), far worse
  than the -5.3 ps of top-gr-2. The skew target and setup pull apart here,
  since the setup of top-gr-2 lived on the 143 ps spread that the target
  forbids. The north-band to bank paths need either a shorter data path or a
  setup repair that sees the route estimate.
- Functional hold on the route estimate misses by 15.5 ps at FF on scan
  inputs in ``u_admission`` and ``u_staging`` (trial A: 18.2 ps).
- The balance window (65 ps on placement parasitics) and the staging
  allowance (12 ps) are fitted to this placement from trial A. The staging
  subtrees still move by up to 45.7 ps on the route estimate (trial B, 10.6 ps
  in the median), so a new placement can land outside the 100 ps target.
- In shift the partitions' registers are 8.6 to 17.2 ps before the top's mean
  on the route estimate, against the 12 ps that the balance aims at on
  placement parasitics. No shift target is judged on it.
- Global route still overflows (639 edges), and the worst slew on the route
  estimate rose to 655.8 ps at staging cell inputs of ports 0 and 1 (577.3 ps
  in top-gr-2). Neither was worked on here.
- The core reset synchronizer still sits in bank 1's channel.
