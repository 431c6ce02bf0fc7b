# =============================================================================
# Makefile : synthesis and layout of tartu_sch
# =============================================================================

include tools/tools.mk
include flow/settings.mk

SHELL        := /bin/bash
PYTHON_EXE   ?= python3
DESIGN       := tartu_sch
SYNTH_DIR    := build/synth
FLOW_DIR     := build/flow
REPORT_DIR   := $(FLOW_DIR)/reports
LOG_DIR      := $(FLOW_DIR)/logs

RTL_FILES    := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
FLOW_SDC     := sdc/$(DESIGN)_flow.sdc
SYNTH_SDC    := sdc/$(DESIGN)_synth.sdc
FUNC_SDC     := sdc/$(DESIGN)_func.sdc
SDC_FILES    := $(wildcard sdc/$(DESIGN)_*.sdc)
NETLIST      := $(SYNTH_DIR)/$(DESIGN).v
FLOW_COMMON  := flow/settings.tcl flow/settings.mk flow/load.tcl

export SDC_FILE   := $(FLOW_SDC)

.PHONY: all synth floorplan scan_insert pdn place scan_stitch detail_place place_timing \
        cts global_route detail_route eco final gds views flow picture layout_picture check_floorplan check_floorplan_cases clean_flow FORCE
all: flow

# -----------------------------------------------------------------------------
# Content stamps
# -----------------------------------------------------------------------------
# A stage reruns only when the content of one of its inputs changes: the stamp
# is rewritten only when the checksums differ.
define stamp
	@mkdir -p $(@D)
	@md5sum $(filter-out FORCE,$^) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

# STAGE script, input, output stem
define layout_stage
	@mkdir -p $(LOG_DIR) $(REPORT_DIR)
	@echo "$(1): $(2) -> $(FLOW_DIR)/$(3)"
	@STAGE_INPUT=$(2) STAGE_OUTPUT=$(FLOW_DIR)/$(3) REPORT_DIR=$(REPORT_DIR) \
	  $(PNR_RUN) flow/$(1).tcl > $(LOG_DIR)/$(1).log 2>&1 \
	  || { tail -20 $(LOG_DIR)/$(1).log; exit 1; }
endef

# -----------------------------------------------------------------------------
# Synthesis
# -----------------------------------------------------------------------------
$(SYNTH_DIR)/synth.md5: $(RTL_FILES) $(SDC_FILES) tools/synth.tcl flow/settings.mk design.json FORCE
	$(stamp)

$(NETLIST): $(SYNTH_DIR)/synth.md5
	@mkdir -p $(SYNTH_DIR)
	@echo "synthesis: $(words $(RTL_FILES)) files -> $@"
	@$(SYNTH_RUN) $(abspath $(SYNTH_DIR)) $(SYNTH_SDC) $(RTL_FILES) > $(SYNTH_DIR)/synth.log 2>&1 \
	  || { tail -20 $(SYNTH_DIR)/synth.log; exit 1; }
	@mkdir -p $(FLOW_DIR)
	@cp $@ $(FLOW_DIR)/$(DESIGN)_synth.v
	@grep -m1 "cells" $(SYNTH_DIR)/synth.log || true

synth: $(NETLIST)

# -----------------------------------------------------------------------------
# Layout stages
# -----------------------------------------------------------------------------
$(FLOW_DIR)/floorplan.md5: $(NETLIST) $(SDC_FILES) $(FLOW_COMMON) flow/floorplan.tcl FORCE
	$(stamp)
$(FLOW_DIR)/1_floorplan.odb: $(FLOW_DIR)/floorplan.md5
	$(call layout_stage,floorplan,$(NETLIST),1_floorplan)

$(FLOW_DIR)/scan_insert.md5: $(FLOW_DIR)/1_floorplan.odb $(FLOW_COMMON) flow/scan_insert.tcl FORCE
	$(stamp)
$(FLOW_DIR)/2_scan_insert.odb: $(FLOW_DIR)/scan_insert.md5
	$(call layout_stage,scan_insert,$(FLOW_DIR)/1_floorplan.odb,2_scan_insert)

$(FLOW_DIR)/pdn.md5: $(FLOW_DIR)/2_scan_insert.odb $(FLOW_COMMON) flow/pdn.tcl FORCE
	$(stamp)
$(FLOW_DIR)/3_pdn.odb: $(FLOW_DIR)/pdn.md5
	$(call layout_stage,pdn,$(FLOW_DIR)/2_scan_insert.odb,3_pdn)

$(FLOW_DIR)/place.md5: $(FLOW_DIR)/3_pdn.odb $(FLOW_COMMON) flow/place.tcl FORCE
	$(stamp)
$(FLOW_DIR)/4_place.odb: $(FLOW_DIR)/place.md5
	$(call layout_stage,place,$(FLOW_DIR)/3_pdn.odb,4_place)

$(FLOW_DIR)/scan_stitch.md5: $(FLOW_DIR)/4_place.odb $(FLOW_COMMON) flow/scan_stitch.tcl FORCE
	$(stamp)
$(FLOW_DIR)/5_scan_stitch.odb: $(FLOW_DIR)/scan_stitch.md5
	$(call layout_stage,scan_stitch,$(FLOW_DIR)/4_place.odb,5_scan_stitch)

$(FLOW_DIR)/detail_place.md5: $(FLOW_DIR)/5_scan_stitch.odb $(FLOW_COMMON) flow/detail_place.tcl FORCE
	$(stamp)
$(FLOW_DIR)/6_detail_place.odb: $(FLOW_DIR)/detail_place.md5
	$(call layout_stage,detail_place,$(FLOW_DIR)/5_scan_stitch.odb,6_detail_place)

$(FLOW_DIR)/cts.md5: $(FLOW_DIR)/6_detail_place.odb $(SDC_FILES) $(FLOW_COMMON) flow/cts.tcl $(PNR_HOOKS) FORCE
	$(stamp)
$(FLOW_DIR)/7_cts.odb: $(FLOW_DIR)/cts.md5
	$(call layout_stage,cts,$(FLOW_DIR)/6_detail_place.odb,7_cts)

$(FLOW_DIR)/global_route.md5: $(FLOW_DIR)/7_cts.odb $(SDC_FILES) $(FLOW_COMMON) flow/global_route.tcl $(PNR_HOOKS) FORCE
	$(stamp)
$(FLOW_DIR)/8_global_route.odb: $(FLOW_DIR)/global_route.md5
	$(call layout_stage,global_route,$(FLOW_DIR)/7_cts.odb,8_global_route)

$(FLOW_DIR)/detail_route.md5: $(FLOW_DIR)/8_global_route.odb $(SDC_FILES) $(FLOW_COMMON) flow/detail_route.tcl FORCE
	$(stamp)
$(FLOW_DIR)/9_detail_route.odb: $(FLOW_DIR)/detail_route.md5
	$(call layout_stage,detail_route,$(FLOW_DIR)/8_global_route.odb,9_detail_route)

$(FLOW_DIR)/eco.md5: $(FLOW_DIR)/9_detail_route.odb $(SDC_FILES) $(FLOW_COMMON) flow/eco.tcl $(PNR_HOOKS) FORCE
	$(stamp)
$(FLOW_DIR)/10_eco.odb: $(FLOW_DIR)/eco.md5
	$(call layout_stage,eco,$(FLOW_DIR)/9_detail_route.odb,10_eco)

$(FLOW_DIR)/final.md5: $(FLOW_DIR)/10_eco.odb $(SDC_FILES) $(FLOW_COMMON) flow/final.tcl FORCE
	$(stamp)
$(FLOW_DIR)/$(DESIGN)_final.odb: $(FLOW_DIR)/final.md5
	$(call layout_stage,final,$(FLOW_DIR)/10_eco.odb,$(DESIGN)_final)

# -----------------------------------------------------------------------------
# GDS
# -----------------------------------------------------------------------------
# The SRAM models have no layout and stay black boxes, as the kit ships them.
KLAYOUT_TECH := $(PLATFORM_DIR)/KLayout/asap7.lyt
CELL_GDS     := $(foreach vt,$(VT_FLAVOURS),$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)

$(FLOW_DIR)/$(DESIGN)_final.gds: $(FLOW_DIR)/$(DESIGN)_final.odb scripts/write_gds.py
	$(PYTHON_EXE) scripts/write_gds.py --def $(FLOW_DIR)/$(DESIGN)_final.def --tech $(KLAYOUT_TECH) \
	  --lef $(TECH_LEF) $(CELL_LEFS) --gds $(CELL_GDS) --allow-empty 'fakeram.*' --output $@ \
	  > $(LOG_DIR)/gds.log 2>&1 || { tail -20 $(LOG_DIR)/gds.log; exit 1; }
	@tail -1 $(LOG_DIR)/gds.log

# -----------------------------------------------------------------------------
# Hand-off views
# -----------------------------------------------------------------------------
# Each corner's timing model is written in a session of its own: with both
# corners loaded, the fast model takes the slow clock-to-output delays.
HANDOFF_DIR  := build/handoff
VIEW_WORK    := $(FLOW_DIR)/views
VIEW_THREADS ?= 8
VIEW_MODES   := func shift capture mbist
VIEW_SIMS    := scan_shift bist_sim bist_fault bist_fault_unexpected

.PHONY: views_simulations views_cases

# STEP, CORNER, MODE
define view_run
	@mkdir -p $(HANDOFF_DIR) $(VIEW_WORK) $(LOG_DIR)
	@STAGE_INPUT=$(FLOW_DIR)/$(DESIGN)_final.odb VIEW_DIR=$(HANDOFF_DIR) VIEW_WORK=$(VIEW_WORK) \
	  VIEW_THREADS=$(VIEW_THREADS) VIEW_STEP=$(1) VIEW_CORNER=$(2) VIEW_MODE=$(3) \
	  $(PNR_RUN) flow/views.tcl > $(LOG_DIR)/views_$(1)_$(2)$(3:%=_%).log 2>&1 \
	  || { tail -20 $(LOG_DIR)/views_$(1)_$(2)$(3:%=_%).log; exit 1; }
endef

# STEP, CORNER, MODE, constraints
define read_back
	@READBACK_STEP=$(1) VIEW_CORNER=$(2) VIEW_MODE=$(3) READBACK_SDC=$(4) VIEW_DIR=$(HANDOFF_DIR) \
	  VIEW_WORK=$(VIEW_WORK) VIEW_THREADS=$(VIEW_THREADS) \
	  $(PNR_RUN) scripts/read_back_views.tcl > $(VIEW_WORK)/read_$(1)_$(2)$(3:%=_%).log 2>&1 \
	  || { tail -20 $(VIEW_WORK)/read_$(1)_$(2)$(3:%=_%).log; exit 1; }
endef

$(VIEW_WORK)/views.md5: $(FLOW_DIR)/$(DESIGN)_final.odb $(SDC_FILES) flow/settings.tcl flow/views.tcl FORCE
	$(stamp)

# Models, abstract and parasitics first, since each mode is timed on the
# parasitics of the slow corner
$(HANDOFF_DIR)/$(DESIGN).lef: $(VIEW_WORK)/views.md5
	$(call view_run,model,ss)
	$(call view_run,model,ff)
	$(call view_run,sdc,ss,func)
	$(call view_run,sdc,ss,shift)
	$(call view_run,sdc,ss,capture)
	$(call view_run,sdc,ss,mbist)

$(HANDOFF_DIR)/$(DESIGN).gds: $(FLOW_DIR)/$(DESIGN)_final.gds
	@mkdir -p $(@D)
	cp $< $@

# The netlist of the layout without taps and fill, as the simulations read it
$(HANDOFF_DIR)/$(DESIGN).v: $(FLOW_DIR)/$(DESIGN)_final.odb scripts/write_netlist.tcl
	@mkdir -p $(@D)
	@$(MAKE) --no-print-directory $(LAYOUT_NETLIST)
	cp $(LAYOUT_NETLIST) $@

$(HANDOFF_DIR)/$(DESIGN)_scan_chains.txt: $(FLOW_DIR)/scan_chains.txt $(HANDOFF_DIR)/$(DESIGN).v \
                                          scripts/write_scan_chains.py
	python3 scripts/write_scan_chains.py --chains $(FLOW_DIR)/scan_chains.txt \
	  --netlist $(HANDOFF_DIR)/$(DESIGN).v --liberty $(LIBS_SS) --output $@

# Each constraint file on the hand-off netlist, and each timing model against
# the flat block at its corner
$(VIEW_WORK)/read_back.done: $(HANDOFF_DIR)/$(DESIGN).lef $(HANDOFF_DIR)/$(DESIGN).v scripts/read_back_views.tcl
	@rm -f $@
	$(call read_back,sdc,ss,func,$(HANDOFF_DIR)/$(DESIGN)_func.sdc)
	$(call read_back,sdc,ss,shift,$(HANDOFF_DIR)/$(DESIGN)_shift.sdc)
	$(call read_back,sdc,ss,capture,$(HANDOFF_DIR)/$(DESIGN)_capture.sdc)
	$(call read_back,sdc,ss,mbist,$(HANDOFF_DIR)/$(DESIGN)_mbist.sdc)
	$(call read_back,flat,ss)
	$(call read_back,model,ss)
	$(call read_back,flat,ff)
	$(call read_back,model,ff)
	@touch $@

VIEW_CHECK_ARGS = --view-dir $(HANDOFF_DIR) --work-dir $(VIEW_WORK) --settings flow/settings.tcl --modes $(VIEW_MODES)

# The netlist simulations run with every result kept, and their summary then
# judges each chain and macro
views_simulations: $(HANDOFF_DIR)/$(DESIGN).v
	-@$(MAKE) --no-print-directory -k scan_shift bist_sim bist_sim_cases
	@mkdir -p $(HANDOFF_DIR)/simulation
	@for run in $(VIEW_SIMS); do \
	  cp $(CHECK_DIR)/$$run.log $(HANDOFF_DIR)/simulation/ 2>/dev/null || true; \
	  cp $(CHECK_DIR)/$$run.status $(HANDOFF_DIR)/simulation/ 2>/dev/null || true; \
	done

# The hand-off set: every step runs, the manifest is written last, and any
# failed check fails the target
views: $(HANDOFF_DIR)/$(DESIGN).lef $(HANDOFF_DIR)/$(DESIGN).gds $(HANDOFF_DIR)/$(DESIGN).v \
       $(HANDOFF_DIR)/$(DESIGN)_scan_chains.txt $(VIEW_WORK)/read_back.done views_simulations
	@status=0; \
	python3 scripts/check_views.py $(VIEW_CHECK_ARGS) --output $(HANDOFF_DIR)/$(DESIGN)_view_checks.txt \
	  || status=1; \
	python3 scripts/write_test_results.py --chains $(HANDOFF_DIR)/$(DESIGN)_scan_chains.txt \
	  --simulation $(HANDOFF_DIR)/simulation --output $(HANDOFF_DIR)/$(DESIGN)_test_results.txt || status=1; \
	python3 scripts/write_manifest.py --folder $(HANDOFF_DIR) --database $(FLOW_DIR)/$(DESIGN)_final.odb \
	  --stamps $(SYNTH_DIR)/synth.md5 $(FLOW_DIR)/*.md5 --layout-commit "$(LAYOUT_COMMIT)" \
	  --output $(HANDOFF_DIR)/$(DESIGN)_manifest.txt || status=1; \
	exit $$status

# Each check of the views must fail on a bad copy of its input: constraints
# that name a port the block lacks, a pin on the wrong layer, a model arc 5 ps
# off, two flip-flops of a chain swapped, and a failing scan and BIST log.
VIEW_CASES := $(VIEW_WORK)/cases
views_cases: $(VIEW_WORK)/read_back.done $(HANDOFF_DIR)/$(DESIGN)_scan_chains.txt
	@rm -rf $(VIEW_CASES)
	@mkdir -p $(VIEW_CASES)/views $(VIEW_CASES)/simulation
	@ln -s $(abspath $(HANDOFF_DIR))/$(DESIGN).v $(abspath $(HANDOFF_DIR))/$(DESIGN)_ss.spef $(VIEW_CASES)/views/
	@sed 's/get_ports {ing_valid}/get_ports {ing_valid_spare}/' $(HANDOFF_DIR)/$(DESIGN)_func.sdc \
	  > $(VIEW_CASES)/views/$(DESIGN)_func.sdc
	@cp $(VIEW_WORK)/sdc_func_written.txt $(VIEW_CASES)/
	@-READBACK_STEP=sdc VIEW_CORNER=ss VIEW_MODE=func READBACK_SDC=$(VIEW_CASES)/views/$(DESIGN)_func.sdc \
	  VIEW_DIR=$(VIEW_CASES)/views VIEW_WORK=$(VIEW_CASES) VIEW_THREADS=$(VIEW_THREADS) \
	  $(PNR_RUN) scripts/read_back_views.tcl > $(VIEW_CASES)/read_sdc_ss_func.log 2>&1
	python3 scripts/check_views.py $(VIEW_CHECK_ARGS:$(VIEW_WORK)=$(VIEW_CASES)) --checks sdc \
	  --output $(VIEW_CASES)/sdc.txt > $(VIEW_CASES)/sdc.log; test $$? = 1 && grep "FAIL  sdc func" $(VIEW_CASES)/sdc.log
	@awk '!done && /LAYER M4 ;/ {sub("M4", "M3"); done = 1} {print}' $(HANDOFF_DIR)/$(DESIGN).lef \
	  > $(VIEW_CASES)/views/$(DESIGN).lef
	python3 scripts/check_views.py $(VIEW_CHECK_ARGS:$(HANDOFF_DIR)=$(VIEW_CASES)/views) --checks lef \
	  --output $(VIEW_CASES)/lef.txt > $(VIEW_CASES)/lef.log; test $$? = 1 && grep "FAIL  lef" $(VIEW_CASES)/lef.log
	@cp $(VIEW_WORK)/ports_*.txt $(VIEW_WORK)/read_model_*.log $(VIEW_CASES)/
	@awk 'NR == 1 {$$4 = $$4 + 5} {print}' $(VIEW_WORK)/ports_model_ss.txt > $(VIEW_CASES)/ports_model_ss.txt
	python3 scripts/check_views.py $(VIEW_CHECK_ARGS:$(VIEW_WORK)=$(VIEW_CASES)) --checks liberty \
	  --output $(VIEW_CASES)/liberty.txt > $(VIEW_CASES)/liberty.log; \
	  test $$? = 1 && grep "FAIL  liberty ss" $(VIEW_CASES)/liberty.log
	@awk '$$1 == 3 && $$2 == 5 {held = $$0; next} {print} $$1 == 3 && $$2 == 6 {print held}' \
	  $(FLOW_DIR)/scan_chains.txt > $(VIEW_CASES)/scan_chains.txt
	! python3 scripts/write_scan_chains.py --chains $(VIEW_CASES)/scan_chains.txt \
	  --netlist $(HANDOFF_DIR)/$(DESIGN).v --liberty $(LIBS_SS) --output $(VIEW_CASES)/scan_chains_traced.txt
	@$(MAKE) --no-print-directory scan_shift_cases > $(VIEW_CASES)/scan_shift_cases.log 2>&1
	@cp $(HANDOFF_DIR)/simulation/* $(VIEW_CASES)/simulation/
	@for suffix in log status; do \
	  cp $(CHECK_DIR)/scan_shift_bad.$$suffix $(VIEW_CASES)/simulation/scan_shift.$$suffix; \
	  cp $(HANDOFF_DIR)/simulation/bist_fault.$$suffix $(VIEW_CASES)/simulation/bist_sim.$$suffix; \
	done
	! python3 scripts/write_test_results.py --chains $(HANDOFF_DIR)/$(DESIGN)_scan_chains.txt \
	  --simulation $(VIEW_CASES)/simulation --output $(VIEW_CASES)/test_results.txt
	@echo "views_cases: every check failed on its bad input"

# Functional-mode timing of the placed design
$(FLOW_DIR)/place_timing.md5: $(FLOW_DIR)/6_detail_place.odb $(FUNC_SDC) $(FLOW_COMMON) flow/report_timing.tcl FORCE
	$(stamp)
$(REPORT_DIR)/place_timing_func.rpt: $(FLOW_DIR)/place_timing.md5
	@mkdir -p $(LOG_DIR)
	@STAGE_INPUT=$(FLOW_DIR)/6_detail_place.odb STAGE_OUTPUT=$(FLOW_DIR)/6_detail_place \
	  REPORT_DIR=$(REPORT_DIR) SDC_FILE=$(FUNC_SDC) TIMING_REPORT=$@ \
	  $(PNR_RUN) flow/report_timing.tcl > $(LOG_DIR)/place_timing.log 2>&1 \
	  || { tail -20 $(LOG_DIR)/place_timing.log; exit 1; }
	@head -4 $@
	@tail -1 $@

floorplan:    $(FLOW_DIR)/1_floorplan.odb
scan_insert:  $(FLOW_DIR)/2_scan_insert.odb
pdn:          $(FLOW_DIR)/3_pdn.odb
place:        $(FLOW_DIR)/4_place.odb
scan_stitch:  $(FLOW_DIR)/5_scan_stitch.odb
detail_place: $(FLOW_DIR)/6_detail_place.odb
cts:          $(FLOW_DIR)/7_cts.odb
global_route: $(FLOW_DIR)/8_global_route.odb
detail_route: $(FLOW_DIR)/9_detail_route.odb
eco:          $(FLOW_DIR)/10_eco.odb
final:        $(FLOW_DIR)/$(DESIGN)_final.odb
gds:          $(FLOW_DIR)/$(DESIGN)_final.gds
place_timing: $(REPORT_DIR)/place_timing_func.rpt
flow:         detail_place place_timing

# -----------------------------------------------------------------------------
# Checks and pictures
# -----------------------------------------------------------------------------
check_floorplan: $(FLOW_DIR)/6_detail_place.odb
	python3 scripts/check_floorplan.py --def $(FLOW_DIR)/6_detail_place.def \
	  --settings flow/settings.tcl --lef $(TECH_LEF) $(CELL_LEFS)

# The check must pass the good case and fail the bad one
FLOORPLAN_CASES := tests/cases/floorplan
check_floorplan_cases:
	python3 scripts/check_floorplan.py --def $(FLOORPLAN_CASES)/placed_good.def \
	  --settings $(FLOORPLAN_CASES)/settings.tcl --lef $(FLOORPLAN_CASES)/cells.lef
	! python3 scripts/check_floorplan.py --def $(FLOORPLAN_CASES)/placed_bad.def \
	  --settings $(FLOORPLAN_CASES)/settings.tcl --lef $(FLOORPLAN_CASES)/cells.lef

layout_picture: $(FLOW_DIR)/$(DESIGN)_final.odb scripts/draw_layout.py
	@mkdir -p doc/images $(LOG_DIR)
	$(PYTHON_EXE) scripts/draw_layout.py --def $(FLOW_DIR)/$(DESIGN)_final.def \
	  --lef $(TECH_LEF) $(CELL_LEFS) --output doc/images/layout.png \
	  > $(LOG_DIR)/layout_picture.log 2>&1 || { tail -20 $(LOG_DIR)/layout_picture.log; exit 1; }
	@tail -1 $(LOG_DIR)/layout_picture.log

picture: $(FLOW_DIR)/6_detail_place.odb
	@mkdir -p doc/images
	DEF_FILE=$(FLOW_DIR)/6_detail_place.def IMAGE_FILE=doc/images/placement.png \
	  $(DRAW_RUN) scripts/draw_placement.tcl > $(LOG_DIR)/picture.log 2>&1

clean_flow:
	rm -rf $(FLOW_DIR) $(SYNTH_DIR)

FORCE:

# =============================================================================
# Tests, models and sign-off
# =============================================================================
include tools/checks.mk

SIGNOFF        := signoff
SIGNOFF_CONFIG := signoff/$(DESIGN).toml
TEST_DIR       := build/test
CORE_TESTS     := basic multicast hot latency collision atomicswitch fullport reserve onebank \
                  emptygroup backpressure reset burst sorted workload headrace grantwait grantorder replicaorder \
                  limitzero dropfill tap rewrite closedgroup closedatomic onelist roundrobin
TEST_STEPS     := test_model test_units test_core test_bench

.PHONY: test $(TEST_STEPS) model early ci signoff

# Each step counts once in the summary line, and a failed step fails the target
test:
	@mkdir -p $(TEST_DIR)
	@passed=0; failed=0; \
	for step in $(TEST_STEPS); do \
	  if $(MAKE) --no-print-directory $$step; then passed=$$((passed + 1)); \
	  else failed=$$((failed + 1)); echo "step $$step failed"; fi; \
	done; \
	echo "$$passed passed, $$failed failed"; \
	test $$failed = 0

# Reference model and its generated cases
test_model:
	python3 -m pytest -q -p no:cacheprovider model
	@mkdir -p $(TEST_DIR)/cases
	python3 model/gen_cases.py --out $(TEST_DIR)/cases
	cmp tests/cases/errors.hex $(TEST_DIR)/cases/errors.hex
	cmp tests/cases/errors_bad.hex $(TEST_DIR)/cases/errors_bad.hex

# Unit benches of the peripheral units, with one run that must fail
test_units:
	python3 tests/periph/run_tests.py --extra "$(UNIT_CELL_MODELS)" \
	  --log-dir $(TEST_DIR)/units --command '$(UNIT_SIM_COMMAND)'

# Core tests, one seed each, four at a time
test_core: $(TEST_DIR)/core.f
	@printf '%s\n' $(CORE_TESTS) | xargs -P 4 -I{} sh -c \
	  '$(CORE_SIM_COMMAND) +test={} +seed=1 > $(TEST_DIR)/core_{}.log 2>&1; \
	   grep -q "BENCH PASS" $(TEST_DIR)/core_{}.log && ! grep -q "BENCH FAIL" $(TEST_DIR)/core_{}.log \
	   && echo "core {}: pass" || { echo "core {}: FAIL"; exit 255; }'

$(TEST_DIR)/core.f: design.json Makefile
	@mkdir -p $(@D)
	@printf '%s\n' $(RTL_FILES) $(SRAM_MODELS) $(UNIT_CELL_MODELS) tests/core/core_tb.sv > $@

# The top-level testbench, as the sign-off command runs it
test_bench:
	$(SIGNOFF) run $(SIGNOFF_CONFIG) --only lock,design,bench --out build/signoff-bench

# Protocol models (outside CI): each as written passes, each fault setting fails
model:
	model/murphi/run.sh fault

# Targets that the sign-off command does not measure, on the final layout
CHECK_DEF    := $(FLOW_DIR)/$(DESIGN)_final.def
TARGET_CASES := tests/cases/targets
FINAL_CHECKS := check_slvt check_hold_buffers check_chain_balance check_utilization
.PHONY: check_slack check_slack_cases check_targets check_slvt check_hold_buffers check_chain_balance \
        check_utilization check_ir check_targets_cases
check_targets: $(FINAL_CHECKS) check_ir
check_slvt: $(FLOW_DIR)/$(DESIGN)_final.odb
	python3 scripts/check_slvt.py --def $(CHECK_DEF)
check_hold_buffers: $(FLOW_DIR)/$(DESIGN)_final.odb
	python3 scripts/check_hold_buffers.py --def $(CHECK_DEF) --lef $(TECH_LEF) $(CELL_LEFS)
check_chain_balance: $(FLOW_DIR)/$(DESIGN)_final.odb
	python3 scripts/check_chain_balance.py --def $(CHECK_DEF) --settings flow/settings.tcl \
	  --lef $(TECH_LEF) $(CELL_LEFS)
# UTILIZATION_FLAGS=--pending signoff/pending lets a listed miss pass (CI)
UTILIZATION_FLAGS :=
check_utilization: $(FLOW_DIR)/$(DESIGN)_final.odb
	python3 scripts/check_utilization.py --def $(CHECK_DEF) --lef $(TECH_LEF) $(CELL_LEFS) $(UTILIZATION_FLAGS)

# IR drop of the greater of the workload and the BIST run, scaled to 1.25 times
check_ir:
	python3 scripts/check_ir.py --reports build/signoff-full/report.json build/signoff-bist/report.json \
	  --def $(CHECK_DEF)

# Each target script passes its good case and fails its bad ones
check_targets_cases:
	python3 scripts/check_slvt.py --def $(TARGET_CASES)/placed_good.def
	! python3 scripts/check_slvt.py --def $(TARGET_CASES)/placed_bad.def
	python3 scripts/check_hold_buffers.py --def $(TARGET_CASES)/placed_good.def --lef $(TARGET_CASES)/cells.lef
	! python3 scripts/check_hold_buffers.py --def $(TARGET_CASES)/placed_bad.def --lef $(TARGET_CASES)/cells.lef
	python3 scripts/check_chain_balance.py --def $(TARGET_CASES)/placed_good.def \
	  --settings $(TARGET_CASES)/settings.tcl --lef $(TARGET_CASES)/cells.lef
	! python3 scripts/check_chain_balance.py --def $(TARGET_CASES)/placed_bad.def \
	  --settings $(TARGET_CASES)/settings.tcl --lef $(TARGET_CASES)/cells.lef
	python3 scripts/check_ir.py --reports '$(TARGET_CASES)/ir_good/*.json'
	! python3 scripts/check_ir.py --reports '$(TARGET_CASES)/ir_bad/*.json'
	! python3 scripts/check_ir.py --reports '$(TARGET_CASES)/ir_none/*.json'
	python3 scripts/check_ir.py --reports 'tests/cases/ir/same_layout/*.json' \
	  --def tests/cases/utilization/routed_good.def
	! python3 scripts/check_ir.py --reports 'tests/cases/ir/other_layout/*.json' \
	  --def tests/cases/utilization/routed_good.def
	! python3 scripts/check_ir.py --reports 'tests/cases/ir/rail_missing/*.json' \
	  --def tests/cases/utilization/routed_good.def
	python3 scripts/check_utilization.py --def tests/cases/utilization/routed_good.def \
	  --lef tests/cases/utilization/cells.lef
	! python3 scripts/check_utilization.py --def tests/cases/utilization/routed_bad.def \
	  --lef tests/cases/utilization/cells.lef
	python3 scripts/check_utilization.py --def tests/cases/utilization/routed_bad.def \
	  --lef tests/cases/utilization/cells.lef --pending tests/cases/utilization/pending_listed
	! python3 scripts/check_utilization.py --def tests/cases/utilization/routed_good.def \
	  --lef tests/cases/utilization/cells.lef --pending tests/cases/utilization/pending_listed
	! python3 scripts/check_utilization.py --def tests/cases/utilization/routed_bad.def \
	  --lef tests/cases/utilization/cells.lef --pending tests/cases/utilization/pending_other

# Power of a sign-off run by part, from its per-instance table, report,
# configuration and layout
POWER_RUN   := build/signoff-full
POWER_DEF   := $(CHECK_DEF)
POWER_TABLE := $(POWER_RUN)/power_breakdown.rst
POWER_CASES := tests/cases/power
POWER_CASE_ARGS := --report $(POWER_CASES)/report.json --config $(POWER_CASES)/config.toml \
                   --def $(POWER_CASES)/layout.def
.PHONY: power_breakdown power_breakdown_cases
# The standard cells must draw at most 35.0 mW on the workload.
POWER_LIMIT_MW := 35.0
power_breakdown:
	python3 scripts/power_breakdown.py --instances $(POWER_RUN)/power/instances.tsv \
	  --report $(POWER_RUN)/report.json --config $(SIGNOFF_CONFIG) --def $(POWER_DEF) --out $(POWER_TABLE) \
	  --limit $(POWER_LIMIT_MW)

# The split passes its good case and fails on an unparsable line, on a sum
# that disagrees with the report, and on standard cells over a limit
power_breakdown_cases:
	python3 scripts/power_breakdown.py --instances $(POWER_CASES)/instances_good.tsv $(POWER_CASE_ARGS)
	! python3 scripts/power_breakdown.py --instances $(POWER_CASES)/instances_unparsable.tsv $(POWER_CASE_ARGS)
	! python3 scripts/power_breakdown.py --instances $(POWER_CASES)/instances_sum.tsv $(POWER_CASE_ARGS)
	! python3 scripts/power_breakdown.py --instances $(POWER_CASES)/instances_good.tsv $(POWER_CASE_ARGS) --limit 0.01

# Negative placed slack must stand in the pending list
check_slack: $(REPORT_DIR)/place_timing_func.rpt
	python3 scripts/check_slack.py --report $<

# TAP budgets of every mode on the synthesized netlist: tms and tdi count from
# the falling tck edge, and tdo_en has the budget of tdo
.PHONY: check_tap_budgets
check_tap_budgets: $(NETLIST) tests/timing/tap_budgets.tcl $(SDC_FILES)
	@for mode in func shift capture mbist; do \
	  TIMING_MODE=$$mode TIMING_NETLIST=$(NETLIST) $(PNR_RUN) -threads 2 tests/timing/tap_budgets.tcl \
	    > $(SYNTH_DIR)/tap_budgets_$$mode.log 2>&1 || { tail -20 $(SYNTH_DIR)/tap_budgets_$$mode.log; exit 1; }; \
	  grep -c "^pass" $(SYNTH_DIR)/tap_budgets_$$mode.log | sed "s/^/$$mode: passed /"; \
	done

# -----------------------------------------------------------------------------
# Checks of the routed layout
# -----------------------------------------------------------------------------
# The routed database and the final one, after the ECO, each get their wires
# counted and their rules checked. The final layout is timed in each mode at
# each corner, in a session of its own, on its extracted parasitics. Slack of
# the routed database ahead of the ECO is not judged, because the ECO stage is
# where the flow repairs the last violations; make routed_timing reports it.
ROUTED_STAGES          := routed final
ROUTED_MODES           := func shift capture mbist
ROUTED_CORNERS         := ss ff
ROUTED_THREADS         := 2
ROUTED_JOBS            := 4
ROUTED_DATABASE_routed := $(FLOW_DIR)/9_detail_route.odb
ROUTED_DATABASE_final  := $(FLOW_DIR)/$(DESIGN)_final.odb
ROUTED_SPEF_routed     := $(FLOW_DIR)/9_detail_route.spef
ROUTED_SPEF_final      := $(FLOW_DIR)/$(DESIGN)_final.spef
ROUTED_DRC_routed      := $(REPORT_DIR)/detail_route_drc.rpt $(REPORT_DIR)/routed_drc.rpt
ROUTED_DRC_final       := $(REPORT_DIR)/final_drc.rpt
ROUTED_TIMING          := $(foreach corner,$(ROUTED_CORNERS), \
                            $(foreach mode,$(ROUTED_MODES),$(REPORT_DIR)/final_timing_$(corner)_$(mode).rpt))

# STEP, STAGE, CORNER, output, and MODE for timing. The rule check's report
# goes beside the output.
define routed_run
	@mkdir -p $(LOG_DIR) $(REPORT_DIR)
	@ROUTED_STEP=$(1) ROUTED_STAGE=$(2) ROUTED_CORNER=$(3) ROUTED_OUTPUT=$(4) ROUTED_MODE=$(5) \
	  ROUTED_DATABASE=$(ROUTED_DATABASE_$(2)) ROUTED_SPEF=$(ROUTED_SPEF_$(2)) \
	  ROUTED_DRC=$(dir $(4))$(2)_drc.rpt ROUTED_THREADS=$(ROUTED_THREADS) \
	  $(PNR_RUN) scripts/report_routed.tcl > $(LOG_DIR)/report_$(1)_$(2)$(5:%=_$(3)_%).log 2>&1 \
	  || { tail -20 $(LOG_DIR)/report_$(1)_$(2)$(5:%=_$(3)_%).log; exit 1; }
endef

# Written by the stages themselves. The ECO's router report stands where its
# summary counts a route.
$(ROUTED_SPEF_final): $(ROUTED_DATABASE_final)
$(REPORT_DIR)/detail_route_drc.rpt: $(ROUTED_DATABASE_routed)
$(REPORT_DIR)/eco_summary.rpt: $(FLOW_DIR)/10_eco.odb

$(ROUTED_SPEF_routed): $(ROUTED_DATABASE_routed) scripts/report_routed.tcl
	$(call routed_run,extract,routed,ss,$@)

# Wires and rules of each database
$(REPORT_DIR)/routed_wiring.rpt $(REPORT_DIR)/routed_drc.rpt &: $(ROUTED_DATABASE_routed) \
                                                                scripts/report_routed.tcl $(PNR_HOOKS)
	$(call routed_run,wiring,routed,ss,$(REPORT_DIR)/routed_wiring.rpt)
$(REPORT_DIR)/final_wiring.rpt $(REPORT_DIR)/final_drc.rpt &: $(ROUTED_DATABASE_final) \
                                                              scripts/report_routed.tcl $(PNR_HOOKS)
	$(call routed_run,wiring,final,ss,$(REPORT_DIR)/final_wiring.rpt)

# Timing of each database, by CORNER_MODE
$(REPORT_DIR)/routed_timing_%.rpt: $(ROUTED_DATABASE_routed) $(ROUTED_SPEF_routed) $(SDC_FILES) \
                                   scripts/report_routed.tcl
	$(call routed_run,timing,routed,$(word 1,$(subst _, ,$*)),$@,$(word 2,$(subst _, ,$*)))
$(REPORT_DIR)/final_timing_%.rpt: $(ROUTED_DATABASE_final) $(ROUTED_SPEF_final) $(SDC_FILES) \
                                  scripts/report_routed.tcl
	$(call routed_run,timing,final,$(word 1,$(subst _, ,$*)),$@,$(word 2,$(subst _, ,$*)))

.PHONY: check_routing check_routed_slack check_routing_cases check_routing_layout_cases
check_routing: $(foreach stage,$(ROUTED_STAGES),$(ROUTED_DRC_$(stage)) $(REPORT_DIR)/$(stage)_wiring.rpt) \
               $(REPORT_DIR)/eco_summary.rpt
	@status=0; \
	python3 scripts/check_routing.py --stage routed --drc $(ROUTED_DRC_routed) \
	  --wiring $(REPORT_DIR)/routed_wiring.rpt || status=1; \
	python3 scripts/check_routing.py --stage final --drc $(ROUTED_DRC_final) \
	  --eco-summary $(REPORT_DIR)/eco_summary.rpt --eco-drc $(REPORT_DIR)/eco_drc.rpt \
	  --wiring $(REPORT_DIR)/final_wiring.rpt || status=1; \
	exit $$status

check_routed_slack: $(ROUTED_TIMING)
	python3 scripts/check_slack.py --report $(ROUTED_TIMING)

.PHONY: routed_timing
routed_timing: $(foreach corner,$(ROUTED_CORNERS),$(foreach mode,$(ROUTED_MODES),$(REPORT_DIR)/routed_timing_$(corner)_$(mode).rpt))
	@grep -h "slack" $^ | head -40

# Each check must exit 1 on a bad report of its own and name the failure. The
# cases hold negative slack that the pending list lacks, a pending row whose
# slack is met, reports cut short or missing, router violations, an unrouted
# net and open ones.

# COMMAND, failure
define fails_with
	@echo "$(1)"
	@out=$$($(1) 2>&1); status=$$?; echo "$$out"; test $$status = 1 && echo "$$out" | grep -qF -- '$(2)'
endef

SLACK_CASES   := tests/cases/slack
ROUTING_CASES := tests/cases/routing
CHECK_SLACK   := python3 scripts/check_slack.py
CHECK_ROUTING := python3 scripts/check_routing.py
check_slack_cases:
	$(call fails_with,$(CHECK_SLACK) --report $(SLACK_CASES)/negative_setup.rpt \
	  --pending $(SLACK_CASES)/pending_empty,FAIL  placed_setup_func  -12.5 ps)
	$(CHECK_SLACK) --report $(SLACK_CASES)/final_timing_ss_func.rpt \
	  $(SLACK_CASES)/final_timing_ff_shift_negative_hold.rpt --pending $(SLACK_CASES)/pending_listed
	$(call fails_with,$(CHECK_SLACK) --report $(SLACK_CASES)/final_timing_ff_shift_negative_hold.rpt \
	  --pending $(SLACK_CASES)/pending_empty,FAIL  final_hold_shift_ff  -3.2 ps)
	$(call fails_with,$(CHECK_SLACK) --report $(SLACK_CASES)/final_timing_ss_func.rpt \
	  --pending $(SLACK_CASES)/pending_listed_met,FAIL  final_setup_func_ss  12.5 ps is met)
	$(call fails_with,$(CHECK_SLACK) --report $(SLACK_CASES)/final_timing_ss_func_cut.rpt \
	  --pending $(SLACK_CASES)/pending_empty,func_cut.rpt: unexpected line)
	$(call fails_with,$(CHECK_SLACK) --report $(SLACK_CASES)/final_timing_ss_func.rpt \
	  $(SLACK_CASES)/final_timing_ff_absent.rpt --pending $(SLACK_CASES)/pending_empty,absent.rpt is missing)

# The report step must find an unrouted net, opens and rule faults in a copy
# of the final layout broken on purpose
ROUTED_DATABASE_faulty := $(FLOW_DIR)/faulty/$(DESIGN)_faulty.odb
FAULTY_WIRING          := $(FLOW_DIR)/faulty/faulty_wiring.rpt
check_routing_layout_cases: $(ROUTED_DATABASE_final) scripts/break_routing.tcl scripts/report_routed.tcl
	@mkdir -p $(dir $(ROUTED_DATABASE_faulty))
	@BREAK_INPUT=$(ROUTED_DATABASE_final) BREAK_OUTPUT=$(ROUTED_DATABASE_faulty) \
	  $(PNR_RUN) scripts/break_routing.tcl > $(LOG_DIR)/break_routing.log 2>&1 \
	  || { tail -20 $(LOG_DIR)/break_routing.log; exit 1; }
	$(call routed_run,wiring,faulty,ss,$(FAULTY_WIRING))
	@rm -f $(ROUTED_DATABASE_faulty)
	$(call fails_with,$(CHECK_ROUTING) --stage faulty --drc $(dir $(FAULTY_WIRING))faulty_drc.rpt \
	  --pending $(ROUTING_CASES)/pending_empty,FAIL  faulty_drc)
	$(call fails_with,$(CHECK_ROUTING) --stage faulty --wiring $(FAULTY_WIRING) \
	  --pending $(ROUTING_CASES)/pending_empty,FAIL  faulty_unrouted_nets  1 of)
	$(call fails_with,$(CHECK_ROUTING) --stage faulty --wiring $(FAULTY_WIRING) \
	  --pending $(ROUTING_CASES)/pending_empty,FAIL  faulty_open_nets)

check_routing_cases:
	$(CHECK_ROUTING) --stage routed --drc $(ROUTING_CASES)/drc_clean.rpt \
	  --wiring $(ROUTING_CASES)/wiring_clean.rpt --pending $(ROUTING_CASES)/pending_empty
	$(call fails_with,$(CHECK_ROUTING) --stage routed --drc $(ROUTING_CASES)/drc_violations.rpt \
	  --pending $(ROUTING_CASES)/pending_empty,FAIL  routed_drc  4 violations in 1 reports (2 Metal Spacing, 2 Min Area))
	$(CHECK_ROUTING) --stage routed --drc $(ROUTING_CASES)/drc_violations.rpt --pending $(ROUTING_CASES)/pending_drc
	$(call fails_with,$(CHECK_ROUTING) --stage routed --drc $(ROUTING_CASES)/drc_clean.rpt \
	  --pending $(ROUTING_CASES)/pending_drc,FAIL  routed_drc  0 violations in 1 reports is met)
	$(CHECK_ROUTING) --stage final --drc $(ROUTING_CASES)/drc_clean.rpt --pending $(ROUTING_CASES)/pending_empty \
	  --eco-summary $(ROUTING_CASES)/eco_summary_none.rpt --eco-drc $(ROUTING_CASES)/drc_absent.rpt
	$(call fails_with,$(CHECK_ROUTING) --stage final --drc $(ROUTING_CASES)/drc_clean.rpt \
	  --pending $(ROUTING_CASES)/pending_empty --eco-summary $(ROUTING_CASES)/eco_summary_routed.rpt \
	  --eco-drc $(ROUTING_CASES)/drc_violations.rpt,FAIL  final_drc  4 violations in 2 reports (2 Metal Spacing, 2 Min Area))
	$(call fails_with,$(CHECK_ROUTING) --stage final --drc $(ROUTING_CASES)/drc_clean.rpt \
	  --pending $(ROUTING_CASES)/pending_empty --eco-summary $(ROUTING_CASES)/eco_summary_routed.rpt \
	  --eco-drc $(ROUTING_CASES)/drc_absent.rpt,drc_absent.rpt is missing)
	$(call fails_with,$(CHECK_ROUTING) --stage routed --drc $(ROUTING_CASES)/drc_cut.rpt \
	  --pending $(ROUTING_CASES)/pending_drc,drc_cut.rpt:6: unexpected line)
	$(call fails_with,$(CHECK_ROUTING) --stage routed --drc $(ROUTING_CASES)/drc_absent.rpt \
	  --pending $(ROUTING_CASES)/pending_empty,drc_absent.rpt is missing)
	$(call fails_with,$(CHECK_ROUTING) --stage final --wiring $(ROUTING_CASES)/wiring_faulty.rpt \
	  --pending $(ROUTING_CASES)/pending_empty,FAIL  final_unrouted_nets  1 of)
	$(call fails_with,$(CHECK_ROUTING) --stage final --wiring $(ROUTING_CASES)/wiring_faulty.rpt \
	  --pending $(ROUTING_CASES)/pending_empty,FAIL  final_open_nets  3 of)
	$(call fails_with,$(CHECK_ROUTING) --stage final --wiring $(ROUTING_CASES)/wiring_cut.rpt \
	  --pending $(ROUTING_CASES)/pending_empty,wiring_cut.rpt has no)

# Constraints and taps of the placed layout. Each of the four constraint
# audits takes one slot, so that they run side by side.
early: $(FLOW_DIR)/6_detail_place.odb
	$(SIGNOFF) run $(SIGNOFF_CONFIG) --early $(FLOW_DIR)/6_detail_place.def -j 4 --out build/signoff-early

# Coverage and mutants of the testbench on the RTL
.PHONY: coverage mutants ci_rtl ci_layout
coverage:
	$(SIGNOFF) run $(SIGNOFF_CONFIG) --only coverage -j 2 --out build/signoff-coverage
mutants:
	$(SIGNOFF) run $(SIGNOFF_CONFIG) --only mutants -j 2 --out build/signoff-mutants

# Landing checks in two lines side by side: the tests, coverage and mutants
# on the RTL, and the layout to GDS with the early sign-off beside it, then
# the checks of the routed and final layouts and the equivalence of the final
# netlist
ci:
	$(MAKE) --no-print-directory -j 2 ci_rtl ci_layout

ci_rtl:
	$(MAKE) --no-print-directory test
	$(MAKE) --no-print-directory -j 2 coverage mutants

ci_layout:
	$(MAKE) --no-print-directory flow
	$(MAKE) --no-print-directory check_slack check_slack_cases check_floorplan check_floorplan_cases check_tap_budgets
	$(MAKE) --no-print-directory -j 2 gds early
	$(MAKE) --no-print-directory -k -j $(ROUTED_JOBS) check_routing check_routed_slack check_routing_cases \
	  check_routing_layout_cases
	$(MAKE) --no-print-directory $(FINAL_CHECKS) check_targets_cases power_breakdown_cases UTILIZATION_FLAGS='--pending signoff/pending'
	$(MAKE) --no-print-directory scan_shift scan_shift_cases reset_sim reset_sim_cases
	$(MAKE) --no-print-directory equiv

# Full sign-off of the block, with the BIST case of the power and IR checks
# and the project's own checks beside it, then the scaled IR check on both
# cases and the standard cells' share of the workload power. Every step runs,
# and any failure fails the target.
# SIGNOFF_FLAGS=--record writes the run's figures to runs/signoff.csv.
SIGNOFF_CHECKS := check_floorplan check_slvt check_hold_buffers check_chain_balance check_utilization \
                  scan_shift reset_sim bist_sim bist_sim_cases equiv
SIGNOFF_FLAGS  :=
# The four constraint audits are the long pole (about two and a quarter hours
# of one core each). With eight slots the IR check and the other checks held
# the fourth audit back until the first had ended (run 26: five hours in
# all); twelve let all four run at once.
SIGNOFF_JOBS   := 12
signoff: gds views
	@mkdir -p build
	@{ $(SIGNOFF) run $(SIGNOFF_CONFIG) $(SIGNOFF_FLAGS) -j $(SIGNOFF_JOBS) --out build/signoff-full \
	  > build/signoff-full.log 2>&1; echo $$? > build/signoff-full.status; } & \
	{ $(SIGNOFF) run $(SIGNOFF_CONFIG) -D case=bist --only power,ir -j 2 --out build/signoff-bist \
	  > build/signoff-bist.log 2>&1; echo $$? > build/signoff-bist.status; } & \
	$(MAKE) --no-print-directory -k $(SIGNOFF_CHECKS) > build/signoff-checks.log 2>&1; \
	echo $$? > build/signoff-checks.status; \
	wait; \
	$(MAKE) --no-print-directory check_ir > build/signoff-ir.log 2>&1; echo $$? > build/signoff-ir.status; \
	$(MAKE) --no-print-directory power_breakdown > build/signoff-power.log 2>&1; echo $$? > build/signoff-power.status; \
	for step in full bist checks ir power; do \
	  echo "$$step: exit $$(cat build/signoff-$$step.status)"; tail -3 build/signoff-$$step.log; \
	done; \
	for step in full bist checks ir power; do test "$$(cat build/signoff-$$step.status)" = 0 || exit 1; done
