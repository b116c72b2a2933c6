Runs O and P: the job control's own clock root, and port paths held with buffers
================================================================================

Run N (record "Runs M and N: the frame-2 ring mend and the skew between the clock pins") laid out the mended design
but missed sign-off at the top by 3.7 ps of setup, and flat timing by the core clock's insertion (602.9 ps against
595 ps) and by two port paths at SS. Two causes were traced there: the tree step pads every unit to the latest one,
which was ``clock_registers_0``'s channel leaves at 634.9 ps, and the input ports' hold repair had put delay cells
(``HB4xp67``) on port paths. These changes followed, each judged at the tree step on run N's placement in a scratch
build folder before a run:

- Commit 516c8c5, tree step: registers and gates south or north of the tile rows take a local root of their own
  per column. ``u_job_control`` sat on ``clock_registers_0``, and the tree builder had put that root's first buffer
  at (167.7, 83.4) um, below the tiles, so its channel leaves ran down and back up.
- Commit 516c8c5, hold repair: the delay-cell pass of every top hold repair leaves the paths from the input ports
  out, so that the buffer pass that follows mends them. A delay cell takes about three times its fast-corner delay
  at SS and a ``BUFx2`` about twice. In run N the three ``HB4xp67`` cells behind ``s_warp_tdata[3]`` took 393 ps at
  SS, and a session on run N's final database (its own SDC and extraction) read that port's hold at FF at +121.6 ps
  (``u_warp_in/skid_data[3]``) and +138.4 ps (``u_warp_in/warp_data[3]``). Which stage's estimate had asked for the
  three cells was not traced. With ``set_false_path -hold -from`` the ports and ``unset_path_exceptions`` after the
  pass, a one-flop case in OpenSTA reported no hold path while the exception stood and the same path after it.
- Commit 8101ed2, tree step: the strip roots hang on the first trunk stage, beside the clock pins, and are padded up
  as the ``cfg_clk`` root is. Hung on their column's branch (516c8c5) the job control's registers sat behind the
  trunk's wire, which scales from SS to FF less than the pads of the ``cfg_clk`` tree.

On run N's placement (tree-step estimate, the flow's SDC, no derates in the arrivals):

.. list-table::
   :header-rows: 1

   * - figure
     - run N
     - strip root on the branch (516c8c5)
     - strip root on the first trunk stage (8101ed2)
   * - tree step's target (latest unit)
     - 634.9 ps, ``clock_registers_0``
     - 571.7 ps, a ``u_cost_merge`` gate
     - 581.0 ps, the same gate
   * - pads
     - 934
     - 687
     - 704
   * - ``clock_registers_0`` before padding
     - 472.8 to 634.9 ps
     - 498.2 to 512.1 ps
     - 481.0 to 495.0 ps
   * - ``u_job_control`` and ``u_cfg_regs`` clock pins at FF
     - not read
     - 416.3 to 420.3 and 362.1 to 363.0 ps
     - 364.9 to 377.4 and 360.9 to 361.8 ps
   * - the same at SS
     - not read
     - 571.6 to 576.1 and 606.8 to 607.7 ps
     - 588.8 to 607.7 and 604.4 to 605.3 ps
   * - worst setup after the tree step's repair (SS)
     - not read
     - +7.4 ps, ``u_job_control/geometry_legal``
     - +18.9 ps, ``u_frame1_in/beats_left[4]``

The first stage's extra load moves every arrival about 9 ps later, which the lower target more than pays for.

Run O
-----

Run O is ``make -k -j2 signoff NUM_CORES=12 SIGNOFF_FLAGS=--release`` of 516c8c5, begun at 21:14 UTC on 27 December in
the clone of runs M and N, from run M's tile and top placement in a new build folder. The tile passed sign-off (28
checks). The top's tree step repeated the trial (target 571.7 ps, 687 pads). Its functional hold repair mended 1,763
endpoints with delay cells, and the buffer pass then 1,045 port endpoints with 1,556 buffers. Global routing ended
with no overflow and 975,829 um. Its setup repair began at -103.2 ps on the crossing into
``u_job_control/geometry_legal``, through the delay cells that the crossing's hold at FF had taken, and ended at +23.0
ps, with two buffers removed and 12 cells resized. Its hold repair's buffer pass then found the port paths at -50.3 ps on the global-route
estimate, where the tree step had left them at +20 ps (the cause of that move was not traced), and took 1,970 buffers
and 18 minutes. Run O was stopped two minutes into detailed routing, at 21:55, for the change of 8101ed2.

Run P
-----

Run P is the same command on 8101ed2, in the same clone and build folder, begun at 21:56 with the top's tree step
and later stages removed. Its tree step repeated the trial (target 581.0 ps, 704 pads, every register 549.0 to
626.9 ps on the estimate). Hold repair at the tree step: 1,729 cells in the functional delay-cell pass, 1,517 buffers
on the port paths after it, 5,110 and 79 in the shift mode. Global routing ended with no overflow and 975,302 um; its
setup repair began at -37.4 ps on 45 endpoints of the far column's feed (``channel[7]``) and ended at +22.1 ps. No
crossing was among them. Its hold repair took 317 delay cells, and its buffer pass again 1,637 buffers on the port
paths (17 minutes). Detailed routing took 51 minutes to 0 violations and 886,978 um. The tile passed sign-off (28
checks).

The ECO stage read the extraction at SS as 494.7 to 594.9 ps over the top's 13,708 clock pins (skew 100.3 ps), added
179 floor pads, took nine tree-step pads out in its port pass (worst port register 58.0 ps after the mean before, 38.2
ps after), and left 515.2 to 585.8 ps. Its setup estimate was then +5.7 ps, over the 5 ps that the stage repaired to,
so it repaired no setup. Run N's stage had ended at +6.3 ps on its estimate and its final extraction read -3.7 ps. Run
P was stopped there, at 23:41, before the stage's reroute. Commit b826b1b makes the stage's setup margin 15 ps
(``ECO_SETUP_SLACK_MARGIN``), and the same command, given again in the same clone, went on from the routed database:
the tile's sign-off ran again (PASS, 28 checks) beside the top's ECO stage and everything after it. The ECO stage
repaired 2 setup endpoints (+15.3 ps on its estimate) and 141 and 10 hold endpoints (140 and 21 cells); after its full
reroute the swap stage read

.. code-block:: text

   eco_vt: before: func setup slow 13.6, func hold slow 8.5, func setup fast 148.9, func hold fast 7.2,
   shift hold slow 13.7, shift hold fast 7.2 ps; 0 pins over their limit

The setup estimate moved by 1.7 ps over the reroute here, against 10.0 ps in run N.

The picture of run P's routed top, drawn by the commands of ``make top-layout-image`` from its final database and
GDS, is ``runs/libra_corr_routed_run_p.png``.

Results of run P
----------------

- Tile: **SIGNOFF PASS**, 28 checks, in both invocations.
- Top: **SIGNOFF FAIL** on the check ``clocks``, in both modes at TT: 6 of 13,750 clock pins have more than the 60 ps
  of clock slew that the specification allows, the worst 65.2 ps at
  ``u_cost_merge/queue[0].u_fifo/result_sum[58]``. All six hang on ``clknet_leaf_10_clock_registers_0``, a BUFx24
  leaf of the first column's channel tree at (197.7, 168.2) um that drives 30 registers of ``u_cost_merge/queue[0]``
  spread over 70.6 x 48.1 um (168.4 to 239.0 um across, 151.7 to 199.8 um up). The six lie at its far corner, at
  x 236.7 to 239.0 um and y 151.7 to 155.2 um, about 55 um from the buffer. The tree builder's clustering
  diameter is 60 um. In run N those registers sat on three leaves of the same tree; with the job control gone from
  that tree, the tree builder clustered its registers otherwise.

  The record check fails too: the top's wire is 887,167 um against run L's 862,121 um in ``runs/signoff.csv``, 2.9%
  more where the check allows 2%. The other 28 checks pass, lock, slack, DRC (0 judged markers in the deck's 519
  windows, 324,661 in rules that stock blocks break too), LVS and IR among them. Setup is +12.9 ps at SS, hold +5.4
  ps at SS and +7.2 ps at FF, port skew 39.7 ps, static drop 1.73%, cell area 9,297.0 um2 over 53,830 placed cells,
  and power 177.24 mW (clock network 10.44 mW). The run ended at 02:02 on 28 December.
- Own checks: 10 of 11. Flat timing fails at SS in the functional mode on setup alone (below), and passes in the
  shift mode at SS and in both modes at FF. The scan shift through all 33 chains (and the tile's 4), the four-state
  check, both floorplan checks and the SLVT share pass.

Flat timing (both levels' extraction, each clock pin midway between its early and late arrival):

.. list-table::
   :header-rows: 1

   * - figure
     - SS
     - FF
   * - ``clk`` registers (48,588)
     - 480.8 to 553.2 ps, skew 72.4 ps (top's own 13,700: mean 497.8 ps)
     - 317.0 to 394.2 ps, skew 77.2 ps
   * - SRAM clock pins (6)
     - 473.3 to 498.1 ps
     - 308.1 to 335.9 ps
   * - ``cfg_clk`` registers (50)
     - 546.6 to 548.9 ps
     - 329.6 to 332.1 ps
   * - worst setup, functional mode
     - -7.3 ps, ``s_frame1_tvalid`` to ``u_frame1_in/beats_left[4]``
     - +134.6 ps
   * - worst hold, functional mode
     - +18.2 ps
     - +7.2 ps
   * - crossing ``clk`` to ``cfg_clk``, setup and hold
     - +3.5 ps (``rst_n`` to ``u_cfg_regs/s_axil_awready``), +100.6 ps
     - +134.6 ps, +23.2 ps
   * - crossing ``cfg_clk`` to ``clk``, setup and hold
     - +133.7 ps, +178.3 ps
     - +544.5 ps, +45.1 ps
   * - pins over their slew or capacitance limit
     - 0 (worst slew 305.9 ps)
     - 0

The failing flat path is ``s_frame1_tvalid`` to ``u_frame1_in/beats_left[4]``: its input delay of 450 ps counts
from a tile register's late arrival (553.3 ps), where the top's own sign-off counts it from a top register's, and the
flat mean of all ``clk`` registers (514.3 ps) lies 16.5 ps after the top's own (497.8 ps). The path ends in one
``HB4xp67`` hold cell at the flop's D pin (107.2 ps at SS), which the tree step's delay-cell pass placed for a path
inside the top that ends at the same flop. Leaving the port paths out of that pass does not keep a delay cell off a
flop that a port reaches too.

The top carries 10,550 hold cells (``make top-hold-classes``): 5,026 on scan hops inside units, 3,199 on paths from
or to a top port, 1,850 on functional paths inside the top, and 475 elsewhere. Run N had 8,762, 1,177 of them behind
the ports. The buffers that took the place of the ports' delay cells cost about 2,000 cells, and the global-route
stage's buffer pass took 18 and 17 minutes in runs O and P (the whole stage 28 and 30 minutes, run N's 10).

What follows, not tried:

- The leaf: split a leaf of the tree builder's whose registers spread wider than its 60 um clustering diameter, in
  two at the widest gap, as the gated groups are split before padding; or mend the clock slew of a leaf in the ECO
  stage ahead of its reroute.
- The port path: leave out of the delay-cell pass every flop that an input port reaches, not only the port's own
  paths, so that the buffer pass holds the flops that the ports share with paths inside the top.
- The tile's delay cells and IR6 stay as before.

Not done
--------

- Sign-off of the mended design at the top, the own checks in full, the hand-off views and the README's table and
  integration figures from a layout of main. They remain release 1.2's.
- The crossings' worst setup and hold come from run P's flat timing above, a layout that fails sign-off on the
  clock slew.
- A DRC draw beyond sign-off's own on run P's database.
