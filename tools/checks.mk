# =============================================================================
# checks.mk : equivalence and netlist simulation commands
# =============================================================================
# Included by the Makefile after its own variables and tools.mk.

CHECK_DIR      := build/checks
EQUIV_DIR      := build/equiv
CHECK_THREADS  := 4
CHECK_DATABASE ?= $(FLOW_DIR)/$(DESIGN)_final.odb
SCAN_CHAINS    ?= $(FLOW_DIR)/scan_chains.txt
LAYOUT_NETLIST := $(CHECK_DIR)/$(DESIGN)_layout.v
EQUIV_NETLIST  := $(EQUIV_DIR)/in/$(DESIGN)_layout.v
CELL_MODELS    := $(PLATFORM_DIR)/verilog/stdcell
SRAM_MODELS    := tb/models/fakeram_256x64.sv tb/models/fakeram7_2048x39.sv tb/models/fakeram7_256x34.sv
SIM_CHECK      = $(SIM_RUN) -nospecify --threads $(CHECK_THREADS) --build-threads $(CHECK_THREADS) --seed 1

.PHONY: equiv equiv_cases scan_shift scan_shift_cases reset_sim reset_sim_cases bist_sim bist_sim_cases

# -----------------------------------------------------------------------------
# Netlists of the layout
# -----------------------------------------------------------------------------
# The second copy has no scan outputs and is read by the equivalence checker.
$(LAYOUT_NETLIST) $(EQUIV_NETLIST) &: $(CHECK_DATABASE) scripts/write_netlist.tcl
	@mkdir -p $(CHECK_DIR)
	@NETLIST_DATABASE=$(CHECK_DATABASE) NETLIST_OUTPUT=$(LAYOUT_NETLIST) NETLIST_FUNCTIONAL=$(EQUIV_NETLIST) \
	  $(PNR_RUN) -threads $(CHECK_THREADS) scripts/write_netlist.tcl > $(CHECK_DIR)/write_netlist.log 2>&1 \
	  || { tail -20 $(CHECK_DIR)/write_netlist.log; exit 1; }

# -----------------------------------------------------------------------------
# Equivalence of the layout's netlist with the RTL
# -----------------------------------------------------------------------------
# The checker refuses paths through a symbolic link and inputs in its working
# folder, so it runs in the real folder with its inputs in in/.
define EQUIV_JOB
input_paths:
  - ['in/ref.v', 'in/ref.v.boxes']
  - ['in/$(DESIGN)_layout.v', 'in/ref.v.boxes']
verilog_design1_top: '$(DESIGN)'
verilog_design2_top: '$(DESIGN)'
liberty_files: [$(subst $(space),$(comma)$(space),$(strip $(foreach lib,$(LIBS_SS),'$(lib)')))]
mode: replace
golden_x: free
coarse_cells: true
clock: ['clk', 'apb_clk', 'tck']
control_rule: off
constants: {scan_en: 0, scan_mode: 0}
clock_gates: as_enables
hints: ['in/hints']
threads: $(CHECK_THREADS)
budget_wall_s: 3600
report_json: 'report.json'
log_file: 'eqcheck.log'
endef

empty :=
space := $(empty) $(empty)
comma := ,

$(EQUIV_DIR)/in:
	@mkdir -p $@

$(EQUIV_DIR)/job.yaml: tools/checks.mk flow/settings.mk | $(EQUIV_DIR)/in
	$(file >$@,$(EQUIV_JOB))

$(EQUIV_DIR)/in/ref.v: $(RTL_FILES) design.json | $(EQUIV_DIR)/in
	@$(SYNTH) ref --top $(DESIGN) $(addprefix --lib ,$(LIBS_SS)) --remove-port scan_out \
	  --threads $(CHECK_THREADS) --findings $(EQUIV_DIR)/in/ref.findings -o $@ $(RTL_FILES) \
	  > $(EQUIV_DIR)/ref.log 2>&1 || { tail -20 $(EQUIV_DIR)/ref.log; exit 1; }

# A netlist of other sources can keep the search busy for half an hour before
# it gives up, so the sources are held to those of the synthesis stamp first.
equiv: $(EQUIV_DIR)/job.yaml $(EQUIV_DIR)/in/ref.v $(EQUIV_NETLIST) $(NETLIST)
	@md5sum $(RTL_FILES) | cut -d' ' -f1 > $(EQUIV_DIR)/rtl.md5
	@grep '\.sv$$' $(SYNTH_DIR)/synth.md5 | cut -d' ' -f1 | cmp -s - $(EQUIV_DIR)/rtl.md5 \
	  || { echo "equiv: the synthesized netlist was not built from these RTL files"; exit 1; }
	@rm -rf $(EQUIV_DIR)/in/stages $(EQUIV_DIR)/in/hints
	@cp -r $(SYNTH_DIR)/hints $(EQUIV_DIR)/in/hints
	@cd $(EQUIV_DIR) && cd "$$(pwd -P)" && start=$$(date +%s) \
	  && { $(EQUIV_RUN) job.yaml > run.log 2>&1; status=$$?; } \
	  ; echo "equiv: exit $$status after $$(( $$(date +%s) - start )) s"; grep -m1 "Verdict" eqcheck.log \
	  ; exit $$status

# One output buffer turned into an inverter must be found, with exit 1. The
# search takes about ten minutes, so this case stays out of CI.
equiv_cases: equiv
	@rm -rf $(EQUIV_DIR)/case
	@mkdir -p $(EQUIV_DIR)/case/in
	@cp -r $(EQUIV_DIR)/in/ref.v $(EQUIV_DIR)/in/ref.v.boxes $(EQUIV_DIR)/in/stages $(EQUIV_DIR)/case/in/
	@sed -f tests/cases/equiv_output_inverted.sed $(EQUIV_NETLIST) > $(EQUIV_DIR)/case/in/$(DESIGN)_layout.v
	@! cmp -s $(EQUIV_NETLIST) $(EQUIV_DIR)/case/in/$(DESIGN)_layout.v
	@cp $(EQUIV_DIR)/job.yaml $(EQUIV_DIR)/case/
	@cd $(EQUIV_DIR)/case && cd "$$(pwd -P)" \
	  && { $(EQUIV_RUN) job.yaml > run.log 2>&1; status=$$?; } \
	  ; echo "equiv_cases: exit $$status, 1 expected"; grep -m1 "Verdict" eqcheck.log \
	  ; test $$status = 1

# -----------------------------------------------------------------------------
# Cell models for the simulator
# -----------------------------------------------------------------------------
# The kit's models name RVT cells only. Copies are renamed for LVT and SLVT,
# and the shared primitives are kept once.
$(CHECK_DIR)/cells/models.f: $(wildcard $(CELL_MODELS)/asap7sc7p5t_*.v)
	@rm -rf $(@D)
	@mkdir -p $(@D)
	@awk '/^primitive/ {keep = 1} keep {print} /^endprimitive/ {keep = 0}' \
	  $(CELL_MODELS)/asap7sc7p5t_INVBUF_RVT_TT_201020.v > $(@D)/primitives.v
	@for flavour in R L SL; do \
	  for model in $^; do \
	    group=$$(basename $$model | sed 's/_RVT_.*//'); \
	    awk '/^primitive/ {skip = 1} !skip {print} /^endprimitive/ {skip = 0}' $$model \
	      | sed "s/_ASAP7_75t_R\b/_ASAP7_75t_$$flavour/g" > $(@D)/$${group}_$$flavour.v; \
	  done; \
	done
	@ls $(@D)/*.v | sed 's/^/-v /' > $@

# -----------------------------------------------------------------------------
# Scan shift through every chain
# -----------------------------------------------------------------------------
$(CHECK_DIR)/scan.f: $(CHECK_DIR)/cells/models.f $(LAYOUT_NETLIST)
	@printf '%s\n' -f $(CHECK_DIR)/cells/models.f $(SRAM_MODELS) $(LAYOUT_NETLIST) \
	  tests/netlist/tartu_sch_scan_tb.sv > $@

# NAME, data script arguments, file list (scan.f when empty)
define scan_run
	@python3 scripts/write_scan_data.py --chains $(SCAN_CHAINS) --output $(CHECK_DIR)/$(1).mem $(2) \
	  > $(CHECK_DIR)/$(1)_chains.log
	@$(SIM_CHECK) -f $(or $(3),$(CHECK_DIR)/scan.f) --top tartu_sch_scan_tb +chains=$(CHECK_DIR)/$(1).mem \
	  > $(CHECK_DIR)/$(1).log 2>&1; echo $$? > $(CHECK_DIR)/$(1).status
endef

scan_shift: $(CHECK_DIR)/scan.f $(SCAN_CHAINS)
	$(call scan_run,scan_shift,)
	@grep "SCAN" $(CHECK_DIR)/scan_shift.log
	@test "$$(cat $(CHECK_DIR)/scan_shift.status)" = 0 && grep -q "SCAN PASS" $(CHECK_DIR)/scan_shift.log

# A description with one flop left out must fail, and so must the netlist
# with one clock gate's test enable tied low, whose flops then miss shifts
GATE_CUT_NETLIST := $(CHECK_DIR)/$(DESIGN)_layout_gate_cut.v

scan_shift_cases: $(CHECK_DIR)/scan.f $(SCAN_CHAINS)
	$(call scan_run,scan_shift_bad,$$(cat tests/cases/scan_flop_dropped.args))
	@grep "SCAN" $(CHECK_DIR)/scan_shift_bad.log
	@test "$$(cat $(CHECK_DIR)/scan_shift_bad.status)" != 0 && grep -q "SCAN FAIL" $(CHECK_DIR)/scan_shift_bad.log
	@sed -f tests/cases/scan_gate_enable_cut.sed $(LAYOUT_NETLIST) > $(GATE_CUT_NETLIST)
	@! cmp -s $(LAYOUT_NETLIST) $(GATE_CUT_NETLIST)
	@sed 's#^$(LAYOUT_NETLIST)$$#$(GATE_CUT_NETLIST)#' $(CHECK_DIR)/scan.f > $(CHECK_DIR)/scan_gate_cut.f
	$(call scan_run,scan_gate_cut,,$(CHECK_DIR)/scan_gate_cut.f)
	@grep "SCAN" $(CHECK_DIR)/scan_gate_cut.log
	@test "$$(cat $(CHECK_DIR)/scan_gate_cut.status)" != 0 && grep -q "SCAN FAIL" $(CHECK_DIR)/scan_gate_cut.log

# -----------------------------------------------------------------------------
# Control outputs after reset, four states
# -----------------------------------------------------------------------------
$(CHECK_DIR)/reset.f: $(CHECK_DIR)/cells/models.f $(LAYOUT_NETLIST)
	@printf '%s\n' -f $(CHECK_DIR)/cells/models.f $(SRAM_MODELS) $(LAYOUT_NETLIST) \
	  tests/netlist/tartu_sch_reset_tb.sv > $@

reset_sim: $(CHECK_DIR)/reset.f
	@$(SIM_CHECK) -f $< --top tartu_sch_reset_tb > $(CHECK_DIR)/reset_sim.log 2>&1 \
	  || { tail -20 $(CHECK_DIR)/reset_sim.log; exit 1; }
	@grep "RESET PASS" $(CHECK_DIR)/reset_sim.log

# The core reset left out must fail
reset_sim_cases: $(CHECK_DIR)/reset.f
	@! $(SIM_CHECK) -f $< --top tartu_sch_reset_tb $$(cat tests/cases/reset_core_skipped.args) \
	  > $(CHECK_DIR)/reset_sim_bad.log 2>&1
	@grep "RESET FAIL" $(CHECK_DIR)/reset_sim_bad.log

# -----------------------------------------------------------------------------
# March C- BIST through the TAP
# -----------------------------------------------------------------------------
BIST_CASES := tests/cases/bist

$(CHECK_DIR)/bist.f: $(CHECK_DIR)/cells/models.f $(LAYOUT_NETLIST)
	@printf '%s\n' -f $(CHECK_DIR)/cells/models.f $(SRAM_MODELS) $(LAYOUT_NETLIST) \
	  tb/sch_tb_tap.sv tb/sch_tb_apb.sv tests/netlist/tartu_sch_bist_tb.sv > $@

# NAME, plusargs
define bist_run
	@start=$$(date +%s); \
	  $(SIM_CHECK) -f $(CHECK_DIR)/bist.f --top tartu_sch_bist_tb $(2) > $(CHECK_DIR)/$(1).log 2>&1; \
	  echo $$? > $(CHECK_DIR)/$(1).status; \
	  echo "$(1): exit $$(cat $(CHECK_DIR)/$(1).status) after $$(( $$(date +%s) - start )) s"
	@grep -E "sram fault|BIST register|BIST_CYCLES|  fail|BIST (PASS|FAIL)" $(CHECK_DIR)/$(1).log || true
endef

bist_sim: $(CHECK_DIR)/bist.f
	$(call bist_run,bist_sim,)
	@test "$$(cat $(CHECK_DIR)/bist_sim.status)" = 0 && grep -q "BIST PASS: DONE, 24 of 24" $(CHECK_DIR)/bist_sim.log

# One macro model reads one bit wrong: its flag alone must be set, and the
# same run must fail when the bench expects every macro to pass
bist_sim_cases: $(CHECK_DIR)/bist.f
	$(call bist_run,bist_fault,$$(cat $(BIST_CASES)/link_macro_fault.args))
	@test "$$(cat $(CHECK_DIR)/bist_fault.status)" = 0 && grep -q "BIST PASS: DONE, 1 of 24" $(CHECK_DIR)/bist_fault.log
	$(call bist_run,bist_fault_unexpected,$$(cat $(BIST_CASES)/link_macro_fault_unexpected.args))
	@test "$$(cat $(CHECK_DIR)/bist_fault_unexpected.status)" != 0 && grep -q "BIST FAIL" $(CHECK_DIR)/bist_fault_unexpected.log

# -----------------------------------------------------------------------------
# Unit benches and core tests in the simulator
# -----------------------------------------------------------------------------
# The clock gate wrapper holds the kit's ICG cell, whose model is the only one
# the unit benches need.
UNIT_CELL_MODELS := $(CELL_MODELS)/asap7sc7p5t_SEQ_RVT_TT_220101.v
UNIT_SIM_COMMAND  = $(SIM_RUN) --timescale 1ps/1ps -f {filelist} {extra} --top {top} -nospecify {plusargs}
CORE_SIM_COMMAND  = $(SIM_RUN) -f $(TEST_DIR)/core.f --top core_tb -nospecify
