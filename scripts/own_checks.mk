# The project's own checks of the targets that signoff does not measure
# Each X-fails target passes only when its check fails on a broken copy of the same input.

OWN_CHECKS_QR_ENGINE ?= build/qr_engine/main/results/asap7/qr_engine/base
OWN_CHECKS_QR_ENGINE_FINAL ?= build/qr_engine/main/results/asap7/qr_engine/eco
OWN_CHECKS_GRE_TOP   ?= build/gre_top/main/results/asap7/gre_top/base
# The top's final database is its ECO variant's
OWN_CHECKS_GRE_TOP_FINAL ?= build/gre_top/main/results/asap7/gre_top/hold
OWN_CHECKS_WORK      ?= build/checks

UTILIZATION_ODB          ?= $(OWN_CHECKS_QR_ENGINE_FINAL)/6_final.odb
CHANNELS_ODB             ?= $(OWN_CHECKS_GRE_TOP_FINAL)/6_final.odb
SLVT_QR_ENGINE           ?= $(OWN_CHECKS_QR_ENGINE_FINAL)/6_final.odb
SLVT_GRE_TOP             ?= $(OWN_CHECKS_GRE_TOP_FINAL)/6_final.odb
STAGES_QR_ENGINE_NETLIST ?= $(OWN_CHECKS_QR_ENGINE)/1_2_yosys.v
STAGES_GRE_TOP_NETLIST   ?= $(OWN_CHECKS_GRE_TOP)/1_2_yosys.v
STAGES_QR_ENGINE_LEF     ?= $(OWN_CHECKS_QR_ENGINE_FINAL)/qr_engine.lef

OWN_CHECK = openroad -threads 1 -python -exit

# A check's log keeps the tool's messages; the terminal gets the check's own lines
OWN_CHECK_NOISE = -e '^\[INFO' -e '^\[WARNING' -e '^OpenROAD ' -e '^Features included' -e 'license' -e '^swig/python'
own_check = $(OWN_CHECK) $(2) > $(OWN_CHECKS_WORK)/$(1).log 2>&1; status=$$?; \
	grep -v $(OWN_CHECK_NOISE) $(OWN_CHECKS_WORK)/$(1).log; exit $$status
own_check_fails = ! $(OWN_CHECK) $(2) > $(OWN_CHECKS_WORK)/$(1).log 2>&1 && \
	grep -v $(OWN_CHECK_NOISE) $(OWN_CHECKS_WORK)/$(1).log && grep -q "^$(3): FAIL" $(OWN_CHECKS_WORK)/$(1).log

.PHONY: own-checks own-checks-fail check-utilization check-utilization-fails check-channels \
	check-channels-fails check-slvt check-slvt-qr_engine check-slvt-gre_top check-slvt-fails check-group-bus check-group-bus-fails \
	check-reflector check-reflector-fails

own-checks: check-utilization check-channels check-slvt check-group-bus check-reflector

own-checks-fail: check-utilization-fails check-channels-fails check-slvt-fails check-group-bus-fails \
	check-reflector-fails

$(OWN_CHECKS_WORK):
	mkdir -p $@

# Utilization of the routed partition
check-utilization: | $(OWN_CHECKS_WORK)
	@$(call own_check,utilization,scripts/check_utilization.py $(UTILIZATION_ODB))

check-utilization-fails: | $(OWN_CHECKS_WORK)
	@$(call own_check_fails,utilization_perturbed,scripts/check_utilization.py $(UTILIZATION_ODB) --perturb,check_utilization)

# Plain channels between the partitions at the top
check-channels: | $(OWN_CHECKS_WORK)
	@$(call own_check,channels,scripts/check_top_floorplan.py $(CHANNELS_ODB) --only channels)

check-channels-fails: | $(OWN_CHECKS_WORK)
	@$(call own_check_fails,channels_perturbed,scripts/check_top_floorplan.py $(CHANNELS_ODB) --only channels --perturb channel,check_top_floorplan)

# SLVT share of each level, the top without the partitions
check-slvt: check-slvt-qr_engine check-slvt-gre_top

check-slvt-qr_engine: | $(OWN_CHECKS_WORK)
	@$(call own_check,slvt_qr_engine,scripts/check_slvt.py $(SLVT_QR_ENGINE) qr_engine)

check-slvt-gre_top: | $(OWN_CHECKS_WORK)
	@$(call own_check,slvt_gre_top,scripts/check_slvt.py $(SLVT_GRE_TOP) gre_top $(STAGES_QR_ENGINE_LEF))

check-slvt-fails: | $(OWN_CHECKS_WORK)
	@$(call own_check_fails,slvt_perturbed,scripts/check_slvt.py $(SLVT_QR_ENGINE) qr_engine --perturb,check_slvt)

# Register stages of the group bus, from the ch_ pins to each partition's input register
check-group-bus: | $(OWN_CHECKS_WORK)
	@$(call own_check,group_bus,scripts/count_stages.py group-bus $(STAGES_GRE_TOP_NETLIST) $(STAGES_QR_ENGINE_NETLIST) $(STAGES_QR_ENGINE_LEF))

check-group-bus-fails: | $(OWN_CHECKS_WORK)
	@$(call own_check_fails,group_bus_perturbed,scripts/count_stages.py group-bus $(STAGES_GRE_TOP_NETLIST) $(STAGES_QR_ENGINE_NETLIST) $(STAGES_QR_ENGINE_LEF) --perturb,count_stages)

# Register stages of the reflector chain, from qr_norm's input to each lane's register of u_k
check-reflector: | $(OWN_CHECKS_WORK)
	@$(call own_check,reflector,scripts/count_stages.py reflector $(STAGES_QR_ENGINE_NETLIST))

check-reflector-fails: | $(OWN_CHECKS_WORK)
	@$(call own_check_fails,reflector_perturbed,scripts/count_stages.py reflector $(STAGES_QR_ENGINE_NETLIST) --perturb,count_stages)
