# Top power grid: rails on M1 and M2, straps on M5, M6 and M7, supply pins
# as M7 straps

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -power VDD -ground VSS

# M6 straps are sparse because the flit buses run on M6 over the partition
# row. The partitions are joined from them to their own M5 straps.
define_pdn_grid -name core -pins M7
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 1.5
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 21.6 -offset 3.0
add_pdn_stripe -grid core -layer M7 -width $band(m7_strap_width) -spacing $band(m7_strap_spacing) \
  -pitch $band(m7_strap_pitch) -offset $band(m7_strap_offset) -extend_to_boundary
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# Vias between M6 and M7 spread out, as pdngen's default arrays break the
# V6 spacing rule
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.34 0.08}

define_pdn_grid -name srams -macro -cells {fakeram_256x128 fakeram7_256x32} -halo {2.0 2.0 2.0 2.0}
add_pdn_connect -grid srams -layers {M4 M5}

# The core grid stops at the partitions, so they get M6 and M7 straps of
# their own over them, and vias down to their M5 straps
define_pdn_grid -name partitions -macro -cells ccu_port -halo {2.0 2.0 2.0 2.0}
add_pdn_stripe -grid partitions -layer M6 -width 0.288 -spacing 0.096 -pitch 21.6 -offset 3.0
add_pdn_stripe -grid partitions -layer M7 -width $band(m7_strap_width) -spacing $band(m7_strap_spacing) \
  -pitch $band(m7_strap_pitch) -offset $band(m7_strap_offset)
add_pdn_connect -grid partitions -layers {M5 M6}
add_pdn_connect -grid partitions -layers {M6 M7} -cut_pitch {0.34 0.08}

pdngen
