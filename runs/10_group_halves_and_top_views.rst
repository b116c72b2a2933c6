Top: leaf group halves at their gate's depth, the top's hand-off views, and run E
==================================================================================

Run D of record 09 left both levels at SIGNOFF PASS and one own check open: flat clock skew at SS, 110.7 ps across the
clk registers against 100 ps. This record covers the change aimed at it (commit abc2d6b), the top's hand-off views and
hold buffer count (commits 4737dd3 and bcf16b8), and run E of commit bcf16b8, meant as the release run. Run E made
the skew worse, so commit 08c02aa takes the tree change back and the release was not made.

Clock skew: the split groups of run D
-------------------------------------

We dumped the clock arrival of every clk register of run D with both levels' SPEF at SS (each pin midway between its
early and late arrival, as flat timing takes it), together with the buffer that drives it. The 232 registers behind
split leaf groups, which commit 79f7237 hung one BUFx12f below their gate's other groups, were exactly the late end:

.. list-table::
   :header-rows: 1

   * - registers of run D
     - count
     - arrival at SS (ps)
   * - behind a split group (gate, level-1 buffer, group buffer, half)
     - 232
     - 507.1 to 577.1
   * - all others
     - 48,356
     - 466.4 to 550.4

Commit abc2d6b let the halves take their group's place under the same level-1 buffer. On run D's placement the tree
step built 1,103 group buffers (run D 1,126). To judge it before routing, we moved run D's routed arrivals by the
change in the placement estimate between the two trees, register by register, which predicted a late end of 554.5 ps
and a skew of about 88 ps. The placement estimate alone does not rank the units as the routed design does (it reads
the cost merge about 94 ps later than routed and the feeder's lanes about 44 ps later), so it was used only for the
difference. That prediction was wrong, as run E shows below.

Hand-off views of the top
-------------------------

``make handoff`` now writes the top's abstract and its Liberty at the slow, fast and typical corners from
``6_final``, one session a corner with only that corner's libraries, as the tile's are written. The SDCs skip their
port drivers under ``::timing_view``, since ``write_timing_model`` would add their delay to every arc. The abstract
carries the M8 and M9 straps of each rail as supply pins (``write_abstract_lef`` alone gave only the M9 grid pins).
The own checks copy the four flat accumulate-loop reports into the hand-off folder before their verdict.
``make top-views-compare`` sets the views against the top's own timing on the same database and parasitics at four
ports, and ``make top-hold-classes`` counts the hold buffers by path class.

Run E's views (``build/handoff/libra_corr/``):

- ``libra_corr.lef``: 712.8 x 356.4 um, 862 pins, VDD and VSS on M8 and M9, one obstruction over the core on each
  of M1 to M9.
- ``libra_corr_{slow,fast,typical}.lib``: 862 pins each, read back by OpenSTA.

``make top-views-compare`` on run E's databases (the figures of the view against OpenSTA on the same database and
SPEF, without derates, rise edges, ps):

.. list-table::
   :header-rows: 1

   * - port and arc
     - slow: view, timer
     - fast: view, timer
   * - ``s_warp_tdata[0]`` setup, hold
     - -250.01, -250.01; 342.42, 342.42
     - -218.12, -218.12; 259.82, 259.82
   * - ``s_frame1_tdata[0]`` setup, hold
     - -273.54, -273.54; 328.18, 328.18
     - -223.56, -223.56; 242.46, 242.46
   * - ``m_cost_tdata[0]`` clock to output at 4 fF
     - 591.27, 592.15
     - 412.63, 413.15
   * - ``m_cost_tvalid`` clock to output at 4 fF
     - 632.87, 644.84
     - 435.59, 441.74

The inputs match exactly. At the outputs the view reads early by the delay of the port net's own wire, which
``write_timing_model`` folds into the outside load: ``m_cost_tvalid``'s port net holds about 3.8 fF of wire, so its
view is 12.0 ps early at slow (``m_cost_tdata[0]``, with 0.25 fF, 0.9 ps). This is listed as a weakness of the views.
The script fails on a port that does not exist and on a missing view, which was tried once each.

Run E
-----

``make -j2 signoff NUM_CORES=12 SIGNOFF_FLAGS=--release`` in a clean clone of bcf16b8. The first call carried
``--record --release`` and stopped at the tile's sign-off with ``SIGNOFF ERROR: CI and releases compare figures with
the record; write it in a run of your own``, after the tile's flow and the top's synthesis. The same command without
``--record`` was called again in that clone (12:59 to 13:36, then 13:38 to 17:37). The top's placement came out
identical to run D's (``3_place.odb`` equal byte for byte).

.. list-table::
   :header-rows: 1

   * - stage
     - run D
     - run E
   * - tree step
     - 1,126 group buffers, 574 pads
     - 1,103 group buffers, 574 pads, target 581.1 ps
   * - global route
     - 0 overflow, 1,010,957 um, 821 hold buffers
     - 0 overflow, 1,022,534 um, 10 hold buffers, setup +20.1 ps, hold +17.8 ps (estimate)
   * - detailed route
     - 42.5 min, 0 violations
     - 51.8 min, 23.8 GB, 0 violations, 917,316 um
   * - ECO stage, before repair (SS setup, FF hold)
     - -10.0 ps, -3.5 ps, 3 slew pins
     - -45.6 ps, -9.6 ps, 9 slew pins (366.2 ps) in ``u_cost_merge/queue[0]``
   * - ECO stage, repair
     - 7 cells, 19 nets
     - 16 cells added or resized (the log lists 5 slew buffers, 5 resizes and 7 hold buffers), 30 nets, estimate
       after: setup +6.2 ps, hold +3.1 ps
   * - ECO stage, routing
     - 50 min, 0 violations
     - 51 min, 0 violations, 55 min in all
   * - hold buffers in the final top
     - 20,423
     - 20,518

Sign-off under the release bars: the tile gave SIGNOFF PASS (27 checks, the tile's databases and figures equal run
D's). The top gave SIGNOFF FAIL with 28 checks passed and one failed, clocks:

.. code-block:: text

   FAIL  clocks       15 of 16 items passed, 823 s
           fail port_skew/func/SS/clk: 0.051803 ns (at most 0.05), u_warp_in/warp_valid$_SDFFE_PN0P_/CLK at 0.5565,
           mean 0.5047; 2 of 1322 port registers over

Its other figures: setup +8.0 ps at SS, hold +2.2 ps at FF and +9.1 ps at SS in both modes, static drop 1.66% on
its worst rail (11.6 mV), clock slew 54.0 ps at TT, DRC 0 on 519 of 2,592 windows (330,121 stock markers), power
178.3 mW, top cell area 9,865 um2, 63,706 placed cells. The record check passed against run D's figures (19 of 19),
and equivalence passed with 10 of 44,238 compare points in the cost merge's queues resting on 20,000 random cycles,
as sign-off notes.

Own checks, 8 of 11: four-state, scan shift (4 of 4 and 33 of 33 chains), SLVT share, both floorplan checks and flat
timing at FF in func mode pass. Flat timing fails at SS in both modes and at FF in shift mode:

.. list-table::
   :header-rows: 1

   * - flat timing
     - run D
     - run E
   * - clk insertion at SS
     - 466.4 to 577.1 ps, skew 110.7 ps
     - 460.7 to 598.3 ps, skew 137.5 ps, over the 595 ps cap
   * - clk insertion at FF
     - 336.5 to 391.8 ps, skew 55.3 ps
     - 333.8 to 420.9 ps, skew 87.1 ps
   * - setup at SS
     - +3.8 ps
     - +8.0 ps
   * - hold at SS, func and shift
     - +14.5 ps
     - -2.9 ps and -3.5 ps at ``u_job_control/job_height[2]``'s scan input
   * - hold at FF, func and shift
     - +4.8 ps
     - +0.3 ps and -0.0 ps, the same endpoint

The late end of run E is the feeder's lane 1 f2 gate. Its four level-1 buffers now reach their registers at 543 to
598 ps: the level-1 buffer ``clock_group_173_buffer`` drives five group buffers (two of them the halves of a split
group) on the far side of the east SRAM column, and its registers arrive 40 to 55 ps after those of its siblings. The
tree step pads each gate to the common target by its registers' mean, so a spread inside one gate stays. Removing
the extra level for the halves changed which groups each level-1 buffer drives and left one of them heavier and
farther away. The hold miss is a scan hop inside ``u_job_control``. The top's sign-off reports +9.1 ps of hold at SS
while the flat timing misses by 2.9 ps, and the cause of that difference was not read.

Run E is worse than run D in every flat figure that failed, and its top failed sign-off on port skew, which run D
passed at 49.5 ps, so commit 08c02aa takes abc2d6b back. The flow that builds the databases is then run D's again,
and run D stays the best routed database. This is the second change aimed at the
skew (run D's split was the first, aimed at clock slew, and it moved the skew from 130.1 to 110.7 ps). Next: pad each
level-1 buffer of a gate, not only the gate, to the common target, so that a gate's spread is balanced inside it, and
judge it with the same register-by-register prediction against a routed run.

What was not done
-----------------

- Release 1.0 was not made: run E failed its own checks and the top's sign-off, and ``signoff run --release`` was
  not run on run D's databases (its top sign-off takes about an hour).
- ``runs/signoff.csv`` keeps run D's figures, since run E ran under the release bars, which can't record.
- The top's views were written from run E's databases and not from run D's.
