Run J: hold repair by path class, the scan order, the clock pads and the first column's feed
============================================================================================

Release 1.1.1 (run I) carries 20,423 hold buffers at the top, two thirds of them on scan hops, its worst slew pin sits
1.5 ps under the 320 ps limit, and its worst setup path has 85 ps of clock skew against it. This record covers five
flow changes aimed at these, each judged on run I's placed database at the tree step or global route, and run J, a
clean ``make -k -j2 signoff NUM_CORES=12 SIGNOFF_FLAGS=--record`` of commit 9005ced that renews ``runs/signoff.csv``
with the moved figures. The RTL, the constraints, the budgets and the sign-off configurations are unchanged.

Hold repair by path class
-------------------------

The record "Run I: the release's sign-off inside one clean run, and a trial on the scan hops' hold buffers" found
that the kit's Liberty checks an SI pin's hold also without a condition on SE, so the functional repair gave every
scan hop the 20 ps margin set for functional paths. The flow now scopes the repairs by path class:

- ``flow/common/scan_hold.tcl`` sets ``set_false_path -hold`` to every SDFH SI pin for the length of one functional
  repair command and removes it with ``unset_path_exceptions -hold`` straight after. The tree step
  (``post_cts.tcl``) runs its functional repair inside it, and ``flow/common/grt_scan_hold.tcl``
  (``PRE_GLOBAL_ROUTE_TCL``) wraps the global route step's ``repair_timing_helper`` in it, so the exception exists
  only while those repairs run.
- The tree step's shift repair takes the scan hops at ``SHIFT_HOLD_SLACK_MARGIN`` = 15 ps. From the tree step's
  estimate to sign-off's extraction a hop's hold at FF moved by -0.2 ps at the median, -11.4 ps at the 5th percentile
  and -16.3 ps at the 1st (run H, in that record), so 15 ps leaves about one hop in a hundred to the ECO stage's repair,
  which reads the extraction in both modes at 2 ps.

The counts in this record are those of ``make top-hold-classes``, which takes every hold buffer, those that the
repair names inside the units' hierarchy included. The trial counts in the earlier record (10,970 against 19,711 at
global route) took only the top level's names; by the script, the same trial comes to 13,165 against run I's 20,421.

No SDC that the flow writes carries the exception, and sign-off still checks every SI pin in both modes. On run I's
placement with the change (scratch build, 3 threads), the tree step's and global route's written SDCs came out
byte-identical to run I's::

    $ grep -c set_false_path 4_cts.sdc 5_1_grt.sdc        (change)    4_cts.sdc:0  5_1_grt.sdc:0
    $ cmp 4_cts.sdc <run I>/4_cts.sdc && cmp 5_1_grt.sdc <run I>/5_1_grt.sdc        (no output: identical)

Run J's own written SDCs carry no exception either: ``grep -c set_false_path`` gives 0 for its ``4_cts.sdc``,
``5_1_grt.sdc`` and ``6_final.sdc``, and against run I's the first two differ only in 1,716 ``-reference_pin``
lines, where the budgets' reference register (the one nearest the mean clock arrival) moved with the tree.

The tile
--------

``make tile-hold-classes`` (new, the top's count applied to the tile) gives run I's tile 1,640 hold buffers: 756 on
scan hops inside one unit, 212 between units, 1 at a scan port, 135 shared by a scan hop and a functional path, 416
behind input ports and 120 functional inside the tile. Scan hops thus carry 59%, and the same scoping was tried on the
tile's placement (tree step and global route, 4 threads). It does not pay at the tile:

.. list-table::
   :header-rows: 1

   * - tile, run I's placement
     - hold buffers after the tree step / global route
     - functional hold at FF after global route
     - SI pins under 0 / under +10 ps at FF after global route
   * - run I's flow
     - 1,449 / 1,640
     - +7.7 ps
     - 0 / 5
   * - SI out of the functional repair, shift at 10 ps
     - 1,511 / 1,623
     - -0.4 ps (one SI pin)
     - 1 / 69

The tile's functional and shift margins are both 10 ps, so the shift repair buffers the same 849 hops that the
functional repair did and needs more buffers for them, since buffers ahead of a fork no longer serve both paths
(shared buffers 135 to 8, functional ones 120 to 215). Global route's repair no longer mends hops that move after
the tree step, and the tile has no ECO stage to take them. The tile's flow is therefore unchanged, and its count in
run J is run I's.

The top's other classes
-----------------------

The functional repair keeps its 20 ps margin at the tree step and at global route. On run I's databases at FF, the
2,354 register data pins that end within 30 ps of hold in the final extraction moved from the tree step's estimate
by +1.6 ps at the median, -11.2 ps at the 5th percentile and -15.3 ps at the 1st, and from global route's estimate by
-3.1 ps at the median, -44.1 ps at the 5th percentile and -63.8 ps at worst. The larger move after global route comes
from the ECO stage's clock balance, which pads whole units late. Pins behind "functional, inside the top" buffers moved
by -5.2 ps at the 5th percentile from global route (-3.2 ps from the tree step). Buffers behind the stream input ports
follow the input budgets, which count from a reference register's clock arrival: their pins moved by -94.5 ps at the
median from the tree step to the final database, and of run I's 2,917 such buffers 1,685 were in place after the tree
step. None of these figures justifies a smaller functional margin, so it stays.

The scan order
--------------

The worst slew pin of release 1.1.1, ``u_cost_merge/queue[2].u_fifo/result_sum[13]$_DFF_P_/SI`` at 318.5 ps, sits on a
92 um unbuffered hop from ``u_feeder/channel[2].u_channel/feed_f2_data[48]``. The hop was 5 um in the stitched order;
the tree step's leaf reorder made it, since it joined each leaf's flops in the order in which the leaves first
appeared along the segment, and removed the placement's chain buffers. In run I's tree step 175 hops were over 60 um,
133 of them between units. The reorder now walks each segment from its fixed end, takes the leaf with the nearest
remaining flop, enters it there and runs through its flops nearest first; 2-opt passes then shorten the segment, with
a leaf change costing more than any wire, so the 6,100 leaf changes of run I stay exactly. A hop that still runs over
60 um gets a ``BUFx4`` beside its driving flop. Long hops at the fixed chain ends (ten flops at each end, placed near
the scan pins) are left as the stitching made them.

On run I's placement: total hop length 71,977 um against 93,454, hops over 60 um 138 against 175 (none unbuffered
over 80 um inside a reordered body), 93 hops buffered, worst slew at the global route estimate 255.8 ps against
284.7.

The clock pads
--------------

Sign-off counts as the clock network every cell that drives a clock net (tree buffers, gates, pads) with its output
net and the clock pins it drives. In run I that is 11.44 mW of the top's 179.08 mW, and 1.83 mW of each tile's
13.30 mW (inside the tile's macro figure at the top).

The tree step's balance pads were ``BUFx4`` (574 in run I, 1.89 mW at sign-off) and the ECO stage's 296 more
(1.13 mW). Each drives one pin. A ``BUFx2`` chain stage gives 14.6 ps at SS and draws 1.5 uW at TT against 20.5 ps and
3.1 uW for a ``BUFx4`` (Liberty, chain of like cells), so the same delay costs about two thirds of the power; the
SLVT flavour stays, since RVT and LVT pads shrink more from SS to FF and would move the west port registers' FF
arrival against the port skew limit. The pad delay is measured on one pad that drives the cfg_clk root's ``BUFx24``,
and a pad inside a chain is faster, so a single pass at each root left a shortfall that every unit below took again.
The roots now take up to three rounds of their own first. A register root that feeds an SRAM's clock buffer also
stops at the SRAM's 60 ps lead: without that, the rounds ate the lead, and the tree step buffered 928 SRAM input pins
for hold against 43.

At the tree step on run I's placement (placement estimate, TT, clocks toggling every cycle): 701 pads with 1.38 mW
against 574 with 2.06 mW, the clock group 12.53 mW against 13.43 mW, skew 69.0 ps (551.6 to 620.6) against 76.0 ps.
The ECO stage's balance pads are still ``BUFx4``; that step was not changed.

The first column's feed
-----------------------

Run I's worst setup path at SS (+1.4 ps) runs from ``u_feeder/lane_registers[3].beat_index[1]`` to
``u_feeder/channel[7].u_channel/beat_f2[3]``: launch clock at 562.1 ps, capture at 477.3 ps. Traced on run I's final
database with sign-off's extraction:

- The launch runs ``clock_trunk_0``, ``clock_trunk_1``, ``clock_west_buffer``, seven tree-step pads ahead of
  ``clock_registers_0``, its two tree levels, three pads ahead of the leaf and one ECO pad.
- The capture runs the trunk to ``clock_root`` and ``clock_branch_1``, three pads ahead of ``clock_gates_3``, one
  pad and one ECO pad ahead of channel 7's beat gate, the gate and two group buffers.
- The two paths part after ``clock_trunk_1`` at 71 ps. Of the 84.8 ps, 32.9 ps is nominal skew (the beat gate sits
  on the ECO stage's floor of latest minus 80 ps) and 51.9 ps is the 5% derate on the 465 ps and 430 ps that the
  paths do not share; reconvergence credit returns 9.8 ps.

Nineteen of the top's 20 worst setup paths start at the same lane register and end behind the beat gates of
channels 3 and 7 in the far column, so this skew limits every near-critical path of the top. The cause is that the
first column's roots hung on the west buffer, which leaves the trunk at its corner stage, and were then padded up by
about 270 ps, all of it unshared with the far column. They now hang on their branch of the H-tree like the other
columns, so launch and capture share the trunk to the root. At the tree step on run I's placement the path's
reconvergence credit rose from 10.4 to 30.3 ps and its launch came 5.6 ps earlier; its slack there fell from 81.0 to
72.5 ps because the tree step's repair left one inverter at RVT that it had swapped to SLVT in run I. Paths between
the first column and the west region now share two trunk stages instead of three (about 5 ps less credit); their
worst slacks in run I were +234.8 ps setup at SS and +29.1 ps hold at FF.

Run J
-----

Run J is a clean ``make -k -j2 signoff NUM_CORES=12 SIGNOFF_FLAGS=--record`` from a fresh clone of commit 9005ced,
with ``build/`` empty, 18:02 to 21:45 UTC on 26 December (a first start at 17:40 on c0ab9e4 was stopped during the
tile's sign-off, once the SRAM lead fault above was found).

- Tile: **SIGNOFF PASS**, 26 checks (the record check does not apply in a ``--record`` run). Its databases, views
  and figures are byte-identical to run I's, since its flow did not change.
- Top: **SIGNOFF FAIL**, 26 passed, slack and clocks failed:

  - hold -3.0 ps at SS on ``u_warp_in/warp_data[49]$_DFF_P_/SI`` (from ``u_feeder/lane_registers[2].f1_vector[1]``)
    and -0.5 ps at FF on ``u_feeder/lane_registers[3].f2_vector[242]$_DFF_P_/SI``, in both modes; one endpoint
    each of 30,334;
  - port skew 50.2 ps against 50 at ``u_warp_in/skid_data[93]`` (555.5 ps against the mean of 505.3 ps), 3 of
    1,322 port registers over.

- Own checks: 7 passed, 4 failed (flat timing at SS and FF in both modes, on the same two SI pins).
- The top's placement came out byte-identical to run I's, and its tree step to the trial's at 3 threads. The ECO
  stage repaired on the extraction to +8.1 ps setup and +3.9/+2.2 ps hold (SS/FF, on the routed wires of the
  changed nets): 185 balance pads, 32 hold buffers for 28 endpoints, 11 resized cells. Its full reroute (37 min)
  then moved the two SI hops by up to 7 ps, and the threshold-voltage swap stage had no slew pin to mend.

.. list-table::
   :header-rows: 1

   * - top, sign-off figures
     - run I (release 1.1.1)
     - run J
   * - hold buffers (``make top-hold-classes``)
     - 20,423
     - 13,554
   * - on scan hops (inside a unit, between units, at ports and tiles)
     - 13,833
     - 7,294
   * - placed cells, cell area
     - 63,752, 9,856.1 um2
     - 56,719, 9,283.9 um2
   * - power at the workload, clock network
     - 179.08 mW, 11.44 mW
     - 177.47 mW, 10.39 mW
   * - setup at SS
     - +1.4 ps
     - +18.7 ps
   * - hold at SS, TT, FF
     - +21.3, +11.2, +3.3 ps
     - -3.0, +5.2, -0.5 ps
   * - worst slew at SS (limit 320 ps)
     - 318.5 ps
     - 315.0 ps (``place10074/A``)
   * - flat clk skew at SS, FF; latest arrival at SS
     - 78.0, 62.2 ps; 576.7 ps
     - 81.0, 66.2 ps; 559.6 ps
   * - port skew at SS (limit 50 ps)
     - 34.2 ps
     - 50.2 ps
   * - clock slew at TT (limit 60 ps)
     - 54.7 ps
     - 55.8 ps
   * - static drop (limit 2.0%)
     - 1.79%
     - 1.63%
   * - wire length
     - 911,521 um
     - 884,579 um
   * - SLVT share
     - 7.3%
     - 8.2%
   * - DRC (519 of 2,592 windows)
     - 0
     - 0

``runs/signoff.csv`` now holds run J's figures for the top (the tile's rows are unchanged), written by that run's
``--record``. The release's ``--release`` run compares its figures with this file within 2%, and the hold buffer
change moves the top's cell area by 5.8%, so the file had to move with the flow; run J's failing hold slack is in it
as measured.

The setup gain comes from the first column's feed. The hold buffers come to 13,554 against the 12,000 aimed at (the functional classes behind the stream inputs, 3,258, and inside the top, 2,571, are left at
their margin, above), and the worst slew to 315.0 ps against the 310 ps aimed at; the 92 um hop is gone, and the
worst pin is now a placement repeater's input in the cost merge.

Trials on the shift margin
--------------------------

From run I's placement at 3 threads with the flow of 9005ced and only ``SHIFT_HOLD_SLACK_MARGIN`` changed, counted
by ``make top-hold-classes``'s script on each global route database. The SI pins predicted under +2 ps after routing
add run H's own change from global route to final extraction, pin by pin, to each trial's slack at global route.

.. list-table::
   :header-rows: 1

   * - shift margin
     - hold buffers after global route
     - on scan hops inside a unit
     - setup at global route
     - wire length at global route
     - SI pins predicted under +2 ps
   * - 15 ps (run J)
     - 13,522
     - 6,678
     - +22.1 ps
     - 990,215 um
     - not computed (run J's ECO stage found 28 hold endpoints)
   * - 10 ps
     - 12,153
     - 5,420
     - +20.9 ps
     - 987,576 um
     - 333
   * - 5 ps
     - 8,908
     - 2,216
     - +25.4 ps
     - 988,314 um
     - 930

At 10 and 5 ps the SI hold at SS after global route reached -44 and -49 ps at a few registers in the west region
(``u_row_buffer`` address and write registers), which the ECO stage's repair would have to take; the cause of that
move was not traced. Neither margin was routed.

Not done
--------

- Run J's top did not pass sign-off: two SI hops 3.0 and 0.5 ps short of hold after the ECO stage's reroute, and
  port skew 0.2 ps over at three ``u_warp_in`` registers. The ECO stage's 2 ps hold margin does not cover what its
  full reroute moves. The port registers' mean is the top's own registers' mean, which fell from 517.2 to 505.3 ps
  (the earliest from 498.6 to 478.5 ps, just above the ECO stage's floor of the latest minus 80 ps), while the
  ``u_warp_in`` registers stayed near the late end (555.5 ps). Which tree change spread the early end has not been
  traced.
- The clock pads' power was estimated at the tree step only; the ECO stage's own balance pads stay ``BUFx4``.
- The tile's scan hops keep their buffers (969); only the scoping was tried there.
- No DRC draw beyond the deck's own 519 windows was run on run J.
- The margins of 10 and 5 ps were judged at global route only.
