# Cajon-GRE build: the qr_engine partition through OpenROAD-flow-scripts

FLOW_HOME ?= /opt/orfs/flow

# qr_engine
# One flow folder a run; name another with QR_ENGINE_WORK=build/qr_engine/NAME.
QR_ENGINE_WORK    ?= build/qr_engine/main
QR_ENGINE_RESULTS  = $(QR_ENGINE_WORK)/results/asap7/qr_engine/base
# The partition that the top and sign-off take: the ECO on the routed database
QR_ENGINE_FINAL    = $(QR_ENGINE_WORK)/results/asap7/qr_engine/eco
QR_ENGINE_REPORTS  = $(QR_ENGINE_WORK)/reports/asap7/qr_engine/base

# The platform sets DONT_USE_CELLS with '=', so only the command line
# replaces it. DFFHQx4 has no scan twin, and RVT serves only the clock gate.
QR_ENGINE_DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_ASAP7_75t_* ICG* *_ASAP7_75t_R

# Threads of the partition's flow; results repeat only at a fixed count
QR_ENGINE_CORES ?= 12

QR_ENGINE_FLOW = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
                 DESIGN_CONFIG=flow/qr_engine/config.mk NUM_CORES=$(QR_ENGINE_CORES) \
                 WORK_HOME=$(QR_ENGINE_WORK) \
                 DONT_USE_CELLS="$(QR_ENGINE_DONT_USE)"

.PHONY: synth-qr_engine floorplan-qr_engine place-qr_engine cts-qr_engine \
        route-qr_engine gds-qr_engine views-qr_engine picture-qr_engine check-floorplan-qr_engine \
        check-floorplan-qr_engine-fails

synth-qr_engine:
	$(QR_ENGINE_FLOW) synth

floorplan-qr_engine:
	$(QR_ENGINE_FLOW) floorplan

place-qr_engine:
	$(QR_ENGINE_FLOW) place

cts-qr_engine:
	$(QR_ENGINE_FLOW) cts

route-qr_engine:
	$(QR_ENGINE_FLOW) route

gds-qr_engine:
	$(QR_ENGINE_FLOW) finish

# LEF and one Liberty file per corner, each corner in its own session
views-qr_engine: gds-qr_engine
	$(QR_ENGINE_FLOW) run RUN_SCRIPT=flow/qr_engine/views.tcl RUN_LOG_NAME_STEM=views_slow VIEW_CORNER=slow
	$(QR_ENGINE_FLOW) run RUN_SCRIPT=flow/qr_engine/views.tcl RUN_LOG_NAME_STEM=views_typical VIEW_CORNER=typical
	$(QR_ENGINE_FLOW) run RUN_SCRIPT=flow/qr_engine/views.tcl RUN_LOG_NAME_STEM=views_fast VIEW_CORNER=fast

# Picture of the placed partition, units in colours
picture-qr_engine:
	QT_QPA_PLATFORM=offscreen PICTURE_ODB=$(QR_ENGINE_RESULTS)/3_place.odb PICTURE_PNG=$(QR_ENGINE_REPORTS)/3_place.png \
	  openroad -exit -no_splash flow/qr_engine/picture.tcl

# Floorplan and scan plan against the placed partition
check-floorplan-qr_engine:
	$(QR_ENGINE_FLOW) run RUN_SCRIPT=scripts/check_floorplan.tcl RUN_LOG_NAME_STEM=check_floorplan

# A perturbed copy of the placed partition must fail the same check
check-floorplan-qr_engine-fails:
	! $(QR_ENGINE_FLOW) run RUN_SCRIPT=scripts/check_floorplan.tcl RUN_LOG_NAME_STEM=check_floorplan_perturbed CHECK_PERTURB=1
	grep -q "check_floorplan: FAIL" $(QR_ENGINE_WORK)/logs/asap7/qr_engine/base/check_floorplan_perturbed.log

-include flow/gre_top/gre_top.mk
include scripts/own_checks.mk
include tests/gate/gate.mk
include flow/handoff/handoff.mk

# Checks run on every landing (see scripts/ci.sh)
.PHONY: ci
ci:
	scripts/ci.sh

# Early views from the built tree, so the top can start before the partition is routed
QR_ENGINE_EARLY_VIEWS ?= $(QR_ENGINE_WORK)/early_views
views-early-qr_engine:
	for corner in slow typical fast; do \
	  $(QR_ENGINE_FLOW) run RUN_SCRIPT=flow/qr_engine/views.tcl RUN_LOG_NAME_STEM=views_early_$$corner \
	    VIEW_CORNER=$$corner VIEW_STAGE=4_cts VIEW_DIR=$(QR_ENGINE_EARLY_VIEWS) || exit 1; \
	done

# ECO on the routed partition in the flow variant eco: the rebudgeted
# constraints and a hold margin for the flat context, repaired against
# extracted parasitics, incremental routing, then the finish stage, GDS and
# the views. Run main was routed with the first budgets; from here on the
# variant reads the partition's final constraint set.
QR_ENGINE_ECO = $(QR_ENGINE_WORK)/results/asap7/qr_engine/eco
QR_ENGINE_ECO_SDC = constraints/qr_engine_func.sdc
# Flat timing read hold inside the partition 9.6 ps worse than alone
QR_ENGINE_ECO_HOLD_MARGIN ?= 15
QR_ENGINE_ECO_FLOW = $(QR_ENGINE_FLOW) FLOW_VARIANT=eco SDC_FILE=$(QR_ENGINE_ECO_SDC) QR_ENGINE_SDC=$(QR_ENGINE_ECO_SDC)
.PHONY: eco-qr_engine views-eco-qr_engine
eco-qr_engine:
	mkdir -p $(QR_ENGINE_ECO)
	cp $(QR_ENGINE_RESULTS)/5_route.odb $(QR_ENGINE_ECO)/5_3_routed.odb
	cp $(QR_ENGINE_RESULTS)/5_route.sdc $(QR_ENGINE_ECO)/5_route.sdc
	$(QR_ENGINE_ECO_FLOW) run RUN_SCRIPT=flow/eco/extract.tcl RUN_LOG_NAME_STEM=5_4_extract
	$(QR_ENGINE_ECO_FLOW) run RUN_SCRIPT=flow/eco/eco.tcl RUN_LOG_NAME_STEM=5_4_eco \
	  ECO_SDC=$(QR_ENGINE_ECO_SDC) HOLD_SLACK_MARGIN=$(QR_ENGINE_ECO_HOLD_MARGIN)
	$(QR_ENGINE_ECO_FLOW) do-finish do-gds

# The three corners run side by side, each in a session of its own; only the
# slow corner's session writes the LEF
views-eco-qr_engine:
	$(QR_ENGINE_ECO_FLOW) run RUN_SCRIPT=flow/qr_engine/views.tcl RUN_LOG_NAME_STEM=views_typical VIEW_CORNER=typical VIEW_NO_LEF=1 & typical=$$!; \
	$(QR_ENGINE_ECO_FLOW) run RUN_SCRIPT=flow/qr_engine/views.tcl RUN_LOG_NAME_STEM=views_fast VIEW_CORNER=fast VIEW_NO_LEF=1 & fast=$$!; \
	$(QR_ENGINE_ECO_FLOW) run RUN_SCRIPT=flow/qr_engine/views.tcl RUN_LOG_NAME_STEM=views_slow VIEW_CORNER=slow; slow=$$?; \
	wait $$typical; typical=$$?; wait $$fast; fast=$$?; \
	[ $$slow -eq 0 ] && [ $$typical -eq 0 ] && [ $$fast -eq 0 ]

# Both levels from a clean checkout to GDS, sign-off and the own checks
.PHONY: signoff
signoff:
	scripts/signoff_all.sh

# The same chain with the release bars at both levels, then the hand-off
.PHONY: release
release:
	SIGNOFF_RELEASE=1 scripts/signoff_all.sh
