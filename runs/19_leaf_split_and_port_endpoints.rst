Run Q: the tree step's leaf split, and the endpoints that input ports reach held with buffers
============================================================================================

Run P (record "Runs O and P: the job control's own clock root, and port paths held with buffers") missed sign-off at
the top on clock slew (six registers of one leaf at 65.2 ps at TT against 60) and on the record check (wire 2.9%
longer than run L's), and flat timing at SS on one port path (-7.3 ps, ``s_frame1_tvalid`` to
``u_frame1_in/beats_left[4]``, through a delay cell at the flop's D pin). Two changes followed, commit 9781477:

- Tree step (``post_cts.tcl``): a plain-tree leaf whose registers read more than ``CLOCK_LEAF_SLEW`` (45 ps) of clock
  slew on the slow corner's placement estimate is split at the widest gap between its registers. The part that holds
  the register of the worst slew gets a buffer of the leaf's kind at its centre, fed from the net above, and the leaf
  buffer keeps the other part; up to three rounds. A session on run P's tree read the failing leaf
  (``clknet_leaf_10_clock_registers_0``) at 60.4 ps on that estimate and no other leaf over 47.0 ps; against run P's
  sign-off at TT, a leaf's routed slew came out at 0.86 to 1.17 times its estimate (47.6 ps routed for 40.6 ps
  estimated at ``clknet_leaf_4_clock_registers_west_south``).
- Hold repair (``hold_cells.tcl``): the delay-cell pass leaves out, besides the paths from the input ports, every
  endpoint that an input port reaches (1,177 in the functional mode and 1,327 in the shift mode on run Q's tree), so
  the buffer pass mends them. The endpoints are found with ``find_timing_paths`` from the ports, one path per
  endpoint. On run P's tree, ``set_false_path -hold -to`` those pins hid the hold path into
  ``u_frame1_in/beats_left[4]/D`` and ``unset_path_exceptions`` brought it back.

A first try of the split read the slew again after each split and found it unchanged: a moved register kept its old
slew of 60.4 ps, and the new buffer showed 0 ps of delay. A fresh session on the written database read 17.6 to 41.2
ps on the same leaves. Buffers and connections made in the database reach the timing graph only once it is told that
the network changed, so the step now calls ``sta::network_changed_non_sdc`` before each reading, and also before the
padding, after the SRAM buffers, which are made in the same way. With it, the step's figures on run P's tree equal
those of a fresh session on the written database (three leaves split; 44.4, 37.7 and 39.2 ps on the split leaves in
both). Whether the missing call also misled the padding of the SRAM buffers in earlier runs was not traced; the tree
step's SRAM arrivals on run P's placement are the same with and without it (511.1 to 520.8 ps).

Trial on run P's placement (scratch build folder, the tree step alone): three leaves split
(``clknet_leaf_10_clock_registers_0`` twice, ``clknet_leaf_4_clock_registers_3`` once), worst leaf 44.6 ps on the
estimate, 705 pads (run P: 704), target 581.0 ps as before.

Run Q
-----

Run Q is ``make -k -j2 signoff NUM_CORES=12 SIGNOFF_FLAGS=--record`` of 9781477, begun at 03:40 UTC on 28 December
in a clone beside the lock, in a new build folder holding run M's tile and top placement (the databases of runs N
and P began from the same). ``--record`` is used because the top's wire length had moved more than the record check's
2% from run L's figures in ``runs/signoff.csv`` (run P: +2.9%).

- Tree step (19 minutes): as the trial, three leaves split, worst leaf 44.6 ps, 705 pads, every register 549.0 to
  626.9 ps on the estimate. Hold repair: the functional delay-cell pass found 1,433 endpoints and the buffer pass
  after it 1,066; the shift mode 5,101 and 122.
- Global route (34 minutes): no overflow, 975,088 um. Setup repair began with 35 endpoints under the margin and
  ended at +21.3 ps; hold repair: 297 endpoints in the delay-cell pass and 984 in the buffer pass (1,707 buffers).
- Detailed route (61 minutes): 0 violations, 886,720 um.
- The tile's sign-off ran beside the top's flow: **SIGNOFF PASS**, 27 checks, the record written (not compared).
- ECO stage: before its repair, setup +12.8 ps and hold -30.9 ps at SS, -6.9 ps at FF on the extraction. Its port
  pass brought the worst port register from 58.4 to 39.1 ps after the mean; clock pins 516.8 to 586.4 ps (skew 69.6
  ps). After its repair the estimate read setup +23.8 ps at SS and hold +10.4 ps (SS) and +10.1 ps (FF); 732 nets
  changed. Its full reroute ended with 0 violations and 887,110 um.
- Threshold-voltage swap stage, on the extraction of the rerouted database:

  .. code-block:: text

     eco_vt: before: func setup slow -2.0, func hold slow 7.3, func setup fast 147.6, func hold fast 8.4,
     shift hold slow 10.4, shift hold fast 8.4 ps; 4 pins over their limit
     eco_vt: after: ... 1 pins over their limit
     eco_vt: after: over limit: u_cost_merge/place13403/A limit 310.00 value 338.09 slack -28.09

  It swapped one driver; the pin left over is driven by an ``INVx1_ASAP7_75t_SL``, which has no faster flavour.

Two things moved over the ECO stage's full reroute, read in sessions on the routed database with its extraction
(``5_2_route.odb``) and on the swap stage's result (``5_5_eco_vt.odb``):

- Setup at SS, ``u_feeder/lane_registers[3].beat_index[1]`` to ``u_feeder/channel[7].u_channel/beat_f2[63]``, the far
  column's feed that has been the top's worst path since run N: +12.8 ps on the routed database, +23.8 ps or more on
  the ECO stage's estimate after its repair, -2.0 ps after the reroute. The stage's port pass had put a ``BUFx4`` pad
  (``clock_balance_buffer27847``) ahead of the lane registers' unit, whose port registers lay early, and the launch
  clock arrived 18.0 ps later (535.8 against 517.8 ps); the repair won that back, an ``OA211x2`` given the SL flavour
  among its changes (142.3 against 169.6 ps). The reroute then made the last net of the path, ``place10519`` to the
  flop's D pin, 7.2 fF heavier (26.5 against 19.3 fF): 16.6 ps more wire delay and 3.1 ps more setup time from the
  slower edge (167.1 against 117.0 ps of slew).
- Slew at ``u_cost_merge/place13403/A``, on ``u_cost_merge/merge_height[1]``: an ``INVx1`` at (671, 95) um drives
  three cells beside it and a buffer 106 um north. On the routed database the pin read 297.2 ps, under the ECO
  stage's 300 ps, so the stage left it; the reroute gave the net 22.1 fF of wire against 19.2 fF, and the pin 338.1 ps
  against the library's 320 ps.

Run N's stage had moved 10.0 ps of setup over its reroute and run P's 1.7 ps; this one moved 25.8 ps. The 15 ps setup
margin and the 300 ps slew limit of the stage do not cover such a move.

The picture of run Q's routed top, drawn by the commands of ``make top-layout-image`` from its final database and
GDS, is ``runs/libra_corr_routed_run_q.png``.

Results of run Q
----------------

- Tile: **SIGNOFF PASS**, 27 checks; with ``--record`` the record check writes the figures and compares none.
- Top: **SIGNOFF FAIL** on two checks, both the moves above. ``slack``: setup at SS -2.0 ps at
  ``u_feeder/channel[7].u_channel/beat_f2[63]``, 1 of 30,334 endpoints. ``electrical``: ``u_cost_merge/place13403/A``
  at 338.1 ps of slew at SS, in both modes, against 320 ps. ``clocks`` passes: the worst clock pin reads 56.1 ps of
  slew at TT against 60 ps (run P: 65.2 ps). The other 27 checks pass, lock, clocks, DRC (0 judged markers in the deck's 519
  windows, 324,799 in rules that stock blocks break too), LVS and IR among them. Hold is +6.1 ps at SS and +8.4 ps
  at FF, port skew 42.8 ps, static drop 1.75%, cell area 9,299.4 um2 over 53,952 placed cells, wire 887,110 um,
  and power 177.31 mW (clock network 10.49 mW). The run ended at 08:13 on 28 December.
- Hold cells (``make top-hold-classes``): 10,668, of which 5,033 on scan hops inside units, 3,230 on paths from or
  to a top port, 1,934 on functional paths inside the top (run P: 10,550; 5,026, 3,199 and 1,850).
- Own checks: 9 of 11. Flat timing fails at SS in both modes on the same two items (below), and passes at FF in
  both modes. The scan shift through all 33 chains (and the tile's 4), the four-state check, both floorplan checks
  and the SLVT share (top 8.8%, tile 20.8%) pass.

Flat timing (both levels' extraction, each clock pin midway between its early and late arrival):

.. list-table::
   :header-rows: 1

   * - figure
     - SS
     - FF
   * - ``clk`` registers (48,588)
     - 481.0 to 553.3 ps, skew 72.3 ps (top's own 13,700: mean 497.8 ps)
     - 318.9 to 394.2 ps, skew 75.3 ps
   * - SRAM clock pins (6)
     - 477.3 to 487.6 ps
     - 310.0 to 319.3 ps
   * - ``cfg_clk`` registers (50)
     - 546.0 to 548.2 ps
     - 329.3 to 331.7 ps
   * - worst setup and hold, functional mode, ``clk``
     - -2.0 ps (the path above), +10.4 ps
     - +206.4 ps, +7.1 ps
   * - crossing ``clk`` to ``cfg_clk``, setup and hold
     - +4.8 ps, +66.7 ps
     - +134.2 ps, +13.8 ps
   * - crossing ``cfg_clk`` to ``clk``, setup and hold
     - +150.4 ps, +156.9 ps
     - +554.4 ps, +36.6 ps
   * - pins over their slew or capacitance limit
     - 1 (``u_cost_merge/place13403/A``, 338.1 ps), in both modes
     - 0

The port path that failed in run P, ``s_frame1_tvalid`` to ``u_frame1_in/beats_left[4]``, is no longer among the
failing paths at SS; the worst setup there is the feeder path that sign-off reports.

What follows, not tried:

- A second repair on the extraction of the rerouted database that changes no wire: the swap stage gives faster
  flavours for slew only; on the failing path, the ``L`` and ``R`` cells (``place10519`` to ``place10522``,
  ``place13240``, ``_13266_``) have faster flavours of the same outline. The slew pin needs a stronger driver, which
  changes the outline.
- Repair margins in the ECO stage that cover a move of this size over its reroute (25.8 ps of setup, 40.9 ps of slew).
- The port pass pads ahead of a unit whose port registers lie early, without regard to the paths that those registers
  launch: its pad ahead of the feeder's lane registers cost the top's worst path 18.0 ps. It could leave out a unit
  whose registers launch a path under the setup margin.
- The ECO stage could begin from run Q's routed database (``5_2_route.odb``), whose setup was +12.8 ps at SS before
  the stage.

Not done
--------

- Sign-off of the mended design at the top, the hand-off views and the README's table and integration figures from a
  layout of main. They remain release 1.2's. ``runs/signoff.csv`` keeps run L's figures, since it is renewed only
  from a run that passes.
- The crossings' worst setup and hold above come from a layout that fails sign-off by 2.0 ps of setup and one pin's
  slew.
- A DRC draw beyond sign-off's own on run Q's database.
