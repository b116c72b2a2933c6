# LIBRA-CORR

LIBRA-CORR is the camera SoC's warped local correlation unit. It takes warped frame-2 features and frame-1 features
(32 INT8 channels a pixel) on 256-bit AXI4-Stream inputs and returns, for every frame-1 pixel, the 81 correlation
costs of a -4 to +4 search window on a 144-bit AXI4-Stream output, nine costs a beat. Eight hardened copies of the
correlation tile `corr_tile` sit inside the top level `libra_corr`, with six 256 x 256 SRAMs for the row buffers, a
feeder, a cost merge and an AXI4-Lite register file on a half-rate clock. It is built in ASAP7 for 1.0 GHz at the
slow corner (SS, 0.63 V, 100 C, OCV).

![libra_corr placed](runs/libra_corr_placed.png)

The picture shows the placed top: the SRAM column in the west, the eight tiles in two rows facing the central channel,
the feeder (green) at the channel's west end and beside each tile column, and the cost merge (red) in the east strip.
The routed top is in `runs/libra_corr_routed.png`.

## Status

**Not signed off.** Both levels are routed and streamed to GDS, and `make signoff` runs the sign-off command on each
and then the project's own checks. The tile passes its sign-off (SIGNOFF PASS). The top does not: its open items are
listed with their figures in `signoff/pending`, and its full run gives SIGNOFF OPEN (24 checks passed, 6 open:
slack, electrical, IR drop, DRC, equivalence and RTL comparison). CI passes at commit `3819a4f`. The RTL is frozen at commit
`8969139`. The top's figures below come from its layout built at commit `f98fdda` and signed off at commit `8341585`,
the tile's from its layout of commit `eaf02a6` signed off again at `d549cd9`, and each row names the run that made it
(records in `runs/`).

| target | specification | measured | run |
|---|---|---|---|
| band time | at most 5,760 cycles | 2,880 cycles (`PRODUCTS` = 4) | bench `test=workload` |
| feed latency | at most 5 cycles | 5 cycles, asserted in every bench run | bench, all runs |
| tile cells | 48,000 planned, 72,000 in synthesis | 36,531 after synthesis | tile sign-off |
| top own cells | 26,000 planned, 39,000 in synthesis | 36,495 after synthesis | top sign-off |
| setup at SS, 1.0 GHz, tile | slack at least 0 | +50.3 ps, routed and extracted | tile sign-off |
| hold at FF, tile | slack at least 0 | +7.9 ps, routed and extracted | tile sign-off |
| setup at SS, 1.0 GHz, top | slack at least 0 | -24.2 ps at 2 endpoints, routed and extracted (the tiles by their views); flat across both levels the same | top sign-off, flat timing |
| hold, top | slack at least 0 | -12.0 ps at SS (7 endpoints), -5.2 ps at FF (12 endpoints), all scan hops or a scan input | top sign-off |
| timing flat across tiles | met | setup -24.2 ps and hold -12.0 ps at SS, hold -4.6 ps at FF; accumulate loops +274.2 ps at SS in every tile | flat timing |
| core-clock insertion, skew | at most 595 ps, 100 ps | flat over all 48,588 clk registers: 497.1 to 589.1 ps, skew 92.0 ps at SS; 357.2 to 410.2 ps, skew 53.0 ps at FF | flat timing |
| slew | at most 320 ps | 32 pins over at SS, worst 500 ps (two feeder registers) | top sign-off |
| SLVT share | at most 35% a level | tile 20.8%, top 8.5%, routed | `scripts/slvt_share.py` |
| DRC | no class of error beyond a stock block's | tile clean; top 40 markers in two width rules | sign-off |
| static IR drop | at most 3% (top 2.0%, tile 1.0%) | tile 0.52%; top 15.1% on VDD and 6.0% on VSS at single rows, 2.4 mV on average | sign-off |
| scan chains | every chain shifts | tile 4 of 4, top 33 of 33 in the final netlists | `scripts/scan_shift.sh` |
| setup and hold uncertainty | 30 ps and 8 ps | in both levels' SDCs | sign-off |
| port budgets | warp 400 ps, frame-1 450 ps, cost 400 ps, AXI4-Lite 1.0 ns | in the SDC, counted from the mean clock arrival | sign-off |
| tile utilization | 60% | 57.5% routed | tile sign-off |
| channels between tiles | at most 10 um | 9.984 um | floorplan check |

The RTL was frozen at commit `8969139`, after the last change that a report called for (the merge's own copy of the
job geometry, from the fenced placement's worst paths). Any later RTL change needs a reason from a report, a review or
a failing test.

Open at the top, each in `signoff/pending` with its figure:

- Timing: a few setup, hold and slew misses remain after routing. A repair on the extracted database matched
  sign-off's figures but its detailed routing did not converge in the time given, so it is not in the flow
  (`runs/05_top_clock_by_region.rst`).
- Static IR drop: 15.1% on VDD and 6.0% on VSS at a few rows in the central channel and the SRAM column, against 2.0%,
  with an average of 2.4 mV. The top's grid needs more straps or vias where those rows are.
- DRC: 40 markers of M6.W.3 and M7.W.3 on the clock trunk and the merge's feed line, whose non-default rule is twice
  the layers' minimum width, an even multiple that the deck forbids. The rule needs an odd multiple and a new route.
- Equivalence of the tiles' scan inputs: the RTL ties them low and the stitching drives them from the chains.
  `[[inserted]]` names only ports, so sign-off cannot be told (a `tool:` row); the scan shift simulation shows every
  tile chain on its top chain, and every other point is proved.
- RTL against the final netlist: 12 of 13,787 registers, all per-tile row and stripe counters of the merge, are
  undecided while the tiles' scan inputs differ.

Known weaknesses:

- The tile's 150 ps insertion cap of the plan holds without the 5% derate (144.6 ps) and is 1.8 ps over with it.
- The flow's stage reports after the top's tree use the platform's clock wire estimate (51 ohm/um), which puts each
  150 um trunk stage at about 100 ps, so they show a WNS near -375 ps that the routed design does not have. The tree
  itself is balanced with an M6 estimate.
- The top has about 7,900 hold buffers from its tree step, most on scan hops that functional timing also checks.
- `warp_in` and `frame1_in` are two copies of one stream input that differ only in the row length, where one
  module with a parameter would serve.

## Using the repository

The tools are those of the ASAP7 installation on the project's machines: `signoff` (the project's sign-off command,
which judges everything the flow builds), OpenROAD-flow-scripts in `$FLOW_HOME`, Yosys with its built-in
`read_slang`, OpenROAD, OpenSTA, Verilator, Icarus Verilog and Python 3.

| command | what it does |
|---|---|
| `make ci` | the landing checks, as `.ci/run` calls them: sign-off of the sources, bench, coverage and mutants, the model's test, the four-state reset check, the tile through global placement and the top through floorplan with their flow and floorplan checks, and sign-off's early checks of both levels |
| `bash tb/run_bench.sh` | the testbench's runs on the RTL |
| `make tile-final`, `make top-final` | each level to GDS |
| `make tile-signoff` | the tile's full sign-off |
| `make handoff`, `make signoff` | the hand-off views, and every level to GDS with sign-off and the own checks (`make own-checks` runs the latter alone) |
| `scripts/flat_timing.sh` | flat timing of both levels, with clock insertion and skew and the accumulate-loop report |
| `scripts/scan_shift.sh` | scan shift simulation through every chain of a level's final netlist |
| `make tile-image`, `make top-image` | layout pictures of the placed levels |

The test command is `make ci`.

## Layout

| folder | content |
|---|---|
| `rtl/` | SystemVerilog, one module per file, `corr_pkg.sv` holds the sizes |
| `tb/` | self-checking top-level testbench |
| `model/` | reference model and the generator of `tests/cases/` |
| `tests/` | generated cases, unit tests of the tile, feed and control sides, the four-state check |
| `flow/` | constraints by mode and the Tcl flow of each level |
| `signoff/` | sign-off configurations, with the specification's limits |
| `doc/` | specification (`plan.rst`), interface note, design review |
| `runs/` | table of runs and their records |
| `scripts/` | own checks that sign-off does not make |
