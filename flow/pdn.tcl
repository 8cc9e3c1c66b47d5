# SUPPLY NETS
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID
# M1 and M2 rails under the rows, M5 and M6 straps over the whole core, and
# M8 and M9 straps that are the block's supply pins. M6 and M8 both run
# east to west, so sparse M7 straps join them.
define_pdn_grid -name core -voltage_domains CORE -pins {M8 M9}
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 2.7 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -pitch 10.8 -offset 4.0
add_pdn_stripe -grid core -layer M8 -width 1.6 -pitch 21.6 -offset 4.0
add_pdn_stripe -grid core -layer M9 -width 1.6 -pitch 21.6 -offset 4.0
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# The default via arrays break the V6 and V8 spacing rules, so their cut
# pitch is set.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# SRAM GRIDS
# The SRAM supplies are M4 bars across each macro. The return-buffer SRAMs
# draw about 6 mW each at the read workload, so they get M5 straps of their
# own at a 1.35 um pitch, twice as dense as the core grid's 2.7 um. The
# write-buffer SRAMs have no M5 straps of their own: their M4 bars join the
# core grid's M5 straps.
define_pdn_grid -name return_srams -macro -voltage_domains CORE -halo 2.0 \
  -instances {u_return_buffer[./].*[./]u_macro}
add_pdn_stripe -grid return_srams -layer M5 -width 0.12 -spacing 0.072 -pitch 1.35 -offset 0.3
add_pdn_connect -grid return_srams -layers {M4 M5}
add_pdn_connect -grid return_srams -layers {M5 M6}

define_pdn_grid -name write_srams -macro -voltage_domains CORE -halo 2.0 \
  -instances {u_write_buffer[./].*[./]u_macro}
add_pdn_connect -grid write_srams -layers {M4 M5}

pdngen
