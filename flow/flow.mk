# ORFS flow for pimc: make -f flow/flow.mk place

FLOW_MK := $(abspath $(lastword $(MAKEFILE_LIST)))
PROJECT_ROOT := $(patsubst %/,%,$(dir $(patsubst %/,%,$(dir $(FLOW_MK)))))
WORK_HOME ?= $(PROJECT_ROOT)/build/flow
DESIGN_JSON ?= $(PROJECT_ROOT)/design.json
NUM_CORES ?= 8
PYTHON_EXE ?= python3
SHELL := /bin/bash
.SHELLFLAGS := -eo pipefail -c

RESULTS = $(WORK_HOME)/results/ihp-sg13g2/pimc/base
REPORTS = $(WORK_HOME)/reports/ihp-sg13g2/pimc/base
LOGS = $(WORK_HOME)/logs/ihp-sg13g2/pimc/base
OBJECTS = $(WORK_HOME)/objects/ihp-sg13g2/pimc/base
ORFS = $(MAKE) --no-print-directory -C $(FLOW_HOME) DESIGN_CONFIG=$(PROJECT_ROOT)/flow/config.mk \
	WORK_HOME=$(WORK_HOME) DESIGN_JSON=$(DESIGN_JSON) NUM_CORES=$(NUM_CORES)
OPENROAD_VARS = cd $(PROJECT_ROOT) && FLOW_VARS=$(OBJECTS)/vars.tcl

# The flow reads one SDC made from the parts that sign-off reads as a list
SDC_PARTS = $(addprefix $(PROJECT_ROOT)/constraints/,pimc_clocks.sdc pimc_ports.sdc pimc_scan.sdc)
FLOW_SDC = $(WORK_HOME)/pimc_flow.sdc

SYNTH_HOOKS = flow/synth.tcl flow/flatten_gates.py flow/design_files.py
FLOORPLAN_HOOKS = flow/floorplan.tcl flow/tracks.tcl flow/fastroute.tcl flow/pins.tcl flow/macros.tcl \
	flow/pin_registers.tcl flow/pdn.tcl flow/layer_rc.tcl
PLACE_HOOKS = flow/scan_stitch.tcl flow/channels_open.tcl flow/detail_place.tcl flow/stall_place.tcl
CTS_HOOKS = flow/cts_pre.tcl flow/cts.tcl
ROUTE_HOOKS = flow/global_route.tcl flow/global_route_post.tcl
FINAL_HOOKS =

.PHONY: FORCE sdc synth floorplan place cts grt route final eco eco-run eco-round eco-clock eco-skew eco-compare-cases ci-place check-place check-floorplan image flow-clean

FORCE:

sdc: $(FLOW_SDC)

$(FLOW_SDC): $(SDC_PARTS)
	mkdir -p $(WORK_HOME)
	cat $(SDC_PARTS) > $@.new
	if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

# Only design.json's source list, not its bench entries, counts for synthesis
$(RESULTS)/.synth_sources: FORCE
	mkdir -p $(RESULTS)
	for key in files inc defines; do $(PYTHON_EXE) $(PROJECT_ROOT)/flow/design_files.py $(DESIGN_JSON) $$key $(PROJECT_ROOT); done > $@.new
	if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

# A stage's results are cleared when the content of its hooks or of its part of config.mk changes,
# and ORFS then reruns that stage and all after it. Dates don't count, since a checkout renews them.
STAMP = $(PYTHON_EXE) $(PROJECT_ROOT)/flow/stamp.py --root $(PROJECT_ROOT)

$(RESULTS)/.synth_hooks: $(RESULTS)/.synth_sources FORCE
	$(STAMP) $@ --section synthesis --clear '$(RESULTS)/1_*' $(SYNTH_HOOKS) $(RESULTS)/.synth_sources \
		$$(head -1 $(RESULTS)/.synth_sources)

# New constraints rerun the netlist's import, where scan flops go in and the flow reads the SDC
$(RESULTS)/.constraints: $(FLOW_SDC) FORCE
	$(STAMP) $@ --section synthesis --clear '$(RESULTS)/1_synth.*' $(FLOW_SDC) flow/import.tcl

$(RESULTS)/.floorplan_hooks: FORCE
	$(STAMP) $@ --section floorplan --clear '$(RESULTS)/2_*' --upstream $(RESULTS)/1_synth.odb $(FLOORPLAN_HOOKS)

$(RESULTS)/.place_hooks: FORCE
	$(STAMP) $@ --section placement --clear '$(RESULTS)/3_*' --upstream $(RESULTS)/2_floorplan.odb $(PLACE_HOOKS)

$(RESULTS)/.cts_hooks: FORCE
	$(STAMP) $@ --section "clock tree" --clear '$(RESULTS)/4_*' --upstream $(RESULTS)/3_place.odb $(CTS_HOOKS)

$(RESULTS)/.route_hooks: FORCE
	$(STAMP) $@ --section routing --clear '$(RESULTS)/5_*' --upstream $(RESULTS)/4_cts.odb $(ROUTE_HOOKS)

$(RESULTS)/.final_hooks: FORCE
	$(STAMP) $@ --section finishing --clear '$(RESULTS)/6_*' --upstream $(RESULTS)/5_route.odb $(FINAL_HOOKS)

synth: $(RESULTS)/.synth_hooks $(RESULTS)/.constraints
	test -n "$$(head -1 $(RESULTS)/.synth_sources)"
	$(ORFS) synth

floorplan: synth $(RESULTS)/.floorplan_hooks
	$(ORFS) floorplan

place: floorplan $(RESULTS)/.place_hooks
	$(ORFS) place

cts: place $(RESULTS)/.cts_hooks
	$(ORFS) cts

# global route alone, to judge a run before detailed routing
grt: cts $(RESULTS)/.route_hooks
	$(ORFS) $(RESULTS)/5_1_grt.odb

route: cts $(RESULTS)/.route_hooks
	$(ORFS) route

final: route $(RESULTS)/.final_hooks
	$(ORFS) finish

# ECO on the routed layout: it repairs against sign-off's parasitics of the routed layout, routes
# the changes, and writes the final report and GDS again as the variant eco. Sign-off then times the
# layouts before and after it, and when any class of figures got worse the ECO's layout is moved to
# rejected/ and the stage fails, so that the base layout stands. It reruns when the base layout,
# the ECO script or the comparison changes.
ECO_RESULTS = $(WORK_HOME)/results/ihp-sg13g2/pimc/eco
ECO_SIGNOFF = $(WORK_HOME)/signoff
ECO_CHECKS = parasitics,slack,clocks,electrical
SIGNOFF ?= signoff
SIGNOFF_JOBS ?= 4

# signoff/pimc.toml finds a variant under build/flow, so the layouts of another WORK_HOME are named
# by a path from there
signoff_variant = $(shell $(PYTHON_EXE) -c 'import os, sys; print(os.path.relpath(sys.argv[1], sys.argv[2]))' \
	$(abspath $(WORK_HOME))/results/ihp-sg13g2/pimc/$(1) $(PROJECT_ROOT)/build/flow/results/ihp-sg13g2/pimc)

eco: final
	$(STAMP) $(ECO_RESULTS)/.eco_inputs --section eco --clear '$(ECO_RESULTS)/6_*' \
		--upstream $(RESULTS)/6_final.odb flow/eco.tcl scripts/eco_compare.py
	if [ ! -f $(ECO_RESULTS)/6_final.gds ]; then $(MAKE) -f $(FLOW_MK) eco-run; fi

# A second round starts from the first one's extracted layout when sign-off's figures still miss. On
# run R4 the first round's own estimate met setup by 0.072 ns, and its routed layout missed by 0.097.
# A pending row with nothing under it is no miss of the layout. The second round is then renamed
# eco, unless it makes any class worse, and then it is set aside.
ECO_ROUNDS = $(WORK_HOME)/results/ihp-sg13g2/pimc $(WORK_HOME)/logs/ihp-sg13g2/pimc $(WORK_HOME)/reports/ihp-sg13g2/pimc
eco_open = ! $(PYTHON_EXE) -c 'import json, sys; checks = json.load(open(sys.argv[1]))["checks"]; \
	sys.exit(0 if all(item["status"] == "pass" or item["name"].startswith("pending/") \
	for name in "$(ECO_CHECKS)".split(",") for item in checks[name]["items"]) else 1)' $(1)

eco-run:
	$(MAKE) -f $(FLOW_MK) eco-round ECO_FROM=base ECO_TO=eco
	if $(call eco_open,$(ECO_SIGNOFF)/eco/report.json); then \
		rm -rf $(addsuffix /eco_2,$(ECO_ROUNDS)) $(ECO_SIGNOFF)/eco_2 $(ECO_SIGNOFF)/eco_2.log; \
		if $(MAKE) -f $(FLOW_MK) eco-round ECO_FROM=eco ECO_TO=eco_2; then \
			for folder in $(ECO_ROUNDS) $(ECO_SIGNOFF); do \
				rm -rf $$folder/eco_1; mv $$folder/eco $$folder/eco_1; mv $$folder/eco_2 $$folder/eco; done; \
			mv $(ECO_SIGNOFF)/eco.log $(ECO_SIGNOFF)/eco_1.log; mv $(ECO_SIGNOFF)/eco_2.log $(ECO_SIGNOFF)/eco.log; \
			cp $(ECO_RESULTS)/../eco_1/.eco_inputs $(ECO_RESULTS)/.eco_inputs; \
			echo "eco: the second round stands"; \
		else \
			echo "eco: the second round was set aside, the first stands"; \
		fi; \
	fi

# Rounds after the first two when sign-off's figures still miss: flow/eco_more.sh runs the ECO with
# the gated clock branches of failing captures delayed (flow/eco_clock.tcl), then the ECO once more.
eco-clock: eco
	$(ECO_MORE) $(WORK_HOME) $(FLOW_MK) $(ECO_SIGNOFF)
ECO_MORE = $(PROJECT_ROOT)/flow/eco_more.sh

# Rounds after those when sign-off's figures still miss: flow/eco_skew.sh runs the ECO with the
# clock pins of failing captures delayed one by one (flow/eco_skew.tcl), twice at most.
eco-skew: eco-clock
	$(ECO_SKEW) $(WORK_HOME) $(FLOW_MK) $(ECO_SIGNOFF)
ECO_SKEW = $(PROJECT_ROOT)/flow/eco_skew.sh

# Sign-off's figures of a layout, again when the layout or the constraints change. A partial run
# exits 1 when a check fails, which the layout before the ECO may well do.
$(ECO_SIGNOFF)/%/report.json: $(WORK_HOME)/results/ihp-sg13g2/pimc/%/6_final.odb \
		$(wildcard $(PROJECT_ROOT)/constraints/*.sdc $(PROJECT_ROOT)/signoff/*.toml)
	mkdir -p $(ECO_SIGNOFF)
	cd $(PROJECT_ROOT) && $(SIGNOFF) run signoff/pimc.toml --only $(ECO_CHECKS) -D variant=$(call signoff_variant,$*) \
		-j $(SIGNOFF_JOBS) --out $(ECO_SIGNOFF)/$* > $(ECO_SIGNOFF)/$*.log 2>&1 || test $$? -eq 1
	test -s $@

ECO_SCRIPT ?= flow/eco.tcl
ECO_COMPARE ?= scripts/eco_compare.py
ECO_OUT = $(WORK_HOME)/results/ihp-sg13g2/pimc/$(ECO_TO)
ECO_LOGS = $(WORK_HOME)/logs/ihp-sg13g2/pimc/$(ECO_TO)
ECO_REPORTS = $(WORK_HOME)/reports/ihp-sg13g2/pimc/$(ECO_TO)
eco-round:
	test -d $(PROJECT_ROOT)/build/flow/results/ihp-sg13g2/pimc
	rm -rf $(ECO_OUT)/rejected $(ECO_SIGNOFF)/$(ECO_TO)/report.json
	mkdir -p $(ECO_OUT) $(ECO_REPORTS) $(ECO_LOGS)
	$(MAKE) -f $(FLOW_MK) $(ECO_SIGNOFF)/$(ECO_FROM)/report.json
	for corner in slow_1p08V_125C typ_1p20V_25C fast_1p32V_m40C; do \
		test -s $(ECO_SIGNOFF)/$(ECO_FROM)/parasitics/$$corner.spef; done
	cd $(PROJECT_ROOT) && ECO_BASE=$(WORK_HOME)/results/ihp-sg13g2/pimc/$(ECO_FROM) ECO_OUT=$(ECO_OUT) \
		ECO_SPEF=$(ECO_SIGNOFF)/$(ECO_FROM)/parasitics ECO_REPORTS=$(ECO_REPORTS) \
		FILL_CELLS="sg13g2_fill_1 sg13g2_fill_2" NUM_CORES=$(NUM_CORES) \
		openroad -no_splash -exit $(ECO_SCRIPT) 2>&1 | tee $(ECO_LOGS)/6_0_eco.log
	test -s $(ECO_OUT)/6_1_fill.odb
	cp $(WORK_HOME)/results/ihp-sg13g2/pimc/$(ECO_FROM)/6_final.sdc $(ECO_OUT)/6_final.sdc
	$(ORFS) FLOW_VARIANT=$(ECO_TO) do-6_report do-gds
	$(MAKE) -f $(FLOW_MK) $(ECO_SIGNOFF)/$(ECO_TO)/report.json
	cd $(PROJECT_ROOT) && $(PYTHON_EXE) $(ECO_COMPARE) $(ECO_SIGNOFF)/$(ECO_FROM)/report.json \
		$(ECO_SIGNOFF)/$(ECO_TO)/report.json --report $(ECO_REPORTS)/eco_compare.txt \
		|| { mkdir -p $(ECO_OUT)/rejected; mv $(ECO_OUT)/6_* $(ECO_OUT)/rejected/; exit 1; }

# The comparison on its own crafted reports, one of them worse
eco-compare-cases:
	cd $(PROJECT_ROOT) && $(PYTHON_EXE) scripts/eco_compare.py tests/cases/eco_compare/before.json \
		tests/cases/eco_compare/same.json
	cd $(PROJECT_ROOT) && status=0 && $(PYTHON_EXE) scripts/eco_compare.py tests/cases/eco_compare/before.json \
		tests/cases/eco_compare/worse.json || status=$$? && test $$status -eq 1
	cd $(PROJECT_ROOT) && status=0 && $(PYTHON_EXE) scripts/eco_compare.py tests/cases/eco_compare/before.json \
		tests/cases/eco_compare/truncated.json || status=$$? && test $$status -eq 2

# CI: through placement, then the database checks
ci-place: place
	$(MAKE) -f $(FLOW_MK) check-place check-floorplan

$(OBJECTS)/vars.tcl: $(PROJECT_ROOT)/flow/config.mk
	$(ORFS) vars

check-place: $(OBJECTS)/vars.tcl
	$(OPENROAD_VARS) CHECK_DB=$(RESULTS)/3_place.odb CHECK_SDC=$(FLOW_SDC) \
		openroad -no_init -no_splash -exit flow/check_place.tcl 2>&1 | tee $(LOGS)/check_place.log

check-floorplan: $(OBJECTS)/vars.tcl
	$(OPENROAD_VARS) CHECK_FLOORPLAN_DB=$(RESULTS)/2_floorplan.odb CHECK_PLACED_DB=$(RESULTS)/3_place.odb \
		openroad -no_init -no_splash -exit scripts/check_floorplan.tcl 2>&1 | tee $(LOGS)/check_floorplan.log

flow-clean:
	rm -rf $(WORK_HOME)/results $(WORK_HOME)/logs $(WORK_HOME)/reports $(WORK_HOME)/objects $(FLOW_SDC)

# placement picture for the run records
image: $(RESULTS)/3_place.odb
	openroad -python -no_splash -exit $(PROJECT_ROOT)/scripts/placement_image.py $< $(WORK_HOME)/placement.png

# layout picture for the README, from the final database or LAYOUT_DB, with the run named in its legend
LAYOUT_DB ?= $(RESULTS)/6_final.odb
LAYOUT_RUN ?= $(notdir $(LAYOUT_DB))
.PHONY: layout-image
layout-image:
	openroad -python -no_splash -exit $(PROJECT_ROOT)/scripts/layout_image.py $(LAYOUT_DB) \
		--out $(PROJECT_ROOT)/runs/pimc_layout.png --title "pimc, $(LAYOUT_RUN)"
