# BUILDS
# One RTL serves two four-lane speed grades, 137.5 MHz (GRADE=137, the
# default) and 160 MHz (GRADE=160), and the two-lane derivative at 137.5 MHz
# (GRADE=two_lane). Each builds its own layout in its own folder from its
# settings in flow/grade_$(GRADE).mk, and is signed off under its own
# configuration. The core clock's period and the design macros are the
# build's design description's; the constraints read the period from
# CORE_PERIOD. all, signoff, views and ci serve every build; the other
# targets serve GRADE.
GRADES = 137 160 two_lane
GRADE = 137
ifeq ($(filter $(GRADE),$(GRADES)),)
$(error GRADE names no build: set GRADE to one of $(GRADES))
endif
include flow/grade_$(GRADE).mk
CORE_PERIOD := $(shell python3 -c 'import json,sys; print([c["period_ns"] for c in json.load(open(sys.argv[1]))["clocks"] if c["port"] == "clk"][0])' $(GRADE_DESIGN))
ifeq ($(strip $(CORE_PERIOD)),)
$(error no period of clk in $(GRADE_DESIGN))
endif
export GRADE CORE_PERIOD

# Design macros (NAME=VALUE) from the design description's defines, which the
# two-lane derivative sets and the four-lane grades leave out.
GRADE_DEFINES := $(shell python3 -c 'import json,sys; print(" ".join(f"{name}={value}" for name, value in json.load(open(sys.argv[1])).get("defines", {}).items()))' $(GRADE_DESIGN))

FLOW_DIR = build/flow$(GRADE_SUFFIX)
export FLOW_BUILD_DIR = $(abspath $(FLOW_DIR))
STAMP_DIR = $(FLOW_DIR)/stamps
SYNTH_DIR = $(FLOW_DIR)/synth
LAYOUT_RESULTS = $(FLOW_DIR)/orfs/results/ihp-sg13g2/saguenay/base
LAYOUT_LOGS = $(FLOW_DIR)/orfs/logs/ihp-sg13g2/saguenay/base
EQUIVALENCE_DIR = $(shell realpath -m $(FLOW_DIR))/equivalence
SIGNOFF_CONFIG = $(GRADE_SIGNOFF_CONFIG)
CHECKS_DIR = build/checks$(GRADE_SUFFIX)

# LAYOUT UNDER CHECK
# The project's own checks, the views and the picture judge the grade's
# final layout.
FINAL_DIR = $(FLOW_DIR)/final
SCAN_CHAINS = $(FLOW_DIR)/scan/chains.txt
CHECK_RTL_FILES = $(RTL_FILES)
CHECK_NETLIST = $(SYNTH_DIR)/saguenay.v
PICTURE = doc/layout$(GRADE_SUFFIX).png

# SOURCES
# The file list comes from design.json. Until that names files, every RTL
# file is read, packages first.
RTL_FILES := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))' 2>/dev/null)
ifeq ($(strip $(RTL_FILES)),)
RTL_FILES := $(wildcard rtl/*_pkg.sv) $(filter-out $(wildcard rtl/*_pkg.sv),$(wildcard rtl/*.sv))
endif

FLOORPLAN_SCRIPTS = flow/io_placement.tcl flow/pin_rules.tcl flow/macro_placement.tcl flow/datapath_regions.tcl flow/pdn.tcl \
                    flow/scan_insert.tcl flow/tracks.tcl flow/fastroute.tcl
PLACE_SCRIPTS = flow/detail_place.tcl flow/channel_cells.tcl flow/clock_cells.tcl
ROUTE_SCRIPTS = flow/global_route.tcl flow/channel_cells.tcl flow/clock_cells.tcl
CLOCK_TREE_SCRIPTS = flow/clock_tree.tcl flow/clock_cells.tcl flow/clock_regions.tcl flow/clock_balance.tcl flow/post_cts.tcl \
                     flow/repair_timing.tcl flow/shift_hold.tcl flow/channel_cells.tcl constraints/shift.sdc

# The kit's SRAM views give A_DOUT a capacitance limit of 6.4e-14 pF, which no
# driver meets and which sends repair after every read pin. The layout reads
# copies with the top of the pins' own delay tables, 0.064 pF, which the
# constraints also set.
KIT_LIB_DIR = $(FLOW_HOME)/platforms/ihp-sg13g2/lib
FLOW_LIB_DIR = $(FLOW_DIR)/lib
MACRO_VIEWS = $(foreach macro,RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_1P_256x48_c2_bm_bist RM_IHPSG13_1P_64x64_c2_bm_bist,\
                $(macro)_slow_1p08V_125C.lib $(macro)_typ_1p20V_25C.lib $(macro)_fast_1p32V_m55C.lib)
FLOW_MACRO_LIBS = $(addprefix $(FLOW_LIB_DIR)/,$(MACRO_VIEWS))

include tools/flow.mk
include tools/mutants.mk

.PHONY: all synth synth-sizing floorplan gplace place cts route eco fill gds equivalence early versions FORCE
.PHONY: ci-flow ci-layout-checks ci-floorplan-check ci-equivalence
.PHONY: ci ci-function reset-x-check scan-shift loop-slack clock-report floorplan-check signoff views feed-points picture
.PHONY: print-grade-suffix added-cells power-breakdown hold-gap sram-timing grade-paths grade-all grade-ci grade-signoff grade-views
.PHONY: window-coverage peak-mutants peak-mutants-long region-picture peak-path spare-picture print-pin-shifts
.DEFAULT_GOAL := all

# EVERY BUILD
# all, signoff, views and ci run their grade target for every build side by
# side, each in a make of its own (-j1, since the layout flow's stages must
# run in order) with its own log, and then print the logs. The target fails
# if any build failed.
GRADE_LOG_DIR = build/logs

# $(1) grade target
define for_grades
	@mkdir -p $(GRADE_LOG_DIR)
	@pids=""; for grade in $(GRADES); do \
	  $(MAKE) --no-print-directory -j1 GRADE=$$grade $(1) > $(GRADE_LOG_DIR)/$(1)_$$grade.log 2>&1 & pids="$$pids $$!"; \
	done; status=0; for pid in $$pids; do wait $$pid || status=1; done; \
	for grade in $(GRADES); do echo "==== grade $$grade: make $(1)"; cat $(GRADE_LOG_DIR)/$(1)_$$grade.log; done; \
	exit $$status
endef

all:
	$(call for_grades,grade-all)

grade-all: gds equivalence

# HASH STAMPS
# A stamp holds the hashes of a stage's inputs and is rewritten only when
# they change, so stages rerun on content and never on file dates alone.
define update_stamp
	@mkdir -p $(dir $@)
	@sha256sum $(1) > $@.new
	@if cmp -s $@.new $@; then rm -f $@.new; else mv -f $@.new $@; echo "$(notdir $(basename $@)): inputs changed"; fi
endef

$(STAMP_DIR)/synth.hash: FORCE
	$(call update_stamp,$(RTL_FILES) $(wildcard design.json) $(GRADE_DESIGN) constraints/func.sdc tools/synth.tcl tools/flow.mk)

$(STAMP_DIR)/floorplan.hash: $(SYNTH_DIR)/saguenay.v $(FLOW_MACRO_LIBS) FORCE
	$(call update_stamp,$(SYNTH_DIR)/saguenay.v $(FLOW_MACRO_LIBS) constraints/func.sdc flow/config.mk flow/grade_$(GRADE).mk $(FLOORPLAN_SCRIPTS))

$(STAMP_DIR)/gplace.hash: $(FLOW_DIR)/floorplan/saguenay.odb FORCE
	$(call update_stamp,$(STAMP_DIR)/floorplan.hash flow/scan_stitch.tcl flow/spare_cells.tcl)

$(STAMP_DIR)/place.hash: $(FLOW_DIR)/gplace/saguenay.odb FORCE
	$(call update_stamp,$(STAMP_DIR)/gplace.hash $(PLACE_SCRIPTS))

$(STAMP_DIR)/cts.hash: $(FLOW_DIR)/place/saguenay.odb FORCE
	$(call update_stamp,$(STAMP_DIR)/place.hash $(CLOCK_TREE_SCRIPTS))

$(STAMP_DIR)/route.hash: $(FLOW_DIR)/cts/saguenay.odb FORCE
	$(call update_stamp,$(STAMP_DIR)/cts.hash $(ROUTE_SCRIPTS))

$(STAMP_DIR)/eco.hash: $(FLOW_DIR)/route/saguenay.odb FORCE
	$(call update_stamp,$(FLOW_DIR)/route/saguenay.odb flow/eco.tcl flow/extract_def.tcl flow/clock_balance.tcl flow/clock_cells.tcl flow/shift_check.tcl constraints/func.sdc constraints/shift.sdc flow/config.mk flow/grade_$(GRADE).mk $(FLOW_MACRO_LIBS))

$(STAMP_DIR)/fill.hash: $(FLOW_DIR)/eco/saguenay.odb FORCE
	$(call update_stamp,$(STAMP_DIR)/eco.hash)

$(STAMP_DIR)/final.hash: $(FLOW_DIR)/fill/saguenay.odb FORCE
	$(call update_stamp,$(STAMP_DIR)/fill.hash)

$(STAMP_DIR)/equivalence.hash: $(SYNTH_DIR)/saguenay.v FORCE
	$(call update_stamp,$(SYNTH_DIR)/saguenay.v $(RTL_FILES))

# SYNTHESIS
synth: $(SYNTH_DIR)/saguenay.v

$(SYNTH_DIR)/saguenay.v: $(STAMP_DIR)/synth.hash
	$(call run_synthesis,$(SYNTH_DIR),constraints/func.sdc,$(RTL_FILES),,$(GRADE_DEFINES))

# SIZING
# Top parameters overridden at synthesis alone, for cell counts
# (make synth-sizing PARAMETERS=LANES=2). Nothing downstream reads the result.
PARAMETERS =
SIZING_DIR = build/sizing/$(if $(PARAMETERS),$(subst =,_,$(subst $(space),-,$(strip $(PARAMETERS)))),committed)

synth-sizing:
	$(call run_synthesis,$(SIZING_DIR),constraints/func.sdc,$(RTL_FILES),$(PARAMETERS))

# LAYOUT
$(FLOW_LIB_DIR)/%.lib: $(KIT_LIB_DIR)/%.lib
	mkdir -p $(dir $@)
	sed 's/max_capacitance *: *"6.4e-14"/max_capacitance : 0.064/' $< > $@.new
	grep -q "max_capacitance : 0.064" $@.new || { echo "FAIL: no A_DOUT limit to replace in $<"; exit 1; }
	mv -f $@.new $@

# Each stage keeps its database and a DEF under its own folder.
floorplan: $(FLOW_DIR)/floorplan/saguenay.odb

$(FLOW_DIR)/floorplan/saguenay.odb: $(STAMP_DIR)/floorplan.hash
	mkdir -p $(LAYOUT_RESULTS) $(dir $@)
	cp $(SYNTH_DIR)/saguenay.v $(LAYOUT_RESULTS)/1_2_yosys.v
	cp constraints/func.sdc $(LAYOUT_RESULTS)/1_2_yosys.sdc
	$(call run_layout,do-1_synth do-floorplan)
	$(call run_export,$(LAYOUT_RESULTS)/2_floorplan.odb,$(basename $@).def,)
	cp $(LAYOUT_RESULTS)/2_floorplan.odb $@

gplace: $(FLOW_DIR)/gplace/saguenay.odb

$(FLOW_DIR)/gplace/saguenay.odb: $(STAMP_DIR)/gplace.hash
	mkdir -p $(dir $@)
	$(call run_layout,do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp)
	$(call run_export,$(LAYOUT_RESULTS)/3_3_place_gp.odb,$(basename $@).def,$(basename $@).v)
	cp $(LAYOUT_RESULTS)/3_3_place_gp.odb $@

place: $(FLOW_DIR)/place/saguenay.odb

$(FLOW_DIR)/place/saguenay.odb: $(STAMP_DIR)/place.hash
	mkdir -p $(dir $@)
	$(call run_layout,do-3_4_place_resized do-3_5_place_dp do-3_place do-3_place.sdc)
	$(call run_export,$(LAYOUT_RESULTS)/3_place.odb,$(basename $@).def,$(basename $@).v)
	cp $(LAYOUT_RESULTS)/3_place.odb $@

cts: $(FLOW_DIR)/cts/saguenay.odb

$(FLOW_DIR)/cts/saguenay.odb: $(STAMP_DIR)/cts.hash
	mkdir -p $(dir $@)
	$(call run_layout,do-cts)
	SHIFT_INPUT=$(abspath $(LAYOUT_RESULTS)/4_cts.odb) SHIFT_OUTPUT=$(abspath $(LAYOUT_RESULTS)/4_cts_shift.odb) \
	  $(call run_layout,run RUN_SCRIPT=$(CURDIR)/flow/shift_hold.tcl RUN_LOG_NAME_STEM=4_2_shift_hold)
	mv -f $(LAYOUT_RESULTS)/4_cts_shift.odb $(LAYOUT_RESULTS)/4_cts.odb
	$(call run_export,$(LAYOUT_RESULTS)/4_cts.odb,$(basename $@).def,)
	cp $(LAYOUT_RESULTS)/4_cts.odb $@

route: $(FLOW_DIR)/route/saguenay.odb

$(FLOW_DIR)/route/saguenay.odb: $(STAMP_DIR)/route.hash
	mkdir -p $(dir $@)
	$(call run_layout,do-5_1_grt do-5_2_route)
	cp $(LAYOUT_RESULTS)/5_2_route.odb $@

# The ECO repairs what the extracted wires leave on the routed database, and
# copies it unchanged when nothing is left. Its report lists every change.
eco: $(FLOW_DIR)/eco/saguenay.odb

$(FLOW_DIR)/eco/saguenay.odb: $(STAMP_DIR)/eco.hash
	mkdir -p $(dir $@)
	rm -f $@
	ECO_INPUT=$(abspath $(FLOW_DIR)/route/saguenay.odb) ECO_OUTPUT=$(abspath $@) ECO_REPORT=$(abspath $(dir $@)eco.rpt) \
	  $(call run_layout,run RUN_SCRIPT=$(CURDIR)/flow/eco.tcl RUN_LOG_NAME_STEM=5_2_eco)
	test -s $@ || { echo "FAIL eco: no database written"; exit 1; }
	SHIFT_INPUT=$(abspath $@) $(call run_layout,run RUN_SCRIPT=$(CURDIR)/flow/shift_check.tcl RUN_LOG_NAME_STEM=5_2_shift_check) \
	  > $(dir $@)shift_check.log 2>&1; status=$$?; grep -E "^(scan_en|shift|PASS|FAIL)" $(dir $@)shift_check.log; \
	  if [ $$status -ne 0 ] || ! grep -q "^PASS shift check" $(dir $@)shift_check.log; then rm -f $@; echo "FAIL eco: shift check"; exit 1; fi
	touch $@
	cat $(dir $@)eco.rpt | sed -n '1,/^$$/p;/^figure/,/^rerouted/p'

# Fill reads 5_2_route.odb, so the ECO's database takes its place there.
fill: $(FLOW_DIR)/fill/saguenay.odb

$(FLOW_DIR)/fill/saguenay.odb: $(STAMP_DIR)/fill.hash
	mkdir -p $(dir $@)
	cp $(FLOW_DIR)/eco/saguenay.odb $(LAYOUT_RESULTS)/5_2_route.odb
	$(call run_layout,do-5_3_fillcell do-5_route do-5_route.sdc)
	$(call run_export,$(LAYOUT_RESULTS)/5_route.odb,$(basename $@).def,)
	cp $(LAYOUT_RESULTS)/5_route.odb $@

gds: $(FLOW_DIR)/final/saguenay.gds

$(FLOW_DIR)/final/saguenay.gds: $(STAMP_DIR)/final.hash
	mkdir -p $(dir $@)
	$(call run_layout,do-finish do-gds)
	cp $(LAYOUT_RESULTS)/6_final.odb $(basename $@).odb
	cp $(LAYOUT_RESULTS)/6_final.def $(basename $@).def
	cp $(LAYOUT_RESULTS)/6_final.v $(basename $@).v
	cp $(LAYOUT_RESULTS)/6_final.sdc $(basename $@).sdc
	cp $(LAYOUT_RESULTS)/6_final.gds $@

# EQUIVALENCE
equivalence: $(EQUIVALENCE_DIR)/synth/passed

$(EQUIVALENCE_DIR)/synth/passed: $(STAMP_DIR)/equivalence.hash
	$(call run_equivalence,$(EQUIVALENCE_DIR)/synth,$(SYNTH_DIR)/saguenay.v,$(SYNTH_DIR)/stages,$(RTL_FILES),$(GRADE_DEFINES))
	touch $@

# A released netlist against the RTL of this checkout, by the same recipe,
# which shows that a change left the four-lane design as released
# (make equivalence-release RELEASE_SYNTH=folder of the release's synthesis,
# holding saguenay.v and stages/).
RELEASE_SYNTH =
RELEASE_EQUIVALENCE_DIR = $(EQUIVALENCE_DIR)/release

.PHONY: equivalence-release
equivalence-release:
	@if [ -z "$(RELEASE_SYNTH)" ] || [ ! -f "$(RELEASE_SYNTH)/saguenay.v" ] || [ ! -d "$(RELEASE_SYNTH)/stages" ]; then \
	  echo "FAIL: set RELEASE_SYNTH to a release's synthesis folder, with saguenay.v and stages/"; exit 1; fi
	$(call run_equivalence,$(RELEASE_EQUIVALENCE_DIR),$(RELEASE_SYNTH)/saguenay.v,$(RELEASE_SYNTH)/stages,$(RTL_FILES))

# CONTINUOUS INTEGRATION
# Synthesis through global placement. The run fails on an unconstrained
# endpoint, a constraint that matches nothing, an illegal macro or an open
# supply, holds the placement to the floorplan and scan targets, and then
# proves the placed netlist equal to the RTL.
ci-flow: $(FLOW_DIR)/gplace/saguenay.odb
	$(MAKE) --no-print-directory -k ci-layout-checks ci-floorplan-check ci-equivalence early

ci-layout-checks: $(FLOW_DIR)/gplace/saguenay.odb
	$(call run_layout_checks,$(FLOW_DIR)/gplace/saguenay.odb,$(FLOW_DIR)/gplace/checks.txt,1)
	$(call grep_layout_failures,$(FLOW_DIR)/gplace/checks.txt $(FLOW_DIR)/gplace/checks.log,$(LAYOUT_LOGS)/1_synth.log $(LAYOUT_LOGS)/2_1_floorplan.log $(LAYOUT_LOGS)/3_3_place_gp.log)

ci-floorplan-check: $(FLOW_DIR)/gplace/saguenay.odb
	$(call run_floorplan_check,$(FLOW_DIR)/gplace/saguenay.odb,$(FLOW_DIR)/scan/chains.txt,$(FLOW_DIR)/gplace/floorplan_check.txt)

ci-equivalence: $(FLOW_DIR)/gplace/saguenay.odb
	$(call run_equivalence,$(EQUIVALENCE_DIR)/gplace,$(FLOW_DIR)/gplace/saguenay.v,$(SYNTH_DIR)/stages,$(RTL_FILES),$(GRADE_DEFINES))

# SIGN-OFF
# Constraints of both modes on the globally placed layout.
early: $(FLOW_DIR)/gplace/saguenay.odb
	signoff run $(SIGNOFF_CONFIG) --early $(FLOW_DIR)/gplace/saguenay.def --out build/signoff/early$(GRADE_SUFFIX) -j 4

versions:
	$(report_tool_versions)

# CI SUITE
# Every step runs whatever failed before it, and the suite fails at the end
# if any step did. The steps behind global placement are marked failed, not
# run, when placement itself failed.
CI_DIR = build/ci_$(GRADE)
CI_RECORD = $(CI_DIR)/steps.txt
CI_BOTH_RECORD = build/ci_grades/steps.txt

# $(1) record, $(2) step name, $(3) command, $(4) step that must have passed first, or empty
define run_step
	@mkdir -p $(dir $(1)); echo "== $(2)"; start=$$(date +%s); note=""; \
	  if [ -n "$(4)" ] && ! grep -q "^PASS $(4) (" $(1); then result=FAIL; note=", not run since $(4) failed"; \
	  elif $(3); then result=PASS; else result=FAIL; fi; \
	  echo "$$result $(2) ($$(( $$(date +%s) - start )) s$$note)" | tee -a $(1)
endef

# $(1) record
define report_steps
	@echo "== summary"
	@cat $(1)
	@echo "$$(grep -c '^PASS' $(1)) passed, $$(grep -c '^FAIL' $(1)) failed"
	@! grep -q '^FAIL' $(1)
endef

# The builds' own steps run side by side after the shared ones, and the
# summary lists every step of each.
ci:
	@mkdir -p $(dir $(CI_BOTH_RECORD)) && : > $(CI_BOTH_RECORD)
	$(call run_step,$(CI_BOTH_RECORD),model self-test,python3 model/test_model.py,)
	$(call run_step,$(CI_BOTH_RECORD),grade design descriptions,python3 scripts/grade_design.py signoff/saguenay.limits.toml design.json --check signoff/saguenay.toml \
	  && python3 scripts/grade_design.py signoff/saguenay_160.limits.toml design_160.json --check signoff/saguenay_160.toml \
	  && python3 scripts/grade_design.py signoff/saguenay_two_lane.limits.toml design_two_lane.json --lanes 2 --check signoff/saguenay_two_lane.toml,)
	$(call run_step,$(CI_BOTH_RECORD),window coverage of the bench's sweeps,$(MAKE) --no-print-directory window-coverage,)
	$(call run_step,$(CI_BOTH_RECORD),builds,$(MAKE) --no-print-directory both-grades-ci,)
	@for grade in $(GRADES); do sed "s/^\(PASS\|FAIL\) /&grade $$grade: /" build/ci_$$grade/steps.txt >> $(CI_BOTH_RECORD) 2>/dev/null \
	  || echo "FAIL grade $$grade: no record of its steps" >> $(CI_BOTH_RECORD); done
	$(call report_steps,$(CI_BOTH_RECORD))

.PHONY: both-grades-ci
both-grades-ci:
	$(call for_grades,grade-ci)

# One build's steps. Coverage and mutants run under the 137.5 MHz grade only,
# since the four-lane grades simulate the same RTL and bench, and the line
# peak's own mutants under the 160 MHz grade, so that the builds' steps take
# about the same time side by side. The two-lane derivative runs its own
# bench; its coverage and mutants run in its whole sign-off.
grade-ci:
	@mkdir -p $(CI_DIR) && : > $(CI_RECORD)
	$(call run_step,$(CI_RECORD),function checks,$(MAKE) --no-print-directory ci-function,)
	$(if $(filter 160,$(GRADE)),$(call run_step,$(CI_RECORD),line peak mutants,$(MAKE) --no-print-directory peak-mutants,))
	$(call run_step,$(CI_RECORD),global placement,$(MAKE) --no-print-directory gplace,)
	$(call run_step,$(CI_RECORD),layout checks,$(MAKE) --no-print-directory ci-layout-checks,global placement)
	$(call run_step,$(CI_RECORD),floorplan check,$(MAKE) --no-print-directory ci-floorplan-check,global placement)
	$(call run_step,$(CI_RECORD),placed netlist equivalence,$(MAKE) --no-print-directory ci-equivalence,global placement)
	$(call run_step,$(CI_RECORD),early sign-off,$(MAKE) --no-print-directory early,global placement)
	$(call run_step,$(CI_RECORD),four-state reset check,$(MAKE) --no-print-directory reset-x-check,)
	$(call report_steps,$(CI_RECORD))

# Sign-off exits 0 on checks that the pending lists hold open. A listed miss
# lets work land, as the pending list says, and is printed; a check that fails
# or cannot run fails the step.
FUNCTION_OUT = build/signoff/ci-function$(GRADE_SUFFIX)
FUNCTION_LOG = $(CI_DIR)/function.log

# $(1) checks
define run_function_checks
	@{ signoff run $(SIGNOFF_CONFIG) --only $(1) --out $(FUNCTION_OUT) -j 4; echo $$? > $(FUNCTION_LOG).status; } 2>&1 | tee $(FUNCTION_LOG)
endef
FUNCTION_FAILED = [ "$$(cat $(FUNCTION_LOG).status)" != 0 ] || grep -qE "^(FAIL|ERROR) " $(FUNCTION_LOG)

ci-function:
	@mkdir -p $(CI_DIR)
	$(call run_function_checks,$(GRADE_FUNCTION_CHECKS))
	@grep -E "^OPEN " $(FUNCTION_LOG) || true
	@if $(FUNCTION_FAILED); then exit 1; fi

# LINE PEAK MUTANTS
# Every mutant of the line peak's own lines, each against every bench run of
# the design until one fails (scripts/peak_mutants.py): the sign-off
# command's mutant check draws over the whole design and may miss them. The
# mutants of peak_index bits 11 to 15 need the scene of a 63,489-pixel line
# (tests/peak_cases/peak_high), about a million cycles a run: make
# peak-mutants-long runs it, from make signoff, and make peak-mutants (CI)
# leaves those five mutants out and says so.
PEAK_MUTANTS_DIR = build/checks/peak_mutants
PEAK_MUTANTS_LONG_DIR = build/checks/peak_mutants_long

peak-mutants:
	rm -rf $(PEAK_MUTANTS_DIR)
	PEAK_MUTANT_SIMULATOR="$(PEAK_MUTANT_SIMULATOR)" PEAK_MUTANT_JOBS=4 python3 scripts/peak_mutants.py design.json $(PEAK_MUTANTS_DIR)

peak-mutants-long:
	rm -rf $(PEAK_MUTANTS_LONG_DIR)
	PEAK_MUTANT_SIMULATOR="$(PEAK_MUTANT_SIMULATOR)" PEAK_MUTANT_JOBS=4 python3 scripts/peak_mutants.py --long design.json $(PEAK_MUTANTS_LONG_DIR)

# WINDOW COVERAGE
# The reconfig and k1 runs sweep a ring access across a one-cycle event of
# the core (an apply at a raw target read or at a copy, a target, staged or
# STATUS write) from the bench's own timing. tb/window_probes.sv, built
# beside the bench here and never by sign-off, watches the core and fails
# any sweep that missed an offset from -2 to +2 clk cycles, in all three
# builds' configurations.
WINDOW_DIR = build/checks/window_coverage

window-coverage:
	rm -rf $(WINDOW_DIR)
	WINDOW_SIMULATOR="$(WINDOW_SIMULATOR)" scripts/window_coverage.sh $(WINDOW_DIR)

# FOUR-STATE RESET CHECK
# The RTL and the synthesized netlist, each from X with no control output
# unknown after reset.
RESET_X_DIR = $(CHECKS_DIR)/reset_x

reset-x-check: $(CHECK_NETLIST)
	@status=0; \
	  SIM_DEFINES="$(GRADE_DEFINES)" SIMULATOR="$(RESET_X_RTL_SIMULATOR)" tclsh scripts/reset_x_check.tcl $(RESET_X_DIR)/rtl $(CHECK_RTL_FILES) || status=1; \
	  SIMULATOR="$(RESET_X_NETLIST_SIMULATOR)" tclsh scripts/reset_x_check.tcl $(RESET_X_DIR)/netlist $(CHECK_NETLIST) || status=1; \
	  exit $$status

# SCAN SHIFT
scan-shift: $(FINAL_DIR)/saguenay.gds
	SIMULATOR="$(SCAN_SHIFT_SIMULATOR)" tclsh scripts/scan_shift.tcl \
	  $(FINAL_DIR)/saguenay.v $(SCAN_CHAINS) $(CHECKS_DIR)/scan_shift

# ACCUMULATOR LOOP SLACK
# Reads sign-off's slow-corner SPEF when LOOP_SPEF names it, and otherwise
# extracts the routed DEF itself.
LOOP_SPEF =
LOOP_DIR = $(CHECKS_DIR)/loop_slack

loop-slack: $(FINAL_DIR)/saguenay.gds
	mkdir -p $(LOOP_DIR)
	LOOP_DEF=$(FINAL_DIR)/saguenay.def LOOP_SDC=constraints/func.sdc LOOP_SPEF=$(LOOP_SPEF) \
	  LOOP_LIB_DIR=$(FLOW_LIB_DIR) LOOP_REPORT_DIR=$(LOOP_DIR) \
	  $(LAYOUT_SCRIPT) scripts/loop_slack.tcl > $(LOOP_DIR)/loop_slack.log 2>&1; status=$$?; \
	  grep -E "^(loop |parasitics|FAIL)" $(LOOP_DIR)/loop_slack.log; \
	  if [ $$status -ne 0 ] || ! grep -q "^loop setup slack" $(LOOP_DIR)/loop_slack.log; then \
	    tail -5 $(LOOP_DIR)/loop_slack.log; echo "FAIL loop slack: see $(LOOP_DIR)/loop_slack.log"; exit 1; fi

# CLOCK REPORT
# One run for each corner. Each reads sign-off's SPEF of its corner when
# CLOCK_SPEF_slow, CLOCK_SPEF_typ and CLOCK_SPEF_fast name them, and otherwise extracts the
# routed DEF itself.
CLOCK_SPEF_slow =
CLOCK_SPEF_typ =
CLOCK_SPEF_fast =
CLOCK_DIR = $(CHECKS_DIR)/clock_report

# $(1) corner
define run_clock_report
	mkdir -p $(CLOCK_DIR)/$(1)
	CLOCK_DEF=$(FINAL_DIR)/saguenay.def CLOCK_SDC=constraints/func.sdc CLOCK_SPEF=$(CLOCK_SPEF_$(1)) CLOCK_CORNER=$(1) \
	  CLOCK_LIB_DIR=$(FLOW_LIB_DIR) CLOCK_REPORT_DIR=$(CLOCK_DIR)/$(1) \
	  $(LAYOUT_SCRIPT) scripts/clock_report.tcl > $(CLOCK_DIR)/$(1)/clock_report.log 2>&1; status=$$?; \
	  grep -E "^(targets|arrival|parasitics|insertion|clock |region |slew |sram offset window|PASS|FAIL)" $(CLOCK_DIR)/$(1)/clock_report.log; \
	  if [ $$status -ne 0 ] || ! grep -q "^PASS clock report" $(CLOCK_DIR)/$(1)/clock_report.log; then \
	    grep -q "^FAIL" $(CLOCK_DIR)/$(1)/clock_report.log || tail -5 $(CLOCK_DIR)/$(1)/clock_report.log; \
	    echo "FAIL clock report: see $(CLOCK_DIR)/$(1)/clock_report.log"; fi
endef

# Every corner runs, and the target fails at the end if one of them failed.
clock-report: $(FINAL_DIR)/saguenay.gds
	$(call run_clock_report,slow)
	$(call run_clock_report,typ)
	$(call run_clock_report,fast)
	@for corner in slow typ fast; do grep -q "^PASS clock report" $(CLOCK_DIR)/$$corner/clock_report.log || exit 1; done

# FLOORPLAN CHECK OF THE ROUTED LAYOUT
floorplan-check: $(FINAL_DIR)/saguenay.gds
	mkdir -p $(CHECKS_DIR)
	$(call run_floorplan_check,$(FINAL_DIR)/saguenay.odb,$(SCAN_CHAINS),$(CHECKS_DIR)/floorplan_check.txt)

# HAND-OFF VIEWS
# flow/write_views.tcl runs once per corner, each in a session of its own,
# because a session with both corners loaded gives the fast view the slow
# clock-to-output. Its parasitics step extracts the routed database and
# writes the corner's SPEF, and the slow session also the netlist and the
# LEF. The hand-off constraints of each mode are then written with the port
# budgets as numbers, and the model step times each corner's Liberty from
# the functional ones. Every view but the GDS is checked before the target
# ends: the LEF against the floorplan, each SDC on the netlist, and each
# Liberty against the block's own timing at its corner.
VIEWS_DIR = build/views$(GRADE_SUFFIX)
VIEW_DATABASE = $(FINAL_DIR)/saguenay.odb
SLOW_VIEW_LIBS = $(KIT_LIB_DIR)/sg13g2_stdcell_slow_1p08V_125C.lib $(filter %_slow_1p08V_125C.lib,$(FLOW_MACRO_LIBS))
FAST_VIEW_LIBS = $(KIT_LIB_DIR)/sg13g2_stdcell_fast_1p32V_m40C.lib $(filter %_fast_1p32V_m55C.lib,$(FLOW_MACRO_LIBS))
VIEW_LEFS = $(PLATFORM_DIR)/lef/sg13g2_tech.lef $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef \
            $(wildcard $(PLATFORM_DIR)/lef/RM_IHPSG13_1P_*.lef)

# The extraction rules hold one nominal corner. As in sign-off, the slow
# corner takes 12% more capacitance and the fast corner 12% less.
SLOW_CAPACITANCE_SCALE = 1.12
FAST_CAPACITANCE_SCALE = 0.88

# $(1) corner, $(2) step, $(3) Liberty files, $(4) further variables
define write_corner_view
	VIEW_STEP=$(2) VIEW_DATABASE=$(VIEW_DATABASE) VIEW_CORNER=$(1) VIEW_LIBERTY="$(3)" VIEW_DIR=$(VIEWS_DIR) \
	  EXTRACTION_RULES=$(PLATFORM_DIR)/rcx_patterns.rules $(4) \
	  $(LAYOUT_SCRIPT) flow/write_views.tcl > $(VIEWS_DIR)/logs/$(2)_$(1).log 2>&1 || { tail -20 $(VIEWS_DIR)/logs/$(2)_$(1).log; exit 1; }
endef

# $(1) mode
define write_handoff_sdc
	HANDOFF_DATABASE=$(VIEW_DATABASE) HANDOFF_SOURCE=constraints/$(1).sdc HANDOFF_SDC=$(VIEWS_DIR)/saguenay_$(1).sdc \
	  HANDOFF_SLOW_LIBERTY="$(SLOW_VIEW_LIBS)" HANDOFF_FAST_LIBERTY="$(FAST_VIEW_LIBS)" \
	  HANDOFF_SLOW_SPEF=$(VIEWS_DIR)/saguenay_slow.spef HANDOFF_FAST_SPEF=$(VIEWS_DIR)/saguenay_fast.spef \
	  $(LAYOUT_SCRIPT) scripts/handoff_sdc.tcl > $(VIEWS_DIR)/logs/sdc_$(1).log 2>&1 || { tail -20 $(VIEWS_DIR)/logs/sdc_$(1).log; exit 1; }
	grep -E "^(clk|ring_clk):" $(VIEWS_DIR)/logs/sdc_$(1).log
endef

# $(1) mode
define check_handoff_sdc
	CHECK_SDC=$(VIEWS_DIR)/saguenay_$(1).sdc CHECK_NETLIST=$(VIEWS_DIR)/saguenay.v CHECK_LEF="$(VIEW_LEFS)" \
	  CHECK_LIBERTY="$(SLOW_VIEW_LIBS)" CHECK_REPORT=$(VIEWS_DIR)/checks/sdc_$(1).txt \
	  $(LAYOUT_SCRIPT) scripts/check_handoff_sdc.tcl > $(VIEWS_DIR)/logs/check_sdc_$(1).log 2>&1; status=$$?; \
	  grep -E "^(PASS|FAIL)" $(VIEWS_DIR)/logs/check_sdc_$(1).log; \
	  if grep -HE "$(UNMATCHED_PATTERN)" $(VIEWS_DIR)/logs/check_sdc_$(1).log; then status=1; fi; \
	  if [ $$status -ne 0 ] || ! grep -q "^PASS" $(VIEWS_DIR)/logs/check_sdc_$(1).log; then echo "FAIL views: saguenay_$(1).sdc"; exit 1; fi
endef

# $(1) corner, $(2) Liberty files
define compare_liberty
	COMPARE_CORNER=$(1) COMPARE_MODEL=$(VIEWS_DIR)/saguenay_$(1).lib COMPARE_LIBERTY="$(2)" COMPARE_LEF="$(VIEW_LEFS)" \
	  COMPARE_NETLIST=$(VIEWS_DIR)/saguenay.v COMPARE_SPEF=$(VIEWS_DIR)/saguenay_$(1).spef \
	  COMPARE_SDC=$(VIEWS_DIR)/saguenay_func.sdc COMPARE_TABLE=$(VIEWS_DIR)/checks/liberty_$(1).txt \
	  $(LAYOUT_SCRIPT) scripts/compare_liberty.tcl > $(VIEWS_DIR)/logs/compare_$(1).log 2>&1; status=$$?; \
	  grep -vE "^(read |\[INFO|generated-by)" $(VIEWS_DIR)/logs/compare_$(1).log | tail -12; \
	  if [ $$status -ne 0 ] || ! grep -q "^PASS" $(VIEWS_DIR)/logs/compare_$(1).log; then echo "FAIL views: $(1) Liberty"; exit 1; fi
endef

# Every build side by side; make grade-views GRADE=160 writes one build's.
# Once all are written, each other build's abstract is compared pin by pin
# with the 137.5 MHz grade's (scripts/compare_pins.py): each pin's edge,
# layer and shape, the pins' order along each edge, and each pin's shift
# along its edge against its interface's expected shift in PIN_SHIFTS.
PIN_LOAD_PINS = clk ring_clk rst_n ring_rst_n scan_en test_mode
# The pin rules' offsets fit the derivative's die too, so every interface of every
# build stands where the 137.5 MHz grade's does (integration notes, section
# "Placement and pins"). A grade whose pins differ sets its own in its make file.
PIN_SHIFTS ?= pixel=0 result=0 ring=0 clock=0 test=0
views:
	$(call for_grades,grade-views)
	@for grade in $(filter-out 137,$(GRADES)); do \
	  suffix=$$($(MAKE) --no-print-directory -s GRADE=$$grade print-grade-suffix); \
	  shifts=$$($(MAKE) --no-print-directory -s GRADE=$$grade print-pin-shifts); \
	  echo "pins of build $$grade against the 137.5 MHz grade, expected shifts $$shifts:"; \
	  python3 scripts/compare_pins.py build/views/saguenay.lef build/views$$suffix/saguenay.lef "$$shifts" \
	    build/views$$suffix/checks/pins_against_137.txt > build/views$$suffix/checks/pins_against_137.log; status=$$?; \
	  cat build/views$$suffix/checks/pins_against_137.log; [ $$status -eq 0 ] || exit 1; \
	done

grade-views: $(FINAL_DIR)/saguenay.gds
	rm -rf $(VIEWS_DIR)
	mkdir -p $(VIEWS_DIR)/logs $(VIEWS_DIR)/checks
	$(call write_corner_view,slow,parasitics,$(SLOW_VIEW_LIBS),VIEW_CAPACITANCE_SCALE=$(SLOW_CAPACITANCE_SCALE) VIEW_LEF=$(VIEWS_DIR)/saguenay.lef VIEW_NETLIST=$(VIEWS_DIR)/saguenay.v)
	$(call write_corner_view,fast,parasitics,$(FAST_VIEW_LIBS),VIEW_CAPACITANCE_SCALE=$(FAST_CAPACITANCE_SCALE))
	$(call write_handoff_sdc,func)
	$(call write_handoff_sdc,shift)
	$(call write_corner_view,slow,model,$(SLOW_VIEW_LIBS),VIEW_SDC=$(VIEWS_DIR)/saguenay_func.sdc)
	$(call write_corner_view,fast,model,$(FAST_VIEW_LIBS),VIEW_SDC=$(VIEWS_DIR)/saguenay_func.sdc)
	cp $(FINAL_DIR)/saguenay.gds $(VIEWS_DIR)/
	tclsh scripts/check_lef.tcl $(VIEWS_DIR)/saguenay.lef
	$(call check_handoff_sdc,func)
	$(call check_handoff_sdc,shift)
	$(call compare_liberty,slow,$(SLOW_VIEW_LIBS))
	$(call compare_liberty,fast,$(FAST_VIEW_LIBS))
	cat $(VIEWS_DIR)/checks/liberty_slow.txt $(VIEWS_DIR)/checks/liberty_fast.txt > $(VIEWS_DIR)/checks/liberty.txt
	python3 scripts/pin_loads.py $(VIEWS_DIR) $(PIN_LOAD_PINS) > $(VIEWS_DIR)/checks/pin_loads.txt; status=$$?; \
	  cat $(VIEWS_DIR)/checks/pin_loads.txt; exit $$status

print-grade-suffix:
	@echo $(GRADE_SUFFIX)

print-pin-shifts:
	@echo $(PIN_SHIFTS)

# FEED POINTS AND PICTURE
# Both are committed, and both are made from the routed layout. The two
# four-lane grades share the outline and the grid, and their layouts give the
# same feed points; the two-lane derivative has its own. Each build has its
# own picture.
GRADE_FEED_POINTS ?= signoff/power.toml

feed-points: $(FLOW_DIR)/final/saguenay.gds
	LAYOUT=$(FLOW_DIR)/final/saguenay.odb FEED_POINTS=$(GRADE_FEED_POINTS) $(LAYOUT_SCRIPT) scripts/feed_points.tcl

picture: $(FINAL_DIR)/saguenay.gds
	$(call draw_layout,$(FINAL_DIR)/saguenay.def,$(PICTURE))

# The result packer's region, with the packer's flops and the line peak's
# marked, in um.
PACKER_REGION = 200 120 850 360

region-picture: $(FINAL_DIR)/saguenay.gds
	QT_QPA_PLATFORM=offscreen LAYOUT=$(FINAL_DIR)/saguenay.def IMAGE=doc/packer_region$(GRADE_SUFFIX).png REGION="$(PACKER_REGION)" \
	  TECH_LEF=$(PLATFORM_DIR)/lef/sg13g2_tech.lef SC_LEF=$(PLATFORM_DIR)/lef/sg13g2_stdcell.lef \
	  ADDITIONAL_LEFS="$(wildcard $(PLATFORM_DIR)/lef/RM_IHPSG13_1P_*.lef)" \
	  openroad -no_splash -gui -exit scripts/region_picture.tcl

# The spare groups and the test_mode root over the macros.
spare-picture: $(FINAL_DIR)/saguenay.gds
	QT_QPA_PLATFORM=offscreen LAYOUT=$(FINAL_DIR)/saguenay.def IMAGE=doc/spare_groups$(GRADE_SUFFIX).png \
	  TECH_LEF=$(PLATFORM_DIR)/lef/sg13g2_tech.lef SC_LEF=$(PLATFORM_DIR)/lef/sg13g2_stdcell.lef \
	  ADDITIONAL_LEFS="$(wildcard $(PLATFORM_DIR)/lef/RM_IHPSG13_1P_*.lef)" \
	  openroad -no_splash -gui -exit scripts/spare_picture.tcl

# MEASUREMENTS
# Figures for the run records: where the layout's cells and the workload's
# power go, the hold gap between estimate and extraction, and the SRAM paths
# at each corner. The power split reads a power run of the sign-off command
# (POWER_RUN, by default the whole run's folder) and runs in OpenROAD, whose
# timer reproduces the sign-off figure.
POWER_RUN = $(SIGNOFF_OUT)
MEASURE_DIR = $(CHECKS_DIR)/measure

added-cells: $(FLOW_DIR)/final/saguenay.gds
	mkdir -p $(MEASURE_DIR)
	FLOW_DIR=$(FLOW_DIR) $(LAYOUT_SCRIPT) scripts/added_cells.tcl > $(MEASURE_DIR)/added_cells.log 2>&1 || { tail -5 $(MEASURE_DIR)/added_cells.log; exit 1; }
	grep -v "^\[" $(MEASURE_DIR)/added_cells.log

power-breakdown: $(FLOW_DIR)/final/saguenay.gds
	mkdir -p $(MEASURE_DIR)
	FLOW_DIR=$(FLOW_DIR) POWER_RUN=$(POWER_RUN) openroad -no_splash -no_init -threads 4 -exit scripts/power_breakdown.tcl \
	  > $(MEASURE_DIR)/power_breakdown.log 2>&1 || { tail -5 $(MEASURE_DIR)/power_breakdown.log; exit 1; }
	grep -v "^\[" $(MEASURE_DIR)/power_breakdown.log

hold-gap: $(FLOW_DIR)/final/saguenay.gds
	mkdir -p $(MEASURE_DIR)/hold_gap
	GAP_DATABASE=$(FLOW_DIR)/eco/saguenay.odb GAP_LIB_DIR=$(FLOW_LIB_DIR) GAP_SDC=constraints/func.sdc \
	  GAP_REPORT_DIR=$(MEASURE_DIR)/hold_gap OPENROAD_EXE=$(LAYOUT_TOOL) \
	  $(LAYOUT_SCRIPT) scripts/hold_gap.tcl > $(MEASURE_DIR)/hold_gap/hold_gap.log 2>&1 || { tail -5 $(MEASURE_DIR)/hold_gap/hold_gap.log; exit 1; }
	cat $(MEASURE_DIR)/hold_gap/hold_gap.txt

# Setup endpoints by class on the ECO stage's slow-corner extraction. The
# period is the grade's unless given: make grade-paths GRADE=137 CORE_PERIOD=6.25
# times the 137.5 MHz layout at 160 MHz.
grade-paths: $(FLOW_DIR)/final/saguenay.gds
	mkdir -p $(MEASURE_DIR)/grade_paths
	PATHS_DEF=$(FLOW_DIR)/final/saguenay.def PATHS_SPEF=$(FLOW_DIR)/eco/saguenay_slow.spef PATHS_LIB_DIR=$(FLOW_LIB_DIR) \
	  PATHS_REPORT_DIR=$(MEASURE_DIR)/grade_paths PATHS_BOUNDS="0.0 0.25 1.0" \
	  $(LAYOUT_SCRIPT) scripts/grade_paths.tcl > $(MEASURE_DIR)/grade_paths/grade_paths.log 2>&1 \
	  || { tail -5 $(MEASURE_DIR)/grade_paths/grade_paths.log; exit 1; }
	grep -E "^(grade|class|worst)" $(MEASURE_DIR)/grade_paths/grade_paths.log

# The line peak's flops against the rest of the packer, and its setup paths:
# on the placed layout's estimate, and on the ECO stage's slow-corner
# extraction of the routed layout.
# $(1) stage, $(2) DEF, $(3) SPEF or placement
define peak_path
	mkdir -p $(MEASURE_DIR)/peak_path_$(1)
	PEAK_DEF=$(2) PEAK_SPEF=$(3) PEAK_LIB_DIR=$(FLOW_LIB_DIR) PEAK_REPORT_DIR=$(MEASURE_DIR)/peak_path_$(1) \
	  $(LAYOUT_SCRIPT) scripts/peak_path.tcl > $(MEASURE_DIR)/peak_path_$(1)/peak_path.log 2>&1 \
	  || { tail -5 $(MEASURE_DIR)/peak_path_$(1)/peak_path.log; exit 1; }
	@echo "== $(1)"
	@grep -E "^(placement|path|PASS|FAIL)" $(MEASURE_DIR)/peak_path_$(1)/peak_path.log
endef

peak-path: $(FLOW_DIR)/final/saguenay.gds
	$(call peak_path,place,$(FLOW_DIR)/place/saguenay.def,placement)
	$(call peak_path,route,$(FLOW_DIR)/final/saguenay.def,$(FLOW_DIR)/eco/saguenay_slow.spef)

sram-timing: $(FLOW_DIR)/final/saguenay.gds
	mkdir -p $(MEASURE_DIR)
	for corner in slow typ fast; do \
	  SRAM_DEF=$(FLOW_DIR)/final/saguenay.def SRAM_SPEF=$(FLOW_DIR)/eco/saguenay_$$corner.spef SRAM_CORNER=$$corner \
	    SRAM_LIB_DIR=$(FLOW_LIB_DIR) $(LAYOUT_SCRIPT) scripts/sram_timing.tcl > $(MEASURE_DIR)/sram_timing_$$corner.log 2>&1 \
	    || { tail -5 $(MEASURE_DIR)/sram_timing_$$corner.log; exit 1; }; \
	  grep -E "^(corner|sram)" $(MEASURE_DIR)/sram_timing_$$corner.log; \
	done

# FULL SIGN-OFF
# Every level from an empty build folder to GDS, then the sign-off command
# and the project's own scripts. All of them run, and the summary lists each.
# Sign-off counts as passed only on its SIGNOFF PASS line, since it also
# exits 0 when the pending list holds checks open.
SIGNOFF_OUT = build/signoff/saguenay$(GRADE_SUFFIX)
# make signoff SIGNOFF_ARGS=--record renews runs/signoff.csv
SIGNOFF_ARGS =
SIGNOFF_LOG = $(CHECKS_DIR)/signoff.log
SIGNOFF_RECORD = $(CHECKS_DIR)/signoff_steps.txt
SIGNOFF_SPEF = $(SIGNOFF_OUT)/parasitics/slow_1p08V_125C.spef
SIGNOFF_TYP_SPEF = $(SIGNOFF_OUT)/parasitics/typ_1p20V_25C.spef
SIGNOFF_FAST_SPEF = $(SIGNOFF_OUT)/parasitics/fast_1p32V_m40C.spef

# make signoff signs off every build side by side; make grade-signoff
# GRADE=160 signs off one. The line peak's own mutants, with the long scene,
# run beside the 137.5 MHz grade's steps: the four-lane grades share the RTL
# and bench.
signoff:
	$(call for_grades,grade-signoff)

grade-signoff:
	rm -rf $(FLOW_DIR) $(SIGNOFF_OUT) $(CHECKS_DIR)
	$(MAKE) --no-print-directory gds
	@mkdir -p $(CHECKS_DIR) && : > $(SIGNOFF_RECORD)
	$(call run_step,$(SIGNOFF_RECORD),synthesized netlist equivalence,$(MAKE) --no-print-directory equivalence,)
	$(call run_step,$(SIGNOFF_RECORD),sign-off,signoff run $(SIGNOFF_CONFIG) --out $(SIGNOFF_OUT) -j 4 $(SIGNOFF_ARGS) 2>&1 | tee $(SIGNOFF_LOG) && grep -q "^SIGNOFF PASS" $(SIGNOFF_LOG),)
	$(call run_step,$(SIGNOFF_RECORD),scan shift,$(MAKE) --no-print-directory scan-shift,)
	$(call run_step,$(SIGNOFF_RECORD),four-state reset check,$(MAKE) --no-print-directory reset-x-check,)
	$(call run_step,$(SIGNOFF_RECORD),floorplan check,$(MAKE) --no-print-directory floorplan-check,)
	$(call run_step,$(SIGNOFF_RECORD),accumulator loop slack,$(MAKE) --no-print-directory loop-slack LOOP_SPEF=$(SIGNOFF_SPEF),)
	$(call run_step,$(SIGNOFF_RECORD),clock report,$(MAKE) --no-print-directory clock-report CLOCK_SPEF_slow=$(SIGNOFF_SPEF) CLOCK_SPEF_typ=$(SIGNOFF_TYP_SPEF) CLOCK_SPEF_fast=$(SIGNOFF_FAST_SPEF),)
	$(if $(filter 137,$(GRADE)),$(call run_step,$(SIGNOFF_RECORD),line peak mutants with the long scene,$(MAKE) --no-print-directory peak-mutants-long,))
	$(if $(filter 160,$(GRADE)),$(call run_step,$(SIGNOFF_RECORD),window coverage of the bench's sweeps,$(MAKE) --no-print-directory window-coverage,))
	@grep -h "^SIGNOFF " $(SIGNOFF_LOG) 2>/dev/null || true
	@grep -h "^loop setup slack" $(LOOP_DIR)/loop_slack.log 2>/dev/null || true
	@grep -h "^clock clk\|^sram offset window" $(CLOCK_DIR)/*/clock_report.log 2>/dev/null || true
	@grep -h "^PASS peak mutants\|^FAIL peak mutants" $(PEAK_MUTANTS_LONG_DIR)/summary.txt 2>/dev/null || true
	$(call report_steps,$(SIGNOFF_RECORD))
