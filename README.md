# LIBRA-CORR

LIBRA-CORR is the camera SoC's warped local correlation unit. It takes warped frame-2 features and frame-1 features
(32 INT8 channels a pixel) on 256-bit AXI4-Stream inputs and returns, for every frame-1 pixel, the 81 correlation
costs of a -4 to +4 search window on a 144-bit AXI4-Stream output, nine costs a beat. Eight hardened copies of the
correlation tile `corr_tile` sit inside the top level `libra_corr`, with six 256 x 256 SRAMs for the row buffers, a
feeder, a cost merge and an AXI4-Lite register file on a half-rate clock. It is built in ASAP7 for 1.0 GHz at the
slow corner (SS, 0.63 V, 100 C, OCV).

<img src="runs/libra_corr_routed_run_j.png" alt="libra_corr routed" width="640">

The routed top of run J, drawn by `make top-layout-image` from its final database and GDS: the six SRAMs in the west,
the eight tiles in two rows facing the central channel, the feeder's lanes and channels in that channel and the cost
merge in the east strip, each unit in its own colour over the top's own routing.

## Status

**Release 1.1.1, signed off at both levels.** The figures come from run I (run record "Run I: the release's
sign-off inside one clean run, and a trial on the scan hops' hold buffers"), one
`make -k -j2 signoff NUM_CORES=12 SIGNOFF_FLAGS=--release` from a clean checkout of commit `6ee4996`, which ran
`signoff run --release` on both levels inside the one run:

- `corr_tile`: SIGNOFF PASS, 27 checks.
- `libra_corr`: SIGNOFF PASS, 29 checks.
- Own checks: 11 of 11 passed, flat clock skew among them (78.0 ps at SS against 100 ps).

Run I's databases and hand-off views are byte-identical to those of run H, which made release 1.1 (commit `f538fee`),
apart from the dates inside the SPEF and GDS files. The hand-off views (`make handoff`) come from run I's databases.

**After release 1.1.1 (main at `9005ced` and later), not signed off.** The flow now repairs hold by path class (scan
hops only in the shift mode, at 15 ps), reorders the scan chains by distance inside each leaf, pads the clock tree
with `BUFx2` in rounds at each root, and hangs the first column's clock roots on their branch of the H-tree. Run J,
one clean `make -k -j2 signoff NUM_CORES=12 SIGNOFF_FLAGS=--record` of `9005ced` (run record "Run J: hold repair by
path class, the scan order, the clock pads and the first column's feed"), gave:

- `corr_tile`: SIGNOFF PASS, 26 checks, byte-identical to run I.
- `libra_corr`: SIGNOFF FAIL, 26 passed. Hold is -3.0 ps at SS and -0.5 ps at FF on two scan hops
  (`u_warp_in/warp_data[49]`, `u_feeder/lane_registers[3].f2_vector[242]`, SI), and port skew is 50.2 ps against
  50 ps at three `u_warp_in` registers.
- Against run I: 13,554 hold buffers (20,423), 9,283.9 um2 of cells (9,856.1), 177.47 mW (179.08), clock network
  10.39 mW (11.44), setup +18.7 ps (+1.4), worst slew 315.0 ps (318.5), drop 1.63% (1.79%), flat clk skew 81.0 ps
  (78.0).
- Own checks: 7 of 11, flat timing failing on the same two pins.

`runs/signoff.csv` holds the top's figures as run J's `--record` wrote them, so that a release run of this flow is
compared with figures of its own kind; release 1.1.1's file stays at its tag. `make ci` passes from a fresh clone of
`9005ced` with an empty HOME (7 passed, 0 failed, 16 minutes at `NUM_CORES=3`).

The table gives release 1.1.1's figures.

| target | specification | measured in run I | from |
|---|---|---|---|
| band time | at most 5,760 cycles | 2,880 cycles (`PRODUCTS` = 4) | bench `test=workload` |
| feed latency | at most 5 cycles | 5 cycles, asserted in every bench run | bench, all runs |
| tile cells | 48,000 planned, 72,000 in synthesis | 36,531 after synthesis | tile sign-off |
| top own cells | 26,000 planned, 39,000 in synthesis | 36,495 after synthesis; 63,752 placed with tree, repair and hold buffers | top sign-off |
| setup at SS, 1.0 GHz, tile | slack at least 0 | +50.3 ps, routed and extracted | tile sign-off |
| hold at FF, tile | slack at least 0 | +7.9 ps, routed and extracted | tile sign-off |
| setup at SS, 1.0 GHz, top | slack at least 0 | +1.4 ps, routed and extracted (the tiles by their views); flat across both levels the same | top sign-off, flat timing |
| hold, top | slack at least 0 | +3.3 ps at FF, +21.3 ps at SS (sign-off); flat +3.3 ps at FF and +21.7 ps at SS, both modes | top sign-off, flat timing |
| accumulate loops, flat | met | +274.2 ps at SS in every tile | flat timing |
| core-clock insertion, skew | at most 595 ps, 100 ps | flat over all 48,588 clk registers: 498.6 to 576.7 ps, skew 78.0 ps at SS; 339.8 to 401.9 ps, skew 62.2 ps at FF | flat timing |
| port skew | at most 50 ps from the mean | 34.2 ps at SS | top sign-off |
| slew | at most 320 ps | 0 pins over; worst 318.5 ps at SS; clock slew at most 54.7 ps at TT (limit 60) | top sign-off |
| SLVT share | at most 35% a level | tile 20.8%, top 7.3%, routed | `scripts/slvt_share.py` |
| DRC | no class of error beyond a stock block's | tile clean; top clean on the 519 windows that the deck draws | sign-off |
| static IR drop | at most 3% (top 2.0%, tile 1.0%) | tile 0.52%; top 1.79% on VDD and 1.64% on VSS | sign-off |
| scan chains | every chain shifts | tile 4 of 4, top 33 of 33 in the final netlists | `scripts/scan_shift.sh` |
| setup and hold uncertainty | 30 ps and 8 ps | in both levels' SDCs | sign-off |
| port budgets | warp 400 ps, frame-1 450 ps, cost 400 ps, AXI4-Lite 1.0 ns | in the SDC, counted from the mean clock arrival | sign-off |
| tile utilization | 60% | 57.5% routed | tile sign-off |
| channels between tiles | at most 10 um | 9.984 um | floorplan check |

The SRAMs have only a typical timing view and a typical power view, so the top's setup and hold on paths into and
out of the SRAMs, the top's power and the top's static drop (which counts each SRAM's view plus 4 mW) are estimates
in that respect.

The RTL is frozen at commit `8969139`; a later RTL change needs a reason from a report, a review or a failing test.

Open: release 1.1.1 has nothing open. The flow after it is not signed off at the top (run J above). Its open items
are the two scan hops' hold after the ECO stage's full reroute, the port skew at `u_warp_in`, and two aims that run J
missed: at most 12,000 hold buffers at the top (13,554) and a worst slew of at most 310 ps at SS (315.0 ps).

Known weaknesses:

- The installed router does not route an ECO incrementally, so the ECO stage removes every signal wire once anything
  has changed and routes the design again (43 of the stage's 48 minutes in run I). A wire can then come out longer
  than the one that the repair read; the threshold-voltage swap after it mends such a pin only where a faster flavour
  of the driver exists and keeps every worst slack, and otherwise lists the pin for sign-off.
- The slew margin is thin: the worst pin at SS is 318.5 ps against 320 ps in release 1.1.1 (a 92 um scan hop that
  the leaf reorder made) and 315.0 ps in run J (a placement repeater in the cost merge).
- Release 1.1.1's top carries 20,423 hold buffers, 13,337 of them on scan hops inside one unit (design review,
  finding IR4): the kit's Liberty checks an SI pin's hold also with `scan_en` at 0, so the functional repair gave
  every scan hop the 20 ps margin meant for functional paths. The flow after it leaves the scan hops to the shift
  repair (13,554 in run J). The tile keeps its 1,640 (969 on scan hops), since the same scoping saved only 17 there.
- The top's Liberty views model each output's own wire as part of the outside load, so `m_cost_tvalid` reads about
  11 ps early in clock-to-output at SS against the block's own timing.
- Sign-off's DRC deck ran on 519 of the top's 2,592 windows, as it draws them, so a clean result covers those.
- The tile's 150 ps insertion cap of the plan holds without the 5% derate (144.6 ps) and is 1.8 ps over with it.
- `warp_in` and `frame1_in` are two copies of one stream input that differ only in the row length. The RTL is frozen,
  so they stay.

The history of the runs, with the records that decided the design, is in `runs/runs.rst`.

## Using the repository

The tools are those of the ASAP7 installation on the project's machines: `signoff` (the project's sign-off command,
which judges everything the flow builds), OpenROAD-flow-scripts in `$FLOW_HOME`, Yosys with its built-in
`read_slang`, OpenROAD, OpenSTA, Verilator, Icarus Verilog and Python 3.

| command | what it does |
|---|---|
| `make ci` | the landing checks, as `.ci/run` calls them: sign-off of the sources, bench, coverage and mutants, the model's test, the four-state reset check, the threshold-voltage swap stage's report parser on a good and a bad report, the tile through global placement and the top through floorplan with their flow and floorplan checks, and sign-off's early checks of both levels |
| `bash tb/run_bench.sh` | the testbench's runs on the RTL |
| `make tile-final`, `make top-final` | each level to GDS |
| `make top-eco` | the clock balance and repair on the top's routed and extracted database ahead of fill, then the threshold-voltage swap on the repaired database's extraction (no cell moved, no wire changed), stages of `top-final` |
| `make tile-signoff` | the tile's full sign-off |
| `make handoff`, `make -j2 signoff` | the hand-off views (GDS, LEF, Liberty at slow, fast and typical, netlist, SPEF and SDC of each level, and the flat accumulate-loop reports), and every level to GDS with sign-off, the own checks (`make own-checks` runs them alone), the top's views against its own timing and its hold buffers by class; with `-j2` the tile's sign-off runs beside the top's flow; `SIGNOFF_FLAGS=--record` renews `runs/signoff.csv`, and `SIGNOFF_FLAGS=--release` applies the release bars in a run of its own; runs repeat exactly at a fixed `NUM_CORES` (8 unless given) |
| `scripts/flat_timing.sh` | flat timing of both levels, with clock insertion and skew and the accumulate-loop report |
| `scripts/scan_shift.sh` | scan shift simulation through every chain of a level's final netlist |
| `make top-views-compare`, `make top-hold-classes`, `make tile-hold-classes` | the top's Liberty against its own timing at four ports; each level's hold buffers by path class and unit |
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
