Run K: the ECO stage's port pass, hold margin and slew limit, and release 1.2
==============================================================================

Run J (record "Run J: hold repair by path class, the scan order, the clock pads and the first column's feed") failed
the top's sign-off on two scan hops' hold (-3.0 ps at SS, -0.5 ps at FF) after the ECO stage's full reroute, and on
port skew (50.2 ps against 50 at ``u_warp_in``). This record traces both, gives the changes to the ECO stage and the
swap stage that answer them, a finding on the tiles' input slews that no earlier check judged, and run K, a clean
``make -k -j2 signoff NUM_CORES=12 SIGNOFF_FLAGS=--release`` of commit 6742298. The RTL, the constraints, the budgets,
the sign-off configurations and every stage ahead of the ECO stage are unchanged, so run K's databases up to the
routed one are run J's.

The scan hops' hold after the reroute
-------------------------------------

Read on run J's databases with sign-off's extraction, shift mode, every SI pin (13,750):

- From the routed database (the ECO stage's input) to the final one, the two failing pins moved by -7.3 ps
  (``u_warp_in/warp_data[49]``, SS: +4.3 to -3.0 ps) and -4.2 ps (``u_feeder/lane_registers[3].f2_vector[242]``, FF:
  +3.7 to -0.5 ps). Neither was repaired, since both lay over the stage's 2 ps margin; on the stage's own estimate after
  its clock balance and repair they read +3.9 and +2.2 ps, so the full reroute and the estimated wires of the changed
  nets account for 6.9 and 2.7 ps.
- Across all SI pins the move reaches -40.8 ps (SS), most of it from the balance pads, which the repair sees.
- On the final database 7 SI pins at SS and 213 at FF lie under +10 ps; 2 functional data pins at FF do.

The stage's hold margin is now ``ECO_HOLD_SLACK_MARGIN`` = 10 ps in both modes: the largest move seen after the
repair (6.9 ps) with 3 ps to spare. On run J's routed database the repair then takes 313 endpoints with 345 buffers
(run J: 28 with 32), to +13.0 ps at SS and +10.0 ps at FF on its estimate.

The port skew
-------------

Sign-off holds every register on a port path within 5% of the period (50 ps) of the mean clock arrival at each
corner, midway between early and late as the SDC's budgets measure it. Traced on run J's final database at SS:

- The latest port registers are ``u_warp_in``'s skid registers. Their clock passes the trunk, the west buffer, 16
  tree-step pads ahead of the west gate root, the root's three stages, one more tree-step pad
  (``clock_pad_buffer15022``, 20.4 ps) ahead of the skid gate, the gate (39.0 ps) and two group buffers (41.4 and
  26.8 ps): 593.8 ps late, against 507.1 ps for the main gate's registers beside them.
- The tree step pads each gate on the placement estimate. With the ``BUFx2`` pads and the padding rounds the top's
  registers came out earlier on average (mean 517.2 ps in run I, 505.3 in run J) while the input units' gates kept
  their pads, so the skid registers ended 50.2 ps after the mean.

The ECO stage's clock balance gains a port pass (``clock_balance_ports`` in ``clock_balance.tcl``), run after the
floor pass whose pads raise the mean. It finds the registers on port paths (the endpoints of paths from every data
input, and the start points of paths to every output: 1,378 on run J's routed database), takes their latencies and
the mean from the budgets' own measure at SS, and for each unit with a port register more than
``CLOCK_BALANCE_PORT_SKEW`` = 40 ps after the mean takes out the tree step's pad that drives the unit's pin alone,
one a round; a unit with one more than 40 ps before the mean gains a pad. On run J's routed database it took out
the pads ahead of both ``u_warp_in`` gates and both ``u_frame1_in`` gates and one west leaf, and the worst port
register went from 50.5 to 36.0 ps from the mean (estimate of the changed nets, SS).

The tiles' input slews
----------------------

The tiles' timing views (``write_timing_model``) carry no slew limit on their inputs, and their arcs are scalar. So
neither the top's repair nor sign-off at the top judges the slew that a tile's input cell sees through the top's wire.
A trial of the swap stage on run J's final database with a 310 ps goal on every pin listed seven tile pins up to
525.2 ps. Flat timing now reads every pin of both netlists against its library's limits
(``sta::max_slew_violation_count`` and ``sta::max_capacitance_violation_count`` with both levels' extraction read,
failing on any pin over), and on the databases of earlier runs, at SS in the functional mode:

.. list-table::
   :header-rows: 1

   * - run
     - pins over 320 ps
     - worst
   * - run I (release 1.1.1)
     - 5, all inside tiles
     - 416.0 ps at ``tile[1].u_tile/scan_in_0_buffer/A``
   * - run J
     - 7, all inside tiles
     - 525.3 ps at ``tile[1].u_tile/scan_in_0_buffer/A``

The pins are the tiles' input buffers of ``scan_in`` and ``rst_n`` and one hold buffer behind an input, each at the
end of a long top-level wire into the tile. Release 1.1.1 therefore has five pins over the library's slew limit in
flat timing that no check of that release judged; its setup and hold in flat timing, which takes the same slews,
passed. The ECO stage's repair now sets a 300 ps limit on every pin of the top in its own session (no SDC that the
flow writes carries it), so that ``repair_design`` buffers these nets on the extraction: on run J's routed database
it found 11 nets over and inserted 15 buffers.

The slew goal
-------------

The swap stage (``eco_vt.tcl``) now works to ``ECO_VT_SLEW_GOAL`` = 310 ps on every pin, in its own session (a
``set_max_transition`` that no written SDC carries), so that a pin within a few ps of the library's 320 ps gets a
faster flavour of its driver where one exists. On run J's final database the stage would have listed
``place10074/A`` (315.0 ps, driven by a ``BUFx3`` of the L flavour) and the seven tile pins. In run K the ECO
stage's 300 ps limit had already taken them: the swap stage found no pin over 310 ps and swapped nothing.

Run K
-----

Run K is a clean ``make -k -j2 signoff NUM_CORES=12 SIGNOFF_FLAGS=--release`` from a fresh clone of commit 6742298,
in which sign-off's lock check ran, with ``build/`` empty, 22:22 on 26 December to 03:05 UTC on 27 December.

- Tile: **SIGNOFF PASS**, 28 checks, lock and record among them. Its flow did not change.
- Top: **SIGNOFF PASS**, 30 checks, lock and record among them (the record check against run J's figures: cell area
  9,307.4 against 9,283.9 um2, power 177.48 against 177.47 mW, wire length 884,878 against 884,579 um, all within 2%).
- Own checks: 11 of 11, flat timing with its new slew and capacitance check among them (0 pins over at SS and FF).
- The top's placement, tree and routed database came out byte-identical to run J's (same checksums in the flow's
  log). The ECO stage took the same steps as the trial above: the floor pass put in 185 pads, the port pass took out
  five, the repair buffered 11 nets for slew (15 buffers), resized 11 cells for setup and put in 345 hold buffers
  (555 cells changed, 1,093 nets); its full reroute took 50 minutes. After it, on the extraction of its result: setup
  +4.5 ps at SS, hold +11.8 ps at SS and +8.7 ps at FF in both modes.

.. list-table::
   :header-rows: 1

   * - top, sign-off figures
     - run I (release 1.1.1)
     - run J
     - run K (release 1.2)
   * - hold buffers (``make top-hold-classes``)
     - 20,423
     - 13,554
     - 13,867
   * - on scan hops (inside a unit, between units, at ports and tiles)
     - 13,833
     - 7,294
     - 7,547
   * - behind the stream input ports; functional inside the top
     - 2,917; 1,195
     - 3,258; 2,571
     - 3,258; 2,629
   * - placed cells, cell area
     - 63,752, 9,856.1 um2
     - 56,719, 9,283.9 um2
     - 57,041, 9,307.4 um2
   * - power at the workload, clock network
     - 179.08 mW, 11.44 mW
     - 177.47 mW, 10.39 mW
     - 177.48 mW, 10.38 mW
   * - setup at SS
     - +1.4 ps
     - +18.7 ps
     - +4.5 ps
   * - hold at SS, TT, FF
     - +21.3, +11.2, +3.3 ps
     - -3.0, +5.2, -0.5 ps
     - +11.8, +13.5, +8.7 ps
   * - worst slew at SS (limit 320 ps)
     - 318.5 ps
     - 315.0 ps
     - 297.5 ps (``u_cost_merge/queue[0].u_fifo/_2344_/A``)
   * - worst slew in flat timing at SS, pins over 320 ps
     - 416.0 ps, 5 (inside tiles)
     - 525.3 ps, 7 (inside tiles)
     - 297.5 ps, 0
   * - flat clk skew at SS, FF; latest arrival at SS
     - 78.0, 62.2 ps; 576.7 ps
     - 81.0, 66.2 ps; 559.6 ps
     - 81.7, 73.4 ps; 560.3 ps
   * - port skew at SS (limit 50 ps)
     - 34.2 ps
     - 50.2 ps
     - 34.9 ps
   * - clock slew at TT (limit 60 ps)
     - 54.7 ps
     - 55.8 ps
     - 55.9 ps
   * - static drop VDD, VSS (limit 2.0%)
     - 1.79%, 1.64%
     - 1.63% (worst rail)
     - 1.61%, 1.62%
   * - wire length
     - 911,521 um
     - 884,579 um
     - 884,878 um
   * - SLVT share
     - 7.3%
     - 8.2%
     - 8.1%
   * - DRC (519 of 2,592 windows)
     - 0
     - 0
     - 0

The tile is run I's in all three runs: 1,640 hold buffers (969 on scan hops), 4,976.0 um2 of cells, 13.30 mW at
the workload (1.83 mW of it in its clock network), setup +50.3 ps, hold +7.9 ps at FF, worst slew 278.8 ps at SS.

Against run I the top has 6,556 fewer hold buffers (32%), 548.7 um2 less cell area (5.6%), 1.60 mW less power, of
which 1.06 mW in the clock network, and its worst slew 21 ps lower. Against run J it has 313 more hold buffers (the
ECO stage's 345 at the 10 ps margin against run J's 32) and 14.2 ps less setup slack. The worst setup
path is the same as in run I, from ``u_feeder/lane_registers[3].beat_index[1]`` to channel 7's ``beat_f2[30]``:
launch clock at 527.8 ps, capture at 467.6 ps, reconvergence credit 27.8 ps (run I: 562.1, 477.3 and 9.8 ps), so the
skew against it net of the credit fell from 75.0 to 32.4 ps. Its slack is lower than run J's because its data path
is longer after the ECO stage's repair; the path was not traced further.

Aims missed:

- Hold buffers: 13,867 at the top against the 12,000 aimed at. Three approaches were judged: the class scoping at a
  15 ps shift margin (run J, routed, 13,554), the shift margin at 10 and 5 ps (global route only, 12,153 and 8,908,
  with 333 and 930 SI pins predicted under +2 ps for the ECO stage) and, below, the input port paths at their own
  margin. What limits the count is the spread between the estimates on which the tree step and global route repair
  and the extraction after the ECO stage's reroute: a smaller margin there moves the buffers into the ECO stage,
  whose own repair now works at 10 ps.
- Setup: +4.5 ps at SS, within the specification but below run J's +18.7 ps.

A trial on the input port paths
-------------------------------

Behind the stream input ports sit 3,258 hold buffers, repaired at the functional margin of 20 ps. On run I's
databases at FF, the register data pins of ``u_warp_in`` and ``u_frame1_in`` that end within 60 ps of hold moved from
global route's estimate to the final extraction by -4.2 and -5.0 ps at the 1st percentile and -6.7 and -6.4 ps at
worst (358 and 339 pins); the merge's and the feeder's pins moved by up to -72.8 and -56.8 ps. For the paths from the
input ports a 10 ps margin thus covers what was measured. A trial (scratch build, 3 threads, from run I's placement,
flow of 6742298) repaired the functional paths at 20 ps with the input ports' paths left out, then those paths at
10 ps, and the scan hops at 5 ps:

.. list-table::
   :header-rows: 1

   * - at global route
     - shift 15 ps (run J)
     - shift 5 ps
     - shift 5 ps, input port paths at 10 ps
   * - hold buffers
     - 13,522
     - 8,908
     - 8,398
   * - behind the stream input ports
     - 3,258
     - 3,295
     - 2,816
   * - setup at SS
     - +22.1 ps
     - +25.4 ps
     - +15.1 ps
   * - wire length
     - 990,215 um
     - 988,314 um
     - 986,481 um

The trial was not routed. The ECO stage would take the SI pins that the 5 ps margin leaves under its own 10 ps (by run
H's moves, about 3,500 pins for the 5 ps trial), so the count after the ECO stage is not known, and the flow is not
changed.

DRC draws
---------

Sign-off's deck draws 519 of the top's 2,592 windows in one draw. On run K's final database, ``signoff run
signoff/libra_corr.toml --only drc --seed 3 --out <own folder>`` drew a second set:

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
   * - ``--seed 3``, 03:05 to 03:40 UTC
     - 519 of 2,592
     - 0
     - 334,868

The two draws cover at most 1,038 of the 2,592 windows (40% of the die); how far they overlap was not computed. A
third draw (``--seed 2``) was started beside the second with two cores, had drawn 20 windows after 32 minutes and
was stopped, so it counts for nothing. The rest of the die has not been drawn.

Release 1.2
-----------

Release 1.2 is tagged ``v1.2``. Its README table, the integration notes and the hand-off
views (``make handoff`` inside run K) come from run K; the README's picture is ``make top-layout-image`` on run K's
final database and GDS. ``runs/signoff.csv`` keeps run J's figures, which run K's record check compared within 2%.
``make ci`` passed from a fresh clone of ad75332 (the flow of 6742298 and the plan) with an empty HOME: 7 passed, 0
failed, 19 minutes at ``NUM_CORES=3``. Later commits change the README, the docs and the records only.

Not done
--------

- The hold buffers stay over the 12,000 aimed at (13,867). The input port trial was judged at global route only.
- The tiles' views still carry no slew limit on their inputs, so sign-off at the top does not judge those pins; the
  ECO stage's repair and flat timing do.
- The worst setup path's longer data path after the ECO stage was not traced.
- ``runs/signoff.csv`` was not renewed from run K; its figures are run J's, within 2% of run K's.
