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

**Both levels at SIGNOFF PASS; one own check open (flat clock skew).** The table's figures come from run D of
`runs/09_sliver_vias_and_leaf_groups.rst`, one uninterrupted `make -j2 signoff NUM_CORES=12 SIGNOFF_FLAGS=--record`
from a clean checkout of commit `79f7237`: tile SIGNOFF PASS (26 checks); at the top every check passed except four
whose only failure was a row of `signoff/pending` with nothing left to cover (static drop, slack, clock slew,
electrical). With those rows removed (commit `e81da27`), the top's sign-off on the same databases gave
SIGNOFF PASS (28 checks). The own checks pass 9 of 11: flat timing at the slow corner misses the 100 ps clock skew in both modes
(110.7 ps). Run D is the third attempt at the top's static drop, and it passes (1.57% VDD, 1.64% VSS against 2.0%).
`make ci` passes from a fresh clone at commit `79f7237` (6 passed, 0 failed, 20 min); later commits change
pending, docs and records only. The RTL is frozen at commit `8969139`.

| target | specification | measured | run |
|---|---|---|---|
| band time | at most 5,760 cycles | 2,880 cycles (`PRODUCTS` = 4) | bench `test=workload` |
| feed latency | at most 5 cycles | 5 cycles, asserted in every bench run | bench, all runs |
| tile cells | 48,000 planned, 72,000 in synthesis | 36,531 after synthesis | tile sign-off |
| top own cells | 26,000 planned, 39,000 in synthesis | 36,495 after synthesis | top sign-off |
| setup at SS, 1.0 GHz, tile | slack at least 0 | +50.3 ps, routed and extracted | tile sign-off |
| hold at FF, tile | slack at least 0 | +7.9 ps, routed and extracted | tile sign-off |
| setup at SS, 1.0 GHz, top | slack at least 0 | +3.8 ps, routed and extracted (the tiles by their views); flat across both levels the same | top sign-off |
| hold, top | slack at least 0 | +4.8 ps at FF and +22.8 ps at SS in both modes | top sign-off |
| timing flat across tiles | met | setup +3.8 ps at SS; hold +14.5 ps at SS and +4.8 ps at FF (both modes); accumulate loops +274.2 ps at SS in every tile | flat timing |
| core-clock insertion, skew | at most 595 ps, 100 ps | flat over all 48,588 clk registers: 466.4 to 577.1 ps, skew **110.7 ps** at SS (missed); 336.5 to 391.8 ps, skew 55.3 ps at FF | flat timing |
| slew | at most 320 ps | 0 pins over; clock slew at most 54.7 ps at TT (limit 60) | top sign-off |
| SLVT share | at most 35% a level | tile 20.8%, top 6.9%, routed | `scripts/slvt_share.py` |
| DRC | no class of error beyond a stock block's | tile clean; top clean on the 519 windows that the deck draws | sign-off |
| static IR drop | at most 3% (top 2.0%, tile 1.0%) | tile 0.52%; top 1.57% on VDD and 1.64% on VSS | sign-off |
| scan chains | every chain shifts | tile 4 of 4, top 33 of 33 in the final netlists | `scripts/scan_shift.sh` |
| setup and hold uncertainty | 30 ps and 8 ps | in both levels' SDCs | sign-off |
| port budgets | warp 400 ps, frame-1 450 ps, cost 400 ps, AXI4-Lite 1.0 ns | in the SDC, counted from the mean clock arrival | sign-off |
| tile utilization | 60% | 57.5% routed | tile sign-off |
| channels between tiles | at most 10 um | 9.984 um | floorplan check |

The SRAMs have only a typical timing view and a typical power view, so the top's setup and hold on paths into and
out of the SRAMs, the top's power and the top's static drop (which counts each SRAM's view plus 4 mW) are estimates
in that respect, as sign-off notes.

The RTL was frozen at commit `8969139`, after the last change that a report called for (the merge's own copy of the
job geometry, from the fenced placement's worst paths). Any later RTL change needs a reason from a report, a review or
a failing test.

Open at the top, in `signoff/pending`:

- Flat clock skew at SS: 110.7 ps across the clk registers against 100 ps, in both modes. The early end is the cost
  merge's queue registers (466.4 ps), the late end the feeder's lane registers (up to 577.1 ps), whose gates drive
  groups on both sides of the east SRAM column and whose split groups hang one buffer lower than the rest. Sign-off's
  own clock checks pass (port skew 49.5 ps). Record 09 gives the trial that moved it by about 5 ps and the next step.

Known weaknesses:

- The installed router does not route an ECO incrementally: with only the changed nets' wires removed it worked
  through the whole die, kept about 430 markers and stopped on a pin of an untouched net (DRT-1231). So the ECO stage
  removes every signal wire once anything has changed and routes the design again from the guides (69 minutes on
  run A's database, converging as the flow's own routing does).
- The top's repair keeps 20 ps of hold margin, which gave 20,291 hold buffers (15,306 in the tree step, 3,274 for the
  shift mode, 1,711 at global route), against 8,926 with 10 ps on the earlier layout. Most sit on scan hops.
- Sign-off's DRC deck ran on 519 of the top's 2,592 windows, as it draws them, so a clean result covers those.
- The tile's 150 ps insertion cap of the plan holds without the 5% derate (144.6 ps) and is 1.8 ps over with it.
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
| `make top-eco` | the repair on the top's routed and extracted database ahead of fill, a stage of `top-final` |
| `make tile-signoff` | the tile's full sign-off |
| `make handoff`, `make -j2 signoff` | the hand-off views, and every level to GDS with sign-off and the own checks (`make own-checks` runs the latter alone); with `-j2` the tile's sign-off runs beside the top's flow; `SIGNOFF_FLAGS=--record` renews `runs/signoff.csv`; runs repeat exactly at a fixed `NUM_CORES` (8 unless given) |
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
