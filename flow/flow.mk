# LAYOUT FLOW
# Each step of the flow writes its database under build/flow. A step is run
# again only when the content of its inputs changes: the database of the step
# before it, its own hooks, its settings as the flow evaluates them, and the
# libraries, views, netlist and constraints that every step reads.

FLOW_HOME ?= /opt/orfs/flow
NUM_CORES ?= 8
PYTHON    ?= python3
# An interpreter with the klayout module, for the GDS
PYTHON_EXE ?= python3

flow_build    := build/flow
flow_results  := $(flow_build)/results/sky130hd/c2d/base
flow_stamps   := $(flow_build)/stamps
flow_config   := $(CURDIR)/flow/config.mk
flow_settings := $(flow_build)/settings.txt

# LAYOUT_EXE, where the including Makefile names one, runs the flow's steps.
orfs = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(flow_config) WORK_HOME=$(abspath $(flow_build)) NUM_CORES=$(NUM_CORES) \
	$(if $(LAYOUT_EXE),OPENROAD_EXE=$(LAYOUT_EXE))

.PHONY: floorplan place cts grt route eco final gds check-floorplan check-floorplan-self-test \
	flow-settings picture route-picture spares-picture place-report FORCE
FORCE:

floorplan: $(flow_results)/2_floorplan.odb $(flow_results)/2_floorplan.sdc
place: $(flow_results)/3_place.odb $(flow_results)/3_place.sdc $(flow_results)/3_place.def \
	$(flow_results)/3_place.v
cts: $(flow_results)/4_cts.odb $(flow_results)/4_cts.sdc $(flow_results)/4_cts.def
grt: $(flow_results)/5_1_grt.odb $(flow_results)/5_1_grt.sdc
route: $(flow_results)/5_route.odb $(flow_results)/5_route.sdc
eco: $(flow_results)/5_4_eco.odb
final: $(flow_results)/6_final.odb $(flow_results)/6_final.def
gds: $(flow_results)/6_final.gds

# SETTINGS
common_settings = PLATFORM DESIGN_NAME SYNTH_NETLIST_FILES SDC_FILE TECH_LEF SC_LEF \
	ADDITIONAL_LEFS CORNERS SLOW_LIB_FILES FAST_LIB_FILES DONT_USE_CELLS \
	MIN_ROUTING_LAYER MAX_ROUTING_LAYER MIN_CLK_ROUTING_LAYER
common_files = SYNTH_NETLIST_FILES SDC_FILE ADDITIONAL_LEFS SLOW_LIB_FILES FAST_LIB_FILES

1_synth_settings =
2_1_floorplan_settings = DIE_AREA CORE_AREA CORE_UTILIZATION \
	PRE_FLOORPLAN_TCL POST_FLOORPLAN_TCL IO_PLACER_H IO_PLACER_V SETUP_SLACK_MARGIN
2_2_floorplan_macro_settings = MACRO_PLACE_HALO MACRO_PLACEMENT_TCL
2_3_floorplan_tapcell_settings = TAPCELL_TCL MACRO_PLACE_HALO
2_4_floorplan_pdn_settings = PDN_TCL POST_PDN_TCL
3_1_place_gp_skip_io_settings = PLACE_DENSITY
3_2_place_iop_settings =
3_3_place_gp_settings = PLACE_DENSITY CELL_PAD_IN_SITES_GLOBAL_PLACEMENT \
	GPL_TIMING_DRIVEN GPL_ROUTABILITY_DRIVEN PRE_GLOBAL_PLACE_TCL POST_GLOBAL_PLACE_TCL
3_4_place_resized_settings =
3_5_place_dp_settings = CELL_PAD_IN_SITES_DETAIL_PLACEMENT PRE_DETAIL_PLACE_TCL
4_1_cts_settings = CTS_BUF_LIST CTS_CLUSTER_SIZE CTS_CLUSTER_DIAMETER CTS_BUF_DISTANCE CTS_ARGS \
	PRE_CTS_TCL POST_CTS_TCL SKIP_CTS_REPAIR_TIMING CONSTRAINTS_SDC HOLD_SLACK_MARGIN \
	SETUP_SLACK_MARGIN TNS_END_PERCENT CELL_PAD_IN_SITES_DETAIL_PLACEMENT
5_1_grt_settings = FASTROUTE_TCL PRE_GLOBAL_ROUTE_TCL POST_GLOBAL_ROUTE_TCL GLOBAL_ROUTE_ARGS \
	SKIP_INCREMENTAL_REPAIR HOLD_SLACK_MARGIN SETUP_SLACK_MARGIN TNS_END_PERCENT \
	MAX_REPAIR_ANTENNAS_ITER_GRT SKIP_ANTENNA_REPAIR CELL_PAD_IN_SITES_DETAIL_PLACEMENT
5_2_route_settings = PRE_DETAIL_ROUTE_TCL LAYOUT_ROUTE_TCL POST_DETAIL_ROUTE_TCL DETAILED_ROUTE_ARGS \
	DETAILED_ROUTE_END_ITERATION OR_SEED MAX_REPAIR_ANTENNAS_ITER_DRT SKIP_ANTENNA_REPAIR_POST_DRT
5_3_fillcell_settings = FILL_CELLS PRE_FILLCELL_TCL
5_4_eco_settings = FILL_CELLS CONSTRAINTS_SDC TYPICAL_LIB_FILES ECO_RC_RULES ECO_CUT_LEF \
	ECO_SETUP_MARGIN ECO_HOLD_MARGIN OR_SEED DETAILED_ROUTE_END_ITERATION \
	MAX_REPAIR_ANTENNAS_ITER_DRT LAYOUT_ROUTE_TCL
6_1_fill_settings = USE_FILL
6_report_settings = PRE_FINAL_REPORT_TCL POST_FINAL_REPORT_TCL PWR_NETS_VOLTAGES GND_NETS_VOLTAGES

all_settings = $(sort $(common_settings) $(foreach step,$(flow_steps),$($(step)_settings)))

# The settings file is rewritten only when a value changes, so that its time
# stamp stays put otherwise.
$(flow_settings): FORCE
	@mkdir -p $(@D)
	@$(orfs) $(addprefix print-,$(all_settings)) > $@.new
	@cmp -s $@.new $@ && rm $@.new || mv $@.new $@

flow-settings: $(flow_settings)

# SRAM VIEWS
sram_lef_source = $(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros/lef

$(flow_build)/views/%.lef: $(sram_lef_source)/%.lef
	@mkdir -p $(@D)
	sed '/DIRECTION INPUT ;/a\      ANTENNAGATEAREA 0.06 ;' $< > $@

sram_views = $(flow_build)/views/sky130_sram_2kbyte_1rw1r_32x512_8.lef \
	$(flow_build)/views/sky130_sram_1kbyte_1rw1r_8x1024_8.lef

# ECO
# The repair after routing runs in one session on the flow's constraints.
# Each mode's own constraints are then timed in a session of their own, on
# the database before and after it, at every corner. The stage follows the
# fill cells, so that the flow's own steps stay as they are and the route
# that it checks is the one that goes on. It takes the fill cells out only
# when it repairs.
eco_modes   := func shift capture
eco_reports := $(flow_build)/reports/sky130hd/c2d/base

define eco_stage
rm -f $(eco_reports)/5_4_eco_*.txt $(eco_reports)/5_4_eco_slack.rpt
$(orfs) run RUN_SCRIPT=$(CURDIR)/flow/eco.tcl RUN_LOG_NAME_STEM=5_4_eco > /dev/null
grep '^eco:' $(flow_build)/logs/sky130hd/c2d/base/5_4_eco.log
for run in before:5_3_fillcell after:5_4_eco; do \
  state=$${run%%:*}; \
  for mode in $(eco_modes); do \
    $(orfs) run RUN_SCRIPT=$(CURDIR)/flow/eco_timing.tcl RUN_LOG_NAME_STEM=5_4_eco_$${mode}_$$state \
      ODB_FILE=$(abspath $(flow_results))/$${run#*:}.odb SPEF_STEM=$(abspath $(flow_results))/5_4_eco_$$state \
      MODE=$$mode MODE_SDC=$(CURDIR)/constraints/c2d_$$mode.sdc \
      SLACK_FILE=$(abspath $(eco_reports))/5_4_eco_$${mode}_$$state.txt > /dev/null; \
  done; \
  cat $(eco_modes:%=$(eco_reports)/5_4_eco_%_$$state.txt) > $(eco_reports)/5_4_eco_$$state.txt; \
done
paste -d ' ' $(eco_reports)/5_4_eco_before.txt $(eco_reports)/5_4_eco_after.txt \
  | awk 'BEGIN { print "worst slack in ns    before            after"; \
                 print "mode     corner      setup    hold     setup    hold" } \
         $$1 != $$5 || $$2 != $$6 { exit 1 } \
         { printf "%-8s %-8s %8.3f %8.3f %8.3f %8.3f\n", $$1, $$2, $$3, $$4, $$7, $$8 }' \
  > $(eco_reports)/5_4_eco_slack.rpt
cat $(eco_reports)/5_4_eco_slack.rpt
endef

# STEPS
# $(1) step, $(2) database and constraints it starts from, $(3) own hooks,
# $(4) the database it writes, if that is not named after the step, $(5) the
# commands that run it, if the flow has no target for it
define flow_step
$(flow_stamps)/$(1).sum: FORCE $(flow_settings) $(sram_views) $(SRAM_LIBS) $(2)
	@mkdir -p $$(@D)
	@( cat $(2) $(3) /dev/null; \
	   grep -E '^($$(subst $$(space),|,$$(strip $(common_settings) $$($(1)_settings)))):' $(flow_settings); \
	   for var in $(common_files); do \
	     cat $$$$(sed -n "s/^$$$${var}: //p" $(flow_settings)); \
	   done ) | sha256sum > $$@.new
	@cmp -s $$@.new $$@ && rm $$@.new || mv $$@.new $$@

$(flow_results)/$(or $(4),$(1)).odb: $(flow_stamps)/$(1).sum
	$(or $(5),$$(orfs) do-$(1))
endef

space := $(subst ,, )
flow_steps = 1_synth 2_1_floorplan 2_2_floorplan_macro 2_3_floorplan_tapcell \
	2_4_floorplan_pdn 3_1_place_gp_skip_io 3_2_place_iop 3_3_place_gp \
	3_4_place_resized 3_5_place_dp 4_1_cts 5_1_grt 5_2_route 5_3_fillcell 5_4_eco 6_1_fill 6_report

$(eval $(call flow_step,1_synth,$(flow_results)/1_2_yosys.v $(flow_results)/1_2_yosys.sdc,))
$(eval $(call flow_step,2_1_floorplan,$(flow_results)/1_synth.odb $(flow_results)/1_synth.sdc,\
	flow/revision_ties.tcl flow/floorplan.tcl flow/geometry.tcl flow/pins.tcl flow/scan_replace.tcl))
$(eval $(call flow_step,2_2_floorplan_macro,$(flow_results)/2_1_floorplan.odb,flow/geometry.tcl flow/macros.tcl))
$(eval $(call flow_step,2_3_floorplan_tapcell,$(flow_results)/2_2_floorplan_macro.odb,flow/tapcell.tcl))
$(eval $(call flow_step,2_4_floorplan_pdn,$(flow_results)/2_3_floorplan_tapcell.odb,\
	flow/pdn.tcl flow/reserved_tracks.tcl))
$(eval $(call flow_step,3_1_place_gp_skip_io,$(flow_results)/2_floorplan.odb $(flow_results)/2_floorplan.sdc,))
$(eval $(call flow_step,3_2_place_iop,$(flow_results)/3_1_place_gp_skip_io.odb,))
$(eval $(call flow_step,3_3_place_gp,$(flow_results)/3_2_place_iop.odb,\
	flow/padding.tcl flow/global_place_post.tcl flow/scan_stitch.tcl flow/spares.tcl))
$(eval $(call flow_step,3_4_place_resized,$(flow_results)/3_3_place_gp.odb,))
$(eval $(call flow_step,3_5_place_dp,$(flow_results)/3_4_place_resized.odb,flow/padding.tcl))
$(eval $(call flow_step,4_1_cts,$(flow_results)/3_place.odb $(flow_results)/3_place.sdc,\
	flow/padding.tcl flow/geometry.tcl flow/clock_tree.tcl flow/clock_macros.tcl flow/cts_repair.tcl \
	flow/stage_slack.tcl))
$(eval $(call flow_step,5_1_grt,$(flow_results)/4_cts.odb $(flow_results)/4_cts.sdc,\
	flow/padding.tcl flow/global_route.tcl flow/antennas.tcl flow/stage_slack.tcl))
$(eval $(call flow_step,5_2_route,$(flow_results)/5_1_grt.odb $(flow_results)/5_1_grt.sdc,\
	flow/padding.tcl flow/detail_route.tcl $(LAYOUT_ROUTE_TCL)))
$(eval $(call flow_step,5_3_fillcell,$(flow_results)/5_2_route.odb,flow/padding.tcl))
$(eval $(call flow_step,5_4_eco,$(flow_results)/5_3_fillcell.odb,flow/eco.tcl flow/eco_timing.tcl \
	$(eco_modes:%=constraints/c2d_%.sdc) flow/padding.tcl flow/global_route.tcl flow/detail_route.tcl \
	$(LAYOUT_ROUTE_TCL),,$$(eco_stage)))
$(eval $(call flow_step,6_1_fill,$(flow_results)/5_route.odb $(flow_results)/5_route.sdc,))
$(eval $(call flow_step,6_report,$(flow_results)/6_1_fill.odb $(flow_results)/6_1_fill.sdc,\
	flow/final_report.tcl flow/stage_slack.tcl,6_final))

# INPUTS AND COPIES
# The netlist and constraints come from synthesis, so the flow's own
# synthesis step is never run. SYNTH_NETLIST and SRAM_LIBS are the
# synthesized netlist and the SRAM Liberty copies of the including Makefile.
$(flow_results)/1_2_yosys.v: $(flow_settings) $(SYNTH_NETLIST) FORCE
	@mkdir -p $(@D)
	@source=$$(sed -n 's/^SYNTH_NETLIST_FILES: //p' $<); cmp -s $$source $@ || cp $$source $@

$(flow_results)/1_2_yosys.sdc: $(flow_settings) FORCE
	@mkdir -p $(@D)
	@source=$$(sed -n 's/^SDC_FILE: //p' $<); cmp -s $$source $@ || cp $$source $@

$(flow_results)/1_synth.sdc $(flow_results)/2_1_floorplan.sdc: %.sdc: %.odb

$(flow_results)/2_floorplan.odb: $(flow_results)/2_4_floorplan_pdn.odb
	cp $< $@

$(flow_results)/2_floorplan.sdc: $(flow_results)/2_1_floorplan.sdc
	cp $< $@

$(flow_results)/3_place.odb: $(flow_results)/3_5_place_dp.odb
	cp $< $@

$(flow_results)/3_place.sdc: $(flow_results)/2_floorplan.sdc
	cp $< $@

# The tree step writes its constraints as 4_cts.sdc.
$(flow_results)/4_cts.sdc: $(flow_results)/4_1_cts.odb
$(flow_results)/5_1_grt.sdc: $(flow_results)/5_1_grt.odb

$(flow_results)/4_cts.odb: $(flow_results)/4_1_cts.odb
	cp $< $@

$(flow_results)/5_route.odb: $(flow_results)/5_4_eco.odb
	cp $< $@

$(flow_results)/5_route.sdc $(flow_results)/6_1_fill.sdc: $(flow_results)/5_1_grt.sdc
	cp $< $@

# The final report writes the DEF, netlist and SPEF after the database.
$(flow_results)/6_final.def $(flow_results)/6_final.v: $(flow_results)/6_final.odb ;

# GDS
# The stream comes from the final DEF. Pin shapes are then copied to the
# drawing datatype, so that wires of the chip above, which read drawing
# metal, reach them.
$(flow_results)/6_final.gds: $(flow_results)/6_final.def flow/gds_pins.py
	$(orfs) do-klayout_tech do-klayout do-klayout_wrap do-gds-merged
	$(PYTHON_EXE) flow/gds_pins.py $(flow_results)/6_1_merged.gds $@

# Other tools read the layout as DEF and the netlist as Verilog.
$(flow_results)/%.def $(flow_results)/%.v: $(flow_results)/%.odb
	$(orfs) run RUN_SCRIPT=$(CURDIR)/flow/write_views.tcl RUN_LOG_NAME_STEM=$*_views \
		ODB_FILE=$(abspath $<) DEF_FILE=$(abspath $(flow_results)/$*.def) \
		VERILOG_FILE=$(abspath $(flow_results)/$*.v)

# CHECKS
check-floorplan: $(flow_results)/3_place.def $(flow_settings) $(flow_results)/3_place.odb
	$(PYTHON) flow/check_floorplan.py --def $(flow_results)/3_place.def --settings $(flow_settings)
	$(orfs) run RUN_SCRIPT=$(CURDIR)/flow/check_layout.tcl RUN_LOG_NAME_STEM=3_place_legal \
		ODB_FILE=$(abspath $(flow_results)/3_place.odb) 2>&1 | grep '^layout' ; exit $${PIPESTATUS[0]}

# The check runs on copies of the placed layout with one fault each, and must
# fail on each with the FAIL line that names the fault. Any other failure,
# such as a copy that cannot be read, fails the self-test.
floorplan_faults := $(flow_build)/faults

# $(call floorplan_fault,FAULT,FAIL LINE PATTERN)
define floorplan_fault
$(PYTHON) -B checks/spoil.py $(1) $(flow_results)/3_place.def $(floorplan_faults)/$(1).def
if $(PYTHON) flow/check_floorplan.py --def $(floorplan_faults)/$(1).def --settings $(flow_settings) \
	> $(floorplan_faults)/$(1).log 2>&1; then echo "check_floorplan.py passed the $(1) fault"; exit 1; fi
grep '^FAIL' $(floorplan_faults)/$(1).log | head -5
grep -q -E '^FAIL: $(2)' $(floorplan_faults)/$(1).log \
	|| { echo "check_floorplan.py failed on the $(1) copy, but not on its fault"; tail -3 $(floorplan_faults)/$(1).log; exit 1; }
echo "check_floorplan.py failed on the $(1) fault"
endef

check-floorplan-self-test: $(flow_results)/3_place.def $(flow_settings)
	mkdir -p $(floorplan_faults)
	$(call floorplan_fault,spares,0 spare modules)
	$(call floorplan_fault,revision,revision tie cells for bits \[\])
	$(call floorplan_fault,untied,spare_[0-9]+_xor2 A is on no net)

# PICTURES
# $(call draw_layout,DEF,PNG,MICRONS PER PIXEL)
define draw_layout
cd $(flow_build) && QT_QPA_PLATFORM=offscreen \
TECH_LEF=$$(sed -n 's/^TECH_LEF: //p' settings.txt) \
SC_LEF=$$(sed -n 's/^SC_LEF: //p' settings.txt) \
ADDITIONAL_LEFS="$$(sed -n 's/^ADDITIONAL_LEFS: //p' settings.txt)" \
DEF_FILE=$(abspath $(1)) PICTURE_FILE=$(abspath $(2)) PICTURE_RESOLUTION=$(3) \
openroad -exit -no_splash $(CURDIR)/flow/picture.tcl
endef

picture: $(flow_results)/3_place.def $(flow_settings)
	$(call draw_layout,$<,$(flow_build)/place.png,2.5)

# The routed layout's picture is the one that the records show, kept small.
route-picture: $(flow_results)/6_final.def $(flow_settings)
	$(call draw_layout,$<,runs/layout.png,5)

# The spare modules and the revision tie cells over the macros and the logic.
spares-picture: $(flow_results)/6_final.def $(flow_settings) flow/spares_picture.py
	$(PYTHON) -B flow/spares_picture.py --def $< --png runs/spares.png \
	    --lef $$(sed -n 's/^TECH_LEF: //p' $(flow_settings)) $$(sed -n 's/^SC_LEF: //p' $(flow_settings)) \
	    $$(sed -n 's/^ADDITIONAL_LEFS: //p' $(flow_settings))

# PLACEMENT REPORT
# Timing at the slow corner on the placed design, then a global route trial
# for congestion. The trial's wires are not kept.
place-report: $(flow_results)/3_place.odb
	$(orfs) run RUN_SCRIPT=$(CURDIR)/flow/place_report.tcl RUN_LOG_NAME_STEM=3_place_report

# FAILING ENDPOINTS BY CLASS
# Setup at the slow corner in func and capture, by class of the failing
# endpoints. CLASS_SPEF names the slow extraction of a routed database;
# without it the placed wires are estimated.
CLASS_ODB  ?= $(abspath $(flow_results))/3_place.odb
CLASS_SPEF ?=
CLASS_DIR  ?= $(abspath $(eco_reports))

.PHONY: classes
classes:
	for mode in func capture; do \
	  $(orfs) run RUN_SCRIPT=$(CURDIR)/flow/endpoint_classes.tcl RUN_LOG_NAME_STEM=classes_$$mode \
	    ODB_FILE=$(CLASS_ODB) SPEF_FILE=$(CLASS_SPEF) MODE=$$mode MODE_SDC=$(CURDIR)/constraints/c2d_$$mode.sdc \
	    REPORT_FILE=$(CLASS_DIR)/classes_$$mode.txt > /dev/null; \
	  cat $(CLASS_DIR)/classes_$$mode.txt; \
	done
