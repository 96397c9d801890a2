# Vieques-PIMC build and check targets

PYTHON ?= python3
SIGNOFF ?= signoff
SIGNOFF_JOBS ?= 4
CONFIG := signoff/pimc.toml
PLACED := build/flow/results/ihp-sg13g2/pimc/base/3_place.odb

.PHONY: help test model-test cases bench early signoff signoff-run own-checks scan-shift gate-sim stall-group em-check clock-figures clean

help:
	@echo "make test       model unit tests, then lock, design, bench, mutants and coverage through signoff"
	@echo "make early      signoff's early checks on the placed database"
	@echo "make cases      regenerate tests/cases from the reference model"
	@echo "make bench-lanes3, bench-lanes4, bench-lanes5  the bench's runs at one lane count with Verilator"
	@echo "make queue-streams  random streams of the pass queue count through pimc_corr"
	@echo "make formal     the proofs and bounded checks of tb/formal"
	@echo "make rtl-equiv BASE=commit  the top's RTL proved equal to another commit's (LANES 3 and 4)"
	@echo "make place      flow through detailed placement (build/flow)"
	@echo "make signoff    rebuild everything to GDS and run the whole sign-off"

# Model and bench
model-test:
	$(PYTHON) -m unittest discover -s model -p 'test_*.py'

cases:
	$(PYTHON) model/gen_cases.py --out tests/cases

bench:
	$(SIGNOFF) run $(CONFIG) --only lock,design,bench,mutants,coverage -j $(SIGNOFF_JOBS) --out build/signoff/bench

early:
	test -f $(PLACED)
	$(SIGNOFF) run $(CONFIG) --early $(PLACED) -j $(SIGNOFF_JOBS) --out build/signoff/early

test: model-test reset-tests bench

# Reset release and reset assertion tests of the top level, built with Verilator
.PHONY: reset-tests
reset-tests:
	tb/unit/reset_tests.sh

# The bench's runs at each lane count, built with Verilator from a copy of the top whose LANES
# default is changed under build/bench, since sign-off builds LANES 3 only. LANES 5 stops at
# elaboration, a miss listed in flow/pending.
.PHONY: bench-lanes3 bench-lanes4 bench-lanes5
bench-lanes3 bench-lanes4 bench-lanes5: bench-lanes%:
	scripts/bench_lanes.sh $*

# Flow targets come from the flow's own fragment
-include flow/flow.mk

# Whole sign-off: the flow to GDS and its ECO from whatever is missing or changed, the hand-off
# views, the command, then our own checks of what it doesn't judge. Every check runs, and the
# target fails if any of them failed.
FINAL := build/flow/results/ihp-sg13g2/pimc/eco
SIGNOFF_OUT := build/signoff/pimc
VIEW_PARASITICS := build/signoff/views
OWN_CHECKS := check-place check-floorplan scan-shift gate-sim stall-group em-check check-views

signoff:
	$(MAKE) eco-skew NUM_CORES=$(NUM_CORES)
	$(SIGNOFF) run $(CONFIG) --only parasitics -j $(SIGNOFF_JOBS) --out $(VIEW_PARASITICS)
	$(MAKE) views VIEWS_SPEF=$(VIEW_PARASITICS)/parasitics VIEWS_SPEF_DB=$(VIEW_PARASITICS)/layout/final.odb
	status=0; \
	$(MAKE) signoff-run || status=1; \
	$(MAKE) own-checks || status=1; \
	exit $$status

signoff-run:
	$(SIGNOFF) run $(CONFIG) -j $(SIGNOFF_JOBS) --out $(SIGNOFF_OUT)

own-checks:
	failed=""; \
	for check in $(OWN_CHECKS); do \
	  $(MAKE) $$check || failed="$$failed $$check"; \
	done; \
	if [ -n "$$failed" ]; then echo "Own checks failed:$$failed"; exit 1; fi; \
	echo "Own checks passed: $(OWN_CHECKS)"

scan-shift:
	$(PYTHON) scripts/scan_shift.py --design $(FINAL)/6_final.v \
		--chains build/flow/reports/ihp-sg13g2/pimc/base/scan_chains.txt --out build/scan/final

gate-sim:
	$(PYTHON) scripts/gate_sim.py all --db $(FINAL)/6_final.odb --netlist $(FINAL)/6_final.v --out build/gate

em-check:
	mkdir -p build/em && openroad -python -no_splash -exit scripts/check_em.py $(SIGNOFF_OUT)/ir --report build/em/em_report.txt

stall-group:
	scripts/stall_group.sh $(FINAL)/6_final.odb $(SIGNOFF_OUT)/parasitics

# Clock figures of doc/integration.rst (arrivals, SRAM clock pins, host_clk chain, paths between
# the clocks) on the final layout with sign-off's extraction in functional mode, one session per corner
CLOCK_FIGURES_DB ?= $(FINAL)/6_final.odb
CLOCK_FIGURES_SPEF ?= $(SIGNOFF_OUT)/parasitics
clock-figures:
	mkdir -p build/clocks
	cat $(addprefix constraints/,pimc_clocks.sdc pimc_func.sdc pimc_ports.sdc pimc_scan.sdc) > build/clocks/func.sdc
	for corner in slow fast; do \
	  spef=$$(ls $(CLOCK_FIGURES_SPEF)/$${corner}_*.spef | head -n 1); test -s "$$spef"; \
	  CLOCK_DB=$(CLOCK_FIGURES_DB) CLOCK_SPEF=$$spef CLOCK_SDC=build/clocks/func.sdc CLOCK_CORNER=$$corner \
	    CLOCK_OUT=build/clocks/$$corner.txt openroad -threads 4 -no_init -no_splash -exit scripts/clock_groups.tcl \
	    > build/clocks/$$corner.log 2>&1 || { tail -n 5 build/clocks/$$corner.log; exit 1; }; \
	  grep -q 'to core_clk, hold' build/clocks/$$corner.txt; \
	done
	head -n 12 build/clocks/slow.txt build/clocks/fast.txt

clean:
	rm -rf build/flow build/signoff

# Hand-off views of the final layout and the check of their Liberty models against it
VIEWS_DB ?= $(FINAL)/6_final.odb
VIEWS_SPEF ?= $(SIGNOFF_OUT)/parasitics
VIEWS_SPEF_DB ?= $(SIGNOFF_OUT)/layout/final.odb
VIEWS_MODELS ?= views

.PHONY: views check-views

views:
	$(PYTHON) scripts/views_build.py --db $(VIEWS_DB) --spef-dir $(VIEWS_SPEF) --spef-db $(VIEWS_SPEF_DB) --out build/views

check-views:
	$(PYTHON) scripts/check_views.py --db $(VIEWS_DB) --spef-dir $(VIEWS_SPEF) --spef-db $(VIEWS_SPEF_DB) \
		--models $(VIEWS_MODELS) --out build/viewcheck

# Formal miters of surviving mutants against the RTL, the receive-rule and arrival-rule proofs of
# pimc_rx and the bound of its own pass queue for any input, and the local facts and the bound of
# the pass queue through pimc_corr (tb/formal), each with the variant that must fail.
# sby starts every task of a call at once whatever -j says, so each call runs its tasks in turn.
FORMAL_OUT ?= build/formal
SBY_RUN = sby -f --sequential -j 2

.PHONY: formal queue-streams rtl-equiv

# sequential equivalence of the RTL against the RTL of BASE, at both lane counts
BASE ?= 6aa5338
rtl-equiv:
	scripts/rtl_equiv.sh $(BASE) 3
	scripts/rtl_equiv.sh $(BASE) 4

# random streams of the pass queue count through pimc_corr, at its flight list of 32, at the list
# of 16 of 60eb8cf and at one of 8
queue-streams:
	scripts/queue_streams.sh

formal:
	mkdir -p $(FORMAL_OUT)
	for proof in mutant96 rx_rule rx_arrival rx_pass_queue; do \
	  $(SBY_RUN) --prefix $(FORMAL_OUT)/$$proof tb/formal/$$proof.sby || exit 1; \
	done
	$(SBY_RUN) --prefix $(FORMAL_OUT)/mutant3_tx tb/formal/mutant3_tx.sby bounded labels_equal
	$(SBY_RUN) --prefix $(FORMAL_OUT)/pass_queue tb/formal/pass_queue.sby sched corr corr_reach \
		sched_buffer_mutant sched_force_mutant corr_flight_mutant corr_ask_without_issue
	$(SBY_RUN) --prefix $(FORMAL_OUT)/pass_queue_bound tb/formal/pass_queue_bound.sby count count_excess_low \
		count_heavy count_free_lanes spacing spacing_20 rtl_heavy rtl_heavy_peak rtl_heavy_host rtl_flight_full \
		rtl_flight_full_depth16 rtl_induct
	$(SBY_RUN) --prefix $(FORMAL_OUT)/pass_queue_corr_bound tb/formal/pass_queue_corr_bound.sby env heavy_47 heavy_48 \
		alternating alternating_depth8 release_room release_room_depth16 run_induct env_lanes4 run_induct_lanes4 flight_induct
	$(SBY_RUN) --prefix $(FORMAL_OUT)/pass_queue_corr_induct tb/formal/pass_queue_corr_induct.sby bound_stream \
		drop_stream run_stream bound_stream_depth16 drop_stream_depth16 run_stream_depth16
	STREAMS_OUT=$(FORMAL_OUT)/streams scripts/queue_streams.sh
