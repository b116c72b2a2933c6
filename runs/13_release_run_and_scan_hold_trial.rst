Run I: the release's sign-off inside one clean run, and a trial on the scan hops' hold buffers
==============================================================================================

Run H of the record "Top: threshold-voltage swap after the ECO, run H and release 1.1" made release 1.1, but the top
passed sign-off only in a second ``--release`` run on the same databases, once its stale pending row had been
removed. This record covers run I, a clean ``make -k -j2 signoff`` of commit 6ee4996 (release 1.1's commit f538fee
with its records), in which both levels pass inside the one run. It also finds why the top carries most of its hold
buffers on scan hops (design review, finding IR4), and judges a change of the hold repair at global route, as a trial
on run H's placement. The flow is not changed by this record.

Run I
-----

Run I is a clean ``make -k -j2 signoff NUM_CORES=12 SIGNOFF_FLAGS=--release`` from a fresh clone of commit 6ee4996,
with ``build/`` empty, 06:12 to 10:12 UTC on 26 December. Commit 6ee4996 holds release 1.1's flow and sources; after
f538fee it changes the README and a record only, and ``signoff/pending`` is empty.

- Tile: **SIGNOFF PASS** under the release bars, 27 checks (its flow and sign-off 06:12 to 06:40).
- Top: **SIGNOFF PASS** under the release bars, 29 checks, inside the same ``make`` run (sign-off 09:34 to 10:12).
  Every sign-off figure equals run H's: setup +1.4 ps at SS, hold +3.3 ps at FF, power 179.08 mW, cell area
  9,856.1 um2, wire length 911,520 um; the record check passed against ``runs/signoff.csv`` (19 of 19 figures).
- Own checks: 11 passed, 0 failed (scan shift 4 of 4 and 33 of 33 chains, four-state, SLVT share, both floorplan
  checks, flat timing at SS and FF in both modes).
- Stage times: top global placement 20 min, tree step 11 min, detailed route 43 min, ECO stage 48 min (43 of them
  routing), top sign-off 38 min.

The top's placed, tree, routed, ECO and swap databases (``3_place.odb``, ``4_cts.odb``, ``5_2_route.odb``,
``5_4_eco.odb``, ``5_5_eco_vt.odb``), its final database, netlist, DEF, abstract and three Liberty views, and the
tile's final database, netlist, abstract and Liberty views came out byte-identical to run H's. ``5_1_grt.odb`` again
differs in its bytes with the same wire length (1,010,957 um). The SPEF files differ only in the date in their header,
and the GDS files of both levels only in the dates of the library and cell header records (compared record by record).
The threshold-voltage swap made the same one swap as in run H. The flat timing reports, the accumulate-loop reports,
the views compare (24 arcs) and the hold classes (20,423 of 63,752 cells) differ from run H's only in the paths of the
files that they name.

So the databases, views and figures of release 1.1 now come from one clean run in which both levels pass sign-off
under the release bars. The hand-off views in ``build/handoff/`` come from run I.

Release 1.1.1
-------------

Release 1.1.1 is made from run I. Its databases and hand-off views are release 1.1's (byte for byte, apart from the
dates inside the SPEF and GDS files); what it adds is that both levels passed sign-off under the release bars inside
one clean ``make -j2 signoff`` of its flow, with every own check passing. The release commit differs from 6ee4996 in
the README, the design review, the integration notes and the records only.

``make ci`` passed from a fresh clone of the release commit fac2c4f with an empty HOME: 7 passed, 0 failed, 16
minutes at ``NUM_CORES=12`` on an idle machine (10:24 to 10:40 UTC).

Scan hops' hold buffers: cause
------------------------------

``make top-hold-classes`` counts 13,337 of run H's 20,423 hold buffers on scan hops inside one unit (a register's
output to the next register's SI pin, with no logic between). The kit's Liberty and three readings of run H's
databases, each timing session with one corner loaded, give the cause:

- The kit's Liberty gives each SDFH cell's SI pin three hold checks: two conditioned on SE (``when : "(D * SE)"`` and
  ``"(!D * SE)"``) and one without a condition. With ``scan_en`` held at 0 by the functional SDC, the unconditioned
  check stays, so the tree step's functional repair (``repair_timing_helper``, hold margin 20 ps) repairs every scan
  hop as well. In run H's tree step it found 14,109 endpoints and inserted 15,231 hold buffers; the shift repair after
  it inserted 3,432 more, and the repair at global route 821. The scan hops thus get the 20 ps margin that was set
  for the functional paths, whose estimate and extraction part by up to 22 ps.
- On run H's final database with sign-off's extraction (shift mode), the 10,410 buffer chains on scan hops inside one
  unit hold 13,368 buffers, each chain counted whole. With each chain's own delay taken off its hop's hold slack,
  9,058 chains (10,391 buffers) would still meet hold at both FF and SS; the median hop would keep +14.3 ps at FF.
- Hop by hop, the final shift hold slack at FF against the tree step's placement estimate moves by -0.2 ps at the
  median, -11.4 ps at the 5th percentile and -20.4 ps at worst (SS: -0.3, -18.9 and -30.5 ps). Against the global
  route estimate, over all 13,750 SI pins: -1.0 ps at the median, -12.9 ps at the 5th percentile and -20.1 ps at the
  1st (SS: -2.5, -20.8, -30.5). The ECO stage's clock balance pads move whole units, and the routed leaf wires move
  single registers; so a margin well under 20 ps leaves some hops to the ECO stage's own hold repair, which reads the
  extraction (margin 2 ps, both modes).

Trial: scan hops out of the functional repair, shift repair at its own margin
-----------------------------------------------------------------------------

Each trial starts from run H's placed database (``3_place.odb``, byte-identical in run I) in a scratch checkout and
build folder, with 3 threads, and runs the tree step and global route of the flow with two changes:

- In ``post_cts.tcl`` the SI pins of every SDFH cell get ``set_false_path -hold`` for the functional repair only
  (``unset_path_exceptions -hold`` after it), and the shift repair that follows uses a margin of its own.
- A ``PRE_GLOBAL_ROUTE_TCL`` hook sets the same exception for the repair at global route, so that the SI pins are
  left to the tree step's shift repair and the ECO stage. (In the flow it must be unset in ``POST_GLOBAL_ROUTE_TCL``,
  which runs before the step writes its SDC, or ``5_1_grt.sdc`` and every SDC after it would carry it; the trial
  stops at global route and does not need that.)

The functional SDC and the sign-off configuration are unchanged: sign-off still checks every SI pin in both modes.

.. list-table::
   :header-rows: 1

   * - tree step and global route
     - hold buffers: tree step (functional + shift), at global route
     - setup worst slack at global route (ps)
     - wire length (um), overflow
     - SI pins under 0 ps at global route, FF / SS (worst)
     - SI pins predicted under +2 ps after routing
   * - run H (flow as it stands)
     - 15,231 + 3,432; 19,711
     - +20.4
     - 1,010,957; 0
     - 0 / 0 (+20.0 / +35.0)
     - 0 (final: +3.3 ps at FF)
   * - shift margin 15 ps only
     - 15,231 + 1,637 (tree step only)
     - not run
     - not run
     - not run
     - not run
   * - SI out of the functional repair, shift margin 20 ps
     - 4,686 + 11,711; 15,700
     - +21.3
     - 1,009,126; 0
     - 123 / 12 (-63.2 / -51.0)
     - 426
   * - SI out, shift margin 15 ps
     - 4,686 + 6,999; **10,970**
     - +20.8
     - 1,000,544; 0
     - 4 / 0 (-19.8 / +3.2)
     - 80
   * - SI out, shift margin 10 ps
     - 4,686 + 5,432; 9,377
     - +20.0
     - 1,006,891; 0
     - 35 / 3 (-18.0 / -8.8)
     - 299

The hold buffer counts are the cells that the repairs name ``hold*`` in the global route's database. The prediction
adds run H's own change from global route to the final extraction, pin by pin, to the trial's slack at global route;
it is an estimate, since the trial's cells and wires differ from run H's after global route. With the shift repair at
20 ps the repair stopped short (RSZ-0064, worst -33.6 ps on the estimate), so that margin does not serve without the
functional repair's share. With only the shift margin lowered, the functional repair still buffers every hop, which
saves 1,795 buffers.

The candidate is the row "SI out, shift margin 15 ps": 8,741 fewer hold buffers at global route (44%, about 637 um2 of
BUFx2, 6.5% of the top's cell area), with setup, wire length and overflow unchanged, and about 80 SI pins for the ECO
stage's repair, against the 304 cells (296 of them clock pads) that the ECO stage changed in runs G, H and I. It was
judged at global route only; detailed routing, the ECO stage and sign-off of it are later work, and the flow stays as
run I ran it.

Not done: no detailed route, ECO or sign-off of a trial; TT was not read in the analysis (at sign-off, TT's hold
slack, +11.2 ps in run I, lay between SS's and FF's); the 1,770 buffers that a scan hop shares with a functional path
are left to the functional repair in the trial and were not counted apart.
