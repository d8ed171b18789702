add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# rails and lower straps as in the tile, M7 over everything, and M8 and M9
# pairs at a tenth of the bump pitch
# The bumps stand at 25 + 50 k um from the die's corner in both directions,
# VDD and VSS alternating, so every fifth M9 pair is centred on a bump line
# with VDD 2 um before it and VSS 2 um after it. The offsets count from the
# core, which starts 1.08 um inside the die. One pair for each bump line left
# 8% of drop on VDD, most of it across the thin upper straps, with the SRAMs'
# 67 mW (estimate) drawn from the spine. The straps are as wide as the LEF
# allows (2 um).
define_pdn_grid -name cluster -voltage_domains CORE -starts_with POWER
add_pdn_stripe -grid cluster -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid cluster -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid cluster -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid cluster -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid cluster -layer M7 -width 0.544 -spacing 0.512 -pitch 10.8 -offset 0.7
add_pdn_stripe -grid cluster -layer M8 -width 2.0 -spacing 2.0 -pitch 10 -offset 1.92 -extend_to_boundary
add_pdn_stripe -grid cluster -layer M9 -width 2.0 -spacing 2.0 -pitch 10 -offset 1.92 -extend_to_boundary
add_pdn_connect -grid cluster -layers {M1 M2}
add_pdn_connect -grid cluster -layers {M2 M5}
add_pdn_connect -grid cluster -layers {M5 M6}
add_pdn_connect -grid cluster -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid cluster -layers {M7 M8}
add_pdn_connect -grid cluster -layers {M8 M9} -cut_pitch 0.114

# tiles: their M6 supply pins under the M7 straps
define_pdn_grid -name tiles -macro -cells nfa_tile -voltage_domains CORE -halo {1 1 1 1}
add_pdn_connect -grid tiles -layers {M6 M7} -cut_pitch 0.078

# SRAMs: their M4 supply pins under the M5 straps
define_pdn_grid -name memories -macro -cells {fakeram7_256x256 fakeram_256x128} -voltage_domains CORE \
  -halo {1 1 1 1}
add_pdn_connect -grid memories -layers {M4 M5}
