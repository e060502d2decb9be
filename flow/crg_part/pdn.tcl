# crg_part power grid

# Connect the supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Build the cell grid
# M6 straps are the block's supply pins, where the top lands its via stacks.
# M5 straps stand at half the kit's 5.4 um pitch. The 18 nm rails of the rows
# beside a macro end at its halo and are fed from one side only, and at 5.4 um
# their cells dropped 3.2 mV.
define_pdn_grid -name core -voltage_domains CORE -pins M6
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 2.7 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# Reach the macros
# Upright, the macros' M4 supply bars run east and west under the M5 straps,
# which join them. The grid's halo stays inside the placement halo, or the
# top rail of the last row under a macro loses its vias.
# A macro draws about 8 mW through bars only 96 nm wide, so the straps stand
# at 0.96 um, twice as dense as in the core. They keep the core's 0.12 um
# width, whose via arrays have single-width M4 shapes. 0.216 um straps took
# the kit's wide-strap rule, whose arrays filled the bar with M4 96 nm tall,
# four times the minimum width, which M4.W.3 forbids.
define_pdn_grid -name macros -macro -cells fakeregfile_128x64 -voltage_domains CORE \
  -halo {0.54 0.54 0.54 0.54}
add_pdn_stripe -grid macros -layer M5 -width 0.12 -spacing 0.072 -pitch 0.96 -offset 0.3
add_pdn_connect -grid macros -layers {M4 M5}
add_pdn_connect -grid macros -layers {M5 M6}

pdngen
