Top: supply mesh, trunk rule, repair margins and the first ECO trials
=====================================================================

The first routed top (commit f98fdda, record 05) was open on static drop, the trunk's width rule, and a few setup,
hold and slew misses. This run changes the grid, the trunk rule and the repair margins, and rebuilds both levels
from a clean checkout with ``make -j2 signoff NUM_CORES=8``.

Causes and fixes
----------------

- Static drop. The worst VDD point (15.1%) was a BUFx24 clock buffer in the channel's first row south of the tiles.
  The core grid kept 2 um from each macro, so the M5 straps started at y = 155.77 um and the rails at 155.25 and
  155.52 um had no via to M5 over the 135 um between two tile gaps. The macro halos are now 0.5 um above and below.
  The VSS figure (6.0%) was the tiles' own current point, fed through 1.6 um M9 straps 25 um apart from one point a
  bump, and the VSS bumps did not land on VSS straps (the nearest was 12.5 um away). M8 and M9 now have 1.8 um straps
  10 um apart for each rail, VSS 5 um east of VDD, so each bump of either grid lands on its own rail.
- DRC. The trunk rule's 0.064 um width on M6 and M7 is twice the minimum, which M6.W.3 and M7.W.3 forbid. It is now
  0.096 um, with the spacing still doubled.
- Setup, hold and slew. Extraction read up to 25 ps worse setup, 22 ps worse hold and 56% more slew than global
  routing's estimates at a few endpoints. The top's repair now keeps 20 ps of setup and hold margin and 20% of slew
  margin.
- Equivalence. ``[[inserted]]`` now holds the tiles' scan inputs low (``tile*/scan_in*``), as the RTL ties them, and
  the equivalence and RTL comparisons pass (6 of 6 and 8 of 8 items, on the first routed top).

ECO trials
----------

``flow/libra_corr/eco.tcl`` repairs the routed database with the extraction of ``eco_extract.tcl``, with every
unchanged cell locked, and reroutes the nets of the changed cells.

.. list-table::
   :header-rows: 1

   * - trial
     - repair
     - detailed route
   * - layout f98fdda, extraction in the same session
     - 11 slew buffers, 2 resizes, 831 hold buffers (margin 10 ps)
     - 363,811 markers at 10% of the first pass, stopped. Extraction drops the router's patches from the database
       in memory, so it now runs in a session of its own.
   * - layout f98fdda, extraction read from SPEF
     - 213 cells added or resized (hold margin 2 ps), 424 nets rerouted
     - 1,592 markers after the first pass, 499 after the second, then DRT-1231 (no access point on a merge flop's
       SE pin, on a net that was not touched)
   * - this run's layout (commit dc5c553)
     - before: setup +3.18 ps, hold -3.05 ps (both corners in one session); 6 cells, 14 nets
     - 436 markers after the first pass (272 M1 and 160 M2 metal spacing), 432 at 60% of the second, stopped after
       45 minutes

The ECO is therefore not part of ``make signoff`` (commit 057d863), and ``make top-eco`` still runs it. The M1 and M2
spacing markers of the third trial appear although the flow's own routing of the same database ended with none, and
their cause is not known yet.

Results
-------

The run began at 11:36 UTC from a clean checkout of commit dc5c553. At 8 threads the tile took 25 minutes to its
views, and the top took 2 minutes to its grid, 40 to placement, 10 for the tree, 22 for global routing and 56 for
detailed routing (zero violations). The ECO stage then ran 45 minutes without converging and was stopped, and
``make -j2 signoff`` was called again at commit 057d863: fill, the final report and the GDS took 19 minutes, and the
tile's sign-off, the top's sign-off and the own checks followed.

.. image:: libra_corr_routed.png
   :width: 600

.. list-table::
   :header-rows: 1

   * - figure
     - first routed top (commit f98fdda)
     - this run (commit dc5c553)
   * - setup at SS, sign-off
     - -24.2 ps (2 endpoints)
     - +3.2 ps
   * - hold, sign-off
     - -12.0 ps at SS, -5.2 ps at FF
     - +4.8 ps at SS, +2.1 ps at FF
   * - slew over 320 ps
     - 32 pins, worst 500 ps
     - none, worst 316.8 ps
   * - flat setup and hold (both levels' SPEF)
     - -24.2 ps, -12.0 ps at SS
     - +3.2 ps, +4.8 ps at SS; +6.1 ps hold at FF
   * - clk insertion and skew, flat
     - 497.1 to 589.1 ps, 92.0 ps at SS
     - 473.1 to 559.6 ps, 86.5 ps at SS; 334.2 to 383.2 ps, 49.0 ps at FF
   * - hold buffers (tree step, shift, global route)
     - 7,899, 65, 1,027
     - 15,306, 3,274, 1,711
   * - cell area
     - 8,895.8 um2
     - 9,797.4 um2
   * - wire length
     - 879,710 um
     - 894,908 um
   * - power (workload)
     - 177.3 mW
     - 178.2 mW
   * - SLVT share, top
     - 8.5%
     - 7.1%
   * - static drop, VDD
     - 15.1%
     - 2.98% (20.9 mV), at the north tiles' supply points
   * - static drop, VSS
     - 6.0%
     - 3.77% (26.4 mV), at tile[0]'s supply point
   * - DRC markers
     - 40 (M6.W.3, M7.W.3)
     - 0 (deck on 519 of 2,592 windows, as sign-off draws them)

Every own check passed (11 of 11): the four-state check, scan shift through 4 tile chains and 33 top chains, the
SLVT share of both levels, both floorplan checks, and flat timing in both modes at both corners. The accumulate
loops keep +274.2 ps at SS in every tile.

The top's sign-off in that call failed slack and electrical after nine minutes only because their pending rows no
longer matched a miss. With those rows removed, ``signoff run --only
size,placement,power,slack,electrical,exceptions,bench,routing --record`` passed on the same files and renewed the
top's figures in ``runs/signoff.csv``. The full sign-off, still running beside it, was then killed by the kernel's
out-of-memory handler at 18 GB, so it was run again alone (the command of ``make signoff-top``) at commit 0dd2c8b,
whose pending list and record match this layout. That run gives the verdict below.

Verdict: SIGNOFF OPEN, 28 checks passed, static IR drop open (2.98% on VDD, 3.77% on VSS against 2.0%, at the tiles'
supply points). DRC, LVS, routing, equivalence (with the tiles' scan inputs held low), RTL comparison, timing in both
modes and at every corner, slew and the record all pass. The tile passes its own sign-off again (26 checks).

Not run here: the ECO on this layout to completion.
