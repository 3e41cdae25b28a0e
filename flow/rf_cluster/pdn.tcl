source $::env(RF_FLOW_COMMON)/global_connect.tcl
set_voltage_domain -name CORE -power VDD -ground VSS

# STANDARD-CELL GRID
# The M6 straps become block pins, and the top reaches them with via stacks from its M7 straps
define_pdn_grid -name core -voltage_domains CORE -pins {M6}
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# MAIN-FILE MACROS
# Their supply pins are M4 stripes across the 8.36 um width, which the core's M5 straps at 5.4 um
# cross only once or twice per net. R11 read 1.37% of drop at a macro against the partition's 0.6%,
# so M5 straps five times denser run over each macro and join the core's M6 straps.
define_pdn_grid -name macros -voltage_domains CORE -macro -cells fakeregfile_64x64 \
  -halo {2.0 2.0 2.0 2.0}
add_pdn_stripe -grid macros -layer M5 -width 0.12 -spacing 0.072 -pitch 1.08 -offset 0.3
add_pdn_connect -grid macros -layers {M4 M5}
add_pdn_connect -grid macros -layers {M5 M6}
