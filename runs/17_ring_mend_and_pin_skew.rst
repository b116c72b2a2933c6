Runs M and N: the frame-2 ring mend and the skew between the clock pins
=======================================================================

Two changes need the top laid out again. The feeder's ring limit is mended (commit 052556e): in a last band of one to
three rows, every pass with ``dy`` above the band's row count set ``read_low`` past the stripe's last row, and the
writer then stored the next stripe's rows over the slots of its first rows. The testbench's run ``partial`` gains
the case ``w96_h17``. On the RTL before the mend it printed 8 errors, the first

.. code-block:: text

   ERROR at cycle 30217: cost at x=32 y=4 dy=-4 dx=-4: expected 286, seen 231

and on the mended RTL all eight runs pass (``stripe_change_cycles`` 2,880, ``band_cycles`` 2,880, as before). The
same commit gives the crossings between ``clk`` and ``cfg_clk`` an inter-clock uncertainty of 80 ps for setup and
58 ps for hold in both modes, the clocks' own 30 and 8 ps plus 50 ps of skew between the two pins. The tile is not
touched.

Flat timing now prints the crossings' worst setup and hold in each direction and fails in the functional mode when
it finds no crossing path. On the synthesized netlists with ideal clocks it printed

.. code-block:: text

   crossing             setup (ps)    hold (ps)
   clk to cfg_clk            306.8         -3.2
   cfg_clk to clk            681.4         16.7

and with the two clocks made asynchronous by a clock group in a scratch copy of the SDC it failed with "no setup
path from clk to cfg_clk" and the three other such lines.

Run M
-----

Run M is ``make -k -j2 signoff NUM_CORES=12 SIGNOFF_FLAGS=--release`` of 052556e in a clone where sign-off's lock
check ran, with an empty build folder. The tile was built first (15:10 to 15:34 UTC on 27 December) and passed
sign-off with 28 checks. The top was synthesized and placed from the mended RTL, and its tree step ended with

.. code-block:: text

   clock tree: target 634.9 ps, 870 pads
   clock tree: top registers 614.9 to 794.7 ps
   clock tree: every register 605.9 to 794.7 ps, skew 188.7 ps

against 69 ps in run I. The tree builder had hung one register, ``u_warp_in/warp_tlast_error``, on the net of
``clkbuf_1_0_0_clock_registers_0``, beside ten leaf buffers. The tree step took each net's registers as one unit and
padded it ahead of the net's driver. That register sat at 472.8 ps, so its ten pads delayed the whole branch, whose
latest leaves moved from 634.9 to about 795 ps. Hold repair at the tree step then inserted about 2,900 cells for
the functional mode, where run L's tree step had inserted 318.

Global routing did not converge. After four rounds of 30 extra iterations, each ending with the rule of one more
clock net dropped (GRT-0273), about 1,300 of overflow was left in a few gcells between the two SRAM columns:

.. code-block:: text

   srcs: net:clock_pad15360 net:clock_pad15364 net:net19593
   comment: capacity:18 usage:203 overflow:185
   bbox = (55.8600, 124.8300) - (56.4300, 125.4000) on Layer -

The pads ahead of the west gates and register roots stand there. ``insert_buffer`` had given 197 pad nets the
trunk's double-spacing rule and 24 more a tree builder's rule, and each such net took about 100 of a gcell's 18 to
25 tracks in the router's count. Run M was stopped after about 30 minutes of global routing.

The mends
---------

- Commit 2ebe233: the tree step pads a register that shares its net with buffers or gates at its own clock pin
  (``insert_buffer`` on those load pins only). The ECO stage's clock balance makes such a register a unit of its
  own. On run M's tree-step database ``cb_unit`` now returns the register's own pin, where it returned the branch
  buffer's input before.
- Commit 54461c5: the tree step clears the rule on every ``clock_pad`` net after its padding, and the ECO stage's
  clock balance on each pad net that it adds.

Both were judged on run M's placement, in scratch build folders:

.. list-table::
   :header-rows: 1

   * - top, tree step and global route
     - run M
     - with 2ebe233
     - with 2ebe233 and the rule cleared
   * - tree-step skew (estimate, SS)
     - 188.7 ps (605.9 to 794.7)
     - 68.2 ps (605.9 to 674.2)
     - the same tree
   * - pads
     - 870
     - 934
     - 934
   * - hold cells after the tree step
     - 8,193
     - 7,907
     - 7,907
   * - global route
     - no convergence, stopped
     - overflow 2,201 at the 25th extra iteration, stopped
     - 4 extra iterations, overflow 0, 968,013 um
   * - hold cells after global route
     - not reached
     - not reached
     - 8,698

Run L had 7,999 hold cells at global route and 970,831 um of wire in run K. On the global-route database with the
rule cleared, a session of the functional mode alone (the flow's own SDC, the global-route estimate) gave the
crossings these worst slacks:

.. list-table::
   :header-rows: 1

   * - crossing
     - setup at SS (ps)
     - hold at SS (ps)
     - hold at FF (ps)
   * - ``clk`` to ``cfg_clk``
     - +19.5
     - +71.6
     - +28.4
   * - ``cfg_clk`` to ``clk``
     - +59.5
     - +301.8
     - +75.8

On the same estimate without derates, the ``cfg_clk`` registers clock 131 ps after the ``job_control`` registers
that take START and the geometry at SS (658.6 against 527.8 ps), and 30 ps after them at FF (391.6 against 362.3 ps).
The ``cfg_clk`` tree is a chain of pads ahead of a short tree, and it scales from SS to FF otherwise than the ``clk``
tree, whose trunk is mostly wire. The hold padding that a crossing needs at one corner therefore stands in its setup
at the other. On the tree step's database, before global route repaired setup, ``cfg_width[2]`` to
``u_job_control/geometry_legal`` read -20.2 ps at SS through six ``HB4xp67`` cells.

Run N
-----

Run N is the same command on commit 54461c5, in the same clone, begun at 17:43 from run M's tile and top placement
(their inputs are unchanged). The tree step repeated the trial above (skew 68.2 ps, 934 pads), global routing ended
after 3 extra iterations with 968,013 um, and detailed routing took 32 minutes to 0 violations and 873,215 um. The
tile passed sign-off again (28 checks). The picture of its routed top, drawn by the commands of
``make top-layout-image`` from its final database and GDS, is ``runs/libra_corr_routed_run_n.png``.

The ECO stage read the routed database's extraction at SS as 552.6 to 652.3 ps over the top's registers (skew
99.7 ps, late arrivals). Its floor pass added 146 pads, its port pass took five tree-step pads out ahead of the
``u_warp_in`` and ``u_frame1_in`` gates and one ahead of a west leaf (worst port register 57.9 ps after the mean
before, 37.0 ps after), and it left the registers at 572.4 to 643.8 ps. Its repair, 27 setup endpoints (-60.1 ps at
``u_warp_in/skid_data[8]``) and 64 hold endpoints, ended at +6.3 ps setup at SS and +10.1 ps hold at FF on its
estimate. After its full reroute the swap stage read

.. code-block:: text

   eco_vt: before: func setup slow -3.7, func hold slow 11.9, func setup fast 154.6, func hold fast 3.4,
   shift hold slow 11.9, shift hold fast 3.4 ps; 0 pins over their limit

and the final report gives -3.90 ps of setup at SS (TNS -14.67 ps) on two paths:

- ``s_warp_tdata[3]`` to ``u_warp_in/warp_data[3]``: the input delay of 400 ps counts from 598.3 ps, and the port's
  three ``HB4xp67`` hold cells take 393 ps at SS, each driving 1.7 to 2.5 fF with input slews of 23 to 63 ps.
  Their delay at FF on this path was not read.
- ``rst_n`` to ``u_cfg_regs/s_axil_arready`` (-1.77 ps): a crossing into ``cfg_clk`` with the 80 ps inter-clock
  setup uncertainty.

The top carries 8,762 hold cells (5,053 on scan hops inside units, 1,932 functional inside the top, 1,177 behind
the ports), 8,114 in run L.

Results of run N:

- Tile: **SIGNOFF PASS**, 28 checks.
- Top: sign-off fails on setup in the functional mode at SS, -3.7 ps on two endpoints (4.6 ps in all), from
  ``u_feeder/lane_registers[3].beat_index[1]`` to ``u_feeder/channel[7].u_channel/beat_f2[26]``, the far column's
  feed. The record check fails on the same figure (-3.7 ps against run L's +17.5 ps in ``runs/signoff.csv``, beyond
  its 20 ps). The other 28 checks pass, lock, DRC (0 judged markers in the deck's 519 windows) and LVS among them.
  Hold is +11.9 ps at SS and +3.4 ps at FF, port skew 41.1 ps, static drop 1.71%, cell area 9,223.3 um2 and power
  176.78 mW (clock network 10.65 mW). The run ended at 20:22.
- Own checks: 9 of 11. Flat timing fails at SS in the functional mode (setup and insertion, below) and in the
  shift mode (insertion), and passes at FF in both modes. The scan shift through all 33 chains, the four-state
  check, both floorplan checks and the SLVT share (top 9.4%) pass.

Flat timing (both levels' extraction, each clock pin midway between its early and late arrival):

.. list-table::
   :header-rows: 1

   * - figure
     - SS
     - FF
   * - ``clk`` registers (48,588)
     - 534.4 to 602.9 ps, skew 68.5 ps
     - 350.2 to 427.6 ps, skew 77.4 ps
   * - ``cfg_clk`` registers (50)
     - 615.2 to 617.3 ps
     - 370.1 to 372.3 ps
   * - worst setup
     - -11.6 ps, ``s_warp_tdata[3]`` to ``u_warp_in/warp_data[3]``
     - met
   * - crossing ``clk`` to ``cfg_clk``, setup and hold
     - -9.4 ps (``u_cfg_regs/s_axil_arready``), +88.8 ps
     - +140.3 ps, +58.7 ps
   * - crossing ``cfg_clk`` to ``clk``, setup and hold
     - +138.6 ps, +226.0 ps
     - +577.7 ps, +14.7 ps

The latest ``clk`` register lies 7.9 ps over the 595 ps insertion limit (release 1.2: 560.3 ps). The tree step pads
every unit to its latest one, and here that is ``clock_registers_0``'s leaves at the west end of the channel (634.9
ps on the estimate before padding). That tree also serves ``u_job_control`` in the south strip, about 100 um below
the channel, and its branch (``clkbuf_1_0_0_clock_registers_0``) drives 53 fF over both.

What follows from this, not yet tried:

- A local root of its own for the south strip's registers, off the trunk next to the clock pins, would take the
  branch down to ``u_job_control`` out of ``clock_registers_0`` and lower the latest unit. Those registers take START
  and the geometry from ``cfg_clk``, whose registers sit beside them on a short tree, so both sides of the crossing
  would then hang on short trees of cells that scale alike from SS to FF.
- The input ports' hold cells: the flat path above runs through three ``HB4xp67`` cells. Whether buffers serve those
  ports better at SS was not measured.


Not done
--------

- Sign-off of the mended design at either level in one run, the own checks, the top's picture and the hand-off
  views. The README's table and the integration notes' figures remain release 1.2's.
- The crossings' worst setup and hold at SS and FF from a signed-off layout. The table above is a global-route
  estimate.
