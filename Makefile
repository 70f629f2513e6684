# =====================================================================
# Makefile    Build targets of the halo fold and unfold engine
# =====================================================================

SHELL := /bin/bash
.DELETE_ON_ERROR:
.SHELLFLAGS := -euo pipefail -c

FLOW_HOME ?= /opt/orfs/flow
export TMPDIR ?= /tmp

.PHONY: all
all: place

# ---------------------------------------------------------------------
# Model
# ---------------------------------------------------------------------

# Murphi models of the accumulator's ordering protocol, outside CI
.PHONY: model
model:
	bash formal/run_models.sh build/model
	bash formal/run_models.sh --bad build/model_bad

# Reference model self-test and the generated bench cases
.PHONY: cases
cases:
	python3 model/hfe_model.py --selftest
	python3 model/make_cases.py --check

# ---------------------------------------------------------------------
# Bench
# ---------------------------------------------------------------------

# The bench, its coverage and its mutants on the RTL, as CI runs them
.PHONY: bench
bench: cases
	signoff run signoff/hfe.toml --only lock,design,bench,coverage,mutants -j 8 --out build/signoff/bench

# Root clock gates closed while their unit is idle, on the RTL and on
# three spoiled copies, and the proof behind mutant survivor 95. The gate
# bench wraps the sign-off bench and takes the cell models of its build.
.PHONY: gate-check survivors
gate-check: bench
	bash tb/gate_check.sh --bad build/signoff/bench/bench/models.sv build/gate_check_bad
	bash tb/gate_check.sh build/signoff/bench/bench/models.sv build/gate_check

# The sign-off bench at tracker sizes 64 and 256, after two copies with a
# spoiled block index fail; it takes the cell models of the bench build
.PHONY: tracker-sizes
tracker-sizes: bench
	bash tb/tracker_sizes.sh --bad build/signoff/bench/bench/models.sv build/tracker_sizes_bad
	bash tb/tracker_sizes.sh build/signoff/bench/bench/models.sv build/tracker_sizes

survivors:
	bash formal/run_bank_given.sh --bad build/bank_given_bad
	bash formal/run_bank_given.sh build/bank_given

# The APB register file with the core reset reaching each register on its
# own, swept around the end of a read, after a spoiled copy fails
.PHONY: race-check
race-check:
	bash tb/regs_race.sh --bad build/race_check_bad
	bash tb/regs_race.sh build/race_check

# The solver's port selection against the module before it, after a
# spoiled copy fails
.PHONY: solver-equiv
solver-equiv:
	bash formal/run_solver_equiv.sh --bad build/solver_equiv_bad
	bash formal/run_solver_equiv.sh build/solver_equiv

# ---------------------------------------------------------------------
# Physical design
# ---------------------------------------------------------------------

FLOW_BUILD := build/flow
RESULTS    := $(FLOW_BUILD)/results/hfe
STAMPS     := $(FLOW_BUILD)/stamps

# The platform sets DONT_USE_CELLS after the design settings, so the
# list is given on the command line. DFFHQx4 has no scan twin.
DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*

ORFS = $(MAKE) --no-print-directory -C $(FLOW_HOME) \
    DESIGN_CONFIG=$(CURDIR)/flow/config.mk \
    WORK_HOME=$(CURDIR)/$(FLOW_BUILD) \
    RESULTS_DIR=$(CURDIR)/$(RESULTS) \
    LOG_DIR=$(CURDIR)/$(FLOW_BUILD)/logs/hfe \
    REPORTS_DIR=$(CURDIR)/$(FLOW_BUILD)/reports/hfe \
    OBJECTS_DIR=$(CURDIR)/$(FLOW_BUILD)/objects/hfe \
    DONT_USE_CELLS='$(DONT_USE)'

# A stage depends on the content of its scripts, not on their dates: the
# stamp of a file changes only when its checksum does.
stamp = $(addprefix $(STAMPS)/,$(addsuffix .sum,$(1)))

$(STAMPS)/%.sum: FORCE
	@mkdir -p $(dir $@)
	@sha1sum $* > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

.PHONY: FORCE
FORCE:

# Synthesis runs again, from the start, only when the content of one of
# its inputs changes, the RTL files of design.json included. ORFS itself
# compares dates, and a new checkout gives every file a new one. Of
# design.json only the file list is an input, so a change to the bench
# settings keeps the layout.
RTL_FILES    := $(shell python3 -c "import json; print(' '.join(json.load(open('design.json'))['files']))")
SYNTH_INPUTS := $(call stamp,flow/config.mk flow/synth.tcl flow/synth.sdc $(RTL_FILES)) $(STAMPS)/design_files.sum

$(STAMPS)/design_files.sum: FORCE
	@mkdir -p $(dir $@)
	@echo $(RTL_FILES) | sha1sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(RESULTS)/1_synth.odb: $(SYNTH_INPUTS)
	$(ORFS) clean_synth
	$(ORFS) synth
	cp -p $(RESULTS)/1_2_yosys.v $(RESULTS)/1_synth.v

# Own stages: name, input database, script, further inputs
define stage
$(RESULTS)/$(1).odb: $(RESULTS)/$(2).odb $(call stamp,flow/$(3).tcl flow/common.tcl flow/config.mk $(4))
	$$(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/$(3).tcl RUN_LOG_NAME_STEM=$(1)
	$$(RUN_AFTER)
endef

CONSTRAINTS := constraints/hfe_func.sdc constraints/hfe_common.sdc

$(eval $(call stage,2_1_floorplan,1_synth,floorplan))
$(eval $(call stage,2_2_macros,2_1_floorplan,macros))
$(eval $(call stage,2_3_pins,2_2_macros,pins))
$(eval $(call stage,2_4_pdn,2_3_pins,pdn))
$(eval $(call stage,2_5_scan,2_4_pdn,scan))
$(eval $(call stage,3_1_global_place,2_5_scan,global_place,$(CONSTRAINTS)))
$(eval $(call stage,3_2_scan_chains,3_1_global_place,scan_chains))
$(eval $(call stage,3_3_place,3_2_scan_chains,place,$(CONSTRAINTS)))
$(eval $(call stage,4_1_cts,3_3_place,cts,$(CONSTRAINTS)))
$(eval $(call stage,4_2_clock_taps,4_1_cts,clock_taps,$(CONSTRAINTS) flow/clock_report.tcl flow/clock_balance.tcl))
$(eval $(call stage,4_3_cts_repair,4_2_clock_taps,cts_repair,$(CONSTRAINTS) flow/clock_report.tcl flow/scan_order.tcl))
$(eval $(call stage,5_1_global_route,4_3_cts_repair,global_route,$(CONSTRAINTS) flow/clock_report.tcl))
$(eval $(call stage,5_2_route,5_1_global_route,detail_route,$(CONSTRAINTS)))
$(eval $(call stage,5_3_eco,5_2_route,eco,$(CONSTRAINTS) flow/clock_report.tcl flow/sram_trim.tcl))

# The ECO's parasitics, extracted in a session that saves no database
$(RESULTS)/5_3_eco_before.spef: $(RESULTS)/5_2_route.odb $(call stamp,flow/eco_extract.tcl flow/common.tcl flow/config.mk)
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/eco_extract.tcl RUN_LOG_NAME_STEM=5_3_eco_extract

$(RESULTS)/5_3_eco.odb: $(RESULTS)/5_3_eco_before.spef
$(eval $(call stage,6_final,5_3_eco,final,$(CONSTRAINTS) flow/clock_report.tcl flow/sram_trim.tcl flow/final_swap.tcl))

# The final stage's threshold swaps run in a session of their own
$(RESULTS)/6_final.odb: private RUN_AFTER = $(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/final_swap.tcl RUN_LOG_NAME_STEM=6_final_swap

# GDS: the flow's merge of the final DEF with the cells' GDS. The fakeram
# macros have an abstract only, so their cells stay empty.
$(RESULTS)/6_final.gds: $(RESULTS)/6_final.odb
	$(ORFS) do-gds GDS_ALLOW_EMPTY='fakeram.*'

.PHONY: synth floorplan macros pins pdn scan global-place scan-chains place cts global-route route eco final gds
synth:        $(RESULTS)/1_synth.odb
floorplan:    $(RESULTS)/2_1_floorplan.odb
macros:       $(RESULTS)/2_2_macros.odb
pins:         $(RESULTS)/2_3_pins.odb
pdn:          $(RESULTS)/2_4_pdn.odb
scan:         $(RESULTS)/2_5_scan.odb
global-place: $(RESULTS)/3_1_global_place.odb
scan-chains:  $(RESULTS)/3_2_scan_chains.odb
place:        $(RESULTS)/3_3_place.odb
cts:          $(RESULTS)/4_3_cts_repair.odb
global-route: $(RESULTS)/5_1_global_route.odb
route:        $(RESULTS)/5_2_route.odb
eco:          $(RESULTS)/5_3_eco.odb
final:        $(RESULTS)/6_final.odb
gds:          $(RESULTS)/6_final.gds

# Constraints and taps on the placed block
.PHONY: early
early: $(RESULTS)/3_3_place.odb
	signoff run signoff/hfe.toml --early $<

.PHONY: check-floorplan
check-floorplan: $(RESULTS)/3_3_place.odb
	python3 scripts/check_floorplan.py --config flow/config.mk \
	    --floorplan $(RESULTS)/2_1_floorplan.odb --placed $<

# Supply feed points of the bumps, for [power] in signoff/hfe.toml
.PHONY: bump-sources
bump-sources: $(RESULTS)/2_4_pdn.odb
	python3 flow/bump_sources.py $<

.PHONY: clean-flow
clean-flow:
	rm -rf $(FLOW_BUILD)/results $(FLOW_BUILD)/logs $(FLOW_BUILD)/reports $(FLOW_BUILD)/objects $(STAMPS)

# Hand-off views: GDS, abstract, timing models, netlist, parasitics,
# constraints and power. They are taken from the sign-off's parasitics
# and power runs, so those must have run first.
VIEWS         := build/views
VIEW_CORNERS  := SS TT FF
VIEWS_SIGNOFF := build/signoff
VIEWS_INPUTS  := $(foreach corner,$(VIEW_CORNERS),$(VIEWS_SIGNOFF)/hfe/parasitics/$(corner).spef) \
                 $(foreach load,idle quarter full,$(VIEWS_SIGNOFF)/power_$(load)/report.json)

.PHONY: views views-check
views: $(RESULTS)/6_final.gds $(RESULTS)/6_final.odb
	for file in $(VIEWS_INPUTS); do \
	    test -s $$file || { echo "$$file is missing: run make signoff-run power-runs first"; exit 1; }; \
	done
	rm -rf $(VIEWS)
	mkdir -p $(VIEWS)
	for corner in $(VIEW_CORNERS); do \
	    cp $(VIEWS_SIGNOFF)/hfe/parasitics/$$corner.spef $(VIEWS)/hfe_$$corner.spef; \
	done
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/views_sdc.tcl RUN_LOG_NAME_STEM=7_views_sdc \
	    VIEWS_DIR=$(abspath $(VIEWS))
	for corner in $(VIEW_CORNERS); do \
	    $(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/views.tcl RUN_LOG_NAME_STEM=7_views_$$corner \
	        VIEW_CORNER=$$corner VIEWS_DIR=$(abspath $(VIEWS)); \
	done
	cp $(RESULTS)/6_final.gds $(VIEWS)/hfe.gds
	cp $(RESULTS)/6_final.v $(VIEWS)/hfe.v
	python3 scripts/views_power.py --signoff $(VIEWS_SIGNOFF) --views $(VIEWS)

# Each view read back by the tool that uses it, after the check has
# failed on a spoiled copy
views-check:
	python3 scripts/views_check.py --views $(VIEWS) --work $(FLOW_BUILD)/views_check --selftest
	python3 scripts/views_check.py --views $(VIEWS) --work $(FLOW_BUILD)/views_check

# ---------------------------------------------------------------------
# Sign-off
# ---------------------------------------------------------------------

# The whole sign-off on the final layout, which writes its figures to
# runs/signoff.csv, then the project's own checks of what the command does
# not measure. Every step runs, and the target
# fails at the end if any of them failed.
SIGNOFF_THREADS := 4
OWN_CHECKS := power-ratios design-metrics scan-sim reset-sim check-floorplan sram-lead views views-check

.PHONY: signoff signoff-run $(OWN_CHECKS) power-runs
signoff: $(RESULTS)/6_final.gds
	status=0; \
	$(MAKE) --no-print-directory signoff-run || status=1; \
	for check in $(OWN_CHECKS); do $(MAKE) --no-print-directory $$check || status=1; done; \
	exit $$status

signoff-run: $(RESULTS)/6_final.gds
	signoff run signoff/hfe.toml -j $(SIGNOFF_THREADS) --record --out build/signoff/hfe

# Power of the full-rate, idle and quarter-rate windows, by the same check
power-runs: $(RESULTS)/6_final.odb
	signoff run signoff/hfe.toml --only power -j $(SIGNOFF_THREADS) --out build/signoff/power_full
	signoff run signoff/hfe.toml --only power -j $(SIGNOFF_THREADS) \
	    -D load=quarter -D from=idle_from_ns -D to=idle_to_ns --out build/signoff/power_idle
	signoff run signoff/hfe.toml --only power -j $(SIGNOFF_THREADS) \
	    -D load=quarter -D from=quarter_from_ns -D to=quarter_to_ns --out build/signoff/power_quarter

power-ratios: power-runs
	python3 scripts/power_ratios.py --selftest
	python3 scripts/power_ratios.py

# Shift through every chain, and no unknown control output after reset,
# on the final netlist. Each first shows its planted fault failing.
scan-sim: $(RESULTS)/6_final.odb
	python3 scripts/scan_shift_sim.py --selftest

reset-sim: $(RESULTS)/6_final.odb
	python3 scripts/reset_sim.py --selftest

# Hold buffers of the final layout by path class and mode (a report)
.PHONY: hold-report
hold-report: $(RESULTS)/6_final.odb
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/hold_report.tcl RUN_LOG_NAME_STEM=7_hold_report \
	    HOLD_DB=$(abspath $(RESULTS))/6_final.odb HOLD_POWER=$(abspath build/signoff/hfe/power/instances.tsv)

# SRAM clock lead at SS on the extracted layout; a spoiled copy fails first
sram-lead: $(RESULTS)/6_final.odb
	python3 scripts/sram_lead.py --bad --db $<
	python3 scripts/sram_lead.py --db $<

design-metrics: $(RESULTS)/6_final.odb
	python3 scripts/design_metrics.py --bad --db $<
	python3 scripts/design_metrics.py --db $< --floorplan $(RESULTS)/2_1_floorplan.odb

# The test command of CI: bench and mutants, the gate bench, the bench
# at the other tracker sizes, the survivor and solver proofs, the reset
# race check, the flow through placement, the early sign-off and the
# floorplan rules
.PHONY: test
test: bench gate-check tracker-sizes survivors solver-equiv race-check place early check-floorplan
