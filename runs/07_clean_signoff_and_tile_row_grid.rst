Top: one clean sign-off, then a grid for the tiles' supply points
=================================================================

Two runs. The first rebuilt both levels with one uninterrupted ``make -j2 signoff NUM_CORES=8`` from a clean checkout
of commit 5ea0cfa. The second ran the same command at commit 7b0a733, which changes only the top's power grid, as a trial.

Run A: clean checkout of commit 5ea0cfa
---------------------------------------

The command ran from 17:19 to 21:40 UTC without a stop: the tile to its views in 29 minutes, the top's grid, placement
(27 minutes of global placement, 13 of repair), tree (13), global routing (25), detailed routing (74, zero
violations), fill and GDS (18), then the top's sign-off and the own checks. Run B ran beside it from 18:20, which
slowed detailed routing and sign-off. The layout is the same as the one of record 06 (same flow files and thread
count), and every figure of sign-off is equal to the one recorded in ``runs/signoff.csv``.

- Tile: SIGNOFF PASS, 26 checks passed.
- Top: SIGNOFF OPEN, 28 checks passed, static IR drop open (2.98%, 20.9 mV on VDD; 3.77%, 26.4 mV on VSS; limit 2.0%).
  Setup +3.2 ps at SS, hold +4.8 ps at SS and +2.1 ps at FF, DRC, LVS, routing, equivalence and the record pass.
- Own checks: 11 of 11 passed (four-state, scan shift 4 of 4 and 33 of 33 chains, SLVT share, both floorplan checks,
  flat timing in both modes at both corners).

Cause of the static drop
------------------------

Sign-off feeds each tile's 13.3 mW into the grid where each of the tile's M5 supply straps crosses the tile's centre
row (y = 119.45 um and 236.95 um), about 1.6 mA a strap. The tile's straps are 0.12 um wide (3.9 ohm/um), and the
nearest M6 strap of the same rail was up to 5 um away, with a via of two cuts. With VSS, the nearest M6 strap was
4.97 um below the lower row's centre; with VDD, 1.73 um above the upper row's centre. The drop away from the tiles was
below 10 mV, apart from rail ends beside the SRAM halos and at the west edge, which ran up to 9 um of rail to their
first M5 strap.

Trial change (commit 7b0a733):

- A pair of 0.8 um M6 straps along each tile row's centre, VSS 0.5 um below it and VDD 0.5 um above, so that each
  tile strap meets a via array of its own rail at the point where its current enters.
- The M6 mesh offset from 5.4 um to 1.62 um, so that no mesh strap comes within 1 um of a pair; the grid script stops
  if one would (it stops with the old offset).
- M5 straps every 5.4 um for each rail instead of 10.8 um.

Before the run, the grid was rebuilt on run A's routed database with the new script, and OpenROAD's PSM solved it
with the power of each instance from run A's power report and the bump sites of the sign-off configuration. With the
old grid this gave the same worst points as sign-off (20.9 mV on VDD). With the new grid it gave 10.0 mV on VDD and
10.8 mV on VSS (1.43% and 1.54%). These estimates were run by hand and are not part of the repository.

Run B: commit 7b0a733
---------------------

The command began at 18:20 UTC in a clean clone of commit 7b0a733 whose tile build was copied from run A (the tile's
inputs are the same). Global routing had no overflow. Its detailed routing ran beside run A's sign-off and was killed
by the kernel's out-of-memory handler (21 GB for the router, beside sign-off) in its third pass; the command was
called again at 21:38, detailed routing ended with zero violations at 22:53, and the top's sign-off ran from 23:11.

.. image:: libra_corr_routed_trial_grid.png
   :width: 600

.. list-table::
   :header-rows: 1

   * - figure
     - run A (commit 5ea0cfa)
     - run B (commit 7b0a733)
   * - static drop, VDD
     - 2.98% (20.9 mV), at the tiles
     - 1.62% (11.4 mV)
   * - static drop, VSS
     - 3.77% (26.4 mV), at the tiles
     - 2.14% (15.0 mV) at a clock buffer (clkbuf_1_1__f_clock_registers_west_south, x 56.3 um, y 151.2 um) between
       the SRAM columns; the tiles 7.9 to 10.0 mV
   * - hold
     - +4.8 ps at SS, +2.1 ps at FF
     - -3.3 ps at SS (a reset-tree flop), -2.2 ps at FF (a feeder scan hop), one endpoint each
   * - slew over 320 ps
     - none
     - 9 pins, worst 347.4 ps (place10089/A)
   * - clock slew at TT (at most 60 ps)
     - met
     - 4 pins over, worst 79.3 ps (feeder lane registers)
   * - port skew of clk (at most 50 ps)
     - met
     - 50.08 ps
   * - own checks
     - 11 of 11
     - 7 of 11 (the four flat timing runs fail on the hold misses)

The pairs fixed the tiles' supply points as estimated, but they run the whole width of the die on M6, which is the
lowest layer of the clock routing, so the clock and signal routes across the two tile rows changed, and the repair
ended a few picoseconds short. The top's DRC, routing and record checks of this run had not finished when this record was written, so run B has no verdict here.

Decision: the grid change is taken back (the repository keeps the grid of run A, whose only open item is the static
drop). Next: pairs only over the tiles' width, so that the channels keep their M6 tracks for the clock; a strap or
via array at the clock buffers between the SRAM columns; then the same run again.

ECO finding
-----------

The ECO's detailed routing (record 06) was tested once more: the routed database of record 06 was routed again with
the same command and no change at all. The router's first pass found 24, then 33, then 324 violations at 60% of the
die, as the ECO run did. The router rips up and rebuilds the whole design from a routed database, so the ECO's
routing is a full detailed routing (on the first routing: 17,447 violations after the first pass, 2,223 after the
second, zero after 74 minutes, with a peak of 21 GB). The ECO run of record 06 was stopped after two passes, before
such a run converges. The control run was stopped at 60% of its first pass to free memory.
