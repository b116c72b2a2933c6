Run L: the kit's delay cells for hold repair, and the DRC draws on release 1.2
==============================================================================

Release 1.2 (run K, record "Run K: the ECO stage's port pass, hold margin and slew limit, and release 1.2") carries
13,867 hold buffers at the top against the 12,000 aimed at. The approaches judged before lowered margins: the class
scoping at a 15 ps shift margin (run J), the shift margin at 10 and 5 ps and the input ports' paths at their own
margin (global route only). Each moved buffers from the early repairs into the ECO stage rather than removing them.
This record gives an approach that keeps every margin and changes the cell that the hold repair inserts, and run L,
which takes it through routing, the ECO stage and sign-off with ``--record``. It also gives a third DRC draw on
release 1.2's database. The RTL, the constraints, the budgets, the sign-off configurations, the tile's flow and the
top's flow up to placement are unchanged.

The hold cell
-------------

The platform bars every cell with ``xp`` in its name from all repair, the kit's delay cells ``HB1xp67`` to
``HB4xp67`` among them. The resizer's hold repair picks one cell for a whole repair, the buffer with the most delay
per area, and inserts it between a driver and those of its loads that miss hold, once a pass, until the margin is
met. With the delay cells barred that cell is ``BUFx2``, and an endpoint short of more than one buffer's delay gets a
chain. The kit's figures (RVT, input slew 10 ps, at a load of 0.72 fF for the delay cells and 2.88 fF for
``BUFx2``, the second point of each table):

.. list-table::
   :header-rows: 1

   * - cell
     - area (um2)
     - rise delay at FF (ps)
     - rise delay at SS (ps)
   * - ``BUFx2``
     - 0.0729
     - 16.7
     - 31.6
   * - ``HB1xp67``
     - 0.0583
     - 14.8
     - 28.3
   * - ``HB4xp67``
     - 0.1021
     - 37.8
     - 74.8

On run K's final database the 13,867 hold buffers sit in 9,003 chains: 6,443 chains of one buffer and 2,560 of two
to nine; the 3,258 buffers behind the stream input ports form 1,121 chains (2.9 buffers each). One ``HB4xp67`` gives
about as much delay as two ``BUFx2`` for 70% of their area. The platform's bar has a reason: its delay cells have a
weak output, and run C's ECO session, which did not bar them, buffered two long feeder nets with ``HB1xp67`` cells
whose routed slew reached 471 ps. A hold cell drives one hop to the loads that it delays, placed midway between
driver and load, and the repair resizes it when its own slew or capacitance comes near the limit.

The change (commit 1c178b1, ``flow/common/hold_cells.tcl``): ``with_hold_delay_cells`` frees the cells named in
``HOLD_DELAY_CELLS`` (the four delay cells in every flavour, set in the top's ``config.mk`` only) for one hold repair
and bars them again after it. Setup and slew repairs keep the bar: the tree step and the global-route step now run
``repair_timing -setup`` and then ``-hold`` as two commands, where one command did both before. The repair skips an
endpoint whose setup slack cannot take the cell's delay (about 75 ps at SS for ``HB4xp67``), so each hold repair then
runs once more with the delay cells barred, and ``BUFx2`` mends what is left. The wrapper is used at the tree step
(functional and shift repair), at global route and in the ECO stage (both modes). Every margin stays: 20 ps
functional and 15 ps shift at the tree step and global route, 10 ps in the ECO stage. The tile's flow is unchanged.

A check on run K's global-route database first showed that the resizer takes the freed cells after earlier repairs
of the same session: a hold repair at 25 ps, stopped after 156 insertions, put in 142 ``HB4xp67_ASAP7_75t_R``.

Run L
-----

Run L is ``make -k -j2 signoff NUM_CORES=12 SIGNOFF_FLAGS=--record`` of commit 1c178b1 in a clone where sign-off's lock
check ran, 04:10 to 08:18 UTC on 27 December. It is not a clean run: its build folder was seeded with run K's tile
results and the top's synthesis, floorplan and placement (run K's ``3_place.odb``), with the sources' dates set before
them, so that make started at the top's tree step. Commit 1c178b1 changes only the top's tree-step, global-route and
ECO scripts, a variable that only they read and a dependency of the ECO stage, so the seeded stages are what a clean
run of it would build; that was not checked by a clean run.

.. list-table::
   :header-rows: 1

   * - top, hold repair
     - run K
     - run L
   * - tree step, functional (2,407 endpoints)
     - 4,260 ``BUFx2``
     - 318 ``HB4xp67``, then none left for ``BUFx2``
   * - tree step, shift (5,461 and 5,411 endpoints)
     - 7,304 ``BUFx2``
     - 5,436 ``HB4xp67``, then none
   * - global route (1,287 and 961 endpoints)
     - 724 ``BUFx2``
     - 314 ``HB4xp67``, then none
   * - ECO stage (313 and 116 endpoints)
     - 345 ``BUFx2``
     - 114 ``HB4xp67``, then one ``BUFx2``

At global route run L has 7,999 hold cells (816.7 um2), overflow 0, wire length 957,173 um (run K 970,831) and setup
+19.5 ps at SS on the estimate (run K +22.1). Detailed routing ended with 0 violations. The ECO stage read setup
-39.4 ps at SS on the routed database's extraction (run K -7.0 ps); its setup repair gave 18 cells a faster flavour,
and it ended at +40.7 ps on its estimate. Its floor pass padded the early units, and its port pass brought the worst
port register from 56.3 to 38.9 ps after the mean (``u_frame1_in``). 353 cells changed, 694 nets; its full reroute
took 61 minutes (67 for the stage). The swap stage found three pins at 317.9 ps, over its 310 ps goal, and gave one
driver (``u_cost_merge/queue[0].u_fifo/place13873``, ``BUFx3`` L to SL) a faster flavour; no pin was left over the
goal. The worst setup path at SS on the ECO's routed database was not traced.

Results:

- Tile: **SIGNOFF PASS**, 27 checks (run K's tile, unchanged).
- Top: **SIGNOFF PASS**, 29 checks; the record check is not applicable under ``--record``, which wrote 17 figures to
  ``runs/signoff.csv`` (cell area, hold slack, power, setup slack and wire length changed).
- Own checks: 10 of 11. The top's floorplan check failed with 34 findings: its scan-chain trace (``scan_trace`` in
  ``flow/common/scan_stitch.tcl``) and its scan-enable trace looked through cells named ``BUF*`` only, so every chain
  stopped at its first delay cell. Commit 377c88b lets both look through ``HB1xp67`` to ``HB4xp67`` as through
  buffers (the cells have the buffers' pins A and Y). Run again on run L's final database from that commit, in a
  scratch build folder, the check passed (33 chains, 13,750 scan flops); on a scratch copy with one of the chains'
  delay cells swapped for an inverter it failed ("``scan_out[3]`` traces back to ``hold18378/Y``", 13,338 of 13,750
  flops on a chain). The scan-shift simulation of the same netlist (an own check, which reads ``HB*`` cells as
  buffers) passed 33 of 33 chains inside run L.

.. list-table::
   :header-rows: 1

   * - top, sign-off figures
     - run I (release 1.1.1)
     - run K (release 1.2)
     - run L
   * - hold buffers and cells (``make top-hold-classes``)
     - 20,423
     - 13,867
     - 8,114 (8,110 ``HB4xp67``, 2 ``BUFx2``, 2 ``BUFx4``)
   * - their area
     - 1,488.8 um2
     - 1,010.9 um2
     - 828.1 um2
   * - on scan hops (inside a unit, between units, at ports and tiles)
     - 13,833
     - 7,547
     - 5,513
   * - behind the stream input ports; functional inside the top
     - 2,917; 1,195
     - 3,258; 2,629
     - 1,078; 1,300
   * - placed cells, cell area
     - 63,752, 9,856.1 um2
     - 57,041, 9,307.4 um2
     - 51,325, 9,130.5 um2
   * - power at the workload, clock network
     - 179.08 mW, 11.44 mW
     - 177.48 mW, 10.38 mW
     - 176.57 mW, 10.42 mW
   * - setup at SS
     - +1.4 ps
     - +4.5 ps
     - +17.5 ps
   * - hold at SS, TT, FF
     - +21.3, +11.2, +3.3 ps
     - +11.8, +13.5, +8.7 ps
     - +16.9, +12.3, +6.3 ps
   * - worst slew at SS (limit 320 ps)
     - 318.5 ps
     - 297.5 ps
     - 302.8 ps (``u_cost_merge/queue[0].u_fifo/_1611_/A``)
   * - flat timing: pins over a slew limit; skew at SS, FF
     - 5 (inside tiles); 78.0, 62.2 ps
     - 0; 81.7, 73.4 ps
     - 0; 79.2, 64.6 ps (476.6 to 555.8 ps at SS)
   * - port skew at SS, FF (limit 50 ps)
     - 34.2 ps, not read
     - 34.9, 25.6 ps
     - 38.8, 24.1 ps
   * - clock slew at TT (limit 60 ps)
     - 54.7 ps
     - 55.9 ps
     - 55.9 ps
   * - static drop, worst rail (limit 2.0%)
     - 1.79%
     - 1.62%
     - 1.63%
   * - wire length
     - 911,521 um
     - 884,878 um
     - 862,121 um
   * - SLVT share
     - 7.3%
     - 8.1%
     - 9.1%
   * - DRC (519 of 2,592 windows)
     - 0
     - 0
     - 0 (328,838 markers in rules that stock blocks break too, not judged)

The hold cells by class on run L's final database (``make top-hold-classes``): 5,269 on scan hops inside one unit,
1,300 functional inside the top, 1,078 behind the input ports, 223 on scan hops between units, 184 into or out of a
tile, 38 at SRAM pins, 16 on scan hops at scan ports, 5 on scan hops into or out of a tile, 1 shared; 7,520 chains.
The run I figure of 1,488.8 um2 is its 20,423 ``BUFx2`` at 0.0729 um2 each.

Against run K the top has 5,753 fewer hold cells (41%), 182.8 um2 less hold-cell area (18%), 176.9 um2 less cell area
(1.9%), 0.91 mW less power and 13.0 ps more setup slack. The clock network draws 0.04 mW more; that was not traced. Three figures moved against run K within the specification:

- Hold at FF: +6.3 ps against +8.7. The ECO stage repaired to 10 ps and read +10.0 ps at FF on its estimate; the
  final extraction after its full reroute reads +6.3 ps, a move of 3.7 ps inside the stage's margin.
- Worst slew at SS: 302.8 ps against 297.5 (limit 320), at a merge-queue pin behind placement repeater
  ``place13873``. The ECO stage's reroute left it at 317.9 ps, over the swap stage's 310 ps goal, and the swap stage
  gave the repeater the SL flavour.
- Port skew at SS: 38.8 ps against 34.9 (limit 50): ``u_warp_in/warp_valid`` at 544.6 ps against a mean of 505.8.

The SLVT share rose from 8.1% to 9.1% (4,656 of 51,325 cells); the cause was not traced. The tile is run K's and run I's: 1,640 hold buffers (969 on scan hops), 4,976.0 um2, 13.30 mW
(1.83 mW in its clock network), setup +50.3 ps, hold +7.9 ps at FF. Delay cells were not tried in the tile's flow.

Views: the top's Liberty views against its own timing read ``m_cost_tvalid`` 11.1 ps early in clock-to-output at SS
and 5.6 ps at FF (run K: 11.1 and 5.7), the same known difference of the output's own wire.

``signoff run signoff/libra_corr.toml --release`` on run L's top databases, alone with its own ``--out`` (08:23 to
09:37 UTC, beside the DRC draw below), gave **SIGNOFF PASS**, 30 checks, the lock check and the record check against
the renewed ``runs/signoff.csv`` (19 of 19) among them.

A DRC draw on run L's final database (``--seed 2``, own ``--out``, 08:19 to 09:23 UTC beside other work) found 0
judged markers in 519 windows (330,753 in rules that stock blocks break too).

What run L does not settle: it is a ``--record`` run seeded from run K's placement, not a clean run of a release
commit, and its own checks passed 10 of 11 inside the run (11 of 11 with the fixed trace, run alone). Release 1.2
stays the signed-off release; the change goes into a release only through one clean ``make -k -j2 signoff`` with
``SIGNOFF_FLAGS=--release`` of the commit that holds run L's ``runs/signoff.csv``.

DRC draws on release 1.2
------------------------

Sign-off's deck draws 519 of the top's 2,592 windows of 9.9 um. On run K's final database, each draw with
``signoff run signoff/libra_corr.toml --only drc --seed N --out <own folder>``:

.. list-table::
   :header-rows: 1

   * - draw
     - windows
     - markers judged
     - markers in rules that stock blocks break too (not judged)
   * - sign-off's own, inside run K
     - 519 of 2,592
     - 0
     - 330,818
   * - ``--seed 3``, 03:05 to 03:40 UTC on 27 December
     - 519 of 2,592
     - 0
     - 334,868
   * - ``--seed 2``, 04:03 to 04:49 UTC on 27 December
     - 519 of 2,592
     - 0
     - 334,238

How much of the die the three draws cover was estimated from the clipped GDS that each draw writes for a window: the
centre of the window's cells on the first layer (``2/0``) gives its square on the 72 x 36 grid. The three draws give
505, 511 and 517 distinct squares (the cells of 14, 8 and 2 windows sit off centre enough to fall on a neighbour's
square), 1,028 distinct squares in all, and 217 to 236 squares shared between any two draws. So the three draws
cover between 1,028 and 1,052 windows, about 40% of the die. The estimate comes from ``scripts/drc_windows.py``, run
on the three draws' folders; how the deck chooses its windows for a seed was not examined.
