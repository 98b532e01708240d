# Daleth-BVH power grid

# Connect the supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name Core -power VDD -ground VSS

# Core grid
# The M9 straps are the block's supply pins, and M8 and M9 carry nothing else.
define_pdn_grid -name core -voltage_domains Core -pins M9

# Rails on M1 and M2
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins

# Straps, fine to coarse
# M5 and M6 at 2.7 um keep the rails' share of the drop low at 1.1 GHz. At 5.4 um the placed estimate put the drop
# at the bin macros 10% to 12% above the 1.0 GHz grade's, which sign-off measured at 1.66% on VSS.
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.6 -pitch 2.7 -offset 1.08
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.8 -pitch 2.7 -offset 2.16
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 1.0 -pitch 10.8 -offset 3.24

# M8 and M9 carry nothing but power, so they are filled densely with straps of M8's widest 2 um, each rail every
# 6.48 um with the 1 um that wide metal asks between them. With 1.6 um straps every 21.6 um, fed from bumps 50 um
# apart, the three bin macros (about 12 mW within 40 by 30 um) saw 3.5% of drop.
add_pdn_stripe -grid core -layer M8 -width 2.0 -spacing 1.24 -pitch 6.48 -offset 4.32
add_pdn_stripe -grid core -layer M9 -width 2.0 -spacing 1.24 -pitch 6.48 -offset 4.32 -extend_to_boundary

# Vias
# The kit's deck wants V6 and V8 cuts farther apart than the default arrays, so both get a cut pitch.
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# Macro grids
# The SRAMs bring their supplies on M4 straps under their obstruction, so M5 straps cross them.
define_pdn_grid -name sram -macro -cells {fakeram_256x128 fakeram_256x64 fakeram7_256x32 fakeregfile_64x64} \
    -voltage_domains Core -halo {0 0 0 0}
add_pdn_stripe -grid sram -layer M5 -width 0.12 -spacing 0.6 -pitch 2.7 -offset 0.54
add_pdn_connect -grid sram -layers {M4 M5}
add_pdn_connect -grid sram -layers {M5 M6}

# Build it
pdngen

# Give M8 and M9 the extraction rules' resistance, which the kit's LEF lacks, so that drop analysis of the
# saved database can run.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
