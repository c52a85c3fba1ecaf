# gre_top targets; each run of the top level lives in build/gre_top/RUN

GRE_TOP_SDC = constraints/gre_top_func.sdc

GRE_TOP_RUN ?= main
GRE_TOP_CORES ?= 4
GRE_TOP_WORK = build/gre_top/$(GRE_TOP_RUN)
GRE_TOP_RESULTS = $(GRE_TOP_WORK)/results/asap7/gre_top/base
# The partition's views: LEF and one Liberty file per corner. Every stage takes the
# final views of the partition's routed run main. Run main of the top was synthesized,
# floorplanned and placed on the early views written from the partition's built tree
# (GRE_TOP_PLACE_VIEWS=build/qr_engine/main/early_views), whose pins and outline are the
# routed partition's, and whose obstructions the top's database can't give up.
QR_ENGINE_VIEWS ?= $(if $(QR_ENGINE_FINAL),$(QR_ENGINE_FINAL),build/qr_engine/main/results/asap7/qr_engine/eco)
GRE_TOP_ROUTE_VIEWS ?= $(QR_ENGINE_VIEWS)
GRE_TOP_PLACE_VIEWS ?= $(QR_ENGINE_VIEWS)

# The platform sets DONT_USE_CELLS with '=', so only the command line replaces it.
# DFFHQx4 has no scan twin, and RVT serves only the ports' drivers.
GRE_TOP_DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_ASAP7_75t_* ICG* *_ASAP7_75t_R

GRE_TOP_ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=flow/gre_top/config.mk \
	WORK_HOME=$(GRE_TOP_WORK) NUM_CORES=$(GRE_TOP_CORES) QR_ENGINE_VIEWS=$(QR_ENGINE_VIEWS) \
	DONT_USE_CELLS="$(GRE_TOP_DONT_USE)"

.PHONY: gre_top-synth gre_top-floorplan gre_top-place gre_top-cts gre_top-route gre_top-spread gre_top-grt-check gre_top-droute gre_top-final gre_top-eco gre_top-eco-markers gre_top-mesh \
	gre_top-slew gre_top-balance gre_top-hold gre_top-early gre_top-floorplan-check gre_top-power-sources gre_top-signoff gre_top-picture gre_top-region-picture \
	gre_top-placed-timing gre_top-scan-check gre_top-clock-record

# Held routing of a stage's changed nets, in up to six passes: a pass is
# flow/eco/route_changed.tcl, then flow/eco/routed_check.tcl on its database in a
# session of its own; when the router's report or the check finds markers, their
# nets are released (5_4_eco_release.odb) and the next pass routes them again,
# with the nets near them kept regular (5_4_eco_regular.txt). On run clean15h
# at the hold stage, the check found 25, 10, 1 and 0 markers after the second
# to fifth passes.
define GRE_TOP_ROUTE_HELD
rm -f $(GRE_TOP_WORK)/results/asap7/gre_top/$(1)/5_4_eco_routed.txt $(GRE_TOP_WORK)/results/asap7/gre_top/$(1)/5_4_eco_regular.txt
{ $(GRE_TOP_ORFS) FLOW_VARIANT=$(1) run RUN_SCRIPT=flow/eco/route_changed.tcl RUN_LOG_NAME_STEM=5_4_route_changed \
  && $(GRE_TOP_ORFS) FLOW_VARIANT=$(1) run RUN_SCRIPT=flow/eco/routed_check.tcl RUN_LOG_NAME_STEM=5_4_routed_check; } \
|| { $(GRE_TOP_ORFS) FLOW_VARIANT=$(1) run RUN_SCRIPT=flow/eco/route_changed.tcl RUN_LOG_NAME_STEM=5_4_route_changed_2 \
       ECO_ROUTE_INPUT=5_4_eco_release.odb \
  && $(GRE_TOP_ORFS) FLOW_VARIANT=$(1) run RUN_SCRIPT=flow/eco/routed_check.tcl RUN_LOG_NAME_STEM=5_4_routed_check_2; } \
|| { $(GRE_TOP_ORFS) FLOW_VARIANT=$(1) run RUN_SCRIPT=flow/eco/route_changed.tcl RUN_LOG_NAME_STEM=5_4_route_changed_3 \
       ECO_ROUTE_INPUT=5_4_eco_release.odb \
  && $(GRE_TOP_ORFS) FLOW_VARIANT=$(1) run RUN_SCRIPT=flow/eco/routed_check.tcl RUN_LOG_NAME_STEM=5_4_routed_check_3; } \
|| { $(GRE_TOP_ORFS) FLOW_VARIANT=$(1) run RUN_SCRIPT=flow/eco/route_changed.tcl RUN_LOG_NAME_STEM=5_4_route_changed_4 \
       ECO_ROUTE_INPUT=5_4_eco_release.odb \
  && $(GRE_TOP_ORFS) FLOW_VARIANT=$(1) run RUN_SCRIPT=flow/eco/routed_check.tcl RUN_LOG_NAME_STEM=5_4_routed_check_4; } \
|| { $(GRE_TOP_ORFS) FLOW_VARIANT=$(1) run RUN_SCRIPT=flow/eco/route_changed.tcl RUN_LOG_NAME_STEM=5_4_route_changed_5 \
       ECO_ROUTE_INPUT=5_4_eco_release.odb \
  && $(GRE_TOP_ORFS) FLOW_VARIANT=$(1) run RUN_SCRIPT=flow/eco/routed_check.tcl RUN_LOG_NAME_STEM=5_4_routed_check_5; } \
|| { $(GRE_TOP_ORFS) FLOW_VARIANT=$(1) run RUN_SCRIPT=flow/eco/route_changed.tcl RUN_LOG_NAME_STEM=5_4_route_changed_6 \
       ECO_ROUTE_INPUT=5_4_eco_release.odb \
  && $(GRE_TOP_ORFS) FLOW_VARIANT=$(1) run RUN_SCRIPT=flow/eco/routed_check.tcl RUN_LOG_NAME_STEM=5_4_routed_check_6; }
endef

gre_top-synth:
	$(GRE_TOP_ORFS) QR_ENGINE_VIEWS=$(GRE_TOP_PLACE_VIEWS) synth

gre_top-floorplan:
	$(GRE_TOP_ORFS) QR_ENGINE_VIEWS=$(GRE_TOP_PLACE_VIEWS) floorplan

gre_top-place:
	$(GRE_TOP_ORFS) QR_ENGINE_VIEWS=$(GRE_TOP_PLACE_VIEWS) place

# From the tree on, each stage runs on its own: the final views are newer than the
# placed database, and make would otherwise start again from the floorplan.
gre_top-cts:
	$(GRE_TOP_ORFS) QR_ENGINE_VIEWS=$(GRE_TOP_ROUTE_VIEWS) do-cts
	$(GRE_TOP_ORFS) QR_ENGINE_VIEWS=$(GRE_TOP_ROUTE_VIEWS) run RUN_SCRIPT=flow/gre_top/cts_repair.tcl RUN_LOG_NAME_STEM=4_2_cts_repair

gre_top-route:
	$(GRE_TOP_ORFS) QR_ENGINE_VIEWS=$(GRE_TOP_ROUTE_VIEWS) do-route

# The dense patches of the globally routed top opened, and their nets routed
# again (flow/gre_top/spread_grt.tcl); 5_1_grt.odb is rewritten and the dense
# database kept beside it
SPREAD_THRESHOLD ?= 0.75
SPREAD_SITES ?= 1
SPREAD_SHARE ?= 0.7
gre_top-spread:
	$(GRE_TOP_ORFS) QR_ENGINE_VIEWS=$(GRE_TOP_ROUTE_VIEWS) run RUN_SCRIPT=flow/gre_top/spread_grt.tcl RUN_LOG_NAME_STEM=5_1_spread \
	  SPREAD_THRESHOLD=$(SPREAD_THRESHOLD) SPREAD_SITES=$(SPREAD_SITES) SPREAD_SHARE=$(SPREAD_SHARE)

# Timing and electrical misses of the global-route database, in a session of its own
gre_top-grt-check:
	$(GRE_TOP_ORFS) QR_ENGINE_VIEWS=$(GRE_TOP_ROUTE_VIEWS) run RUN_SCRIPT=flow/gre_top/grt_check.tcl RUN_LOG_NAME_STEM=grt_check

# Detailed routing, fill and the routed copy from the saved global-route database
gre_top-droute:
	$(GRE_TOP_ORFS) QR_ENGINE_VIEWS=$(GRE_TOP_ROUTE_VIEWS) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc

gre_top-final:
	$(GRE_TOP_ORFS) do-finish
	$(GRE_TOP_ORFS) do-gds

# ECO on the routed top in the flow variant eco: nets named as an instance renamed
# (flow/eco/net_names.tcl), the last misses repaired against extracted parasitics
# and the partition's final views (flow/eco/eco.tcl), the changed cells' nets and
# their neighbours' nets routed again, then the finish stage and GDS. The
# router writes its database whatever markers it leaves (728 on run clean15),
# so with the full router every net of a marker is routed again around its old
# shapes, in up to four rounds, the later ones with the neighbours' nets
# (flow/eco/droute_markers.tcl); the stage fails if markers remain, except
# those that a round left exactly as they were after routing their nets again,
# which are listed and left to sign-off's DRC.
# GRE_TOP_ECO_ROUTE=held routes the changed cells' nets alone with every other
# wire held (flow/eco/route_changed.tcl) and checks that the held wires are
# unchanged; on run main54 it left 61 violations against held wires, so the full
# router stays the default.
# The ECO, slew and balance stages each start from the previous stage's
# 5_route.odb, so their own finish report and GDS (about 12 minutes each) are
# read by nothing that follows; GRE_TOP_STAGE_FINISH=0 leaves them out (make
# signoff does), and the hold stage always finishes.
GRE_TOP_STAGE_FINISH ?= 1
# GRE_TOP_ECO_VARIANT names the flow variant, so that a trial keeps the last ECO variant
GRE_TOP_ECO_VARIANT ?= eco
GRE_TOP_ECO = $(GRE_TOP_WORK)/results/asap7/gre_top/$(GRE_TOP_ECO_VARIANT)
GRE_TOP_ECO_REPORTS = $(GRE_TOP_WORK)/reports/asap7/gre_top/$(GRE_TOP_ECO_VARIANT)
GRE_TOP_ECO_HOLD_MARGIN ?= 5
# Hold repair keeps this much setup slack: at 0, the fifth trial's hold buffers on
# the res_ready paths took u_res_tx's result registers to -72 ps once routed
GRE_TOP_ECO_SETUP_MARGIN ?= 40
GRE_TOP_ECO_ROUTE ?= full
# Passes of the ECO's detailed routing: on run trunk1 the violations stayed at
# 577 from the fourteenth pass to the sixty-fourth (50 minutes)
GRE_TOP_ECO_DROUTE_ITER ?= 20
# make signoff runs the marker step as a step of its own (GRE_TOP_ECO_MARKERS=0)
GRE_TOP_ECO_MARKERS ?= 1
gre_top-eco:
	mkdir -p $(GRE_TOP_ECO)
	cp $(GRE_TOP_RESULTS)/5_route.odb $(GRE_TOP_ECO)/5_3_routed.odb
	cp $(GRE_TOP_RESULTS)/5_route.sdc $(GRE_TOP_ECO)/5_route.sdc
	$(GRE_TOP_ORFS) FLOW_VARIANT=$(GRE_TOP_ECO_VARIANT) run RUN_SCRIPT=flow/eco/net_names.tcl RUN_LOG_NAME_STEM=5_3_net_names
	$(GRE_TOP_ORFS) FLOW_VARIANT=$(GRE_TOP_ECO_VARIANT) run RUN_SCRIPT=flow/eco/extract.tcl RUN_LOG_NAME_STEM=5_4_extract
	$(GRE_TOP_ORFS) FLOW_VARIANT=$(GRE_TOP_ECO_VARIANT) run RUN_SCRIPT=flow/eco/eco.tcl RUN_LOG_NAME_STEM=5_4_eco \
	  ECO_SDC=$(GRE_TOP_SDC) HOLD_SLACK_MARGIN=$(GRE_TOP_ECO_HOLD_MARGIN) SETUP_SLACK_MARGIN=$(GRE_TOP_ECO_SETUP_MARGIN) \
	  ECO_ROUTE_CHANGED=$(if $(filter held,$(GRE_TOP_ECO_ROUTE)),1,0) ECO_REPAIR_ON_MISS=1 \
	  ECO_DROUTE_END_ITER=$(GRE_TOP_ECO_DROUTE_ITER)
ifneq ($(GRE_TOP_ECO_ROUTE),held)
	cp $(GRE_TOP_ECO)/5_route.odb $(GRE_TOP_ECO)/5_4_eco.odb
	rm -f $(GRE_TOP_ECO_REPORTS)/5_4_eco_drc_router.rpt
	if [ -f $(GRE_TOP_ECO_REPORTS)/5_4_eco_drc.rpt ]; then \
	  cp $(GRE_TOP_ECO_REPORTS)/5_4_eco_drc.rpt $(GRE_TOP_ECO_REPORTS)/5_4_eco_drc_router.rpt; fi
	$(if $(filter 1,$(GRE_TOP_ECO_MARKERS)),$(MAKE) --no-print-directory gre_top-eco-markers,@echo "gre_top-eco: marker step left to gre_top-eco-markers")
else
	rm -f $(GRE_TOP_ECO)/5_4_eco_released.txt $(GRE_TOP_ECO)/5_4_eco_release.odb
	$(call GRE_TOP_ROUTE_HELD,$(GRE_TOP_ECO_VARIANT))
	touch $(GRE_TOP_ECO)/5_4_eco_released.txt
	openroad -python -exit scripts/check_eco_wires.py $(GRE_TOP_ECO)/5_3_routed.odb $(GRE_TOP_ECO)/5_route.odb \
	  --released $(GRE_TOP_ECO)/5_4_eco_released.txt
	! openroad -python -exit scripts/check_eco_wires.py $(GRE_TOP_ECO)/5_3_routed.odb $(GRE_TOP_ECO)/5_route.odb \
	  --released $(GRE_TOP_ECO)/5_4_eco_released.txt --perturb
	$(GRE_TOP_ORFS) FLOW_VARIANT=$(GRE_TOP_ECO_VARIANT) run RUN_SCRIPT=flow/gre_top/mesh_eco.tcl RUN_LOG_NAME_STEM=5_5_mesh
	$(if $(filter 1,$(GRE_TOP_STAGE_FINISH)),$(GRE_TOP_ORFS) FLOW_VARIANT=$(GRE_TOP_ECO_VARIANT) do-finish,@echo "gre_top-eco: finish and GDS left out")
	$(if $(filter 1,$(GRE_TOP_STAGE_FINISH)),$(GRE_TOP_ORFS) FLOW_VARIANT=$(GRE_TOP_ECO_VARIANT) do-gds)
endif

# The marker step of the ECO stage on its own, from the router's database
# (5_4_eco.odb) and markers (5_4_eco_drc_router.rpt) that gre_top-eco keeps, so
# that a change to the marker step runs again from there
# (SIGNOFF_FROM=gre_top_eco_markers); then the mesh, finish and GDS
# GRE_TOP_ECO_MARKERS_FROM=N goes on from round N-1's kept database, markers and
# released nets (ECO_MARKERS_FROM_ROUND in flow/eco/droute_markers.tcl).
GRE_TOP_ECO_MARKERS_FROM ?=
gre_top-eco-markers:
ifeq ($(GRE_TOP_ECO_MARKERS_FROM),)
	cp $(GRE_TOP_ECO)/5_4_eco.odb $(GRE_TOP_ECO)/5_route.odb
	rm -f $(GRE_TOP_ECO_REPORTS)/5_4_eco_drc.rpt $(GRE_TOP_ECO)/5_4_droute_markers_*.odb \
	  $(GRE_TOP_ECO_REPORTS)/5_4_droute_markers_*.rpt $(GRE_TOP_ECO_REPORTS)/5_4_droute_markers_*.nets
	if [ -f $(GRE_TOP_ECO_REPORTS)/5_4_eco_drc_router.rpt ]; then \
	  cp $(GRE_TOP_ECO_REPORTS)/5_4_eco_drc_router.rpt $(GRE_TOP_ECO_REPORTS)/5_4_eco_drc.rpt; fi
	$(GRE_TOP_ORFS) FLOW_VARIANT=$(GRE_TOP_ECO_VARIANT) run RUN_SCRIPT=flow/eco/droute_markers.tcl RUN_LOG_NAME_STEM=5_4_droute_markers
else
	$(GRE_TOP_ORFS) FLOW_VARIANT=$(GRE_TOP_ECO_VARIANT) run RUN_SCRIPT=flow/eco/droute_markers.tcl \
	  RUN_LOG_NAME_STEM=5_4_droute_markers_from_$(GRE_TOP_ECO_MARKERS_FROM) ECO_MARKERS_FROM_ROUND=$(GRE_TOP_ECO_MARKERS_FROM)
endif
	$(GRE_TOP_ORFS) FLOW_VARIANT=$(GRE_TOP_ECO_VARIANT) run RUN_SCRIPT=flow/gre_top/mesh_eco.tcl RUN_LOG_NAME_STEM=5_5_mesh
	$(if $(filter 1,$(GRE_TOP_STAGE_FINISH)),$(GRE_TOP_ORFS) FLOW_VARIANT=$(GRE_TOP_ECO_VARIANT) do-finish,@echo "gre_top-eco: finish and GDS left out")
	$(if $(filter 1,$(GRE_TOP_STAGE_FINISH)),$(GRE_TOP_ORFS) FLOW_VARIANT=$(GRE_TOP_ECO_VARIANT) do-gds)

# Slew misses left by the ECO stage, in the flow variant slew: long two-pin
# nets split by buffers of their repeater type (flow/eco/slew_split.tcl), only
# the changed nets routed with every other wire held (flow/eco/route_changed.tcl,
# up to six passes), the held wires checked unchanged, then finish and GDS.
GRE_TOP_SLEW = $(GRE_TOP_WORK)/results/asap7/gre_top/slew
gre_top-slew:
	mkdir -p $(GRE_TOP_SLEW)
	cp $(GRE_TOP_ECO)/5_route.odb $(GRE_TOP_SLEW)/5_3_routed.odb
	cp $(GRE_TOP_ECO)/5_route.sdc $(GRE_TOP_SLEW)/5_route.sdc
	$(GRE_TOP_ORFS) FLOW_VARIANT=slew run RUN_SCRIPT=flow/eco/extract.tcl RUN_LOG_NAME_STEM=5_4_extract
	$(GRE_TOP_ORFS) FLOW_VARIANT=slew run RUN_SCRIPT=flow/eco/slew_split.tcl RUN_LOG_NAME_STEM=5_4_slew_split \
	  ECO_SDC=$(GRE_TOP_SDC)
	rm -f $(GRE_TOP_SLEW)/5_4_eco_released.txt $(GRE_TOP_SLEW)/5_4_eco_release.odb
	$(call GRE_TOP_ROUTE_HELD,slew)
	touch $(GRE_TOP_SLEW)/5_4_eco_released.txt
	openroad -python -exit scripts/check_eco_wires.py $(GRE_TOP_SLEW)/5_3_routed.odb $(GRE_TOP_SLEW)/5_route.odb \
	  --released $(GRE_TOP_SLEW)/5_4_eco_released.txt
	! openroad -python -exit scripts/check_eco_wires.py $(GRE_TOP_SLEW)/5_3_routed.odb $(GRE_TOP_SLEW)/5_route.odb \
	  --released $(GRE_TOP_SLEW)/5_4_eco_released.txt --perturb
	$(if $(filter 1,$(GRE_TOP_STAGE_FINISH)),$(GRE_TOP_ORFS) FLOW_VARIANT=slew do-finish,@echo "gre_top-slew: finish and GDS left out")
	$(if $(filter 1,$(GRE_TOP_STAGE_FINISH)),$(GRE_TOP_ORFS) FLOW_VARIANT=slew do-gds)

# The late taps' delay chains set again on extracted parasitics, in the flow
# variant balance (flow/eco/clock_rebalance.tcl): a chain buffer added or
# removed where a spine's registers stand far from the mean of all top
# registers, the changed clock nets routed with every other wire held, the
# held wires checked, then finish and GDS. On run main4 spine C's registers
# came 41 ps early at SS, and its scan-out registers missed the port-register
# bound of 47.05 ps.
GRE_TOP_BALANCE = $(GRE_TOP_WORK)/results/asap7/gre_top/balance
gre_top-balance:
	mkdir -p $(GRE_TOP_BALANCE)
	cp $(GRE_TOP_SLEW)/5_route.odb $(GRE_TOP_BALANCE)/5_3_routed.odb
	cp $(GRE_TOP_SLEW)/5_route.sdc $(GRE_TOP_BALANCE)/5_route.sdc
	$(GRE_TOP_ORFS) FLOW_VARIANT=balance run RUN_SCRIPT=flow/eco/extract.tcl RUN_LOG_NAME_STEM=5_4_extract
	$(GRE_TOP_ORFS) FLOW_VARIANT=balance run RUN_SCRIPT=flow/eco/clock_rebalance.tcl RUN_LOG_NAME_STEM=5_4_rebalance \
	  ECO_SDC=$(GRE_TOP_SDC)
	rm -f $(GRE_TOP_BALANCE)/5_4_eco_released.txt $(GRE_TOP_BALANCE)/5_4_eco_release.odb
	$(call GRE_TOP_ROUTE_HELD,balance)
	touch $(GRE_TOP_BALANCE)/5_4_eco_released.txt
	openroad -python -exit scripts/check_eco_wires.py $(GRE_TOP_BALANCE)/5_3_routed.odb $(GRE_TOP_BALANCE)/5_route.odb \
	  --released $(GRE_TOP_BALANCE)/5_4_eco_released.txt
	! openroad -python -exit scripts/check_eco_wires.py $(GRE_TOP_BALANCE)/5_3_routed.odb $(GRE_TOP_BALANCE)/5_route.odb \
	  --released $(GRE_TOP_BALANCE)/5_4_eco_released.txt --perturb
	$(if $(filter 1,$(GRE_TOP_STAGE_FINISH)),$(GRE_TOP_ORFS) FLOW_VARIANT=balance do-finish,@echo "gre_top-balance: finish and GDS left out")
	$(if $(filter 1,$(GRE_TOP_STAGE_FINISH)),$(GRE_TOP_ORFS) FLOW_VARIANT=balance do-gds)

# Hold misses left by the balance stage, in the flow variant hold: the ECO
# stage's repair (flow/eco/eco.tcl, repair only where something misses) on
# the balance variant's routed database, its changed nets routed with every
# other wire held (flow/eco/route_changed.tcl), the held wires checked, then
# finish and GDS. On run main4 the slew stage had left one hold miss at FF
# (-2.5 ps, cross_data[33] to spine_data[0][161]). Setup repair removes no
# buffers here: on run clean15m its first move, the removal of
# u_sorter/fanout11153, stopped it (RSZ-0074, no tree from the net's global
# route), and with removal skipped the same repair went on. Its setup repair
# stops at 0 ps (GRE_TOP_HOLD_SETUP_REPAIR_MARGIN), while the hold repair
# keeps the 40 ps setup margin: on run clean15m, repairing setup to the 40 ps
# margin changed 134 cells, whose 281 nets the held routing could not route
# (21, 17, 100 violations); to 0 ps it resized 2 cells, 36 hold buffers took
# hold to +5.0 ps, and 70 nets routed with 0 violations, but flat timing of
# both levels then missed setup at SS by 1.4 ps on u_collector/skid_data[0][81]
# (from u_qr_0/rate_valid), which the partition's views at the top had passed.
# Repaired to 10 ps, that endpoint stood at +10.4 ps in sign-off's timing of
# the top and still at -1.4 ps in flat timing (run clean15h), so setup is
# repaired to 20 ps.
GRE_TOP_HOLD_SETUP_REPAIR_MARGIN ?= 20
GRE_TOP_HOLD = $(GRE_TOP_WORK)/results/asap7/gre_top/hold
gre_top-hold:
	mkdir -p $(GRE_TOP_HOLD)
	cp $(GRE_TOP_BALANCE)/5_route.odb $(GRE_TOP_HOLD)/5_3_routed.odb
	cp $(GRE_TOP_BALANCE)/5_route.sdc $(GRE_TOP_HOLD)/5_route.sdc
	$(GRE_TOP_ORFS) FLOW_VARIANT=hold run RUN_SCRIPT=flow/eco/extract.tcl RUN_LOG_NAME_STEM=5_4_extract
	$(GRE_TOP_ORFS) FLOW_VARIANT=hold run RUN_SCRIPT=flow/eco/eco.tcl RUN_LOG_NAME_STEM=5_4_eco \
	  ECO_SDC=$(GRE_TOP_SDC) HOLD_SLACK_MARGIN=$(GRE_TOP_ECO_HOLD_MARGIN) SETUP_SLACK_MARGIN=$(GRE_TOP_ECO_SETUP_MARGIN) \
	  ECO_ROUTE_CHANGED=1 ECO_REPAIR_ON_MISS=1 SKIP_BUFFER_REMOVAL=1 ECO_SETUP_REPAIR_MARGIN=$(GRE_TOP_HOLD_SETUP_REPAIR_MARGIN)
	rm -f $(GRE_TOP_HOLD)/5_4_eco_released.txt $(GRE_TOP_HOLD)/5_4_eco_release.odb
	$(call GRE_TOP_ROUTE_HELD,hold)
	touch $(GRE_TOP_HOLD)/5_4_eco_released.txt
	openroad -python -exit scripts/check_eco_wires.py $(GRE_TOP_HOLD)/5_3_routed.odb $(GRE_TOP_HOLD)/5_route.odb \
	  --released $(GRE_TOP_HOLD)/5_4_eco_released.txt
	! openroad -python -exit scripts/check_eco_wires.py $(GRE_TOP_HOLD)/5_3_routed.odb $(GRE_TOP_HOLD)/5_route.odb \
	  --released $(GRE_TOP_HOLD)/5_4_eco_released.txt --perturb
	$(GRE_TOP_ORFS) FLOW_VARIANT=hold do-finish
	$(GRE_TOP_ORFS) FLOW_VARIANT=hold do-gds

# The routed top with only the new M8/M9 mesh, in the flow variant mesh: the
# database that the second full sign-off read, while the ECO's routing was
# not clean
GRE_TOP_MESH = $(GRE_TOP_WORK)/results/asap7/gre_top/mesh
gre_top-mesh:
	mkdir -p $(GRE_TOP_MESH)
	cp $(GRE_TOP_RESULTS)/5_route.odb $(GRE_TOP_RESULTS)/5_route.sdc $(GRE_TOP_MESH)/
	$(GRE_TOP_ORFS) FLOW_VARIANT=mesh run RUN_SCRIPT=flow/gre_top/mesh_eco.tcl RUN_LOG_NAME_STEM=5_5_mesh
	$(GRE_TOP_ORFS) FLOW_VARIANT=mesh do-finish
	$(GRE_TOP_ORFS) FLOW_VARIANT=mesh do-gds

# Placed database against the floorplan; a perturbed copy must fail the same check
gre_top-floorplan-check: gre_top-place
	openroad -python -exit scripts/check_top_floorplan.py $(GRE_TOP_RESULTS)/3_place.odb
	! openroad -python -exit scripts/check_top_floorplan.py $(GRE_TOP_RESULTS)/3_place.odb --perturb

gre_top-early: gre_top-place
	signoff run signoff/gre_top.toml --early $(GRE_TOP_RESULTS)/3_place.odb

# Feed points for the ir check, from the supply mesh of the final database after the ECO
gre_top-power-sources:
	GRE_TOP_ODB=$(GRE_TOP_HOLD)/6_final.odb GRE_TOP_POWER=signoff/gre_top.power.toml \
	openroad -exit -no_init flow/gre_top/power_sources.tcl

gre_top-signoff:
	signoff run signoff/gre_top.toml

# Picture of the placed top for the documents; GRE_TOP_PICTURE_STAGE=6_final shows the
# routed top's signal wires
GRE_TOP_PICTURE_STAGE ?= 3_place
gre_top-picture:
	GRE_TOP_ODB=$(GRE_TOP_RESULTS)/$(GRE_TOP_PICTURE_STAGE).odb GRE_TOP_DEF=$(GRE_TOP_WORK)/$(GRE_TOP_PICTURE_STAGE).def \
	openroad -no_init -exit flow/gre_top/write_def.tcl
	klayout -zz -r flow/gre_top/picture.py -rd layout=$(GRE_TOP_WORK)/$(GRE_TOP_PICTURE_STAGE).def \
	  -rd lefs="$(FLOW_HOME)/platforms/asap7/lef/asap7_tech_1x_201209.lef $(wildcard $(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_*_1x_220121a.lef) $(QR_ENGINE_VIEWS)/qr_engine.lef" \
	  -rd routed=$(if $(filter 3_place,$(GRE_TOP_PICTURE_STAGE)),,1) -rd out=$(GRE_TOP_WORK)/$(GRE_TOP_PICTURE_STAGE).png

# Picture of the final top for the README: cells coloured by region, the
# partitions outlined, no supply mesh (scripts/region_picture.py)
gre_top-region-picture:
	python3 scripts/region_picture.py $(GRE_TOP_HOLD)/6_final.def $(GRE_TOP_WORK)/regions.png \
	  $(wildcard $(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_*_1x_220121a.lef) \
	  $(FLOW_HOME)/platforms/asap7/lef/fakeram7_64x28.lef $(QR_ENGINE_VIEWS)/qr_engine.lef

# Clock arrivals by tap, spine-to-partition skew, port-register spread and the
# worst paths' clock paths of one stage's database
CLOCK_RECORD_STAGE ?= 4_cts
gre_top-clock-record:
	$(GRE_TOP_ORFS) run RUN_SCRIPT=flow/gre_top/clock_record.tcl RUN_LOG_NAME_STEM=clock_record_$(CLOCK_RECORD_STAGE) \
	  CLOCK_RECORD_STAGE=$(CLOCK_RECORD_STAGE)

# Setup and hold of the placed top at both corners
gre_top-placed-timing:
	$(GRE_TOP_ORFS) run RUN_SCRIPT=flow/gre_top/placed_timing.tcl RUN_LOG_NAME_STEM=placed_timing

# The synthesized netlist alone, for the early sign-off in CI, where the partition has no views yet
gre_top-netlist:
	$(GRE_TOP_ORFS) $(GRE_TOP_RESULTS)/1_2_yosys.v

# Scan chains of the laid-out top, traced through the partition's own chains;
# each perturbed copy must fail the same check
GRE_TOP_SCAN_ODB ?= $(GRE_TOP_RESULTS)/6_final.odb
gre_top-scan-check:
	openroad -python -exit scripts/check_top_scan.py $(GRE_TOP_SCAN_ODB) --partition $(QR_ENGINE_VIEWS)/6_final.odb
	for fault in mix sync balance break; do \
	  ! openroad -python -exit scripts/check_top_scan.py $(GRE_TOP_SCAN_ODB) --partition $(QR_ENGINE_VIEWS)/6_final.odb --perturb $$fault || exit 1; \
	done
