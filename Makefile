FLOW_DIR = build/flow
STAMP_DIR = $(FLOW_DIR)/stamps
SYNTH_DIR = $(FLOW_DIR)/synth
LAYOUT_RESULTS = $(FLOW_DIR)/orfs/results/ihp-sg13g2/saguenay/base
LAYOUT_LOGS = $(FLOW_DIR)/orfs/logs/ihp-sg13g2/saguenay/base
EQUIVALENCE_DIR = $(shell realpath -m $(FLOW_DIR))/equivalence
SIGNOFF_CONFIG = signoff/saguenay.toml

# SOURCES
# The file list comes from design.json. Until that names files, every RTL
# file is read, packages first.
RTL_FILES := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))' 2>/dev/null)
ifeq ($(strip $(RTL_FILES)),)
RTL_FILES := $(wildcard rtl/*_pkg.sv) $(filter-out $(wildcard rtl/*_pkg.sv),$(wildcard rtl/*.sv))
endif

FLOORPLAN_SCRIPTS = flow/io_placement.tcl flow/macro_placement.tcl flow/pdn.tcl \
                    flow/scan_insert.tcl flow/tracks.tcl flow/fastroute.tcl

# The kit's SRAM views give A_DOUT a capacitance limit of 6.4e-14 pF, which no
# driver meets and which sends repair after every read pin. The layout reads
# copies with the top of the pins' own delay tables, 0.064 pF, which the
# constraints also set.
KIT_LIB_DIR = $(FLOW_HOME)/platforms/ihp-sg13g2/lib
FLOW_LIB_DIR = $(FLOW_DIR)/lib
MACRO_VIEWS = $(foreach macro,RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_1P_256x48_c2_bm_bist RM_IHPSG13_1P_64x64_c2_bm_bist,\
                $(macro)_slow_1p08V_125C.lib $(macro)_fast_1p32V_m55C.lib)
FLOW_MACRO_LIBS = $(addprefix $(FLOW_LIB_DIR)/,$(MACRO_VIEWS))

include tools/flow.mk

.PHONY: all synth floorplan gplace place cts route gds equivalence early versions FORCE
.PHONY: ci-flow ci-layout-checks ci-floorplan-check ci-equivalence
.DEFAULT_GOAL := all
all: gds equivalence

# HASH STAMPS
# A stamp holds the hashes of a stage's inputs and is rewritten only when
# they change, so stages rerun on content and never on file dates alone.
define update_stamp
	@mkdir -p $(dir $@)
	@sha256sum $(1) > $@.new
	@if cmp -s $@.new $@; then rm -f $@.new; else mv -f $@.new $@; echo "$(notdir $(basename $@)): inputs changed"; fi
endef

$(STAMP_DIR)/synth.hash: FORCE
	$(call update_stamp,$(RTL_FILES) $(wildcard design.json) constraints/func.sdc tools/synth.tcl tools/flow.mk)

$(STAMP_DIR)/floorplan.hash: $(SYNTH_DIR)/saguenay.v $(FLOW_MACRO_LIBS) FORCE
	$(call update_stamp,$(SYNTH_DIR)/saguenay.v $(FLOW_MACRO_LIBS) constraints/func.sdc flow/config.mk $(FLOORPLAN_SCRIPTS))

$(STAMP_DIR)/gplace.hash: $(FLOW_DIR)/floorplan/saguenay.odb FORCE
	$(call update_stamp,$(STAMP_DIR)/floorplan.hash flow/scan_stitch.tcl)

$(STAMP_DIR)/place.hash: $(FLOW_DIR)/gplace/saguenay.odb FORCE
	$(call update_stamp,$(STAMP_DIR)/gplace.hash)

$(STAMP_DIR)/cts.hash: $(FLOW_DIR)/place/saguenay.odb FORCE
	$(call update_stamp,$(STAMP_DIR)/place.hash flow/post_cts.tcl)

$(STAMP_DIR)/route.hash: $(FLOW_DIR)/cts/saguenay.odb FORCE
	$(call update_stamp,$(STAMP_DIR)/cts.hash)

$(STAMP_DIR)/final.hash: $(FLOW_DIR)/route/saguenay.odb FORCE
	$(call update_stamp,$(STAMP_DIR)/route.hash)

$(STAMP_DIR)/equivalence.hash: $(SYNTH_DIR)/saguenay.v FORCE
	$(call update_stamp,$(SYNTH_DIR)/saguenay.v $(RTL_FILES))

# SYNTHESIS
synth: $(SYNTH_DIR)/saguenay.v

$(SYNTH_DIR)/saguenay.v: $(STAMP_DIR)/synth.hash
	$(call run_synthesis,$(SYNTH_DIR),constraints/func.sdc,$(RTL_FILES))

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
	$(call run_export,$(LAYOUT_RESULTS)/4_cts.odb,$(basename $@).def,)
	cp $(LAYOUT_RESULTS)/4_cts.odb $@

route: $(FLOW_DIR)/route/saguenay.odb

$(FLOW_DIR)/route/saguenay.odb: $(STAMP_DIR)/route.hash
	mkdir -p $(dir $@)
	$(call run_layout,do-route)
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
	$(call run_equivalence,$(EQUIVALENCE_DIR)/synth,$(SYNTH_DIR)/saguenay.v,$(SYNTH_DIR)/stages,$(RTL_FILES))
	touch $@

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
	$(call run_equivalence,$(EQUIVALENCE_DIR)/gplace,$(FLOW_DIR)/gplace/saguenay.v,$(SYNTH_DIR)/stages,$(RTL_FILES))

# SIGN-OFF
# Constraints of both modes on the globally placed layout.
early: $(FLOW_DIR)/gplace/saguenay.odb
	signoff run $(SIGNOFF_CONFIG) --early $(FLOW_DIR)/gplace/saguenay.def --out build/signoff/early -j 4

versions:
	$(report_tool_versions)

FORCE:
