Top: clock balance on the extracted arrivals, run G and release 1.0
===================================================================

Run D of the record "Top: VSS vias beside the first tile column, leaf groups off the macros, and run D" left both
levels at SIGNOFF PASS and one own check open, flat clock skew at SS: 110.7 ps across the clk registers against
100 ps. The record "Top: leaf group halves at their gate's depth, the top's hand-off views, and run E" tried a second
tree change, which made it 137.5 ps. This record finds the cause in the wire estimate that the tree step balances on,
adds a third change, a balance on the extracted arrivals in the ECO stage (commit 9aadaeb), and covers run G of that
commit, the release run.

Cause: the estimate that the tree step balances on
--------------------------------------------------

The tree step (``post_cts.tcl``) pads every unit to a common target on the placement estimate, with clock wires at
M6's resistance and capacitance. Run D's routed arrivals, each clk register midway between its early and late arrival
at SS with both levels' SPEF, were set against that estimate on run D's tree database, register by register. The
routed arrival is earlier than the estimate by a different amount in each unit:

.. list-table::
   :header-rows: 1

   * - unit (registers)
     - routed minus placement estimate, median (ps)
     - routed minus global-route estimate, median (ps)
   * - cost merge, queues (6,894)
     - -93.6
     - +8.7
   * - cost merge, other (414)
     - -100.6
     - +4.8
   * - feeder channels (2,152)
     - -86.3
     - -27.8
   * - feeder lane registers (2,056)
     - -44.1
     - -27.9
   * - warp input (542)
     - -54.4
     - -29.1
   * - frame-1 input (541)
     - -50.2
     - -29.9
   * - row buffer (417)
     - -55.4
     - -32.0

On the placement estimate the units differ by up to 56 ps in their medians, and the merge (early end) and the lanes
(late end) lie at the two extremes, which is the skew's shape. The estimate of global routing (run D's
``5_1_grt.odb``, ``estimate_parasitics -global_routing``) brings every unit but the merge within 11 ps of each other,
and reads the merge about 37 ps early against them. Traced stage by stage (top alone, slow corner, arrival at each clock buffer's
input), the placement estimate reads the long trunk and feed nets slow and the short leaf nets fast, and the estimate
of global routing reads the long nets fast:

.. list-table::
   :header-rows: 1

   * - stage (run D)
     - placement estimate (ps)
     - global-route estimate (ps)
     - extracted (ps)
   * - ``clock_east_2`` to ``clock_gates_east_2`` (137 um feed to the merge)
     - 95.0
     - 56.9
     - 75.5
   * - ``clk`` port to ``clock_east_2`` (trunk)
     - 271.1
     - 212.8
     - 235.2
   * - lane 2 f1 gate to the register (gate, three group buffers)
     - 136.8
     - 155.2
     - 161.6
   * - channel 3 gate to the register (gate, two group buffers)
     - 83.8
     - 84.2
     - 79.6

Neither estimate ranks the units as the extraction does, so the third change balances on the extraction itself.

The balance in the ECO stage
----------------------------

``clock_balance.tcl`` runs in the ECO stage (``eco.tcl``), which reads the routed database before fill and its
extraction at each corner. After the incremental global route has started, so that it routes the new nets, and
ahead of the repair, it groups the clk registers into units as the tree step does: a clock gate with the registers
behind it, a leaf buffer of a plain tree, a tile tap with the two tiles it clocks (their registers counted from the
clock pin by the clock tree paths of the tile's slow view). With the slow corner's late arrivals it finds the block's
latest register and sets a floor ``CLOCK_BALANCE_SKEW`` (80 ps) below it. Each unit whose earliest register lies under
the floor gets BUFx4 pads ahead of its pin, as many as lift that register over the floor, and no more than keep the
unit's latest register at or before the block's latest. The SRAMs keep their lead and ``cfg_clk`` is left as it is.
The repair that follows meets setup and hold with the clock as it will be, and the stage's full reroute routes the
pads' nets with the rest.

Trial on run D's routed database (``5_2_route.odb`` with the ECO stage's extraction, 3 threads, routing left out):

.. list-table::
   :header-rows: 1

   * - figure
     - before
     - after the balance
     - after the repair
   * - clk registers, late arrival at SS, top alone with the tiles by their view (ps)
     - 494.3 to 613.8 (119.5)
     - 533.8 to 613.8 (80.0)
     - 533.8 to 613.8 (80.0)
   * - setup at SS, func (ps)
     - -10.0
     - -11.8
     - +10.8
   * - hold at SS / FF, func (ps)
     - +0.7 / -3.5
     - -1.7 / -3.5
     - +19.0 / +3.3
   * - hold at SS / FF, shift (ps)
     - +4.6 / -3.5
     - +2.0 / -3.5
     - +24.4 / +3.3
   * - cells added or resized
     -
     - 296 pads ahead of 225 units (all four taps two each)
     - 304 (2 slew buffers, 2 hold buffers, 4 resized)

The wires of changed nets are estimated there. The stage's report gives the earliest register at exactly the floor
after the balance and after the repair; whether a unit sits there or the report reads a stale arrival was not
checked, and run G's flat figures below are the measure. One pad measured 21.4 ps ahead of a tap. Legalisation with every
other cell locked placed all of them (largest move 10.3 um). Moving run D's flat arrivals (both SPEFs, midway between
early and late) by each unit's pads at 19 to 22 ps a pad predicted a flat range from 497.0 ps (19 ps a pad) or 500.0 ps
(22 ps) to 577.1 ps at the slow corner, skew 77.1 to 80.2 ps, with the latest register unchanged; the insertion
limit is 595 ps.

Runs F and G
------------

Run F, a clean ``make -k -j2 signoff NUM_CORES=12 SIGNOFF_FLAGS=--release`` of commit 3173701 (run D's flow), was
started as the release run and stopped during the top's synthesis once the trial above had its figures. Run G is the
same command from a clean checkout of commit 9aadaeb, with ``build/`` empty, 18:57 to 22:46 UTC. ``-k`` lets every
target run after another has failed.

- Tile: SIGNOFF PASS under the release bars, 27 checks, figures equal to run D's.
- Top placement, tree and routed database (``3_place.odb``, ``4_cts.odb``, ``5_2_route.odb``) came out
  byte-identical to run D's, so the ECO stage started from the trial's database and repeated its figures exactly.
  Global route: 0 overflow, 1,010,957 um. Detailed route: 0 violations, 40 minutes, 23.1 GB.
- ECO stage: 296 pads, 2 BUFx2 repeaters for slew, 2 BUFx2 hold buffers and 4 cells swapped to another threshold
  (304 cells), 535 nets changed, every signal wire removed and routed again from the guides in 39 minutes with
  0 violations, 43 minutes in all.
- Top: **SIGNOFF FAIL**, 28 checks passed and ``electrical`` failed on one pin, the same in both modes at SS:
  ``u_cost_merge/queue[0].u_fifo/_1567_/A`` at 323.5 ps against 320 ps (289.7 ps at TT). Its net is a single-load
  wire from the placement repeater ``u_cost_merge/queue[0].u_fifo/place13826`` (BUFx3, LVT), whose route changed in
  the ECO stage's full reroute. The repair ahead of that reroute works on the old route's extraction and had nothing
  to mend there; run D's worst slew was 318.3 ps at another queue pin, so the merge's queue nets sit close to the
  limit. The record check passed against ``runs/signoff.csv`` (run D's figures).
- Own checks: 11 passed, 0 failed (four-state, scan shift 4 of 4 and 33 of 33, SLVT share 20.8% and 7.3%, both
  floorplan checks, flat timing in both modes at both corners).

Figures of run G:

.. list-table::
   :header-rows: 1

   * - figure
     - run D
     - run G
   * - flat clk registers at SS, insertion and skew (ps)
     - 466.4 to 577.1, 110.7
     - 498.6 to 576.7, **78.0**
   * - flat clk registers at FF (ps)
     - 336.5 to 391.8, 55.3
     - 339.8 to 401.9, 62.2
   * - flat setup at SS, hold at SS and FF (ps)
     - +3.8; +14.5, +4.8
     - +1.4; +21.7, +3.3
   * - sign-off setup at SS, hold at SS, TT and FF (ps)
     - +3.8; +22.8, -, +4.8
     - +1.4; +21.3, +11.2, +3.3
   * - sign-off port skew on ``clk`` at SS (ps, at most 50)
     - 49.5 (``u_warp_in/warp_valid``)
     - 34.2 (``u_warp_in/warp_valid``)
   * - clock slew at TT (ps, at most 60)
     - 54.7
     - 54.7
   * - worst slew at SS (ps, at most 320)
     - 318.3
     - **323.5**
   * - static drop, VDD and VSS (at most 2.0%)
     - 1.57%, 1.64%
     - 1.79% (12.5 mV), 1.64%
   * - power at the workload (mW)
     - 178.1
     - 179.1
   * - top cell area (um2), placed cells
     - 9,826
     - 9,856, 63,752
   * - DRC
     - 0 (519 windows)
     - 0 (519 windows; 329,588 stock markers)

The flat figures are midway between each pin's early and late arrival, with both levels' SPEF. The drop's new worst
point on VDD is a pad of the tree step, ``clock_pad_buffer14918`` at (671.5, 120.7) um, in the merge strip.

Hand-off views, flat reports and hold buffers of run G
-------------------------------------------------------

``build/handoff/`` holds both levels' views from run G's final databases, with the four flat accumulate-loop reports
(every tile +274.2 ps at SS). The top's abstract is 712.8 x 356.4 um with 862 pins. Its slow view gives 448.5 to
573.7 ps as the clock tree paths on ``clk``. ``make top-views-compare`` (view against the top's own timing on the
same database and SPEF, without derates, rise edges, ps):

.. list-table::
   :header-rows: 1

   * - port and arc
     - slow: view, timer
     - fast: view, timer
   * - ``s_warp_tdata[0]`` setup, hold
     - -250.38, -250.38; 341.24, 341.24
     - -216.67, -216.67; 257.76, 257.76
   * - ``s_frame1_tdata[0]`` setup, hold
     - -277.47, -277.47; 331.85, 331.85
     - -227.10, -227.10; 245.94, 245.94
   * - ``m_cost_tdata[0]`` clock to output at 4 fF
     - 614.81, 615.77
     - 427.68, 428.25
   * - ``m_cost_tvalid`` clock to output at 4 fF
     - 651.51, 662.81
     - 447.50, 453.25

The inputs match; at the outputs the view reads early by the port net's own wire, as before (``m_cost_tvalid``
11.3 ps at slow).

``make top-hold-classes`` on run G's final top: 20,423 hold buffers of 63,752 standard cells, none without a class.

.. list-table::
   :header-rows: 1

   * - path class
     - buffers
   * - scan hop, inside one unit
     - 13,337
   * - functional, from or to a top port
     - 2,917
   * - shared by a scan hop and a functional path inside the top
     - 1,770
   * - functional, inside the top
     - 1,195
   * - functional, into or out of a tile
     - 502
   * - scan hop, between units
     - 468
   * - shared by a scan hop and a functional path into or out of a tile
     - 142
   * - SRAM pin
     - 64
   * - scan hop, from or to a scan port
     - 28

By unit, 8,625 sit inside the cost merge and 4,716 inside the feeder, and 1,443 and 1,381 behind the warp and
frame-1 input ports.

Release 1.0
-----------

Release 1.0 is made from run G: it is a clean ``make -j2 signoff`` of the release flow with ``signoff run --release``
on both levels. **The block is not signed off**: the top failed sign-off on one slew pin, 3.5 ps over the limit,
while every other check of both levels and every own check passed. The flat clock skew, open since run C, is met.
Next: give the ECO stage's repair a slew margin, so that nets within a few percent of the limit are mended ahead of
the reroute, or a second repair on the rerouted database, and one more clean run.

After the release run, ``signoff run signoff/libra_corr.toml --record`` ran on its own on run G's databases and wrote
the top's figures to ``runs/signoff.csv`` (setup +1.4 ps, hold +3.3 ps, power 179.1 mW, cell area 9,856 um2); its
verdict was the same, SIGNOFF FAIL on the one slew pin with 27 checks passed. The tile's recorded figures are
unchanged.

``make ci`` passed from a fresh clone of commit 9aadaeb with an empty HOME (6 passed, 0 failed, 22 minutes at
``NUM_CORES=3``), and from a fresh clone of commit c1f29c2, which changes docs, records and the pending list
only (6 passed, 0 failed, 15 minutes).
