include = "signoff/libra_corr.limits.toml"
design = "design.json"
related_clocks = [["clk", "cfg_clk"]]

# The top holds eight tiles and six SRAMs, and its deck checks take several times a block's.
patience = 3

# The tile's views, from its own flow
[vars]
tile_views = "build/corr_tile/results/asap7/corr_tile/base"

[[mode]]
name = "func"
sdc = ["flow/libra_corr/func.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/libra_corr/shift.sdc"]

[[macro]]
name = "fakeram7_256x256"

[[macro]]
name = "corr_tile"
lef = "$tile_views/corr_tile.lef"
gds = "build/corr_tile/results/asap7/corr_tile/base/6_final.gds"
lib = { slow = "$tile_views/corr_tile_slow.lib", fast = "$tile_views/corr_tile_fast.lib", typical = "$tile_views/corr_tile_typical.lib" }

# The register file's widest field is 12 bits, so the upper write data and its strobes go unread, and read data bits
# that are zero in every register, ID included, are tied low. Responses are OKAY or SLVERR, whose bit 0 is always 0
# (LIBRA-CORR interface, Registers).
[[allow]]
what = "constant_output"
names = ["s_axil_bresp[0]", "s_axil_rresp[0]", "s_axil_rdata[12]", "s_axil_rdata[13]", "s_axil_rdata[14]", "s_axil_rdata[15]", "s_axil_rdata[18]", "s_axil_rdata[19]", "s_axil_rdata[20]", "s_axil_rdata[21]", "s_axil_rdata[23]", "s_axil_rdata[24]", "s_axil_rdata[25]", "s_axil_rdata[28]", "s_axil_rdata[29]", "s_axil_rdata[31]"]
reason = "read data bits that are zero in every register, and bit 0 of the responses, which only carry OKAY or SLVERR"

[[allow]]
what = "unread_input"
names = ["s_axil_wdata[12]", "s_axil_wdata[13]", "s_axil_wdata[14]", "s_axil_wdata[15]", "s_axil_wdata[16]", "s_axil_wdata[17]", "s_axil_wdata[18]", "s_axil_wdata[19]", "s_axil_wdata[20]", "s_axil_wdata[21]", "s_axil_wdata[22]", "s_axil_wdata[23]", "s_axil_wdata[24]", "s_axil_wdata[25]", "s_axil_wdata[26]", "s_axil_wdata[27]", "s_axil_wdata[28]", "s_axil_wdata[29]", "s_axil_wdata[30]", "s_axil_wdata[31]", "s_axil_wstrb[2]", "s_axil_wstrb[3]"]
reason = "write data above the widest 12-bit field and its byte strobes are ignored, as the interface note states (Register file)"

[[inserted]]
hold = { scan_en = 0, "tile*/scan_in*" = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after floorplan and the chains are stitched by location; the tiles' scan inputs, tied low in the RTL, are driven by the top's chains, and a tile reads them only while scan_en is high"

# The SoC feeds the M9 mesh from bumps on a 50 um grid for each rail, the VSS grid offset from the VDD one by half a
# pitch. Each point lies on the rail's own M9 strap nearest its bump, as make top-bumps lists them.
[power]
sources.VDD = [["M9", 25.756, 26.080], ["M9", 25.756, 76.080], ["M9", 25.756, 126.080], ["M9", 25.756, 176.080], ["M9", 25.756, 226.080], ["M9", 25.756, 276.080], ["M9", 25.756, 326.080], ["M9", 75.756, 26.080], ["M9", 75.756, 76.080], ["M9", 75.756, 126.080], ["M9", 75.756, 176.080], ["M9", 75.756, 226.080], ["M9", 75.756, 276.080], ["M9", 75.756, 326.080], ["M9", 125.756, 26.080], ["M9", 125.756, 76.080], ["M9", 125.756, 126.080], ["M9", 125.756, 176.080], ["M9", 125.756, 226.080], ["M9", 125.756, 276.080], ["M9", 125.756, 326.080], ["M9", 175.756, 26.080], ["M9", 175.756, 76.080], ["M9", 175.756, 126.080], ["M9", 175.756, 176.080], ["M9", 175.756, 226.080], ["M9", 175.756, 276.080], ["M9", 175.756, 326.080], ["M9", 225.756, 26.080], ["M9", 225.756, 76.080], ["M9", 225.756, 126.080], ["M9", 225.756, 176.080], ["M9", 225.756, 226.080], ["M9", 225.756, 276.080], ["M9", 225.756, 326.080], ["M9", 275.756, 26.080], ["M9", 275.756, 76.080], ["M9", 275.756, 126.080], ["M9", 275.756, 176.080], ["M9", 275.756, 226.080], ["M9", 275.756, 276.080], ["M9", 275.756, 326.080], ["M9", 325.756, 26.080], ["M9", 325.756, 76.080], ["M9", 325.756, 126.080], ["M9", 325.756, 176.080], ["M9", 325.756, 226.080], ["M9", 325.756, 276.080], ["M9", 325.756, 326.080], ["M9", 375.756, 26.080], ["M9", 375.756, 76.080], ["M9", 375.756, 126.080], ["M9", 375.756, 176.080], ["M9", 375.756, 226.080], ["M9", 375.756, 276.080], ["M9", 375.756, 326.080], ["M9", 425.756, 26.080], ["M9", 425.756, 76.080], ["M9", 425.756, 126.080], ["M9", 425.756, 176.080], ["M9", 425.756, 226.080], ["M9", 425.756, 276.080], ["M9", 425.756, 326.080], ["M9", 475.756, 26.080], ["M9", 475.756, 76.080], ["M9", 475.756, 126.080], ["M9", 475.756, 176.080], ["M9", 475.756, 226.080], ["M9", 475.756, 276.080], ["M9", 475.756, 326.080], ["M9", 525.756, 26.080], ["M9", 525.756, 76.080], ["M9", 525.756, 126.080], ["M9", 525.756, 176.080], ["M9", 525.756, 226.080], ["M9", 525.756, 276.080], ["M9", 525.756, 326.080], ["M9", 575.756, 26.080], ["M9", 575.756, 76.080], ["M9", 575.756, 126.080], ["M9", 575.756, 176.080], ["M9", 575.756, 226.080], ["M9", 575.756, 276.080], ["M9", 575.756, 326.080], ["M9", 625.756, 26.080], ["M9", 625.756, 76.080], ["M9", 625.756, 126.080], ["M9", 625.756, 176.080], ["M9", 625.756, 226.080], ["M9", 625.756, 276.080], ["M9", 625.756, 326.080], ["M9", 675.756, 26.080], ["M9", 675.756, 76.080], ["M9", 675.756, 126.080], ["M9", 675.756, 176.080], ["M9", 675.756, 226.080], ["M9", 675.756, 276.080], ["M9", 675.756, 326.080]]
sources.VSS = [["M9", 50.756, 51.080], ["M9", 50.756, 101.080], ["M9", 50.756, 151.080], ["M9", 50.756, 201.080], ["M9", 50.756, 251.080], ["M9", 50.756, 301.080], ["M9", 50.756, 351.080], ["M9", 100.756, 51.080], ["M9", 100.756, 101.080], ["M9", 100.756, 151.080], ["M9", 100.756, 201.080], ["M9", 100.756, 251.080], ["M9", 100.756, 301.080], ["M9", 100.756, 351.080], ["M9", 150.756, 51.080], ["M9", 150.756, 101.080], ["M9", 150.756, 151.080], ["M9", 150.756, 201.080], ["M9", 150.756, 251.080], ["M9", 150.756, 301.080], ["M9", 150.756, 351.080], ["M9", 200.756, 51.080], ["M9", 200.756, 101.080], ["M9", 200.756, 151.080], ["M9", 200.756, 201.080], ["M9", 200.756, 251.080], ["M9", 200.756, 301.080], ["M9", 200.756, 351.080], ["M9", 250.756, 51.080], ["M9", 250.756, 101.080], ["M9", 250.756, 151.080], ["M9", 250.756, 201.080], ["M9", 250.756, 251.080], ["M9", 250.756, 301.080], ["M9", 250.756, 351.080], ["M9", 300.756, 51.080], ["M9", 300.756, 101.080], ["M9", 300.756, 151.080], ["M9", 300.756, 201.080], ["M9", 300.756, 251.080], ["M9", 300.756, 301.080], ["M9", 300.756, 351.080], ["M9", 350.756, 51.080], ["M9", 350.756, 101.080], ["M9", 350.756, 151.080], ["M9", 350.756, 201.080], ["M9", 350.756, 251.080], ["M9", 350.756, 301.080], ["M9", 350.756, 351.080], ["M9", 400.756, 51.080], ["M9", 400.756, 101.080], ["M9", 400.756, 151.080], ["M9", 400.756, 201.080], ["M9", 400.756, 251.080], ["M9", 400.756, 301.080], ["M9", 400.756, 351.080], ["M9", 450.756, 51.080], ["M9", 450.756, 101.080], ["M9", 450.756, 151.080], ["M9", 450.756, 201.080], ["M9", 450.756, 251.080], ["M9", 450.756, 301.080], ["M9", 450.756, 351.080], ["M9", 500.756, 51.080], ["M9", 500.756, 101.080], ["M9", 500.756, 151.080], ["M9", 500.756, 201.080], ["M9", 500.756, 251.080], ["M9", 500.756, 301.080], ["M9", 500.756, 351.080], ["M9", 550.756, 51.080], ["M9", 550.756, 101.080], ["M9", 550.756, 151.080], ["M9", 550.756, 201.080], ["M9", 550.756, 251.080], ["M9", 550.756, 301.080], ["M9", 550.756, 351.080], ["M9", 600.756, 51.080], ["M9", 600.756, 101.080], ["M9", 600.756, 151.080], ["M9", 600.756, 201.080], ["M9", 600.756, 251.080], ["M9", 600.756, 301.080], ["M9", 600.756, 351.080], ["M9", 650.756, 51.080], ["M9", 650.756, 101.080], ["M9", 650.756, 151.080], ["M9", 650.756, 201.080], ["M9", 650.756, 251.080], ["M9", 650.756, 301.080], ["M9", 650.756, 351.080], ["M9", 700.756, 51.080], ["M9", 700.756, 101.080], ["M9", 700.756, 151.080], ["M9", 700.756, 201.080], ["M9", 700.756, 251.080], ["M9", 700.756, 301.080], ["M9", 700.756, 351.080]]

[files]
synth = "build/libra_corr/results/asap7/libra_corr/base/1_2_yosys.v"
odb = "build/libra_corr/results/asap7/libra_corr/base/6_final.odb"
gds = "build/libra_corr/results/asap7/libra_corr/base/6_final.gds"
