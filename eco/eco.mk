# RELEASE 2.1 ECO
# The RTL, model and testbench of release 2.0 stay as they are. The ECO's
# patches are applied to copies of them under build/rev1/src, and the
# patched model writes its cases there.

REV1_BUILD := $(BUILD)/rev1
REV1_SRC   := $(REV1_BUILD)/src
REV1_RTL   := $(RTL:%=$(REV1_SRC)/%)
REV1_BENCH_PATCHES := $(wildcard eco/model.patch) eco/tb.patch

.PHONY: rev1-rtl rev1-sources
rev1-rtl: $(REV1_SRC)/rtl/applied
rev1-sources: $(REV1_SRC)/rtl/applied $(REV1_SRC)/bench/applied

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

$(REV1_SRC)/rtl/applied: $(call stamp,$(REV1_BUILD)/rtl.sha256,eco/rtl.patch $(RTL),)
	$(call eco_patch,rtl,eco/rtl.patch,$(REV1_BUILD)/staging-rtl)
	rm -rf $(REV1_SRC)/rtl
	mkdir -p $(REV1_SRC)
	mv $(REV1_BUILD)/staging-rtl/rtl $(REV1_SRC)/rtl
	rm -rf $(REV1_BUILD)/staging-rtl
	touch $@

# The bench folder stands for the model, the testbench and the cases.
$(REV1_SRC)/bench/applied: $(call stamp,$(REV1_BUILD)/bench.sha256,$(REV1_BENCH_PATCHES) \
		$(wildcard model/*.py) $(wildcard tb/*.sv tb/*.rst tb/*/*.v),)
	$(call eco_patch,model tb,$(REV1_BENCH_PATCHES),$(REV1_BUILD)/staging-bench)
	python3 -B $(REV1_BUILD)/staging-bench/model/make_cases.py > $(REV1_BUILD)/staging-bench/cases.log
	rm -rf $(REV1_SRC)/model $(REV1_SRC)/tb $(REV1_SRC)/tests $(REV1_SRC)/bench
	mkdir -p $(REV1_SRC)/bench
	mv $(REV1_BUILD)/staging-bench/model $(REV1_BUILD)/staging-bench/tb $(REV1_BUILD)/staging-bench/tests \
	    $(REV1_SRC)/
	mv $(REV1_BUILD)/staging-bench/cases.log $(REV1_SRC)/bench/
	rm -rf $(REV1_BUILD)/staging-bench
	touch $@

# SYNTHESIS
# The patched RTL goes through 2.0's synthesis. Its netlist is what sign-off
# compares the ECO's routed netlist with.
REV1_SYNTH_DIR     := $(REV1_BUILD)/synth
REV1_SYNTH_NETLIST := $(REV1_SYNTH_DIR)/c2d.v

.PHONY: rev1-synth
rev1-synth: $(REV1_SYNTH_NETLIST)

$(REV1_SYNTH_NETLIST): SYNTH_DIR := $(REV1_SYNTH_DIR)
$(REV1_SYNTH_NETLIST): RTL := $(REV1_RTL)
$(REV1_SYNTH_NETLIST): $(REV1_SRC)/rtl/applied $(call stamp,$(REV1_SYNTH_DIR)/inputs.sha256,eco/rtl.patch \
		$(RTL) $(FLOW_SDC) tools/synth.tcl,$(SYNTH_VERSION)) | $(SRAM_LIBS)
	$(synthesize)

# LAYOUT
# The ECO starts from release 2.0's final routed database as the flow
# rebuilds it. eco/metal.tcl makes the change on metal alone, and the flow's
# final report and GDS steps run on the result in a work folder of its own.
REV1_FLOW    := $(REV1_BUILD)/flow
REV1_RESULTS := $(REV1_FLOW)/results/sky130hd/c2d/base
REV1_REPORTS := $(REV1_FLOW)/reports/sky130hd/c2d/base
REV1_LOGS    := $(REV1_FLOW)/logs/sky130hd/c2d/base

rev1_orfs = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(flow_config) WORK_HOME=$(abspath $(REV1_FLOW)) NUM_CORES=$(NUM_CORES) \
	$(if $(LAYOUT_EXE),OPENROAD_EXE=$(LAYOUT_EXE))

.PHONY: rev1-layout rev1-gds rev1-equivalence rev1-timing rev1-checks rev1-masks
rev1-layout: $(REV1_RESULTS)/6_final.odb $(REV1_RESULTS)/6_final.def $(REV1_RESULTS)/6_final.v
rev1-gds: $(REV1_RESULTS)/6_final.gds

$(REV1_RESULTS)/5_0_start.odb: $(flow_results)/6_final.odb
	mkdir -p $(@D)
	cp $< $@

$(REV1_RESULTS)/5_1_grt.sdc $(REV1_RESULTS)/6_1_fill.sdc: $(flow_results)/5_1_grt.sdc
	mkdir -p $(@D)
	cp $< $@

# The change is made again when the content of what it reads changes.
rev1_metal_inputs := $(REV1_RESULTS)/5_0_start.odb $(REV1_RESULTS)/5_1_grt.sdc eco/metal.tcl \
	flow/global_route.tcl flow/detail_route.tcl flow/padding.tcl $(LAYOUT_ROUTE_TCL) $(flow_settings)

$(REV1_FLOW)/stamps/metal.sum: FORCE $(rev1_metal_inputs)
	@mkdir -p $(@D)
	@cat $(rev1_metal_inputs) | sha256sum > $@.new
	@cmp -s $@.new $@ && rm $@.new || mv $@.new $@

$(REV1_RESULTS)/6_1_fill.odb: $(REV1_FLOW)/stamps/metal.sum | $(sram_views) $(SRAM_LIBS)
	$(rev1_orfs) run RUN_SCRIPT=$(CURDIR)/eco/metal.tcl RUN_LOG_NAME_STEM=5_rev1_metal > /dev/null \
	    || { grep -E '^rev1:|ERROR|Error' $(REV1_LOGS)/5_rev1_metal.log | tail -20; exit 1; }
	grep '^rev1:' $(REV1_LOGS)/5_rev1_metal.log

$(REV1_RESULTS)/6_final.odb: $(REV1_RESULTS)/6_1_fill.odb $(REV1_RESULTS)/6_1_fill.sdc
	$(rev1_orfs) do-6_report

$(REV1_RESULTS)/6_final.def $(REV1_RESULTS)/6_final.v $(REV1_RESULTS)/6_final.spef: $(REV1_RESULTS)/6_final.odb ;
$(addprefix $(REV1_RESULTS)/6_rev1_,nets.txt spares.txt registers.txt): $(REV1_RESULTS)/6_1_fill.odb ;

$(REV1_RESULTS)/6_final.gds: $(REV1_RESULTS)/6_final.def flow/gds_pins.py
	$(rev1_orfs) do-klayout_tech do-klayout do-klayout_wrap do-gds-merged
	$(PYTHON_EXE) flow/gds_pins.py $(REV1_RESULTS)/6_1_merged.gds $@

# EQUIVALENCE
# The routed netlist of the ECO against the patched RTL, with scan held off,
# as 2.0's routed netlist is proved against its own RTL. The three spare
# flops take the names of the registers they stand for in the proof's copy
# of the netlist, because a search for their partners among 4,650
# registers had not ended after 11 minutes.
rev1-equivalence: RTL := $(REV1_RTL)
rev1-equivalence: SYNTH_DIR := $(REV1_SYNTH_DIR)
rev1-equivalence: $(REV1_RESULTS)/6_final.v $(REV1_SYNTH_NETLIST) $(REV1_SRC)/rtl/applied
	$(call equivalence,$(REV1_RESULTS)/6_final.v,$(EQUIV_DIR)/rev1-route,$(REV1_RESULTS)/6_rev1_registers.txt)

# TIMING
# Every corner is extracted from the final route, and each mode is timed in
# a session of its own: the worst slacks, and the worst setup path at the
# slow corner and hold path at the fast one through every changed net.
REV1_MODES := func shift capture

rev1-timing: $(REV1_RESULTS)/6_final.odb eco/extract.tcl eco/through.tcl flow/eco_timing.tcl
	$(rev1_orfs) run RUN_SCRIPT=$(CURDIR)/eco/extract.tcl RUN_LOG_NAME_STEM=6_rev1_extract \
	    ODB_FILE=$(abspath $(REV1_RESULTS))/6_final.odb SPEF_STEM=$(abspath $(REV1_RESULTS))/6_rev1 \
	    NETS_FILE=$(abspath $(REV1_RESULTS))/6_rev1_nets.txt \
	    LENGTH_FILE=$(abspath $(REV1_REPORTS))/6_rev1_lengths.rpt > /dev/null
	rm -f $(REV1_REPORTS)/6_rev1_*.txt
	for mode in $(REV1_MODES); do \
	    $(rev1_orfs) run RUN_SCRIPT=$(CURDIR)/flow/eco_timing.tcl RUN_LOG_NAME_STEM=6_rev1_$${mode} \
	        ODB_FILE=$(abspath $(REV1_RESULTS))/6_final.odb SPEF_STEM=$(abspath $(REV1_RESULTS))/6_rev1 \
	        MODE=$$mode MODE_SDC=$(CURDIR)/constraints/c2d_$${mode}.sdc \
	        SLACK_FILE=$(abspath $(REV1_REPORTS))/6_rev1_slack_$${mode}.txt > /dev/null || exit 1; \
	    $(rev1_orfs) run RUN_SCRIPT=$(CURDIR)/eco/through.tcl RUN_LOG_NAME_STEM=6_rev1_through_$${mode} \
	        ODB_FILE=$(abspath $(REV1_RESULTS))/6_final.odb SPEF_STEM=$(abspath $(REV1_RESULTS))/6_rev1 \
	        MODE=$$mode MODE_SDC=$(CURDIR)/constraints/c2d_$${mode}.sdc \
	        NETS="$$(cat $(REV1_RESULTS)/6_rev1_nets.txt)" \
	        REPORT_FILE=$(abspath $(REV1_REPORTS))/6_rev1_nets_$${mode}.txt > /dev/null || exit 1; \
	done
	printf '%-8s %-8s %9s %9s\n' mode corner setup hold
	cat $(REV1_MODES:%=$(REV1_REPORTS)/6_rev1_slack_%.txt)
	printf '%-8s %-44s %9s %9s\n' mode net "setup ss" "hold ff"
	cat $(REV1_MODES:%=$(REV1_REPORTS)/6_rev1_nets_%.txt)
	cat $(REV1_REPORTS)/6_rev1_lengths.rpt
	! grep -qE ' -[0-9]' $(REV1_MODES:%=$(REV1_REPORTS)/6_rev1_slack_%.txt) $(REV1_MODES:%=$(REV1_REPORTS)/6_rev1_nets_%.txt)

# PROJECT CHECKS
# The checks of 2.0 run on the ECO's routed layout and patched RTL. The
# chains are traced and shifted on the routed layout, which has the new
# links, and the spare check leaves the cells in use to the change.
# color_late follows a flop of chain 3, and the synchronizer pair one of
# chain 7.
REV1_SCAN_EXTRA := 3:1 7:2

rev1-checks: $(REV1_RESULTS)/6_final.def $(REV1_RESULTS)/6_final.spef $(REV1_RESULTS)/6_final.gds \
		$(flow_results)/6_final.gds $(REV1_SRC)/rtl/applied
	status=0; \
	$(MAKE) --no-print-directory checks checks_build=$(REV1_BUILD)/checks XCHECK_RTL="$(REV1_RTL)" \
	    SCAN_DEF=$(REV1_RESULTS)/6_final.def SCAN_EXTRA="$(REV1_SCAN_EXTRA)" CLOCK_DEF=$(REV1_RESULTS)/6_final.def \
	    CLOCK_SPEF=$(REV1_RESULTS)/6_final.spef ROUTED_DEF=$(REV1_RESULTS)/6_final.def \
	    SPARES_ARGS="--used $(REV1_RESULTS)/6_rev1_spares.txt --registers $(REV1_SRC)/rtl/c2d_regs.sv" \
	    || status=1; \
	$(MAKE) --no-print-directory check-masks checks_build=$(REV1_BUILD)/checks \
	    MASKS_BEFORE=$(flow_results)/6_final.gds MASKS_AFTER=$(REV1_RESULTS)/6_final.gds || status=1; \
	$(MAKE) --no-print-directory rev1-timing || status=1; \
	exit $$status

# HAND-OFF
# 2.1's views come from its own final layout into build/rev1/handoff, with
# the spare table that marks the cells in use.
.PHONY: rev1-handoff rev1-spare-modules
rev1_handoff = $(MAKE) --no-print-directory HANDOFF_DEF=$(REV1_RESULTS)/6_final.def \
	HANDOFF_GDS=$(REV1_RESULTS)/6_final.gds handoff_build=$(REV1_BUILD)/handoff \
	SPARE_TABLE=doc/spare_modules_2.1.rst USED_SPARES=$(REV1_RESULTS)/6_rev1_spares.txt

rev1-handoff: $(REV1_RESULTS)/6_final.def $(REV1_RESULTS)/6_final.gds
	$(rev1_handoff) handoff

# make handoff builds the views of both releases. The call above builds
# 2.1's with handoff_build set to its own folder, where this does not apply.
ifeq ($(handoff_build),$(BUILD)/handoff)
handoff: rev1-handoff
endif

rev1-spare-modules: $(REV1_RESULTS)/6_final.def
	$(rev1_handoff) spare-modules

# PICTURE
# The metal that 2.1 adds and takes out, over the spare modules and the
# logic they join, for the run record.
.PHONY: rev1-picture
rev1-picture: $(REV1_RESULTS)/6_final.gds $(flow_results)/6_final.gds eco/change_picture.py
	$(PYTHON_EXE) -B eco/change_picture.py --before $(flow_results)/6_final.gds \
	    --after $(REV1_RESULTS)/6_final.gds --def $(REV1_RESULTS)/6_final.def \
	    --cells $(REV1_RESULTS)/6_rev1_spares.txt --window 1500 1045 2050 1590 --png runs/rev1-change.png
