# SUPPLIES
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID
# The SoC feeds the M9 mesh from bumps on a 50 um pitch for each rail, the VSS bumps 25 um east of the VDD bumps. M8
# and M9 carry no signals, so their straps are wide and 10 um apart for each rail, and every bump lands on a strap of
# its own rail. A mesh of 1.6 um straps 25 um apart dropped over 2% around the bumps.
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins

# Rows beside the macros carry the streams' input buffers, the clock roots and the merge, and fed from M5 straps
# 10.8 um apart they dropped up to 20 mV through the rails and the stacked vias. The M5 straps are 5.4 um apart for
# each rail, and twice as dense over the SRAM column. (A second set at an offset of 669.6 um, meant for the merge
# strip, lay exactly on the first set's straps; the estimate on run C's placement read the same without it.)
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 2.58 -pitch 5.4 -offset 5.4
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 2.58 -pitch 5.4 -offset 1.35 -number_of_straps 18
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 5.112 -pitch 10.8 -offset 5.4

# Extra M7 pairs stand at the core's west edge, beside the east SRAM column and west of the first tile column, where
# the rows lie farthest from the mesh's M7.
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 10.256 -pitch 21.6 -offset 10.8
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 1.0 -pitch 21.6 -offset 1.0 -number_of_straps 1
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 1.0 -pitch 21.6 -offset 54.0 -number_of_straps 1
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 1.0 -pitch 21.6 -offset 93.8 -number_of_straps 1
add_pdn_stripe -grid core -layer M8 -width 1.8 -spacing 3.2 -pitch 10.0 -offset 10.0
add_pdn_stripe -grid core -layer M9 -width 1.8 -spacing 3.2 -pitch 10.0 -offset 10.0

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# The default via arrays between these straps break the deck's cut spacing.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.08 0.08}
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch {0.114 0.114}

# MACRO GRIDS
# Sign-off draws a macro's current at the middle of each of its supply pins: a tile's 13.3 mW at the centre row of
# its 0.12 um M5 straps, an SRAM's 6.8 mW at its M4 pins. Over each macro the top's M6 and M7 form a grid of their
# own, which takes the core's place there and leaves the channels' tracks to the clock. M6 straps are 0.608 um, the
# widest that the deck allows (at most 0.64 um and an odd multiple of 32 nm), in VDD and VSS pairs 10.8 um apart,
# and M7 straps stand 5.4 um apart for each rail. The halo is short above and below, so that the core's straps reach
# the first row beside each macro. With 2 um those rows had no via to M5 and dropped 15% at the clock buffers.
define_pdn_grid -name sram -voltage_domains CORE -macro -cells fakeram7_256x256 -halo {2 0.5 2 0.5}
add_pdn_stripe -grid sram -layer M5 -width 0.216 -spacing 1.134 -pitch 2.7 -offset 0.6
add_pdn_stripe -grid sram -layer M6 -width 0.608 -spacing 0.7 -pitch 10.8 -offset 0.696
add_pdn_stripe -grid sram -layer M7 -width 0.544 -spacing 2.156 -pitch 5.4 -offset 1.0
add_pdn_connect -grid sram -layers {M4 M5}
add_pdn_connect -grid sram -layers {M5 M6}
add_pdn_connect -grid sram -layers {M6 M7} -cut_pitch {0.08 0.08}
add_pdn_connect -grid sram -layers {M7 M8}

# The pair nearest each tile's centre row flanks it 0.35 um either side. The north row is mirrored, so its pairs
# start with VDD. The instance patterns are regular expressions over names that hold escaped brackets. The halo is
# 1.9 um on the west side: with 2 um, the core's VSS M5 strap at x 97.956 um overlapped tile 0's and tile 4's halo by
# 32 nm, lost its vias beside them, and the rows between those tiles and the east SRAM column dropped 14.7 mV on VSS in
# run C. With 1.9 um the same estimate on run C's placement reads 11.5 mV, at the west edge.
foreach {grid tiles first} {tile_south 0-3 GROUND tile_north 4-7 POWER} {
  define_pdn_grid -name $grid -voltage_domains CORE -macro -instances [list "^tile\\\\\\\[\[$tiles\]\\\\\\\]\\.u_tile\$"] \
    -halo {1.9 0.5 2 0.5}
  add_pdn_stripe -grid $grid -layer M6 -width 0.608 -spacing 0.7 -pitch 10.8 -offset 0.696 -starts_with $first
  add_pdn_stripe -grid $grid -layer M7 -width 0.544 -spacing 2.156 -pitch 5.4 -offset 1.0
  add_pdn_connect -grid $grid -layers {M5 M6}
  add_pdn_connect -grid $grid -layers {M6 M7} -cut_pitch {0.08 0.08}
  add_pdn_connect -grid $grid -layers {M7 M8}
}
