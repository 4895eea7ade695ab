# ECO STEPS
# The changed logic alone is synthesized by gatesyn for the ECO stage.
# $(1) output folder, $(2) top module, $(3) constraints, $(4) sources
define run_patch_synthesis
	mkdir -p $(1)
	gatesyn tools/synth_patch.tcl $(1) $(2) $(3) $(4) > $(1)/synth.log 2>&1 || { tail -20 $(1)/synth.log; exit 1; }
	grep -h "FLOW-040" $(1)/synth.log || true
endef

# The ECO's stages run in laypnr with the frozen flow's settings, in a work
# folder of their own.
# $(1) targets of the layout flow's make file
define run_eco_layout
	$(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(CURDIR)/flow/config.mk \
	  WORK_HOME=$(CURDIR)/$(ECO_WORK) OPENROAD_EXE=$(LAYOUT_TOOL) $(1)
endef
