top-gr-5b: the overflow at the columns of banks 1 and 2, and a write bus per port
================================================================================

The global route of run top-route-5 overflowed on 379 edges, all horizontal,
at x = 120 to 145 um and 200 to 240 um and y = 200 to 280 um. We read its
global-route database and guides to find which nets cross there, and tried
two fixes at global route. The stage scripts were called directly at 4
threads or less in a build folder of their own. The global-route step ran as
``flow/layout.mk`` runs it (route estimate, route repair, global route). No
detailed route and no sign-off ran, except the top's bench, design and
coverage checks.

Cause
-----

Each port's staging packs into one half of its region, the east half for
port 0 and the west half for ports 1 to 3, so all four lie between the
columns of bank 0 and bank 3. On the global-route database of top-route-5:

.. list-table::
   :header-rows: 1

   * - staging band, y = 179.6 to 272.2 um
     - cells
     - cell use
     - pins per um2
   * - packed halves of the staging regions
     - 5,341 to 5,972
     - 26.8 to 31.1%
     - 10.8 to 12.8
   * - other halves
     - 1,142 to 1,898
     - 5.4 to 8.2%
     - 2.1 to 3.5
   * - columns of banks 1 and 2
     - 2,648 and 3,080
     - 14.4 and 16.2%
     - 7.5 and 8.4
   * - columns of banks 0 and 3
     - 994 and 1,026
     - 8.7 and 7.6%
     - 2.6

No crossbar net has to cross the outer columns, because bank 0's and bank 3's
traffic all arrives from one side and ends there. The inner columns lie in
the middle of the crossbar and carry the traffic of the banks beyond them.
Counted on the guides, the nets that cross a north-south line through the
band on M2, M4 and M6 are:

.. list-table::
   :header-rows: 1

   * - line at x (um)
     - 47 (bank 0)
     - 125 (bank 1, west edge)
     - 133 (bank 1)
     - 176 (die centre)
     - 205 (port 2's staging, beside bank 2)
     - 219 (bank 2)
     - 305 (bank 3)
   * - nets
     - 910
     - 2,903
     - 2,426
     - 2,240
     - 2,861
     - 2,680
     - 435

The band gives 4,840 horizontal tracks after the adjustments (M2 1,801,
M4 1,736, M6 1,302), and M2 also loses tracks to pin access. At x = 125 um
the 2,903 nets were 816 entry data, 1,083 bank read data and 774 nets inside
the forward muxes.

The forward muxes make it worse. Each bank's 4:1 select maps to a chain of
AO21 gates, one for each port's data, and with the bank logic in no region
the placer puts each gate next to its port. Near ports 1 and 2 the only space
outside a region is the inner columns. Column 1 held 1,491 bank cells and
column 2 held 1,749, of which 749 and 898 belonged to other banks (bank 0
had 377 cells in column 2, bank 3 had 375 in column 1), against 438 and 388
in the outer columns. Each bank's write data then crosses the die as the
mux chain's internal nets (median 94 um) instead of as entry data (median
17 um, from the entry to the first gate).

The nets on the 230 overflowing tiles (4,622 net crossings, the congestion
report's source lists, buffered segments traced back to their source):

.. list-table::
   :header-rows: 1

   * - group
     - share of crossings
     - nets
     - length (HPWL, median)
   * - bank read data (one bank to entry k of all four ports)
     - 32.3%
     - 1,214
     - 274 um
   * - entry data to the forward muxes
     - 29.3%
     - 1,348
     - 17 um
   * - staging nets of the neighbouring port (mostly port 2)
     - 19.5%
     - 808
     - 4 um
   * - forward mux chains
     - 14.3%
     - 623
     - 94 um
   * - clock
     - 0.8%
     - 31
     -
   * - other
     - 3.8%
     - 145
     -

The worst 10 um strip of the band is x = 200 to 210 um, where port 2's
staging meets bank 2's column: 43.9% cell use and 18.0 pins per um2. The
tiles at x = 200 to 210 um and 220 to 230 um hold 326 of the 379 edges.

Fix 1: bank logic held in its column and channel
-------------------------------------------------

Commit ``c983022`` gave each bank a region covering its column and channel
(x of the channel, y = 179.6 to 356.2 um), so that the forward muxes of the
far banks would leave the inner columns. Timing-driven global placement
diverged (``GPL-0305``, step length not a number) near iteration 4,650. The
regions left the top level 6,810 um2 of free area, against 19,676 um2 before,
in narrow strips between the regions. The placer's repair then added
1,726 um2 of buffers there, and the target density rose to 0.60::

    [INFO GPL-0107] Timing-driven: repair_design delta area: 1725.888 um^2 (+651.58%)
    [INFO GPL-0110] Timing-driven: new target density: 0.60343015
    [ERROR GPL-0305] RePlAce diverged during gradient descent calculation, ...

The same happened with fix 2 on top. This fix never reached global route, so
it has no figures, and ``9a0888b`` takes it out again.

Fix 2: one write bus per port
-----------------------------

Each port can write only the entry of the bank that it owns in the cycle, so
commit ``567ace3`` moves the select of that entry into the port. The port
drives one 256-bit bus past all four banks, and each bank's forward mux picks
its owner's bus as before. The write side of the crossbar is then four buses
instead of sixteen. The select has four local copies with ``keep``, like the
bank's owner. Synthesis grows by 2,098 cells and 400 um2 (100 um2 a port).
The top's bench passes with the same figures as before (199 Gb/s, 5,350
cycles, 100 Gb/s at half rate, 26 rescale cycles), and fails
(``replay_stop``, corrupt frames) with the select one slot early.

Run from floorplan on the new netlist, with the floorplan and stage scripts
of top-route-5. The reference is top-route-5's placement taken through the
same three global-route sessions (run top-gr-5, ten iterations), whose route
estimate is top-route-5's global route.

.. list-table::
   :header-rows: 1

   * - figure
     - top-gr-5
     - fix 2
   * - route estimate: overflow M2 / M3 / M4 / M6 (edges)
     - 195 / 1 / 138 / 45
     - 19 / 0 / 17 / 3
   * - route estimate: overflow total
     - 379
     - 39
   * - route estimate: setup WNS / TNS, in the session (ps)
     - -116.4 / -4,921.2
     - -103.5 / -3,746.1
   * - route estimate: wirelength (um)
     - 2,303,861
     - 2,118,830
   * - route estimate: worst setup into the access stage (ps)
     - -83.5
     - +16.0
   * - repair stage: setup WNS / TNS before and after (ps)
     - -102.4 / -2,834.0 to -25.2 / -106.3
     - -67.6 / -1,252.5 to -28.8 / -133.2
   * - global route: overflow M2 / M3 / M4 / M6 (edges)
     - 198 / 3 / 114 / 70
     - 17 / 1 / 21 / 4
   * - global route: overflow total
     - 385
     - 43
   * - global route: setup WNS / TNS, hold WNS (ps)
     - -96.8 / -5,121.3, -18.7
     - -92.3 / -2,022.6, -25.5
   * - global route: slew and capacitance violators
     - 407
     - 116
   * - congestion picture of the route estimate: tiles at full use, highest use
     - 941, 181%
     - 844, 170%

The access-stage row is the worst path into ``stage_data`` on the route
estimate, read as SPEF in a fresh session at SS. In top-gr-5 it ran from a
bank's owner copy through the mux chain spread across the die. With fix 2 it
starts at the port's select copy (``write_bank``), whose two buffer levels
take 164 ps, and meets timing by 16.0 ps, so the new select is not the limit
but has little to spare. The worst slew after global route, 515 ps, is on a
decoded select of bank 1's forward mux, and 51 of the 116 violators lie in
bank 1's logic.

The nets across the band fall most at the inner columns:

.. list-table::
   :header-rows: 1

   * - line at x (um)
     - 47
     - 125
     - 133
     - 176
     - 205
     - 219
     - 305
   * - top-route-5
     - 910
     - 2,903
     - 2,426
     - 2,240
     - 2,861
     - 2,680
     - 435
   * - fix 2
     - 905
     - 1,982
     - 2,136
     - 2,151
     - 2,196
     - 1,959
     - 472

The 39 edges left all lie at x = 140 to 150 um, y = 230 to 280 um, on the
east edge of bank 1's column. Bank read data takes 41% of their crossings,
port 1's staging 24%, the mux chains 16% and the write buses 14%. The forward
muxes still spread their gates along the buses. Column 1 now holds 2,090
bank cells, 1,426 of them from banks 0, 2 and 3, at 9.0 pins per um2, and
the outer columns only about 145 each.

Pictures: ``runs/top-gr-5b_congestion.png`` (route estimate of fix 2, same
scale as ``runs/top-route-5_congestion.png``) and ``runs/top-gr-5b_place.png``.

Not run
-------

- Fix 1 has no global route, because its placement diverged.
- Of sign-off, only the bench, design and coverage checks ran on the changed
  RTL (``build/signoff/topcong_bench`` and ``topcong_design``), and passed.
  Mutants, gate-level simulation and the netlist checks did not run, and
  there is no detailed route.
- The remaining 43 edges are left. Keeping the forward muxes in their own
  columns, without taking the free space from the placer's repair buffers, is
  the next step.
- The fix-2 run stopped at global route, so the detailed router's run time
  on it is not known.
