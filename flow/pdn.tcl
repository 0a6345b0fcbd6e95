# marg power grid: M1/M2 rails, M5-M7 straps, M8/M9 near-solid meshes

add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# standard cell grid
define_pdn_grid -name core_grid -voltage_domains CORE
add_pdn_stripe -grid core_grid -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core_grid -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
# M5 at half the stock pitch: the early solve put most of the drop below M5
# (VDD 2.41% and VSS 2.71% at 5.4 um, 1.58% and 1.78% at 2.7 um).
add_pdn_stripe -grid core_grid -layer M5 -width 0.12 -spacing 0.072 -pitch 2.7 -offset 0.3
add_pdn_stripe -grid core_grid -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid core_grid -layer M7 -width 0.544 -spacing 0.5 -pitch 10.8 -offset 1.0
add_pdn_stripe -grid core_grid -layer M8 -width 1.6 -spacing 1.0 -pitch 5.2 -offset 1.0
add_pdn_stripe -grid core_grid -layer M9 -width 1.6 -spacing 1.0 -pitch 5.2 -offset 1.0
add_pdn_connect -grid core_grid -layers {M1 M2}
add_pdn_connect -grid core_grid -layers {M2 M5}
add_pdn_connect -grid core_grid -layers {M5 M6}
# Stock via arrays here break the cut spacing rules above M6, so the cut pitch is set.
add_pdn_connect -grid core_grid -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core_grid -layers {M7 M8} -cut_pitch 0.078
add_pdn_connect -grid core_grid -layers {M8 M9} -cut_pitch 0.114

# SRAMs: horizontal M4 supply pins under the M5 straps
define_pdn_grid -name sram_grid -voltage_domains CORE -macro -cells fakeram_256x128 -halo {1 1 1 1}
add_pdn_connect -grid sram_grid -layers {M4 M5}

# GR stands upright, so its horizontal M4 supply pins meet the M5 straps as the SRAMs' do.
define_pdn_grid -name regfile_grid -voltage_domains CORE -macro -cells fakeregfile_64x64 -halo {1 1 1 1}
add_pdn_connect -grid regfile_grid -layers {M4 M5}
