# Supply grid of gre_top: rails and M5 straps over the top's rows, M6 and M7 straps joining the
# partitions' M5 pins, and an M8/M9 mesh that carries the feed points

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Standard cell rows and the mesh
define_pdn_grid -name top -voltage_domains CORE -pins M9
add_pdn_stripe -grid top -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
# M5 at the partition's pitch: at 10.8 um a register-tree buffer in a spine sat 8.3 um along
# the rails from its nearest strap and dropped 2.4% on VSS
add_pdn_stripe -grid top -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 1.5
add_pdn_stripe -grid top -layer M6 -width 0.288 -spacing 0.096 -pitch 10.8 -offset 1.5
add_pdn_stripe -grid top -layer M7 -width 0.544 -spacing 0.128 -pitch 10.8 -offset 3.0
# M8 and M9 at their widest (2 um, M9 by the rule deck): the mesh carries each partition's
# 45 mW to its M6 and M7 straps, and 1.6 um straps every 25 um dropped 4 to 9%
add_pdn_stripe -grid top -layer M8 -width 2.0 -spacing 1.125 -pitch 6.25 -offset 5.0
add_pdn_stripe -grid top -layer M9 -width 2.0 -spacing 1.125 -pitch 6.25 -offset 5.0
add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5}
add_pdn_connect -grid top -layers {M5 M6}
# Default V6 arrays stand 34 nm apart where the rules want 45.
add_pdn_connect -grid top -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid top -layers {M7 M8}
# Default V8 arrays break the GDS's wire checks.
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch 0.114

# Partitions: the top's M6 straps land on their M5 supply pins
define_pdn_grid -name partition -voltage_domains CORE -macro -cells qr_engine -halo {2.16 1.08 2.16 1.08}
add_pdn_connect -grid partition -layers {M5 M6}
