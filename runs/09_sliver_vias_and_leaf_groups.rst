Top: VSS vias beside the first tile column, leaf groups off the macros, and run D
=================================================================================

Run C of record 08 left the top open on five counts: static drop on VSS at one spot, clock slew at TT at the
feeder's lane registers, and three misses behind the ECO stage's HB cells (slew, setup, the floorplan check's scan
trace). This record covers the causes found on run C's databases, the changes of commit 79f7237, and run D, one
``make -j2 signoff NUM_CORES=12 SIGNOFF_FLAGS=--record`` from a clean checkout of that commit. Run D is the third
attempt at the static drop (run B of record 07 and run C of record 08 were the first two).

Run C's top DRC
---------------

Run C's sign-off was stopped at the session's end before its DRC had finished. ``signoff run --only drc`` on run C's
databases afterwards passed: 0 violations on the 519 windows that the deck draws (of 2,592), 329,453 markers in
17 rules that stock blocks break too, 35 minutes. So the grid of commit a4465ec, with its 0.608 um M6 pairs and the
M7 straps over the macros, is clean where the deck looked.

Static drop: the sliver beside tiles 0 and 4
--------------------------------------------

Run C's worst VSS point (14.7 mV at x 95.0 um, y 142.0 um) lies in the 3.5 um of rows between the east SRAM column's
halo (x 94.5 um) and tile 0's grid halo (x 97.984 um). Reading run C's grid there:

- The M5 straps inside the sliver are VDD at x 95.256 um (the core set) and 96.606 um (the denser set over the SRAM
  column, which pairs two straps of one net); the only VSS strap is the core set's at x 97.956 um (97.896 to
  98.016 um).
- That strap overlaps the tiles' 2 um grid halo by 32 nm, so ``pdngen`` cut its vias to the halo's edge along the
  tile's height, and put none between it and the tile grid's M6 pairs (eleven ``PDN-0110`` warnings, all at
  x 97.896 um).

``make top-ir-estimate`` on run C's routed database (``5_2_route.odb``, before the ECO stage) with each grid built
again by ``IR_GRID``, run C's cell powers and the sign-off bump sites:

.. list-table::
   :header-rows: 1

   * - grid
     - VDD (mV)
     - VSS (mV)
     - worst points
   * - run C's (commit a4465ec), from sign-off
     - 11.0
     - 14.7
     - VSS: the sliver (14.7 and 11.7), the west edge (11.5)
   * - tiles' grid halo 1.9 um on the west side
     - 11.0
     - 11.5
     - no ``PDN-0110``; VSS: the west edge (11.5 at x 1.0 um), a leaf buffer at x 21.1 um (10.7), tile 4 (10.4);
       VDD: the tiles' south row (10.8 to 11.0) and a clock buffer in the merge strip (11.0)
   * - and the denser M5 set starting with VDD, so that the sliver holds one strap of each rail
     - 11.0
     - 12.5
     - taken back
   * - as above, without the M5 set at an offset of 669.6 um
     - 11.0
     - 12.5
     - the same figures: that set lay exactly on the core set's straps (669.6 um is a multiple of their 5.4 um
       pitch), so the merge strip never had the denser M5 that record 08 describes
   * - commit 79f7237: halo 1.9 um on the west side, the duplicate set removed
     - 11.0
     - 11.5
     - as the second row

With 1.9 um the strap at x 97.956 um keeps its full vias. The halo moves only on the tiles' west side; at the other
three tile columns no M5 strap lies within 0.1 um of the halo's edge either way. The estimate's mode ``IR_GRID`` had
failed on run C's final database with ``PDN-0235`` (unplaced macros): the ECO stage had set every locked cell back to
PLACED, the SRAMs among them, whose floorplan status is LOCKED. ``eco.tcl`` now releases only the cells that it
locked itself.

Clock slew at the feeder's lane registers
-----------------------------------------

Each clock gate drives its registers through groups of at most 16, split four ways along the longer side of their
box, each with a BUFx12f at the group's mean location. The feeder's lane registers lie on both sides of the east SRAM
column (x 59.25 to 92.5 um): ``clock_group_227`` held eight registers at x 50 to 52 um and eight at x 94 to 95 um, its
mean (73.5, 154.7) um lay on the SRAM, and the buffer was legalised to (56.2, 154.4) um, about 40 um from the
eastern eight. Those were the 179.8 ps pins at TT. On run C's placement, nine such groups of 16 had their mean on a
macro, all feeder lane registers, with 38 to 52 um from the mean to the farthest register; another split of the
same kind (two halves, then two again) made the longest groups no shorter.

``clock.tcl`` now splits a group of 16 or fewer once more, in two at the widest gap between its registers along
either axis, when its mean lies on a macro (with 1 um to spare) or a register is more than 30 um from it (Manhattan).
On run C's placement this gives 22 more leaf groups by a model in Python of the same rule, and the largest distance
from a group's mean to its registers falls from 52 to 30 um.

The tree step of commit 79f7237 on run C's ``3_place.odb`` (16 minutes, 3 threads) built 1,126 group buffers, against
1,080 in run C, and padded to the same target (581.1 ps, 574 pads against 575). The clock slew at the 2,064 lane
register clock pins, read on that database and on run C's ``4_cts.odb`` with the placement's wire estimate at the
flow's default corner, fell from 49.2 ps at ``u_feeder/lane_registers[0].f1_vector[40]`` to 27.6 ps (at a
``beat_index`` register); the worst f1 and f2 vector register now reads 21.4 ps. This is an estimate before routing
and at another corner than sign-off's TT limit; run D is its test.

Run D: clean checkout of commit 79f7237
---------------------------------------

``make -j2 signoff NUM_CORES=12 SIGNOFF_FLAGS=--record`` began at 06:33 UTC in a clean clone. The tile reached its
views in 30 minutes and signed off (SIGNOFF PASS, 26 checks, the same figures as runs A and C). The top's placement
equals run C's (the grid does not move cells), and its tree step gave the same 1,126 group buffers as the trial
above. Global routing needed 11 extra passes and ended with no overflow (1,010,957 um). Detailed routing took
42.5 minutes (24.1 GB peak) to zero violations.

ECO stage (54 minutes in all, 50 of them in detailed routing, which converged to zero violations):

.. list-table::
   :header-rows: 1

   * - mode and corner
     - before repair (routed, extracted)
     - after repair (estimate of the session)
     - sign-off after routing again
   * - func, SS
     - setup -10.0 ps, hold +0.7 ps
     - setup +6.2 ps, hold +21.3 ps
     - setup +3.8 ps, hold +22.8 ps
   * - func, FF
     - setup +221.3 ps, hold -3.5 ps
     - hold +2.3 ps
     - hold +4.8 ps
   * - shift, SS and FF
     - hold +4.6 ps and -3.5 ps
     - hold +21.3 ps and +2.3 ps
     - hold +22.8 ps and +4.8 ps
   * - slew over 320 ps
     - 3 pins, worst 362.0 ps (``u_cost_merge/queue[0].u_fifo/_2345_/A``)
     - none reported
     - none (electrical passes)

It changed seven cells: three resized to OA211x2 SLVT in the feeder, two BUFx2 repeaters and two BUFx2 hold
buffers, on 19 nets. No HB cell was used, and the SRAMs kept their LOCKED status.

Top sign-off: every check that failed, failed only because its row in ``signoff/pending`` had nothing left to cover
("nothing fails under the pending row": ``ir``, ``slack``, ``clocks``, ``electrical``). The rows were removed
(commit e81da27) and the top's sign-off was run again on the same databases with ``--record``: SIGNOFF PASS,
28 checks passed (11:11 to 12:10 UTC), with the figures below.

.. list-table::
   :header-rows: 1

   * - check
     - run C (commit a4465ec)
     - run D (commit 79f7237)
   * - static drop, VDD
     - 1.57% (11.0 mV)
     - 1.57% (11.0 mV) at tile 0's centre row; the merge strip's clock buffers 10.9 mV
   * - static drop, VSS
     - 2.10% (14.7 mV), the sliver beside tile 0
     - 1.64% (11.5 mV) at the west edge (x 1.0 um, y 131.8 um); the sliver is no longer among the worst points
   * - setup at SS
     - -2.5 ps
     - +3.8 ps
   * - hold
     - met
     - +4.8 ps at FF, +22.8 ps at SS, in both modes
   * - slew over 320 ps
     - 6 pins, worst 477.8 ps
     - none
   * - clock slew at TT (at most 60 ps)
     - 179.8 ps at 34 pins
     - worst 54.7 ps
   * - clock skew, port skew (sign-off's figures)
     - not read
     - 110.7 ps, 49.5 ps
   * - DRC
     - 0 violations (run alone)
     - 0 violations, 329,505 stock markers, 519 of 2,592 windows
   * - placement, parasitics, equivalence, LVS, RTL, grid, macros, power, routing
     - pass
     - pass

The estimate of the drop matched sign-off to 0.1 mV on both rails. This is the third attempt at the drop, and it
passes.

Own checks, 9 of 11: four-state, scan shift (4 of 4 and 33 of 33 chains), SLVT share (tile 20.8%, top 6.9%), both
floorplan checks (``scan_out[32]`` traces back to ``scan_in[32]`` again) and flat timing at the fast corner in both
modes pass. Flat timing at the slow corner fails in both modes on clock skew alone: the clk registers arrive at 466.4
to 577.1 ps, 110.7 ps against 100 (run A: 473.1 to 559.6 ps, 86.5 ps). Setup is +3.8 ps and hold +14.5 ps at SS,
hold +4.8 ps at FF, and every tile's accumulate loop has +274.2 ps at SS.

Clock skew: cause and next step
-------------------------------

The early end is the cost merge's queue registers (466.4 ps); the late end is the feeder's lane registers, the f1
vectors at up to 577.2 ps and the f2 vectors at up to 569.9 ps, while the same gates' other registers arrive from
511 ps. The split groups of commit 79f7237 hang one BUFx12f lower than their gate's other groups, so their registers
come later. The path report of a late lane register also shows the lane gate's ICGx5 driving its four group buffers
through 48.2 fF with 116 ps of slew and 30.7 ps of wire to the farthest, since the groups lie on both sides of the east
SRAM column.

A trial (not committed) put the halves in the group's place under the same driver, so that every register keeps its
gate's depth: on run D's placement the tree step built 1,103 group buffers, and the placement estimate at the slow
corner put the f1 vector registers at 677 to 736 ps (run C's tree 677 to 743, commit 79f7237's 677 to 760) but the f2
vector registers still at 685 to 755 ps (688 to 739 and 688 to 758). That moves the late end by about 5 ps, not the
11 that the skew misses by, so it was taken back. Next: the lane gates' own placement and drive (the ICG's output
net across the SRAM column), or padding the cost merge's early registers up towards the lane registers, judged with
the flat timing of a routed run.
