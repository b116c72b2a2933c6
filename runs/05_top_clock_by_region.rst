Top: merge geometry registered, clock tree by region, first route
===================================================================

Placement
---------

The merge now registers the job's height and stripe count at ``job_start`` (design specification, Results and
credits), which removed the fenced placement's worst paths. Same floorplan, fence and settings as before.

.. list-table::
   :header-rows: 1

   * - run
     - WNS at SS, ideal clocks
     - worst path
   * - fenced placement (commit 960ef70)
     - -41.9 ps
     - ``u_job_control/job_height[10]`` to ``u_cost_merge/queue[1].u_fifo/row[0]``
   * - geometry registered in the merge (commit 8969139)
     - 0 (+95.3 ps)
     - ``rst_n`` to the AXI4-Lite ready registers

Clock tree
----------

The first designed tree hung every top register on local roots beside the nearest tile tap, 315 ps down the trunk.
The registers west of the tiles then needed a four-level tree from a root 150 um away, and each of the merge's 120
clock gates got a tree of four levels for its 48 registers, which lie within 60 um. Those two groups set the padding
target (642 ps), and the tile taps were padded up to it.

The tree is now built by region:

- West of the tiles, and the first tile column, whose registers spread west: one buffer off the trunk's corner stage
  (84 ps), so that the deep trees there start early and are padded.
- The merge: a line of its own leaves the trunk one stage ahead of the root and runs east along the channel, with
  four register roots and four gate roots along the strip.
- The other channel roots hang on the branch above their tap, as before.
- Every clock gate is an ICGx5 with a small tree of its own below it: its registers are split four ways along the
  longer side of their box until a group holds at most 16, each group with a BUFx12f at its centre. The tree builder
  takes each gate root to the gates' clock pins.
- After padding, each scan chain takes its flops leaf by leaf, keeping ten flops at each end near the pins.

Three trees were built on the same placement. The second let every gate drive its registers directly (above 64
registers, through one level of band buffers), and left the gate roots to drive the gates without a tree. Its
estimate was the best, but at global route the leaf wires of a gate's 48 registers skewed them by up to 47 ps, and
hold repair added 2,500 buffers without moving the worst slack (-24.7 ps, a scan hop inside one gate's group), so the
run was stopped there. The same nets estimated with the platform's clock wire resistance put a gate root's net alone
at 230 to 290 ps.

Estimates in the tree step (placement parasitics, M6 wire resistance for clock nets, SS):

.. list-table::
   :header-rows: 1

   * - figure
     - first tree (commit 264a51a)
     - gates driving directly (commit d549cd9)
     - gates with own trees (commit f98fdda)
   * - latest group before padding
     - 635 ps (first column's registers)
     - 560 ps (one merge gate)
     - 585 ps (merge output and skid gates)
   * - padding target
     - 642 ps
     - 560 ps
     - 585 ps
   * - every register after padding
     - 621 to 668 ps
     - 502 to 589 ps
     - 554 to 624 ps
   * - pads
     - 900
     - 767
     - 692
   * - hold buffers, functional mode
     - 13,010
     - 5,785
     - 7,899
   * - hold buffers, shift mode
     - 2,510
     - 153
     - 65
   * - clock-leaf changes along the chains, after ordering
     - not ordered
     - 3,809 of 10,513
     - 5,824 of 10,690
   * - global route
     - 0 overflow, WNS -124 ps when stopped
     - 0 overflow, stopped in hold repair
     - 0 overflow, WNS +0.9 ps, hold met after 640 buffers

The estimate assumes M6 resistance (11.9 ohm/um) for every clock net. The platform's own clock estimate
(51.4 ohm/um) puts each 150 um trunk stage at 90 to 120 ps instead of about 50, so the flow's stage reports after the
tree show a WNS of -375 ps on paths whose launch and capture branches differ. The routed and extracted figures below
settle it.

Routed and extracted
--------------------

The third tree was routed (commit f98fdda, with d549cd9's buffered ``scan_en``). Global routing met setup by +0.9 ps
with 1,027 hold buffers, and detailed routing reached zero violations after its iterations (69 minutes for routing
at 8 threads, 16 minutes for fill, extraction and the GDS).

.. image:: libra_corr_routed.png
   :width: 600

The picture shows M2 to M7: the feeder's wiring around the SRAM column in the west, the buses along the central
channel, the merge in the east strip, and the tiles, whose own wiring is drawn from their GDS.

Flat timing of both netlists with each level's extracted SPEF (``scripts/flat_timing.sh``):

.. list-table::
   :header-rows: 1

   * - figure
     - SS
     - FF
   * - clk at every register (48,588 pins)
     - 497.1 to 589.1 ps, skew 92.0 ps
     - 357.2 to 410.2 ps, skew 53.0 ps
   * - top registers (13,700)
     - 497.1 to 589.1 ps
     - 357.2 to 410.2 ps
   * - tiles' registers
     - 507.2 to 555.1 ps
     - 368.7 to 408.9 ps
   * - SRAM clock pins
     - 498.7 to 512.7 ps
     - 344.4 to 353.0 ps
   * - cfg_clk registers
     - 543.7 to 545.1 ps
     - 347.6 to 349.2 ps
   * - setup, functional mode
     - -24.2 ps, 2 endpoints (feeder lane index to a channel's beat register)
     - met
   * - hold, functional and shift modes
     - -12.0 ps (scan hop into a channel register)
     - -1.6 ps (clk), -4.6 ps (cfg_clk), both scan hops
   * - worst accumulate loop, every tile
     - +274.2 ps
     - not a setup corner

The tree meets the specification's 595 ps insertion and 100 ps skew at both corners. The routed trunk came out far
closer to the M6 estimate than to the platform's clock estimate. The remaining setup and hold misses are a few
endpoints each, and sign-off sees the same ones (below).

A repair on the extracted database was tried (``flow/libra_corr/eco.tcl``, not part of the make flow). With the
routed SPEF read back and the functional SDC read again, its timing matched sign-off's (setup -24.2 ps, hold -13.9 ps
at SS). Two resizes fixed setup, 11 buffers fixed slew, and 831 hold buffers went in at a 10 ps margin, but detailed
routing around them restarted with over 400,000 violations at 20% of its first pass, so it was stopped and nothing
of it is in the layout.

Sign-off
--------

``signoff run signoff/libra_corr.toml`` on this layout, first with ``--record`` and the old pending rows, then again
with the rows brought up to date, which gave SIGNOFF OPEN (24 passed, 6 open). Checks that pass: lock, size, design, bench, coverage, mutants, structure (with the
register file's tied and unread bits listed), crossings, gate simulation, placement, macros, grid, parasitics,
corners, routing, power (177.3 mW, each tile at its own run's 13.3 mW), LVS by tracing, exceptions, clocks,
constraints, SDC, levels, goals, record. Open, each a pending row:

.. list-table::
   :header-rows: 1

   * - check
     - figure
     - cause
   * - slack
     - setup -24.2 ps (2 endpoints), hold -12.0 ps at SS, -5.2 ps at FF
     - left after global route's repair; the repair on the extracted database was not routed
   * - electrical
     - 32 pins over 320 ps at SS, worst 500 ps
     - the same
   * - ir
     - 15.1% on VDD, 6.0% on VSS, 2.4 mV on average
     - single rows in the central channel (worst at a clock buffer at 601, 155 um) and around the SRAM column
   * - drc
     - 36 markers of M6.W.3, 4 of M7.W.3
     - the trunk's non-default rule is 0.064 um wide, an even multiple of the minimum width
   * - equiv, rtl
     - 32 tile scan inputs differ; 12 merge counters undecided
     - the chains drive the tiles' scan inputs, which the RTL ties low

The static drop is the largest miss. The average drop is small, so the grid reaches most cells, and the worst points
are a few rows whose rails meet few strap vias.
