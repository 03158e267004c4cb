# Cluster power grid
#
# The grid proper is on M8 (east to west) and M9 (north to south), and the M9
# straps are the cluster's supply pins. The engines' M5 straps are joined to
# the M8 straps by via stacks through M6 and M7. The spine and the channels get
# M1 and M2 rails under their rows and M5 straps that carry them up to M8.

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Rails, spine straps and the grid
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 1.2
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 0.4 -pitch 10 -offset 2
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 0.4 -pitch 10 -offset 2
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
# Default via arrays between the upper layers break the deck's cut spacing,
# so the cuts are spread.
add_pdn_connect -grid core -layers {M5 M8} -cut_pitch {0.078 0.078}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch {0.114 0.114}

# Engines
define_pdn_grid -name engine -voltage_domains CORE -macro -cells bc_engine -halo {0.5 0.5 0.5 0.5}
add_pdn_connect -grid engine -layers {M5 M8} -cut_pitch {0.078 0.078}
