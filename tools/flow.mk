PLATFORM_DIR = $(FLOW_HOME)/platforms/ihp-sg13g2
STDCELL_SLOW_LIB = $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib
MACRO_SLOW_LIBS = $(PLATFORM_DIR)/lib/RM_IHPSG13_1P_256x64_c2_bm_bist_slow_1p08V_125C.lib \
                  $(PLATFORM_DIR)/lib/RM_IHPSG13_1P_256x48_c2_bm_bist_slow_1p08V_125C.lib \
                  $(PLATFORM_DIR)/lib/RM_IHPSG13_1P_64x64_c2_bm_bist_slow_1p08V_125C.lib

LAYOUT_TOOL = /usr/local/bin/laypnr
LAYOUT_MAKE = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
              DESIGN_CONFIG=$(CURDIR)/flow/config.mk \
              WORK_HOME=$(CURDIR)/$(FLOW_DIR)/orfs \
              OPENROAD_EXE=$(LAYOUT_TOOL)
LAYOUT_SCRIPT = $(LAYOUT_TOOL) -exit -no_init -threads 4

# Threads of synthesis and of the equivalence check; lower it on a shared machine.
TOOL_THREADS ?= 4

# SYNTHESIS
# $(1) output folder, $(2) constraints, $(3) sources, $(4) parameter overrides
# or empty, $(5) macro definitions (NAME=VALUE) or empty
define run_synthesis
	rm -rf $(1)/stages
	mkdir -p $(1)
	SYNTH_THREADS=$(TOOL_THREADS) SYNTH_PARAMETERS="$(4)" SYNTH_DEFINES="$(5)" gatesyn tools/synth.tcl $(1) $(2) $(3) > $(1)/synth.log 2>&1 || { tail -20 $(1)/synth.log; exit 1; }
	grep -h "FLOW-04[0-6]\|PROOF-001" $(1)/synth.log > $(1)/notes.txt || true
	sed -n 's/^Note: \[FLOW-040\] /estimate /p' $(1)/synth.log >> $(1)/summary.txt
	cat $(1)/summary.txt
endef

# LAYOUT STAGES
# $(1) targets of the layout flow's make file
define run_layout
	$(LAYOUT_MAKE) $(1)
endef

# $(1) database, $(2) DEF, $(3) Verilog netlist or empty
define run_export
	mkdir -p $(dir $(2))
	DEF_INPUT=$(1) DEF_OUTPUT=$(2) NETLIST_OUTPUT=$(3) $(LAYOUT_SCRIPT) flow/export_layout.tcl > $(basename $(2)).export.log 2>&1 || { tail -20 $(basename $(2)).export.log; exit 1; }
endef

# $(1) database, $(2) report, $(3) 1 before legalization
define run_layout_checks
	mkdir -p $(dir $(2))
	CHECK_DATABASE=$(1) CHECK_REPORT=$(2) CHECK_GRID_ONLY=$(3) SCAN_PINS_FREE=1 SDC_CHECK_FILE=constraints/func.sdc \
	  CHECK_LIBERTY="$(STDCELL_SLOW_LIB) $(MACRO_SLOW_LIBS)" \
	  $(LAYOUT_SCRIPT) flow/layout_checks.tcl > $(basename $(2)).log 2>&1 || { tail -20 $(basename $(2)).log; exit 1; }
	cat $(2)
endef

# $(1) database, $(2) chain list, $(3) report
define run_floorplan_check
	LAYOUT=$(1) FLOW_CONFIG=flow/config.mk SCAN_CHAIN_FILE=$(2) \
	  $(LAYOUT_SCRIPT) scripts/check_floorplan.tcl > $(3) 2>&1; status=$$?; \
	  grep -E "^(PASS|FAIL|SKIP)" $(3); \
	  if [ $$status -ne 0 ]; then echo "FAIL: floorplan check exit $$status"; exit 1; fi
endef

# A constraint that matches nothing fails the CI flow, as does any FAIL line
# of the layout checks.
UNMATCHED_PATTERN = STA-[0-9]+\] .*(not found|does nothing)
# $(1) log of the checks, $(2) layout flow logs
define grep_layout_failures
	@if grep -HE "$(UNMATCHED_PATTERN)" $(1) $(2); then echo "FAIL: a constraint matches nothing"; exit 1; fi
	@if grep -H "^FAIL" $(1); then exit 1; fi
endef

# EQUIVALENCE
# The check refuses links and inputs in its own folder, so it runs in the
# real path of the build folder with its inputs one folder below.
# $(1) check folder, $(2) netlist, $(3) stages of synthesis, $(4) sources,
# $(5) macro definitions of the sources (NAME=VALUE) or empty
define run_equivalence
	rm -rf $(1)
	mkdir -p $(1)/inputs
	gatesyn ref --top saguenay --lib $(STDCELL_SLOW_LIB) $(addprefix --lib ,$(MACRO_SLOW_LIBS)) $(addprefix -D ,$(5)) \
	  --remove-port scan_out --findings $(1)/inputs/reference.found \
	  -o $(1)/inputs/reference.v $(4) > $(1)/reference.log 2>&1 || { tail -20 $(1)/reference.log; exit 1; }
	tclsh tools/drop_output_port.tcl $(2) $(1)/inputs/netlist.v scan_out
	cp -r $(3) $(1)/inputs/stages
	printf '%s\n' \
	  "input_paths:" \
	  "  - ['inputs/reference.v', 'inputs/reference.v.boxes']" \
	  "  - ['inputs/netlist.v', 'inputs/reference.v.boxes']" \
	  "verilog_design1_top: 'saguenay'" \
	  "verilog_design2_top: 'saguenay'" \
	  "liberty_files: [$(subst $(space),$(comma)$(space),$(foreach lib,$(STDCELL_SLOW_LIB) $(MACRO_SLOW_LIBS),'$(lib)'))]" \
	  "mode: replace" \
	  "golden_x: free" \
	  "coarse_cells: true" \
	  "clock: ['clk', 'ring_clk']" \
	  "control_rule: off" \
	  "constants: {scan_en: 0}" \
	  "hints: ['inputs/stages']" \
	  "report_json: 'report.json'" \
	  "log_file: 'eqcheck.log'" \
	  "threads: $(TOOL_THREADS)" \
	  "budget_wall_s: 1800" > $(1)/job.yaml
	cd $(1) && eqcheck --config job.yaml > verdict.txt 2>&1; status=$$?; \
	  grep "Verdict" verdict.txt; \
	  if [ $$status -ne 0 ]; then echo "FAIL: equivalence check exit $$status"; exit 1; fi
endef
comma := ,
empty :=
space := $(empty) $(empty)

# FOUR-STATE SIMULATION
# Each check writes a file list, plusargs included, and appends it to its
# command. Netlists run on the kit's cell models with their timing off.
RESET_X_RTL_SIMULATOR = poppy sim --seed 1 --top reset_x_check -f
RESET_X_NETLIST_SIMULATOR = poppy sim --seed 1 --top reset_x_check -nospecify -f
SCAN_SHIFT_SIMULATOR = poppy sim --seed 1 --top scan_shift -nospecify -f

# The equivalence check under the tool's own name.
.PHONY: eqcheck
eqcheck: equivalence

# VERSIONS
define report_tool_versions
	@gatesyn --version
	@$(LAYOUT_TOOL) --version
	@poppy --version
	@eqcheck --version
endef

# LAYOUT PICTURE
# $(1) routed DEF, $(2) PNG to write
define draw_layout
	QT_QPA_PLATFORM=offscreen LAYOUT=$(1) IMAGE=$(2) \
	  TECH_LEF=$(PLATFORM_DIR)/lef/sg13g2_tech.lef SC_LEF=$(PLATFORM_DIR)/lef/sg13g2_stdcell.lef \
	  ADDITIONAL_LEFS="$(wildcard $(PLATFORM_DIR)/lef/RM_IHPSG13_1P_*.lef)" \
	  openroad -no_splash -exit scripts/layout_picture.tcl
endef
