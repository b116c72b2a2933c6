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
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 5.28 -pitch 10.8 -offset 5.4
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 5.112 -pitch 10.8 -offset 5.4
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 10.256 -pitch 21.6 -offset 10.8
add_pdn_stripe -grid core -layer M8 -width 1.8 -spacing 3.2 -pitch 10.0 -offset 10.0
add_pdn_stripe -grid core -layer M9 -width 1.8 -spacing 3.2 -pitch 10.0 -offset 10.0

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# The default via arrays between these straps break the deck's cut spacing.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.08 0.08}
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch {0.114 0.114}

# SRAMS
# The core's M5 straps cross each SRAM's M4 supply pins. The halo is short above and below, so that the straps reach
# the first row beside each macro. With 2 um those rows had no via to M5 and dropped 15% at the clock buffers.
define_pdn_grid -name sram -voltage_domains CORE -macro -cells fakeram7_256x256 -halo {2 0.5 2 0.5}
add_pdn_connect -grid sram -layers {M4 M5}

# TILES
# A tile's supply pins are its M5 straps, which the core's M6 straps cross.
define_pdn_grid -name tile -voltage_domains CORE -macro -cells corr_tile -halo {2 0.5 2 0.5}
add_pdn_connect -grid tile -layers {M5 M6}
