# Hand-off views of both levels for chip integration, built into HANDOFF_DIR

HANDOFF_DIR ?= build/handoff
HANDOFF_THREADS ?= 3

# Final databases: the partition's ECO variant, and the top's variant of run GRE_TOP_RUN
QR_ENGINE_HANDOFF ?= $(QR_ENGINE_FINAL)
GRE_TOP_HANDOFF_VARIANT ?= hold
GRE_TOP_HANDOFF ?= $(GRE_TOP_WORK)/results/asap7/gre_top/$(GRE_TOP_HANDOFF_VARIANT)

# Flat timing of both levels, in build/flat/HANDOFF_FLAT_RUN; make signoff writes run signoff
HANDOFF_FLAT_RUN ?= signoff
HANDOFF_FLAT = build/flat/$(HANDOFF_FLAT_RUN)

HANDOFF_PARTITION = $(HANDOFF_DIR)/qr_engine
HANDOFF_TOP = $(HANDOFF_DIR)/gre_top
HANDOFF_LOGS = $(HANDOFF_DIR)/logs
HANDOFF_CHECKS = $(HANDOFF_DIR)/checks
HANDOFF_CORNERS = slow typical fast
HANDOFF_MODES = func shift
HANDOFF_OPENROAD = openroad -no_init -no_splash -exit -threads $(HANDOFF_THREADS)
HANDOFF_STA = sta -no_init -no_splash -exit -threads $(HANDOFF_THREADS)

# A session's log stays in HANDOFF_LOGS; a failed session leaves no view behind
handoff_session = $(2) > $(HANDOFF_LOGS)/$(1).log 2>&1 || { tail -n 20 $(HANDOFF_LOGS)/$(1).log; rm -f $@; exit 1; }

# Copy of a final view
handoff_copy = @test -s $< || { echo "handoff: $< is empty" >&2; exit 1; }; mkdir -p $(@D) && cp $< $@ && echo "handoff: $@ from $<"

.PHONY: handoff handoff-sources

# Every final view that the hand-off takes, checked before anything is built
HANDOFF_SOURCES = $(addprefix $(QR_ENGINE_HANDOFF)/,6_final.gds 6_final.v 6_final.spef 6_final.odb qr_engine.lef \
		$(foreach corner,$(HANDOFF_CORNERS),qr_engine_$(corner).lib)) \
	$(addprefix $(GRE_TOP_HANDOFF)/,6_final.gds 6_final.v 6_final.spef 6_final.odb) doc/rebudget.rst
handoff-sources:
	@missing=0; \
	for file in $(HANDOFF_SOURCES); do \
	  test -s $$file || { echo "handoff: $$file is missing or empty" >&2; missing=$$((missing + 1)); }; \
	done; \
	test $$missing -eq 0 || { echo "handoff: FAIL, $$missing final views missing or empty" >&2; exit 1; }

$(HANDOFF_LOGS) $(HANDOFF_CHECKS):
	mkdir -p $@

# qr_engine: layout, netlist and parasitics of the ECO variant, and the views
# that make views-eco-qr_engine wrote from it
$(HANDOFF_PARTITION)/qr_engine.gds: $(QR_ENGINE_HANDOFF)/6_final.gds
	$(handoff_copy)

$(HANDOFF_PARTITION)/qr_engine.v: $(QR_ENGINE_HANDOFF)/6_final.v
	$(handoff_copy)

$(HANDOFF_PARTITION)/qr_engine.spef: $(QR_ENGINE_HANDOFF)/6_final.spef
	$(handoff_copy)

$(HANDOFF_PARTITION)/qr_engine.lef: $(QR_ENGINE_HANDOFF)/qr_engine.lef
	$(handoff_copy)

$(HANDOFF_PARTITION)/qr_engine_%.lib: $(QR_ENGINE_HANDOFF)/qr_engine_%.lib
	$(handoff_copy)

# qr_engine: constraints by mode from the final timing session
$(HANDOFF_PARTITION)/qr_engine_%.sdc: $(QR_ENGINE_HANDOFF)/6_final.odb $(QR_ENGINE_HANDOFF)/6_final.spef \
		constraints/qr_engine_%.sdc flow/handoff/write_sdc.tcl | $(HANDOFF_LOGS)
	mkdir -p $(@D)
	@$(call handoff_session,qr_engine_sdc_$*,FLOW_HOME=$(FLOW_HOME) HANDOFF_LEVEL=qr_engine HANDOFF_MODE=$* \
	  HANDOFF_ODB=$(QR_ENGINE_HANDOFF)/6_final.odb HANDOFF_SPEF=$(QR_ENGINE_HANDOFF)/6_final.spef \
	  HANDOFF_SDC=constraints/qr_engine_$*.sdc HANDOFF_OUT=$@ $(HANDOFF_OPENROAD) flow/handoff/write_sdc.tcl)
	@grep "^write_sdc:" $(HANDOFF_LOGS)/qr_engine_sdc_$*.log

# gre_top: layout, netlist and parasitics of the chosen variant
$(HANDOFF_TOP)/gre_top.gds: $(GRE_TOP_HANDOFF)/6_final.gds
	$(handoff_copy)

$(HANDOFF_TOP)/gre_top.v: $(GRE_TOP_HANDOFF)/6_final.v
	$(handoff_copy)

$(HANDOFF_TOP)/gre_top.spef: $(GRE_TOP_HANDOFF)/6_final.spef
	$(handoff_copy)

# gre_top: abstract of the L
$(HANDOFF_TOP)/gre_top.lef: $(GRE_TOP_HANDOFF)/6_final.odb flow/handoff/top_lef.tcl | $(HANDOFF_LOGS)
	mkdir -p $(@D)
	@$(call handoff_session,gre_top_lef,HANDOFF_ODB=$< HANDOFF_OUT=$@ $(HANDOFF_OPENROAD) flow/handoff/top_lef.tcl)
	@grep "^top_lef:" $(HANDOFF_LOGS)/gre_top_lef.log

# gre_top: one Liberty view a corner, each in a session of its own, on the
# partition's view of the same corner
$(HANDOFF_TOP)/gre_top_%.lib: $(GRE_TOP_HANDOFF)/6_final.odb $(GRE_TOP_HANDOFF)/6_final.spef \
		$(HANDOFF_PARTITION)/qr_engine_%.lib $(GRE_TOP_SDC) flow/handoff/top_views.tcl | $(HANDOFF_LOGS)
	mkdir -p $(@D)
	@$(call handoff_session,gre_top_views_$*,FLOW_HOME=$(FLOW_HOME) HANDOFF_CORNER=$* \
	  HANDOFF_PARTITION_VIEWS=$(HANDOFF_PARTITION) HANDOFF_ODB=$(GRE_TOP_HANDOFF)/6_final.odb \
	  HANDOFF_SPEF=$(GRE_TOP_HANDOFF)/6_final.spef HANDOFF_SDC=$(GRE_TOP_SDC) HANDOFF_OUT=$@ \
	  $(HANDOFF_OPENROAD) flow/handoff/top_views.tcl)
	@grep "^top_views:" $(HANDOFF_LOGS)/gre_top_views_$*.log
	@test -s $@ || { echo "handoff: $@ is empty" >&2; exit 1; }

# gre_top: constraints by mode from the final timing session
$(HANDOFF_TOP)/gre_top_%.sdc: $(GRE_TOP_HANDOFF)/6_final.odb $(GRE_TOP_HANDOFF)/6_final.spef constraints/gre_top_%.sdc \
		$(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_PARTITION)/qr_engine_$(corner).lib) flow/handoff/write_sdc.tcl \
		| $(HANDOFF_LOGS)
	mkdir -p $(@D)
	@$(call handoff_session,gre_top_sdc_$*,FLOW_HOME=$(FLOW_HOME) HANDOFF_LEVEL=gre_top HANDOFF_MODE=$* \
	  HANDOFF_PARTITION_VIEWS=$(HANDOFF_PARTITION) HANDOFF_ODB=$(GRE_TOP_HANDOFF)/6_final.odb \
	  HANDOFF_SPEF=$(GRE_TOP_HANDOFF)/6_final.spef HANDOFF_SDC=constraints/gre_top_$*.sdc HANDOFF_OUT=$@ \
	  $(HANDOFF_OPENROAD) flow/handoff/write_sdc.tcl)
	@grep "^write_sdc:" $(HANDOFF_LOGS)/gre_top_sdc_$*.log

# Read test: a fresh OpenSTA session reads each level's netlist, its Liberty
# (the partition's view for the top) and the constraints, and fails on any
# message. The log is kept only when it passes.
$(HANDOFF_CHECKS)/read_qr_engine_%.log: $(HANDOFF_PARTITION)/qr_engine.v $(HANDOFF_PARTITION)/qr_engine_%.sdc \
		flow/handoff/read_test.tcl | $(HANDOFF_CHECKS)
	@FLOW_HOME=$(FLOW_HOME) HANDOFF_LEVEL=qr_engine HANDOFF_NETLIST=$< HANDOFF_SDC=$(HANDOFF_PARTITION)/qr_engine_$*.sdc \
	  $(HANDOFF_STA) flow/handoff/read_test.tcl > $@.part 2>&1 || { grep "^read_test:" $@.part; exit 1; }
	@grep "^read_test:" $@.part
	@mv $@.part $@

$(HANDOFF_CHECKS)/read_gre_top_%.log: $(HANDOFF_TOP)/gre_top.v $(HANDOFF_TOP)/gre_top_%.sdc $(HANDOFF_PARTITION)/qr_engine_slow.lib \
		flow/handoff/read_test.tcl | $(HANDOFF_CHECKS)
	@FLOW_HOME=$(FLOW_HOME) HANDOFF_LEVEL=gre_top HANDOFF_NETLIST=$< HANDOFF_SDC=$(HANDOFF_TOP)/gre_top_$*.sdc \
	  HANDOFF_PARTITION_LIB=$(HANDOFF_PARTITION)/qr_engine_slow.lib \
	  $(HANDOFF_STA) flow/handoff/read_test.tcl > $@.part 2>&1 || { grep "^read_test:" $@.part; exit 1; }
	@grep "^read_test:" $@.part
	@mv $@.part $@

# The top's GDS from the flow is merged: its qr_engine cell must be the
# partition's layout
$(HANDOFF_CHECKS)/gds.log: $(HANDOFF_TOP)/gre_top.gds $(HANDOFF_PARTITION)/qr_engine.gds flow/handoff/check_gds.py \
		| $(HANDOFF_CHECKS)
	@$(or $(PYTHON_EXE),python3) flow/handoff/check_gds.py $(HANDOFF_TOP)/gre_top.gds $(HANDOFF_PARTITION)/qr_engine.gds > $@.part 2>&1 \
	  || { cat $@.part; exit 1; }
	@cat $@.part
	@mv $@.part $@

# Flat timing of the final databases (scripts/flat_timing.sh): setup at SS,
# hold at SS and FF, and slack at every partition pin of each instance. A run
# is taken only if it read these databases.
HANDOFF_FLAT_FILES = inputs.txt clocks_slow.csv clocks_fast.csv paths_slow.rpt paths_fast.rpt ports_slow.csv ports_fast.csv
$(HANDOFF_FLAT)/ports_fast.csv: $(QR_ENGINE_HANDOFF)/6_final.v $(QR_ENGINE_HANDOFF)/6_final.spef \
		$(GRE_TOP_HANDOFF)/6_final.v $(GRE_TOP_HANDOFF)/6_final.spef \
		constraints/gre_top_func.sdc scripts/flat_timing.sh scripts/flat_timing.tcl
	scripts/flat_timing.sh -r $(HANDOFF_FLAT_RUN) -p $(QR_ENGINE_HANDOFF)/6_final.v -t $(GRE_TOP_HANDOFF)/6_final.v \
	  || { rm -f $@; exit 1; }

$(HANDOFF_DIR)/flat/ports_fast.csv: $(HANDOFF_FLAT)/ports_fast.csv
	@grep -qx "partition $(QR_ENGINE_HANDOFF)/6_final.v: .*" $(HANDOFF_FLAT)/inputs.txt \
	  && grep -qx "top $(GRE_TOP_HANDOFF)/6_final.v: .*" $(HANDOFF_FLAT)/inputs.txt \
	  || { echo "handoff: flat run $(HANDOFF_FLAT) did not read $(QR_ENGINE_HANDOFF) and $(GRE_TOP_HANDOFF)" >&2; exit 1; }
	@mkdir -p $(@D)
	@for file in $(HANDOFF_FLAT_FILES); do \
	  test -s $(HANDOFF_FLAT)/$$file || { echo "handoff: $(HANDOFF_FLAT)/$$file is missing or empty" >&2; exit 1; }; \
	  cp $(HANDOFF_FLAT)/$$file $(@D)/$$file; \
	done
	@echo "handoff: $(@D) from flat run $(HANDOFF_FLAT)"

# Worst slack at each instance's pins, from the flat run's pin table
$(HANDOFF_DIR)/flat/instances.csv: $(HANDOFF_DIR)/flat/ports_fast.csv flow/handoff/instances.awk
	@awk -F, -f flow/handoff/instances.awk $(@D)/ports_slow.csv $(@D)/ports_fast.csv > $@.part
	@mv $@.part $@

# Rebudget record, as committed with its generator (scripts/rebudget.py)
$(HANDOFF_DIR)/rebudget.rst: doc/rebudget.rst
	$(handoff_copy)

# Everything, listed with its source; any missing or empty view fails
HANDOFF_VIEWS = \
	'qr_engine/qr_engine.gds=$(QR_ENGINE_HANDOFF)/6_final.gds' \
	'qr_engine/qr_engine.lef=$(QR_ENGINE_HANDOFF)/qr_engine.lef (make views-eco-qr_engine)' \
	$(foreach corner,$(HANDOFF_CORNERS),'qr_engine/qr_engine_$(corner).lib=$(QR_ENGINE_HANDOFF)/qr_engine_$(corner).lib (make views-eco-qr_engine, $(corner) corner alone)') \
	'qr_engine/qr_engine.v=$(QR_ENGINE_HANDOFF)/6_final.v' \
	'qr_engine/qr_engine.spef=$(QR_ENGINE_HANDOFF)/6_final.spef (one set of extraction rules in the kit, read at every corner)' \
	$(foreach mode,$(HANDOFF_MODES),'qr_engine/qr_engine_$(mode).sdc=constraints/qr_engine_$(mode).sdc read on $(QR_ENGINE_HANDOFF)/6_final.odb and .spef (flow/handoff/write_sdc.tcl)') \
	'gre_top/gre_top.gds=$(GRE_TOP_HANDOFF)/6_final.gds (partitions merged, checks/gds.log)' \
	'gre_top/gre_top.lef=$(GRE_TOP_HANDOFF)/6_final.odb (flow/handoff/top_lef.tcl)' \
	$(foreach corner,$(HANDOFF_CORNERS),'gre_top/gre_top_$(corner).lib=$(GRE_TOP_HANDOFF)/6_final.odb and .spef, $(GRE_TOP_SDC) without drivers, qr_engine_$(corner).lib ($(corner) corner alone, flow/handoff/top_views.tcl)') \
	'gre_top/gre_top.v=$(GRE_TOP_HANDOFF)/6_final.v' \
	'gre_top/gre_top.spef=$(GRE_TOP_HANDOFF)/6_final.spef (one set of extraction rules in the kit, read at every corner)' \
	$(foreach mode,$(HANDOFF_MODES),'gre_top/gre_top_$(mode).sdc=constraints/gre_top_$(mode).sdc read on $(GRE_TOP_HANDOFF)/6_final.odb and .spef (flow/handoff/write_sdc.tcl)') \
	$(foreach file,$(HANDOFF_FLAT_FILES),'flat/$(file)=$(HANDOFF_FLAT)/$(file) (scripts/flat_timing.sh)') \
	'flat/instances.csv=flat/ports_slow.csv and flat/ports_fast.csv' \
	'rebudget.rst=doc/rebudget.rst' \
	$(foreach mode,$(HANDOFF_MODES),'checks/read_qr_engine_$(mode).log=OpenSTA read test (flow/handoff/read_test.tcl)') \
	$(foreach mode,$(HANDOFF_MODES),'checks/read_gre_top_$(mode).log=OpenSTA read test (flow/handoff/read_test.tcl)') \
	'checks/gds.log=flow/handoff/check_gds.py'

handoff: handoff-sources \
		$(HANDOFF_PARTITION)/qr_engine.gds $(HANDOFF_PARTITION)/qr_engine.lef \
		$(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_PARTITION)/qr_engine_$(corner).lib) \
		$(HANDOFF_PARTITION)/qr_engine.v $(HANDOFF_PARTITION)/qr_engine.spef \
		$(HANDOFF_TOP)/gre_top.gds $(HANDOFF_TOP)/gre_top.lef \
		$(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_TOP)/gre_top_$(corner).lib) \
		$(HANDOFF_TOP)/gre_top.v $(HANDOFF_TOP)/gre_top.spef \
		$(foreach mode,$(HANDOFF_MODES),$(HANDOFF_PARTITION)/qr_engine_$(mode).sdc $(HANDOFF_TOP)/gre_top_$(mode).sdc) \
		$(foreach mode,$(HANDOFF_MODES),$(HANDOFF_CHECKS)/read_qr_engine_$(mode).log $(HANDOFF_CHECKS)/read_gre_top_$(mode).log) \
		$(HANDOFF_CHECKS)/gds.log $(HANDOFF_DIR)/flat/instances.csv $(HANDOFF_DIR)/rebudget.rst
	@flow/handoff/manifest.sh $(HANDOFF_DIR) \
	  "Hand-off of gre_top (run $(GRE_TOP_RUN), variant $(GRE_TOP_HANDOFF_VARIANT)) and qr_engine ($(QR_ENGINE_HANDOFF)), flat timing run $(HANDOFF_FLAT_RUN)." \
	  $(HANDOFF_VIEWS)

# Failing demonstrations of the hand-off's own checks, on the built hand-off:
# the read test must fail on a copy of the top's constraints that names a
# port the netlist lacks, and the list must fail when a view is missing
HANDOFF_FAILS = $(HANDOFF_DIR)/fails
.PHONY: handoff-fails
handoff-fails:
	@mkdir -p $(HANDOFF_FAILS)
	@cp $(HANDOFF_TOP)/gre_top_func.sdc $(HANDOFF_FAILS)/bad_func.sdc
	@echo 'set_input_delay 100 -clock clk_core [get_ports no_such_port]' >> $(HANDOFF_FAILS)/bad_func.sdc
	@! FLOW_HOME=$(FLOW_HOME) HANDOFF_LEVEL=gre_top HANDOFF_NETLIST=$(HANDOFF_TOP)/gre_top.v \
	  HANDOFF_SDC=$(HANDOFF_FAILS)/bad_func.sdc HANDOFF_PARTITION_LIB=$(HANDOFF_PARTITION)/qr_engine_slow.lib \
	  $(HANDOFF_STA) flow/handoff/read_test.tcl > $(HANDOFF_FAILS)/read_test.log 2>&1 \
	  || { echo "handoff-fails: the read test passed a bad copy"; exit 1; }
	@grep "^read_test:" $(HANDOFF_FAILS)/read_test.log
	@mkdir -p $(HANDOFF_FAILS)/list && cp $(HANDOFF_DIR)/rebudget.rst $(HANDOFF_FAILS)/list/
	@! flow/handoff/manifest.sh $(HANDOFF_FAILS)/list "A list with one view missing." \
	  'rebudget.rst=doc/rebudget.rst' 'gre_top/gre_top.gds=not built' > $(HANDOFF_FAILS)/list.log 2>&1 \
	  || { echo "handoff-fails: the list passed with a view missing"; exit 1; }
	@cat $(HANDOFF_FAILS)/list.log
	@echo "handoff-fails: PASS, both checks fail on their bad inputs"
