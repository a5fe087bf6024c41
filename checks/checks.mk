# PROJECT CHECKS
# Short checks of the targets that sign-off does not measure. Each fails when
# the layout that it reads is missing.
include tools/xcheck.mk

CHECK_THREADS ?= 2
checks_build  := build/checks
checks_lefs    = TECH_LEF="$$(sed -n 's/^TECH_LEF: //p' $(flow_settings))" \
                 SC_LEF="$$(sed -n 's/^SC_LEF: //p' $(flow_settings))" \
                 ADDITIONAL_LEFS="$$(sed -n 's/^ADDITIONAL_LEFS: //p' $(flow_settings))"
kit_lib_dir   := $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib
check_corners := ss_100C_1v60 tt_025C_1v80 ff_n40C_1v95
openroad_run   = openroad -exit -no_splash -threads $(CHECK_THREADS)
check_python   = $(PYTHON) -B

SCAN_DEF   ?= $(flow_results)/3_place.def
SCAN_EDIT  ?=
CLOCK_DEF  ?= $(flow_results)/6_final.def
CLOCK_SPEF ?= $(flow_results)/6_final.spef
ROUTED_DEF ?= $(flow_results)/6_final.def

.PHONY: checks check-scan check-xprop check-clock check-rules check-util check-spares checks-self-test
checks: check-scan check-xprop check-clock check-rules check-util check-spares

# SCAN SHIFT
# $(call scan_shift,DEF,FOLDER)
define scan_shift
mkdir -p $(2)
$(checks_lefs) LIB_FILES="$(kit_lib_dir)/sky130_fd_sc_hd__tt_025C_1v80.lib $(SRAM_LIBS)" \
    DEF_FILE=$(1) OUT_DIR=$(2) $(openroad_run) checks/scan_netlist.tcl > $(2)/netlist.log 2>&1 \
    || { tail -5 $(2)/netlist.log; exit 1; }
$(SCAN_EDIT)
$(call simulate_netlist,scan_tb,$(2)/netlist.v checks/scan_tb.sv,$(2)/lengths.f,$(2)/sim.log) \
    || { grep -E '^scan:|ERROR' $(2)/sim.log; exit 1; }
grep -E '^scan:' $(2)/sim.log
grep -q '^SCAN PASS' $(2)/sim.log
endef

check-scan: $(SCAN_DEF) $(flow_settings) | $(SRAM_LIBS)
	$(call scan_shift,$(SCAN_DEF),$(checks_build)/scan)

# FOUR-STATE RUN
define unknown_outputs
mkdir -p $(dir $(2))
$(call simulate_rtl,xcheck_tb,$(XCHECK_RTL) $(1),$(2)) || { grep -E '^xcheck:|ERROR' $(2); exit 1; }
grep -E '^xcheck:' $(2)
grep -q '^XCHECK PASS' $(2)
endef

XCHECK_HARNESS ?= checks/xcheck_tb.sv
XCHECK_RTL     ?= $(RTL)

check-xprop:
	$(call unknown_outputs,$(XCHECK_HARNESS),$(checks_build)/xcheck/sim.log)

# CLOCK TREE
# $(call clock_corners,DEF,SPEF,FOLDER)
define clock_corners
mkdir -p $(3)
status=0; \
for corner in $(check_corners); do \
    $(checks_lefs) CELL_LIB=$(kit_lib_dir)/sky130_fd_sc_hd__$$corner.lib MACRO_LIBS="$(SRAM_LIBS)" \
        SDC_FILE=constraints/c2d_func.sdc RC_FILE=$(FLOW_HOME)/platforms/sky130hd/setRC.tcl \
        CORNER=$$corner DEF_FILE=$(1) SPEF_FILE=$(2) \
        $(openroad_run) checks/clock_tree.tcl > $(3)/$$corner.log 2>&1 || status=1; \
    grep -E '^clock:|^Error' $(3)/$$corner.log | grep -v 'clock: corner' || status=1; \
done; \
grep -h 'clock: corner' $(3)/*.log | head -1; grep -h -A1 'clock: corner' $(3)/*.log | grep -v -- '--\|corner'; \
exit $$status
endef

check-clock: $(CLOCK_DEF) $(flow_settings) | $(SRAM_LIBS)
	$(call clock_corners,$(CLOCK_DEF),$(CLOCK_SPEF),$(checks_build)/clock)

# ROUTED RULES
define routed_rules
mkdir -p $(2)
status=0; \
for rule in trunk_layers padding reserved_tracks; do \
    $(check_python) checks/$$rule.py --def $(1) --settings $(flow_settings) > $(2)/$$rule.txt 2>&1 || status=1; \
    cat $(2)/$$rule.txt; \
done; \
exit $$status
endef

check-rules: $(ROUTED_DEF) $(flow_settings)
	$(call routed_rules,$(ROUTED_DEF),$(checks_build)/rules)

check-util: $(ROUTED_DEF) $(flow_settings)
	mkdir -p $(checks_build)/rules
	$(check_python) checks/utilization.py --def $(ROUTED_DEF) --settings $(flow_settings) \
	    | tee $(checks_build)/rules/utilization.txt; exit $${PIPESTATUS[0]}

# SPARE CELLS AND REVISION TIES
check-spares: $(ROUTED_DEF) $(flow_settings)
	mkdir -p $(checks_build)/rules
	$(check_python) flow/check_floorplan.py --spares-only --def $(ROUTED_DEF) --settings $(flow_settings) \
	    | tee $(checks_build)/rules/spares.txt; exit $${PIPESTATUS[0]}

# FAULTS
# Each check runs once on a copy with one fault in it and must fail there.
faults := $(checks_build)/faults
expect_failure = if $(1) > $(2) 2>&1; then echo "$(3) passed a faulty input"; exit 1; \
                 else grep -E 'FAIL|wrong|unknown|utilization:' $(2) | head -5 || true; echo "$(3) failed on its fault"; fi
submake = $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) checks_build=$(faults)

checks-self-test: $(flow_settings) | $(SRAM_LIBS)
	mkdir -p $(faults)
	$(call expect_failure,$(submake) check-scan SCAN_EDIT='$(check_python) checks/spoil.py chain $(faults)/scan/netlist.v $(faults)/scan/netlist.v',$(faults)/scan.log,check-scan)
	$(check_python) checks/spoil.py unknown checks/xcheck_tb.sv $(faults)/xcheck_tb.sv
	$(call expect_failure,$(submake) check-xprop XCHECK_HARNESS=$(faults)/xcheck_tb.sv,$(faults)/xcheck.log,check-xprop)
	$(check_python) checks/spoil.py leaf $(CLOCK_DEF) $(faults)/leaf.def
	$(call expect_failure,$(submake) check-clock CLOCK_DEF=$(faults)/leaf.def,$(faults)/clock.log,check-clock)
	$(check_python) checks/spoil.py trunk $(CLOCK_DEF) $(faults)/trunk.def --settings $(flow_settings)
	$(call expect_failure,$(check_python) checks/trunk_layers.py --def $(faults)/trunk.def --settings $(flow_settings),$(faults)/trunk.log,trunk_layers.py)
	$(check_python) checks/spoil.py padding $(SCAN_DEF) $(faults)/padding.def --settings $(flow_settings)
	$(call expect_failure,$(check_python) checks/padding.py --def $(faults)/padding.def --settings $(flow_settings),$(faults)/padding.log,padding.py)
	$(check_python) checks/spoil.py track $(SCAN_DEF) $(faults)/track.def --settings $(flow_settings)
	$(call expect_failure,$(check_python) checks/reserved_tracks.py --def $(faults)/track.def --settings $(flow_settings),$(faults)/track.log,reserved_tracks.py)
	$(check_python) checks/spoil.py core $(SCAN_DEF) $(faults)/core.def
	$(call expect_failure,$(check_python) checks/utilization.py --def $(faults)/core.def --settings $(flow_settings),$(faults)/core.log,utilization.py)
	$(check_python) checks/spoil.py untied $(ROUTED_DEF) $(faults)/untied.def
	$(call expect_failure,$(check_python) flow/check_floorplan.py --spares-only --def $(faults)/untied.def --settings $(flow_settings),$(faults)/spares.log,check_floorplan.py --spares-only)
