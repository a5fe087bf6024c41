# RELEASE 1.1 ECO
# The RTL, model and testbench of release 1.0 stay as they are. The ECO's
# patches are applied to copies of them under build/eco1/src, and the
# patched model writes its cases there.

ECO_BUILD := $(BUILD)/eco1
ECO_SRC   := $(ECO_BUILD)/src
ECO_RTL   := $(RTL:%=$(ECO_SRC)/%)

.PHONY: eco-rtl eco-sources
eco-rtl: $(ECO_SRC)/rtl/applied
eco-sources: $(ECO_SRC)/rtl/applied $(ECO_SRC)/bench/applied

# $(call eco_patch,FOLDERS,PATCHES,STAGING) copies the folders into the
# staging folder and applies the patches there, with no fuzz.
define eco_patch
rm -rf $(3)
mkdir -p $(3)
cp -r $(1) $(3)/
for patch in $(2); do \
    patch -d $(3) -p1 --fuzz=0 --no-backup-if-mismatch --quiet < $$patch; \
done
endef

$(ECO_SRC)/rtl/applied: $(call stamp,$(ECO_BUILD)/rtl.sha256,eco/rtl.patch $(RTL),)
	$(call eco_patch,rtl,eco/rtl.patch,$(ECO_BUILD)/staging-rtl)
	rm -rf $(ECO_SRC)/rtl
	mkdir -p $(ECO_SRC)
	mv $(ECO_BUILD)/staging-rtl/rtl $(ECO_SRC)/rtl
	rm -rf $(ECO_BUILD)/staging-rtl
	touch $@

# The bench folder stands for the model, the testbench and the cases.
$(ECO_SRC)/bench/applied: $(call stamp,$(ECO_BUILD)/bench.sha256,eco/model.patch eco/tb.patch \
		$(wildcard model/*.py) $(wildcard tb/*.sv tb/*.rst tb/*/*.v),)
	$(call eco_patch,model tb,eco/model.patch eco/tb.patch,$(ECO_BUILD)/staging-bench)
	python3 -B $(ECO_BUILD)/staging-bench/model/make_cases.py > $(ECO_BUILD)/staging-bench/cases.log
	rm -rf $(ECO_SRC)/model $(ECO_SRC)/tb $(ECO_SRC)/tests $(ECO_SRC)/bench
	mkdir -p $(ECO_SRC)/bench
	mv $(ECO_BUILD)/staging-bench/model $(ECO_BUILD)/staging-bench/tb $(ECO_BUILD)/staging-bench/tests \
	    $(ECO_SRC)/
	mv $(ECO_BUILD)/staging-bench/cases.log $(ECO_SRC)/bench/
	rm -rf $(ECO_BUILD)/staging-bench
	touch $@

# SYNTHESIS
# The patched RTL goes through the same synthesis as 1.0's. Its netlist is
# what sign-off compares the ECO's routed netlist with.
ECO_SYNTH_DIR     := $(ECO_BUILD)/synth
ECO_SYNTH_NETLIST := $(ECO_SYNTH_DIR)/c2d.v

.PHONY: eco-synth
eco-synth: $(ECO_SYNTH_NETLIST)

$(ECO_SYNTH_NETLIST): SYNTH_DIR := $(ECO_SYNTH_DIR)
$(ECO_SYNTH_NETLIST): RTL := $(ECO_RTL)
$(ECO_SYNTH_NETLIST): $(ECO_SRC)/rtl/applied $(call stamp,$(ECO_SYNTH_DIR)/inputs.sha256,eco/rtl.patch \
		$(RTL) $(FLOW_SDC) tools/synth.tcl,$(SYNTH_VERSION)) | $(SRAM_LIBS)
	$(synthesize)

# LAYOUT
# The ECO starts from release 1.0's final routed database, as the flow
# rebuilds it, and keeps every 1.0 cell where it is. The functional change is
# routed and filled by eco/functional.tcl, and the result then goes through
# the flow's own ECO stage and final steps in a work folder of its own.
ECO_FLOW    := $(ECO_BUILD)/flow
ECO_RESULTS := $(ECO_FLOW)/results/sky130hd/c2d/base
ECO_REPORTS := $(ECO_FLOW)/reports/sky130hd/c2d/base
ECO_LOGS    := $(ECO_FLOW)/logs/sky130hd/c2d/base
ECO_STAMPS  := $(ECO_FLOW)/stamps

eco_orfs = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(flow_config) WORK_HOME=$(abspath $(ECO_FLOW)) NUM_CORES=$(NUM_CORES) \
	$(if $(LAYOUT_EXE),OPENROAD_EXE=$(LAYOUT_EXE))

.PHONY: eco1-layout eco1-gds eco1-equivalence eco1-through
eco1-layout: $(ECO_RESULTS)/6_final.odb $(ECO_RESULTS)/6_final.def $(ECO_RESULTS)/6_final.v
eco1-gds: $(ECO_RESULTS)/6_final.gds

$(ECO_RESULTS)/5_0_start.odb: $(flow_results)/6_final.odb
	mkdir -p $(@D)
	cp $< $@

$(ECO_RESULTS)/5_1_grt.sdc: $(flow_results)/5_1_grt.sdc
	mkdir -p $(@D)
	cp $< $@

# A stage is redone when the content of what it reads changes.
eco_functional_inputs := $(ECO_RESULTS)/5_0_start.odb $(ECO_RESULTS)/5_1_grt.sdc eco/functional.tcl \
	flow/padding.tcl flow/global_route.tcl flow/detail_route.tcl $(LAYOUT_ROUTE_TCL) $(flow_settings)
eco_stage_inputs := $(ECO_RESULTS)/5_3_fillcell.odb flow/eco.tcl flow/eco_timing.tcl \
	$(eco_modes:%=constraints/c2d_%.sdc) flow/padding.tcl flow/global_route.tcl flow/detail_route.tcl \
	$(LAYOUT_ROUTE_TCL) $(flow_settings)

$(ECO_STAMPS)/functional.sum: FORCE $(eco_functional_inputs)
	@mkdir -p $(@D)
	@cat $(eco_functional_inputs) | sha256sum > $@.new
	@cmp -s $@.new $@ && rm $@.new || mv $@.new $@

$(ECO_STAMPS)/eco_stage.sum: FORCE $(eco_stage_inputs)
	@mkdir -p $(@D)
	@cat $(eco_stage_inputs) | sha256sum > $@.new
	@cmp -s $@.new $@ && rm $@.new || mv $@.new $@

$(ECO_RESULTS)/5_3_fillcell.odb: $(ECO_STAMPS)/functional.sum | $(sram_views) $(SRAM_LIBS)
	$(eco_orfs) run RUN_SCRIPT=$(CURDIR)/eco/functional.tcl RUN_LOG_NAME_STEM=5_eco1 > /dev/null
	grep '^eco1:' $(ECO_LOGS)/5_eco1.log

# The flow's ECO stage runs unchanged, with its paths moved to this work
# folder. The private settings keep them from the prerequisites.
$(ECO_RESULTS)/5_4_eco.odb: private flow_results := $(ECO_RESULTS)
$(ECO_RESULTS)/5_4_eco.odb: private flow_build := $(ECO_FLOW)
$(ECO_RESULTS)/5_4_eco.odb: private eco_reports := $(ECO_REPORTS)
$(ECO_RESULTS)/5_4_eco.odb: $(ECO_STAMPS)/eco_stage.sum
	$(eco_stage)

$(ECO_RESULTS)/5_route.odb: $(ECO_RESULTS)/5_4_eco.odb
	cp $< $@

$(ECO_RESULTS)/5_route.sdc $(ECO_RESULTS)/6_1_fill.sdc: $(ECO_RESULTS)/5_1_grt.sdc
	cp $< $@

$(ECO_RESULTS)/6_1_fill.odb: $(ECO_RESULTS)/5_route.odb $(ECO_RESULTS)/5_route.sdc
	$(eco_orfs) do-6_1_fill

$(ECO_RESULTS)/6_final.odb: $(ECO_RESULTS)/6_1_fill.odb $(ECO_RESULTS)/6_1_fill.sdc
	$(eco_orfs) do-6_report

$(ECO_RESULTS)/6_final.def $(ECO_RESULTS)/6_final.v: $(ECO_RESULTS)/6_final.odb ;

$(ECO_RESULTS)/6_final.gds: $(ECO_RESULTS)/6_final.def flow/gds_pins.py
	$(eco_orfs) do-klayout_tech do-klayout do-klayout_wrap do-gds-merged
	$(PYTHON_EXE) flow/gds_pins.py $(ECO_RESULTS)/6_1_merged.gds $@

# EQUIVALENCE
# The routed netlist of the ECO against the patched RTL, with scan held off,
# as 1.0's routed netlist is proved against its own RTL.
eco1-equivalence: RTL := $(ECO_RTL)
eco1-equivalence: SYNTH_DIR := $(ECO_SYNTH_DIR)
eco1-equivalence: $(ECO_RESULTS)/6_final.v $(ECO_SYNTH_NETLIST) $(ECO_SRC)/rtl/applied
	$(call equivalence,$(ECO_RESULTS)/6_final.v,$(EQUIV_DIR)/eco1-route)

# PATHS THROUGH THE CHANGE
# The worst setup path at the slow corner and hold path at the fast one,
# on the parasitics that the ECO stage extracted from the final route.
ECO_GATES := u_row_cache.u_bilinear.eco1_blank

eco1-through: $(ECO_RESULTS)/6_final.odb eco/through.tcl
	$(eco_orfs) run RUN_SCRIPT=$(CURDIR)/eco/through.tcl RUN_LOG_NAME_STEM=6_eco1_through \
	    ODB_FILE=$(abspath $(ECO_RESULTS))/6_final.odb SPEF_STEM=$(abspath $(ECO_RESULTS))/5_4_eco_after \
	    MODE_SDC=$(CURDIR)/constraints/c2d_func.sdc REPORT_FILE=$(abspath $(ECO_REPORTS))/6_eco1_through.rpt \
	    GATES="$(ECO_GATES)" > /dev/null
	grep '^eco1:' $(ECO_LOGS)/6_eco1_through.log

# PROJECT CHECKS
# The same checks as 1.0's, on the ECO's routed layout and patched RTL. The
# scan chains are traced and shifted on the routed layout, since the ECO has
# no placed layout of its own.
.PHONY: eco1-checks
eco1-checks: $(ECO_RESULTS)/6_final.def $(ECO_RESULTS)/6_final.spef $(ECO_SRC)/rtl/applied
	$(MAKE) --no-print-directory checks checks_build=$(ECO_BUILD)/checks XCHECK_RTL="$(ECO_RTL)" \
	    SCAN_DEF=$(ECO_RESULTS)/6_final.def CLOCK_DEF=$(ECO_RESULTS)/6_final.def \
	    CLOCK_SPEF=$(ECO_RESULTS)/6_final.spef ROUTED_DEF=$(ECO_RESULTS)/6_final.def

$(ECO_RESULTS)/6_final.spef: $(ECO_RESULTS)/6_final.odb ;

# PICTURES
# The whole block for the README, and the gate with its neighbours for the
# ECO's record.
.PHONY: eco1-picture
eco1-picture: $(ECO_RESULTS)/6_final.def $(flow_settings)
	$(call draw_layout,$<,runs/layout.png,5)
	cd $(flow_build) && QT_QPA_PLATFORM=offscreen \
	TECH_LEF=$$(sed -n 's/^TECH_LEF: //p' settings.txt) \
	SC_LEF=$$(sed -n 's/^SC_LEF: //p' settings.txt) \
	ADDITIONAL_LEFS="$$(sed -n 's/^ADDITIONAL_LEFS: //p' settings.txt)" \
	DEF_FILE=$(abspath $<) PICTURE_FILE=$(CURDIR)/runs/eco1-gate.png PICTURE_RESOLUTION=0.04 \
	PICTURE_MARGIN=12 GATE=$(ECO_GATES) openroad -exit -no_splash $(CURDIR)/eco/picture.tcl
