# Pins over a slew bar in a routed top, at one corner: the netlist, SPEF and
# SDC of a final variant, the kit's libraries of that corner and the
# partition's view. Run by scripts/slew_pins.sh; report_check_types lists
# every pin over SLEW_PINS_BAR (ps), clock pins included.
source $::env(PLATFORM_DIR)/liberty_suppressions.tcl
foreach lib $::env(SLEW_PINS_LIBS) {
  read_liberty $lib
}
read_liberty $::env(SLEW_PINS_VIEWS)/qr_engine_$::env(SLEW_PINS_VIEW).lib
read_lef $::env(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef
foreach lef [glob $::env(PLATFORM_DIR)/lef/asap7sc7p5t_28_*_1x_220121a.lef] {
  read_lef $lef
}
read_lef $::env(SLEW_PINS_VIEWS)/qr_engine.lef
read_db $::env(SLEW_PINS_RUN)/6_final.odb
set ::clock_tree_built 1
read_sdc $::env(SLEW_PINS_RUN)/6_final.sdc
read_spef $::env(SLEW_PINS_RUN)/6_final.spef
set_max_transition $::env(SLEW_PINS_BAR) [current_design]
report_check_types -max_slew -violators
