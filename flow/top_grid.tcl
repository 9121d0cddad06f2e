source [file join [file dirname [info script]] setup.tcl]
load_design

# taps in the band and the channels
tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_R -endcap_master TAPCELL_ASAP7_75t_R \
  -halo_width_x 1.08 -halo_width_y 1.08

add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
set_voltage_domain -name CORE -power VDD -ground VSS

# band grid as in the partition, under M7, M8 and M9 straps that cover the whole block
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 2.04 -pitch 4.32 -offset 1.08
# A stripe across a partition's edge is cut into stubs around the partition's own M6 wires, and a stub
# under an M7 strap took two via arrays 3 nm apart, so the offset keeps every stripe off the partitions' edges.
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.792 -pitch 2.16 -offset 0.882

# M7 is limited to 0.64 um of width, so it gets straps of its own centred under the M9 straps, and each
# pair of layers is joined on its own
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 4.856 -pitch 10.8 -offset 3.228
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 3.8 -pitch 10.8 -offset 2.7
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 3.8 -pitch 10.8 -offset 2.7
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# The deck wants 45 nm between V6 cuts and wider spacing on V8 than the default arrays give.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8} -cut_pitch 0.114
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# partitions: their M6 straps are their supply pins, joined to the M7 straps that pass over them
define_pdn_grid -name partition -macro -cells bwr_port -voltage_domains CORE -halo {0.54 0.54}
add_pdn_connect -grid partition -layers {M6 M7} -cut_pitch 0.078

# band SRAMs: M5 straps over their M4 supply bars
define_pdn_grid -name sram -macro -cells fakeregfile_128x64 -voltage_domains CORE -halo {0.54 0.54}
add_pdn_stripe -grid sram -layer M5 -width 0.12 -spacing 1.08 -pitch 2.4 -offset 0.6
add_pdn_connect -grid sram -layers {M4 M5}
add_pdn_connect -grid sram -layers {M5 M6}

pdngen
global_connect
check_power_grid -net VDD
check_power_grid -net VSS

save_stage
