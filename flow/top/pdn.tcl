# Top power grid

# Supply nets
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Standard cell grid
# M1 and M2 rails and M5 and M6 straps serve the rows of the north region and of the
# south strip. The core reaches down into the strip, so its rows take the same grid
# as the north rows and need no second grid kept in step with this one. M7 straps run
# over the whole die and carry the lanes' supply.
# Straps count from the core's edge at 0.81 um, so the M6 offset of 0.513 um puts
# one pair in the strip (VSS at 1.18 um over the upper row, VDD at 1.56 um), 0.3 um
# clear of the lanes, where the M7 straps pick it up.
define_pdn_grid -name top -voltage_domains CORE -pins M7
add_pdn_stripe -grid top -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid top -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid top -layer M7 -width 0.544 -spacing 0.128 -pitch 10.88 -offset 2.0
add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5}
add_pdn_connect -grid top -layers {M5 M6}

# V6 cuts from the default via stand 34 nm apart where the deck wants 45, so they get
# an 80 nm pitch here and in the lane grid.
add_pdn_connect -grid top -layers {M6 M7} -cut_pitch {0.08 0.08}

# SRAM grid
# An upright SRAM's M4 supply stripes run east to west, so M5 straps across the body meet
# every stripe. The top's M6 straps pass over the SRAM and join them. The halo keeps the
# core straps off the pin edge, whose M4 pins escape into the open field.
define_pdn_grid -name sram -macro -cells fakeregfile_128x64 -voltage_domains CORE \
  -orient {R0 MY} -halo {1.0 1.0 1.0 1.0}
add_pdn_stripe -grid sram -layer M5 -width 0.12 -spacing 0.072 -pitch 2.16 -offset 1.0
add_pdn_connect -grid sram -layers {M4 M5}
add_pdn_connect -grid sram -layers {M5 M6}

# Lane grid
# A lane's supply pins are its M6 straps. The M7 straps cross them.
define_pdn_grid -name lane -macro -cells fdts_lane -voltage_domains CORE -halo {0 0 0 0}
add_pdn_connect -grid lane -layers {M6 M7} -cut_pitch {0.08 0.08}
