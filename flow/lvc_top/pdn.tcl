# lvc_top power grid

# Connect supplies
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Build rails on M1 and M2 and straps on M5 in the strips, under a mesh on M8 and M9
# that is fed from the bumps. Signals keep M6 and M7 over the slices.
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.216 -spacing 0.216 -pitch 4.32 -offset 1.08
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 1.6 -pitch 21.6 -offset 5.4
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 1.6 -pitch 21.6 -offset 5.4
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M8}

# Space the M8 to M9 cuts as the rule deck wants
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# Join the slices' M5 supply pins from the M8 straps
set halo $::env(LVC_SLICE_GRID_HALO)
define_pdn_grid -name slices -voltage_domains CORE -macro -cells lvc_slice \
  -halo [list $halo $halo $halo $halo]
add_pdn_connect -grid slices -layers {M5 M8}
