# Parasitics of the routed database for the ECO stage, in a session of their
# own: extraction builds its RC network inside the database, and the ECO's
# detailed routing must see the wires as the router left them (a session that
# had extracted ran away in detailed routing, to 435,000 violations)
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_3_routed.odb 5_route.sdc
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(RESULTS_DIR)/5_3_routed.spef
