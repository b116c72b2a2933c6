LIBRA-CORR integration notes
============================

LIBRA-CORR is one hard macro, ``libra_corr``, with eight copies of the hardened ``corr_tile`` inside it. These notes
give what the SoC needs to place, clock, power and test it. Ports, registers and their timing rules are in the
LIBRA-CORR interface note.

Outline and pins
----------------

- The macro is 712.8 x 356.4 um (2:1). It routes signals on M1 to M7 and uses M8 and M9 for its supply mesh.
- West edge, on M6: ``s_warp_*`` beside the frame-2 SRAMs and ``s_frame1_*`` level with the frame-1 SRAMs, toward the
  warp engine and the feature buffer.
- East edge, on M6: ``m_cost_*``, level with the central channel, toward the flow-update block.
- South edge, on M5: ``s_axil_*``, ``rst_n``, ``cfg_rst_n``, ``scan_*``, and ``clk`` and ``cfg_clk`` at x of about
  95 um.

Clocks and resets
-----------------

- ``clk`` (1.0 GHz) and ``cfg_clk`` (500 MHz) must come from one generator with rising edges aligned. Every crossing
  inside is a timed path, so the two must not be made asynchronous by the SoC.
- The core-clock insertion target is at most 595 ps from the ``clk`` pin to every register, to balance with the warp
  engine and the flow-update block, with at most 100 ps of skew. The routed block's flat figures are 497 to 589 ps at
  SS and 357 to 410 ps at FF over every ``clk`` register, SRAM clock pins 499 to 513 ps at SS, and ``cfg_clk``
  registers 544 to 545 ps at SS (run record "Top: merge geometry registered, clock tree by region, first route").
- Both resets are synchronous and active low. ``rst_n`` must stay low for at least 16 ``clk`` cycles and ``cfg_rst_n``
  for at least 4 ``cfg_clk`` cycles. The AXI4-Lite port stays closed for 9 or 10 ``clk`` cycles after ``rst_n`` rises.

Port budgets
------------

The block meets these input and output delays, counted from the mean clock arrival at its registers: warped features
400 ps, frame-1 features 450 ps, costs 400 ps, AXI4-Lite 1.0 ns (on ``cfg_clk``). Inputs are timed with a BUFx4
driver, and outputs with 4 fF (costs, ``s_warp_tready``) or 8 fF (the rest) of load.

Power
-----

The M9 mesh is fed from bumps on a 50 um pitch for each rail, VSS offset by half a pitch. Each rail's M9 straps are
1.8 um wide and 10 um apart, so that every bump of the grid lands on a strap of its own rail. The macro's share of the
static IR drop is 2.0% of the supply for the top and 1.0% for each tile, counting 4 mW for each SRAM.

Test
----

Full scan with 33 chains: ``scan_in[i]`` to ``scan_out[i]``, chains 0 to 31 on ``clk`` and chain 32 on ``cfg_clk``,
at most 2,500 flops each. Shift runs at 100 MHz on both clocks with ``scan_en`` high, and capture uses the functional
mode. ``scan_en`` changes only between shift and capture, with the clocks at the shift rate or stopped. The chains
invert, since the kit's scan flops have only an inverted output.

Views
-----

``make handoff`` collects, for each level, the GDS, the netlist, the SPEF and the SDC of both modes, and for the tile
its LEF and its Liberty at the slow, fast and typical corners, each written in a session of its own. The SRAMs are the
kit's ``fakeram7_256x256``, whose view is typical only, so timing that rests on it is an estimate.
