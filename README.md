# LIBRA-CORR

LIBRA-CORR is the camera SoC's warped local correlation unit. It takes warped frame-2 features and frame-1 features
(32 INT8 channels a pixel) on 256-bit AXI4-Stream inputs and returns, for every frame-1 pixel, the 81 correlation
costs of a -4 to +4 search window on a 144-bit AXI4-Stream output, nine costs a beat. Eight hardened copies of the
correlation tile `corr_tile` sit inside the top level `libra_corr`, with six 256 x 256 SRAMs for the row buffers, a
feeder, a cost merge and an AXI4-Lite register file on a half-rate clock. It is built in ASAP7 for 1.0 GHz at the
slow corner (SS, 0.63 V, 100 C, OCV).

<img src="runs/libra_corr_routed.png" alt="libra_corr routed" width="560">

The routed top of run D: the SRAM column in the west, the eight tiles in two rows facing the central channel, the
cost merge in the east strip. The placed top, each unit in its own colour, is in `runs/libra_corr_placed.png`.

## Status

**Not signed off: both levels pass sign-off, and one own check, flat clock skew at SS, is open.** The figures below
come from run D (run record "Top: VSS vias beside the first tile column, leaf groups off the macros, and run D"), one
`make -j2 signoff NUM_CORES=12 SIGNOFF_FLAGS=--record` from a clean checkout of commit `79f7237`: tile SIGNOFF PASS
(26 checks), top SIGNOFF PASS (28 checks, on the same databases after stale pending rows were removed), own checks 9
of 11. The scripts that build the databases at the current commit are run D's (commit `08c02aa` took back the one
tree change made since, and run E's placement came out identical to run D's), so run D is the best routed database.
Release 1.0 has not been made.

Run E (run record "Top: leaf group halves at their gate's depth, the top's hand-off views, and run E"), of commit
`bcf16b8` under the release bars, tried a tree change aimed at the skew and made it worse: skew 137.5 ps at SS,
insertion up to 598.3 ps, flat hold -2.9 ps at SS. Its tile passed sign-off under the release bars, and its top
failed on port skew (51.8 ps against 50). `make ci` passes from a fresh clone at commit `e15ca1e` with an empty HOME
(6 passed, 0 failed, 14 min); later commits change docs and records only. The RTL is frozen at commit `8969139`.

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

- Flat clock skew at SS: 110.7 ps across the clk registers against 100 ps, in both modes (run D). The early end is the
  cost merge's queue registers (466.4 ps), the late end the 232 registers behind split leaf groups in the feeder's
  lane gates (507 to 577 ps), which hang one buffer below their gate's other groups. Run E's change put the halves at
  their gate's depth and moved the late end to 598.3 ps, because the tree step pads a gate by the mean of its
  registers and leaves the spread between its level-1 buffers (55 ps in lane 1's f2 gate). Two changes have aimed at
  the skew so far. Sign-off's own clock checks pass in run D (port skew 49.5 ps) and failed in run E (51.8 ps).

Known weaknesses:

- Release 1.0 is not made: the own checks do not all pass in any run, and `signoff run --release` has run only on
  run E (tile SIGNOFF PASS with 27 checks, top SIGNOFF FAIL on port skew).
- The installed router does not route an ECO incrementally, so the ECO stage removes every signal wire once anything
  has changed and routes the design again (51 minutes in run E, converging as the flow's own routing does).
- The top carries 20,423 hold buffers in run D (20,518 in run E) from the 20 ps hold margin, 65% of them on scan hops
  inside one unit and 14% behind the stream input ports (`make top-hold-classes`, design review).
- The top's Liberty views model each output's own wire as part of the outside load, so `m_cost_tvalid` reads about
  11 ps early in clock-to-output at SS against the block's own timing.
- Sign-off's DRC deck ran on 519 of the top's 2,592 windows, as it draws them, so a clean result covers those.
- The tile's 150 ps insertion cap of the plan holds without the 5% derate (144.6 ps) and is 1.8 ps over with it.
- `warp_in` and `frame1_in` are two copies of one stream input that differ only in the row length, where one
  module with a parameter would serve. The RTL is frozen, so they stay.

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
| `make handoff`, `make -j2 signoff` | the hand-off views (GDS, LEF, Liberty at slow, fast and typical, netlist, SPEF and SDC of each level, and the flat accumulate-loop reports), and every level to GDS with sign-off, the own checks (`make own-checks` runs them alone), the top's views against its own timing and its hold buffers by class; with `-j2` the tile's sign-off runs beside the top's flow; `SIGNOFF_FLAGS=--record` renews `runs/signoff.csv`, and `SIGNOFF_FLAGS=--release` applies the release bars in a run of its own; runs repeat exactly at a fixed `NUM_CORES` (8 unless given) |
| `scripts/flat_timing.sh` | flat timing of both levels, with clock insertion and skew and the accumulate-loop report |
| `scripts/scan_shift.sh` | scan shift simulation through every chain of a level's final netlist |
| `make top-views-compare`, `make top-hold-classes` | the top's Liberty against its own timing at four ports; its hold buffers by path class and unit |
| `make tile-image`, `make top-image`, `make top-layout-image` | layout pictures of the placed levels and of the routed top |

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
| `doc/` | specification (`plan.rst`), interface note, integration notes, design review |
| `runs/` | table of runs and their records |
| `scripts/` | own checks that sign-off does not make |
