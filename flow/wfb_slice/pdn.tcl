# SUPPLY NETS
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID
# Straps in VDD and VSS pairs, on M5 every 2.7 um and on M6 every 5.4 um.
# The M5 pairs take 12% of the M5 tracks and the M6 pairs 12% of M6, which
# leaves room for the north-edge stubs, the spine and its feedthrough. The
# M6 straps are the supply pins. Most of the slice's drop is in the rails
# between their taps on the M5 straps: with all clock gates open the third
# build dropped 0.77% of 0.7 V against the slice's 0.5%, and halving the M5
# pitch halved the worst drop of that database (2.14 to 1.10 mV in the
# flow's own analysis at default activity).
define_pdn_grid -name core -voltage_domains CORE -pins M6
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 2.7 -offset 1.35
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 2.7
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# LANE STORES
# The stores' supply pins are M4 bars across their whole area, which the M5
# straps above them pick up.
define_pdn_grid -name stores -voltage_domains CORE -macro -cells fakeram7_256x34 -halo {1.0 1.0 1.0 1.0}
add_pdn_connect -grid stores -layers {M4 M5}
