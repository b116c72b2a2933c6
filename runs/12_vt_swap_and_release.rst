Top: threshold-voltage swap after the ECO, run H and release 1.1
===============================================================

Run G of the record "Top: clock balance on the extracted arrivals, run G and release 1.0" left the tile at SIGNOFF
PASS and the top at SIGNOFF FAIL on one pin: ``u_cost_merge/queue[0].u_fifo/_1567_/A`` at 323.5 ps against the
320 ps slew limit at SS, in both modes. Every other check of both levels and every own check passed. This record
finds why the ECO stage left that pin, adds a stage after it (commit 36a9e50), and covers run H of that commit, the
release run of release 1.1.

Cause
-----

The pin's net, ``u_cost_merge/queue[0].u_fifo/net13819``, is a single-load wire from the placement repeater
``place13826`` (BUFx3, LVT) at (537, 157) um to the XNOR2 at (673, 134) um. The ECO stage repairs on
the extraction of the routed database and then, since the installed router does not route incrementally, removes
every signal wire and routes the design again from the guides. On the first route's extraction (run G's
``5_2_route.odb`` with the ECO stage's SPEF) the net holds 37.31 fF of wire and the pin reads 312.2 ps at SS, under the
limit, so the repair had nothing to mend. The second route holds 38.50 fF, and run G's final database and SPEF, read
by OpenROAD at SS, give the pin the same 323.50 ps as sign-off (rise; fall 299.4 ps).

Choice
------

Three mends were weighed. A slew margin in the ECO's repair would have mended this pin ahead of the reroute (312.2 ps
against a margin's bar), but the reroute that follows reads nothing of it and can lengthen another wire the same way.
A second repair after the reroute changes cells again, and so needs another full route (about 41 minutes) with the
same exposure. A faster flavour of the driver acts on the final wires and changes no metal, so nothing after it can
undo it; its limit is that it needs a faster flavour of the driver to exist.

The stage
---------

``eco_vt.tcl`` runs on the ECO stage's result (``5_4_eco.odb``) with its own extraction (``eco_extract.tcl`` in a
session of its own). It reads the limit report (``report_check_types -max_slew -max_capacitance -violators``) of both
corners, and for each pin over its slew or capacitance limit gives the net's driver a faster threshold-voltage
flavour of the same cell, R to L to SL. In the kit's abstracts the three flavours share outline, pins and metal, and
differ in the threshold implant layers only, so no cell moves and no wire changes: fill and routing stay as the ECO
left them, and the GDS takes the new cell's layout. A swap stands only when it mends the pin and leaves every worst
slack (setup and hold at SS and FF in the functional mode, hold at SS and FF in shift) at or above the smaller of its
value before the stage and zero. A pin that no swap mends is listed in the log for sign-off to judge. The stage reads
every line of the limit report and stops on one it does not know; ``tests/eco/eco_vt_parser.tcl`` (CI step
``ci-eco``) feeds it a good report and one with an unknown line, and fails when the parser is made to pass over
unknown lines (seen once).

Trial on run G's ECO database (``5_4_eco.odb``, 4 threads; extraction 35 seconds, swap session 4 minutes):

- before: setup +1.4 ps at SS; hold +21.1 ps at SS and +3.3 ps at FF (func), +21.7 and +3.3 ps (shift); 1 pin over
  its limit, ``_1567_/A`` at 323.50 ps.
- ``place13826`` BUFx3 LVT to SLVT: the pin at 308.3 ps; worst slacks unchanged; 0 pins over. (A BUFx4 LVT, which
  needs another footprint and routing, gave 299.5 ps on the same wires.)

Run H
-----

Run H is a clean ``make -k -j2 signoff NUM_CORES=12 SIGNOFF_FLAGS=--release`` from a fresh clone of commit 36a9e50,
with ``build/`` empty, 00:31 to 04:32 UTC on 26 December. ``-k`` lets every target run after another has failed.

- Tile: SIGNOFF PASS under the release bars, 27 checks, figures equal to run G's.
- Top placement, tree, routed database and the ECO stage's result (``3_place.odb``, ``4_cts.odb``, ``5_2_route.odb``,
  ``5_4_eco.odb``) came out byte-identical to run G's; ``5_1_grt.odb`` differs in its bytes, as it did between runs D
  and G, with the same wire length (1,010,957 um) and the same routed database after it. The ECO stage took 45
  minutes (41 of them routing).
- Threshold-voltage swap: the same one swap as the trial, ``place13826`` BUFx3 LVT to SLVT, 0 pins over after it,
  worst slacks unchanged (log ``5_5_eco_vt.log``).
- Top, under the release bars: **SIGNOFF FAIL**, 28 checks passed and ``electrical`` failed only on its pending row,
  which nothing failed under ("remove the row"). No pin is over its slew or capacitance limit at any corner in
  either mode. The worst slew at SS is 318.5 ps at ``u_cost_merge/queue[2].u_fifo/result_sum[13]$_DFF_P_/SI``; the
  mended pin reads 281.8 ps at TT.
- Own checks: 11 passed, 0 failed.

Every other figure of run H equals run G's (sign-off's figures side by side, the four flat timing reports, the views
compare and the hold classes): the swap changes one cell's threshold implant and nothing that the figures read
apart from its own net's slew and the power, 179.08 mW against 179.08 mW at the workload (leakage up by about 0.01 uW).

.. list-table::
   :header-rows: 1

   * - figure
     - run G
     - run H
   * - pins over the slew limit at SS (at most 320 ps), worst
     - 1, 323.5 ps at ``u_cost_merge/queue[0].u_fifo/_1567_/A``
     - **0**, 318.5 ps at ``u_cost_merge/queue[2].u_fifo/result_sum[13]$_DFF_P_/SI``
   * - worst slew at TT and FF (ps)
     - 289.7 at TT
     - 281.8 at TT, 282.7 at FF
   * - sign-off setup at SS, hold at SS, TT and FF (ps)
     - +1.4; +21.3, +11.2, +3.3
     - +1.4; +21.3, +11.2, +3.3
   * - flat clk registers at SS and FF, insertion and skew (ps)
     - 498.6 to 576.7, 78.0; 339.8 to 401.9, 62.2
     - the same
   * - port skew on ``clk`` at SS, clock slew at TT (ps)
     - 34.2, 54.7
     - the same
   * - static drop VDD, VSS
     - 1.79% (12.5 mV), 1.64%
     - the same
   * - power at the workload (mW)
     - 179.1
     - 179.1
   * - placed cells, top cell area (um2), DRC
     - 63,752, 9,856, 0 (519 windows)
     - the same

The routed picture drawn from run H's GDS is byte-identical to run G's (``runs/libra_corr_routed_run_g.png``): the
swap changes implant layers, which the picture does not draw.

Sign-off of run H's top without the pending row
-----------------------------------------------

The pending row was removed (commit c0bb7bf), and ``signoff run signoff/libra_corr.toml --release`` ran again on run
H's databases, alone, with its own output folder (``build/signoff/libra_corr_release2``), 04:33 to 05:10 UTC:
**SIGNOFF PASS**, 29 checks passed, ``electrical`` among them, with the same figures as the first (setup +1.4 ps at
SS, hold +3.3 ps at FF, power 179.08 mW). Not applicable: lock (the checkout holds no lock to compare), frozen,
antenna, rebuilt and faults.

Earliest register of the clock balance
--------------------------------------

The record "Top: clock balance on the extracted arrivals, run G and release 1.0" listed as not checked that the
balance's own report gives the earliest register at exactly its floor (533.8 ps). Its report procedure was run on run
G's final database with the final SPEF at both corners (``clock_balance_report``, then the registers sorted by late
arrival at SS): 532.9 to 613.5 ps, skew 80.6 ps. The earliest is a register,
``u_cost_merge/queue[4].u_fifo/queue[2].part[0].stored[1]``, at 532.9 ps, with nine more registers of the same FIFO
within 0.6 ps of it, and the latest is ``u_feeder/lane_registers[2].f1_vector[104]`` at 613.5 ps. The report reads
real arrivals; that a register sat at the floor to 0.1 ps in the ECO session was not traced further.

Release 1.1
-----------

Release 1.1 is made from run H: a clean ``make -j2 signoff`` of commit 36a9e50 with ``signoff run --release`` on both
levels. The tile passed in that run; the top passed in the second ``--release`` sign-off on the same databases, once
the pending row that the first run found stale was removed. Every own check passed. Both levels are signed off under
the release bars. The hand-off views in ``build/handoff/`` come from run H's final databases.

After the release runs, ``signoff run signoff/libra_corr.toml --record`` ran alone on run H's top databases, 05:11
to 05:52 UTC: SIGNOFF PASS, 28 checks passed (the record check not applicable, as it writes). It wrote 17 figures to
``runs/signoff.csv``, and the file came out unchanged: the rounded figures of run H equal run G's.

``make ci`` passed from a fresh clone of commit 834ae04 (36a9e50 with the CI step ``ci-eco``) with an empty HOME:
7 passed, 0 failed, 17 minutes at ``NUM_CORES=2`` beside run H; and from a fresh clone of the release commit
f538fee: 7 passed, 0 failed, 20 minutes at ``NUM_CORES=2`` beside the top's record run.
