# HAND-OFF VIEWS
# The views that chip integration takes, written from the final layout into
# build/handoff. This file is read after flow/flow.mk, whose settings file
# names the LEF views.

HANDOFF_DEF     ?= $(flow_results)/6_final.def
HANDOFF_GDS     ?= $(flow_results)/6_final.gds
HANDOFF_THREADS ?= 2
SPARE_TABLE     ?= doc/spare_modules.rst
USED_SPARES     ?=

handoff_build    := $(BUILD)/handoff
handoff_logs     := $(handoff_build)/logs
handoff_corners  := ss_100C_1v60 tt_025C_1v80 ff_n40C_1v95
handoff_modes    := func shift capture
handoff_openroad  = openroad -exit -no_splash -threads $(HANDOFF_THREADS)
handoff_sta       = sta -no_splash -exit -threads $(HANDOFF_THREADS)
handoff_lefs      = TECH_LEF="$$(sed -n 's/^TECH_LEF: //p' $(flow_settings))" \
                    SC_LEF="$$(sed -n 's/^SC_LEF: //p' $(flow_settings))" \
                    ADDITIONAL_LEFS="$$(sed -n 's/^ADDITIONAL_LEFS: //p' $(flow_settings))"
handoff_cell_libs := $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib
handoff_cut_lef   := $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/techlef/sky130_fd_sc_hd__nom.tlef
handoff_rc_rules   = $(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A.$(1).calibre

# Extraction rules by corner
rc_ss_100C_1v60 := max
rc_tt_025C_1v80 := nom
rc_ff_n40C_1v95 := min

# Timing views by mode and corner. The functional views keep the names that
# releases 1.0 and 1.1 gave them.
handoff_library = $(TOP)$(if $(filter-out func,$(1)),_$(1))_$(2)
handoff_lib     = $(handoff_build)/lib/$(call handoff_library,$(1),$(2))

handoff_views := $(handoff_build)/$(TOP).gds $(handoff_build)/$(TOP).lef $(handoff_build)/$(TOP).v \
	$(foreach mode,$(handoff_modes),$(foreach corner,$(handoff_corners),\
	    $(call handoff_lib,$(mode),$(corner)).lib $(call handoff_lib,$(mode),$(corner))_early.lib)) \
	$(handoff_corners:%=$(handoff_build)/spef/$(TOP)_%.spef) \
	$(handoff_modes:%=$(handoff_build)/sdc/$(TOP)_%.sdc)

.PHONY: handoff handoff-self-test signoff-all
handoff: $(handoff_views) $(handoff_build)/timing.txt $(handoff_build)/model_ports.txt \
	$(handoff_build)/model_between.txt $(handoff_build)/spare_modules.rst

# GDS
$(handoff_build)/$(TOP).gds: $(HANDOFF_GDS)
	mkdir -p $(@D)
	cp $< $@

# ABSTRACT
# The abstract is kept only if the reserved met4 tracks are open in it.
$(handoff_build)/$(TOP).lef: $(HANDOFF_DEF) handoff/abstract.tcl handoff/abstract_tracks.py $(flow_settings)
	mkdir -p $(@D) $(handoff_logs)
	$(handoff_lefs) DEF_FILE=$(HANDOFF_DEF) LEF_FILE=$(abspath $@.tmp) \
	    MACRO_PLACE_HALO="$$(sed -n 's/^MACRO_PLACE_HALO: //p' $(flow_settings))" \
	    $(handoff_openroad) handoff/abstract.tcl > $(handoff_logs)/abstract.log 2>&1 \
	    || { tail -5 $(handoff_logs)/abstract.log; exit 1; }
	$(PYTHON) -B handoff/abstract_tracks.py --lef $@.tmp --def $(HANDOFF_DEF) --settings $(flow_settings) \
	    | tee $(handoff_logs)/abstract_tracks.txt
	mv $@.tmp $@

# NETLIST
$(handoff_build)/$(TOP).v: $(HANDOFF_DEF) handoff/netlist.tcl $(flow_settings)
	mkdir -p $(@D) $(handoff_logs)
	$(handoff_lefs) DEF_FILE=$(HANDOFF_DEF) VERILOG_FILE=$(abspath $@) USED_SPARES=$(USED_SPARES) \
	    $(handoff_openroad) handoff/netlist.tcl > $(handoff_logs)/netlist.log 2>&1 \
	    || { tail -5 $(handoff_logs)/netlist.log; exit 1; }
	grep '^netlist:' $(handoff_logs)/netlist.log

# SPARE MODULES
# The integration notes carry the table of spare modules, generated from the
# layout. make spare-modules writes it again, and make handoff fails while
# the committed table differs from the layout's.
.PHONY: spare-modules
spare-modules:
	$(PYTHON) -B handoff/spare_modules.py --def $(HANDOFF_DEF) --output $(SPARE_TABLE)

$(handoff_build)/spare_modules.rst: $(HANDOFF_DEF) handoff/spare_modules.py $(SPARE_TABLE)
	mkdir -p $(@D)
	$(PYTHON) -B handoff/spare_modules.py --def $(HANDOFF_DEF) --output $@.tmp
	diff -u $(SPARE_TABLE) $@.tmp \
	    || { echo "$(SPARE_TABLE) differs from the layout, so run make spare-modules"; exit 1; }
	mv $@.tmp $@

# PARASITICS
$(handoff_build)/spef/$(TOP)_%.spef: $(HANDOFF_DEF) handoff/extract.tcl $(flow_settings)
	mkdir -p $(@D) $(handoff_logs)
	$(handoff_lefs) DEF_FILE=$(HANDOFF_DEF) CUT_LEF=$(handoff_cut_lef) \
	    RC_RULES=$(call handoff_rc_rules,$(rc_$*)) SPEF_FILE=$(abspath $@) \
	    $(handoff_openroad) handoff/extract.tcl > $(handoff_logs)/extract_$*.log 2>&1 \
	    || { tail -5 $(handoff_logs)/extract_$*.log; exit 1; }

# TIMING MODELS
# Each mode is modelled at each corner in a session of its own, from the
# mode's hand-off constraints less set_driving_cell, which may run over
# several lines. The model writer gives the cell, its pins and their
# capacitances, and the clock insertion arcs.
handoff_timing_sdc := $(handoff_build)/timing_sdc
handoff_writer     := $(handoff_build)/timing_model

$(handoff_timing_sdc)/%.sdc: $(handoff_build)/sdc/%.sdc
	mkdir -p $(@D)
	awk '/^set_driving_cell / { skip = 1 } !skip { print } skip && !/\\$$/ { skip = 0 }' $< > $@.tmp
	! grep -n set_driving_cell $@.tmp
	mv $@.tmp $@

# The views carry neither the derates nor the clock uncertainty, so the block
# is timed without them.
$(handoff_timing_sdc)/$(TOP)_%_bare.sdc: $(handoff_timing_sdc)/$(TOP)_%.sdc
	awk '/^(set_timing_derate|set_clock_uncertainty) / { skip = 1 } !skip { print } skip && !/\\$$/ { skip = 0 }' $< > $@.tmp
	! grep -nE 'set_timing_derate|set_clock_uncertainty' $@.tmp
	mv $@.tmp $@

# PORT FIGURES AT EACH LOAD
# The block's own figures at every port, with every output at one load per
# session. The constraints' 15 fF is among the loads, so the views are exact
# there. Setup and hold are the worst over the loads, because the output
# loads also slow some input paths, and they hold for any load up to the last.
handoff_view_loads := 0 0.005 0.015 0.03 0.05 0.1 0.15

# Between two loads a timer interpolates the tables, which read up to
# 4.5 ps under the block's late outputs at ss. The late outputs are
# therefore written 10 ps late and the early ones 10 ps early, and the
# views are also compared at the middle of every interval.
handoff_view_guard    := 0.010
handoff_between_loads := 0.0025 0.01 0.0225 0.04 0.075 0.125
handoff_figures       := $(handoff_build)/figures

# VIEWS
# The late view is read for max paths and the early view for min paths. Both
# are the writer's model with every port arc replaced by the block's figures.
# $(call handoff_views_rule,MODE,CORNER)
define handoff_views_rule
$(handoff_writer)/$(1)_$(2).lib: $(handoff_build)/spef/$(TOP)_$(2).spef handoff/timing_model.tcl \
		$(handoff_timing_sdc)/$(TOP)_$(1).sdc | $(SRAM_LIBS)
	mkdir -p $(handoff_writer) $(handoff_logs)
	$$(handoff_lefs) DEF_FILE=$(HANDOFF_DEF) SPEF_FILE=$(abspath $(handoff_build)/spef/$(TOP)_$(2).spef) \
	    CELL_LIB=$(handoff_cell_libs)/sky130_fd_sc_hd__$(2).lib MACRO_LIBS="$(abspath $(SRAM_LIBS))" \
	    SDC_FILE=$(handoff_timing_sdc)/$(TOP)_$(1).sdc LIBRARY_NAME=$(call handoff_library,$(1),$(2)) \
	    LIB_FILE=$(abspath $(handoff_writer)/$(1)_$(2).lib) \
	    $(handoff_openroad) handoff/timing_model.tcl > $(handoff_logs)/timing_model_$(1)_$(2).log 2>&1 \
	    || { tail -5 $(handoff_logs)/timing_model_$(1)_$(2).log; exit 1; }

$(handoff_figures)/$(1)_$(2)_%.log: handoff/timing_check.tcl $(handoff_build)/$(TOP).v \
		$(handoff_build)/spef/$(TOP)_$(2).spef $(handoff_timing_sdc)/$(TOP)_$(1)_bare.sdc | $(SRAM_LIBS)
	mkdir -p $(handoff_figures)
	$$(call handoff_check,$(handoff_timing_sdc)/$(TOP)_$(1)_bare.sdc,$(handoff_build)/$(TOP).v,$(2),$(1)_view,$$@.tmp,PORT_FIGURES=1 OUTPUT_LOAD=$$*) \
	    || { grep -E '^check:|^Error|^Warning' $$@.tmp; exit 1; }
	mv $$@.tmp $$@

$(call handoff_lib,$(1),$(2)).lib $(call handoff_lib,$(1),$(2))_early.lib &: $(handoff_writer)/$(1)_$(2).lib \
		$(handoff_view_loads:%=$(handoff_figures)/$(1)_$(2)_%.log) handoff/timing_views.py
	mkdir -p $(handoff_build)/lib
	$(PYTHON) -B handoff/timing_views.py --model $(handoff_writer)/$(1)_$(2).lib \
	    --figures $(foreach load,$(handoff_view_loads),$(load)=$(handoff_figures)/$(1)_$(2)_$(load).log) \
	    --late $(call handoff_lib,$(1),$(2)).lib.tmp --early $(call handoff_lib,$(1),$(2))_early.lib.tmp \
	    --guard $(handoff_view_guard)
	mv $(call handoff_lib,$(1),$(2))_early.lib.tmp $(call handoff_lib,$(1),$(2))_early.lib
	mv $(call handoff_lib,$(1),$(2)).lib.tmp $(call handoff_lib,$(1),$(2)).lib
endef
$(foreach mode,$(handoff_modes),$(foreach corner,$(handoff_corners),$(eval $(call handoff_views_rule,$(mode),$(corner)))))

# CONSTRAINTS
# Each mode file is run in a session with the final layout and the
# parasitics of every corner, and written out flat in plain SDC, so that it
# needs neither the sign-off command's SDC procedures nor the session's
# variables.
handoff_spefs       := $(handoff_corners:%=$(handoff_build)/spef/$(TOP)_%.spef)
handoff_sdc_corners  = $(foreach corner,$(handoff_corners),$(corner) \
                       $(handoff_cell_libs)/sky130_fd_sc_hd__$(corner).lib $(abspath $(handoff_build)/spef/$(TOP)_$(corner).spef))

$(handoff_build)/sdc/$(TOP)_%.sdc: constraints/$(TOP)_%.sdc constraints/$(TOP).sdc handoff/constraints.tcl \
		$(handoff_spefs) | $(SRAM_LIBS)
	mkdir -p $(@D) $(handoff_logs)
	$(handoff_lefs) DEF_FILE=$(HANDOFF_DEF) CORNERS="$(handoff_sdc_corners)" MACRO_LIBS="$(abspath $(SRAM_LIBS))" \
	    MODE_SDC=$< SDC_FILE=$(abspath $@.tmp) \
	    $(handoff_openroad) handoff/constraints.tcl > $(handoff_logs)/constraints_$*.log 2>&1 \
	    || { tail -5 $(handoff_logs)/constraints_$*.log; exit 1; }
	grep '^constraints:' $(handoff_logs)/constraints_$*.log
	! grep -nE '(^|[^a-z_])source |/opt/|at_mean_arrival|mean_clock_arrival|clock_tree_built' $@.tmp
	mv $@.tmp $@

# CONSTRAINT CHECK
# Each mode's hand-off SDC is read with the hand-off netlist, SPEF and
# Liberty in a fresh timer session, one corner each. It fails on an error,
# an unconstrained endpoint or a query that matches nothing, and gives the
# worst slack beside the sign-off figure of this layout (ns, setup then
# hold, from the first whole sign-off of 2.1-90LP-B).
handoff_checks := $(handoff_build)/checks
handoff_mode    = $(firstword $(subst _, ,$(1)))
handoff_corner  = $(patsubst $(call handoff_mode,$(1))_%,%,$(1))
handoff_check_logs := $(foreach mode,$(handoff_modes),$(handoff_corners:%=$(handoff_checks)/$(mode)_%.log))

signoff_slack_func_ss_100C_1v60    := 0.458,0.460
signoff_slack_func_ff_n40C_1v95    := ,0.107
signoff_slack_capture_ss_100C_1v60 := 0.458,0.460
signoff_slack_capture_ff_n40C_1v95 := ,0.107
signoff_slack_shift_ss_100C_1v60   := 9.009,0.460
signoff_slack_shift_ff_n40C_1v95   := ,0.107

# $(call handoff_check,SDC,NETLIST,CORNER,MODE,LOG,EXTRA)
define handoff_check
$(6) CELL_LIB=$(handoff_cell_libs)/sky130_fd_sc_hd__$(3).lib MACRO_LIBS="$(abspath $(SRAM_LIBS))" \
    NETLIST=$(2) SPEF_FILE=$(handoff_build)/spef/$(TOP)_$(3).spef SDC_FILE=$(1) MODE=$(4) CORNER=$(3) \
    $(handoff_sta) handoff/timing_check.tcl > $(5) 2>&1 \
    && ! sed -n '/^check: reading/,/^check: constraints read/p' $(5) | grep -iE 'warning|error'
endef

$(handoff_checks)/%.log: handoff/timing_check.tcl $(handoff_build)/$(TOP).v $(handoff_spefs) \
		$(handoff_modes:%=$(handoff_build)/sdc/$(TOP)_%.sdc) | $(SRAM_LIBS)
	mkdir -p $(@D)
	$(call handoff_check,$(handoff_build)/sdc/$(TOP)_$(call handoff_mode,$*).sdc,$(handoff_build)/$(TOP).v,$(call handoff_corner,$*),$(call handoff_mode,$*),$@.tmp,SIGNOFF_SLACK=$(signoff_slack_$*)) \
	    || { grep -E '^check:|^Error|^Warning' $@.tmp; exit 1; }
	grep -E '^check: .*slack' $@.tmp
	mv $@.tmp $@

$(handoff_build)/timing.txt: $(handoff_check_logs)
	grep -h '^check: ' $^ > $@

# VIEWS AGAINST THE BLOCK
# Both views are read as the chip reads them, by a timer with one instance of
# the model, and every arc is set beside the block's own figure at the
# constraints' load, in the same mode. An arc that is optimistic, missing or
# unread fails. The same comparison is made at the middle of every interval
# of the tables, where the block's figures come from a session at that load.
handoff_load    := 0.015
handoff_between := $(handoff_checks)/between

# $(call handoff_read,LATE,EARLY,MODE,CORNER,LOAD,WRAPPER,LOG)
define handoff_read
LATE_LIB=$(1) EARLY_LIB=$(2) SDC_FILE=$(handoff_timing_sdc)/$(TOP)_$(3)_bare.sdc MODE=$(3) CORNER=$(4) \
    LOAD=$(5) WRAPPER=$(abspath $(6)) $(handoff_sta) handoff/model_read.tcl > $(7) 2>&1
endef

# $(call handoff_compare_rule,MODE,CORNER)
define handoff_compare_rule
$(handoff_checks)/bare_$(1)_$(2).log: handoff/timing_check.tcl $(handoff_build)/$(TOP).v \
		$(handoff_build)/spef/$(TOP)_$(2).spef $(handoff_timing_sdc)/$(TOP)_$(1)_bare.sdc | $(SRAM_LIBS)
	mkdir -p $(handoff_checks)
	$$(call handoff_check,$(handoff_timing_sdc)/$(TOP)_$(1)_bare.sdc,$(handoff_build)/$(TOP).v,$(2),$(1)_bare,$$@.tmp,PORT_FIGURES=1) \
	    || { grep -E '^check:|^Error|^Warning' $$@.tmp; exit 1; }
	mv $$@.tmp $$@

$(handoff_checks)/read_$(1)_$(2).log: handoff/model_read.tcl $(call handoff_lib,$(1),$(2)).lib \
		$(call handoff_lib,$(1),$(2))_early.lib $(handoff_timing_sdc)/$(TOP)_$(1)_bare.sdc
	mkdir -p $(handoff_checks)
	$$(call handoff_read,$(call handoff_lib,$(1),$(2)).lib,$(call handoff_lib,$(1),$(2))_early.lib,$(1),$(2),$(handoff_load),$$(@:.log=.v),$$@.tmp) \
	    || { grep -E '^model:|^Error|^Warning' $$@.tmp; exit 1; }
	! grep -E '^(Error|Warning)' $$@.tmp
	mv $$@.tmp $$@

$(handoff_build)/model_ports_$(1)_$(2).txt: $(handoff_checks)/bare_$(1)_$(2).log $(handoff_checks)/read_$(1)_$(2).log \
		handoff/model_ports.py
	$(PYTHON) -B handoff/model_ports.py --block $(handoff_checks)/bare_$(1)_$(2).log \
	    --model $(handoff_checks)/read_$(1)_$(2).log \
	    --late $(call handoff_lib,$(1),$(2)).lib --early $(call handoff_lib,$(1),$(2))_early.lib > $$@.tmp \
	    || { grep -A8 '^Worst margin' $$@.tmp; grep '^model:' $$@.tmp | head -20; exit 1; }
	mv $$@.tmp $$@

$(handoff_between)/read_$(1)_$(2)_%.log: handoff/model_read.tcl $(call handoff_lib,$(1),$(2)).lib \
		$(call handoff_lib,$(1),$(2))_early.lib $(handoff_timing_sdc)/$(TOP)_$(1)_bare.sdc
	mkdir -p $(handoff_between)
	$$(call handoff_read,$(call handoff_lib,$(1),$(2)).lib,$(call handoff_lib,$(1),$(2))_early.lib,$(1),$(2),$$*,$$(@:.log=.v),$$@.tmp) \
	    || { grep -E '^model:|^Error|^Warning' $$@.tmp; exit 1; }
	! grep -E '^(Error|Warning)' $$@.tmp
	mv $$@.tmp $$@

$(handoff_between)/ports_$(1)_$(2)_%.txt: $(handoff_figures)/$(1)_$(2)_%.log $(handoff_between)/read_$(1)_$(2)_%.log \
		handoff/model_ports.py
	$(PYTHON) -B handoff/model_ports.py --block $$< --model $(handoff_between)/read_$(1)_$(2)_$$*.log \
	    --late $(call handoff_lib,$(1),$(2)).lib --early $(call handoff_lib,$(1),$(2))_early.lib > $$@.tmp \
	    || { grep -A8 '^Worst margin' $$@.tmp; grep '^model:' $$@.tmp | head -20; exit 1; }
	mv $$@.tmp $$@
endef
$(foreach mode,$(handoff_modes),$(foreach corner,$(handoff_corners),$(eval $(call handoff_compare_rule,$(mode),$(corner)))))

handoff_pairs := $(foreach mode,$(handoff_modes),$(handoff_corners:%=$(mode)_%))

.SECONDARY: $(handoff_pairs:%=$(handoff_checks)/bare_%.log) $(handoff_pairs:%=$(handoff_checks)/read_%.log) \
	$(handoff_pairs:%=$(handoff_writer)/%.lib) \
	$(foreach pair,$(handoff_pairs),$(handoff_view_loads:%=$(handoff_figures)/$(pair)_%.log) \
	    $(handoff_between_loads:%=$(handoff_figures)/$(pair)_%.log) $(handoff_between_loads:%=$(handoff_between)/read_$(pair)_%.log))

$(handoff_build)/model_ports.txt: $(handoff_pairs:%=$(handoff_build)/model_ports_%.txt)
	for pair in $(handoff_pairs); do echo "$$pair"; cat $(handoff_build)/model_ports_$$pair.txt; done > $@
	for pair in $(handoff_pairs); do echo "$$pair"; sed -n '/^Worst margin/,$$p' $(handoff_build)/model_ports_$$pair.txt; done

$(handoff_build)/model_between.txt: $(foreach pair,$(handoff_pairs),$(handoff_between_loads:%=$(handoff_between)/ports_$(pair)_%.txt))
	for result in $^; do echo "$$(basename $$result .txt): $$(grep '^model:' $$result)"; done > $@
	cat $@

# ABSTRACT CHECK ON A FAULT
# A copy of the abstract gets one met4 obstruction across the block at half
# its height, where the check must fail.
handoff_faults := $(handoff_build)/faults

handoff-self-test: $(handoff_build)/$(TOP).lef $(handoff_build)/sdc/$(TOP)_func.sdc $(handoff_build)/$(TOP).v \
		$(handoff_build)/spef/$(TOP)_ss_100C_1v60.spef | $(SRAM_LIBS)
	mkdir -p $(handoff_faults)
	awk '{ print } /^  SIZE / { width = $$2; height = $$4 } \
	     /^  OBS/ { obstructions = 1 } \
	     obstructions && /LAYER met4/ { printf "     RECT  0 %.3f %s %.3f ;\n", height / 2, width, height / 2 + 1; obstructions = 0 }' \
	    $< > $(handoff_faults)/crossed.lef
	if $(PYTHON) -B handoff/abstract_tracks.py --lef $(handoff_faults)/crossed.lef --def $(HANDOFF_DEF) \
	        --settings $(flow_settings) > $(handoff_faults)/crossed.log 2>&1; then \
	    echo "abstract_tracks.py passed a faulty abstract"; exit 1; \
	else \
	    grep -E '^abstract:' $(handoff_faults)/crossed.log | head -3; echo "abstract_tracks.py failed on its fault"; \
	fi
	$(MAKE) --no-print-directory handoff-sdc-self-test
	$(MAKE) --no-print-directory handoff-model-self-test

# CONSTRAINT CHECK ON A FAULT
# One copy of the functional constraints loses both output delays of
# depth_in_ready, and another names a port that does not exist in them. The
# check must fail on each.
.PHONY: handoff-sdc-self-test
handoff-sdc-self-test: $(handoff_build)/sdc/$(TOP)_func.sdc $(handoff_build)/$(TOP).v \
		$(handoff_build)/spef/$(TOP)_ss_100C_1v60.spef | $(SRAM_LIBS)
	mkdir -p $(handoff_faults)
	grep -v '^set_output_delay .*\[get_ports depth_in_ready\]$$' $< > $(handoff_faults)/$(TOP)_func.sdc || true
	test $$(( $$(wc -l < $<) - $$(wc -l < $(handoff_faults)/$(TOP)_func.sdc) )) -eq 2
	if $(call handoff_check,$(handoff_faults)/$(TOP)_func.sdc,$(handoff_build)/$(TOP).v,ss_100C_1v60,func,$(handoff_faults)/func.log); then \
	    echo "timing_check.tcl passed a copy without a port delay"; exit 1; \
	else \
	    grep -E '^check: FAIL' $(handoff_faults)/func.log | head -5; echo "timing_check.tcl failed on its fault"; \
	fi
	sed 's/\[get_ports depth_in_ready\]$$/[get_ports depth_in_rdy]/' $< > $(handoff_faults)/$(TOP)_unmatched.sdc
	test $$(grep -c depth_in_rdy $(handoff_faults)/$(TOP)_unmatched.sdc) -eq 2
	if $(call handoff_check,$(handoff_faults)/$(TOP)_unmatched.sdc,$(handoff_build)/$(TOP).v,ss_100C_1v60,func,$(handoff_faults)/unmatched.log); then \
	    echo "timing_check.tcl passed a copy with an unmatched port"; exit 1; \
	else \
	    grep -E '^Warning.*not found' $(handoff_faults)/unmatched.log | head -5; echo "timing_check.tcl failed on its fault"; \
	fi

# VIEW CHECK ON A FAULT
# In each mode, one copy of the slow late view has the rising clock-to-output
# of one output made 50 ps earlier, and one copy of the slow early view has
# lost the hold arc of one input. The comparison must fail on each.
handoff_fault_corner := ss_100C_1v60
handoff_fault_output_func    := ahb_hrdata[0]
handoff_fault_hold_func      := out_ready
handoff_fault_output_shift   := scan_out[0]
handoff_fault_hold_shift     := scan_in[0]
handoff_fault_output_capture := ahb_hrdata[0]
handoff_fault_hold_capture   := out_ready

# $(call handoff_fast_output,PORT) and $(call handoff_no_hold,PORT) edit a view
handoff_fast_output = awk -v port='$(1)' 'index($$0, "pin(\"" port "\")") { pin = 1 } pin && /cell_rise/ { table = 1 } \
	table && /values\(/ { match($$0, /"[^"]*"/); count = split(substr($$0, RSTART + 1, RLENGTH - 2), values, ", "); \
	    line = ""; for (i = 1; i <= count; i++) line = line (i > 1 ? ", " : "") sprintf("%.5f", values[i] - 0.05); \
	    $$0 = substr($$0, 1, RSTART) line substr($$0, RSTART + RLENGTH - 1); pin = 0; table = 0; changed++ } \
	{ print } END { exit changed != 1 }'
handoff_no_hold = awk -v port='$(1)' 'index($$0, "pin(\"" port "\")") { pin = 1 } pin && /^      timing\(\)/ { group = ""; keep = 1 } \
	pin && keep { group = group $$0 "\n"; if ($$0 ~ /^      \}/) { keep = 0; if (group ~ /hold_rising/) { pin = 0; dropped++ } else printf "%s", group }; next } \
	{ print } END { exit dropped != 1 }'

# $(call handoff_fault_rule,MODE)
define handoff_fault_rule
.PHONY: handoff-model-self-test-$(1)
handoff-model-self-test-$(1): $(call handoff_lib,$(1),$(handoff_fault_corner)).lib \
		$(call handoff_lib,$(1),$(handoff_fault_corner))_early.lib \
		$(handoff_checks)/bare_$(1)_$(handoff_fault_corner).log $(handoff_timing_sdc)/$(TOP)_$(1)_bare.sdc
	mkdir -p $(handoff_faults)
	$$(call handoff_fast_output,$(handoff_fault_output_$(1))) $(call handoff_lib,$(1),$(handoff_fault_corner)).lib \
	    > $(handoff_faults)/$(1)_fast_output.lib
	$$(call handoff_read,$(handoff_faults)/$(1)_fast_output.lib,$(call handoff_lib,$(1),$(handoff_fault_corner))_early.lib,$(1),$(handoff_fault_corner),$(handoff_load),$(handoff_faults)/$(1)_fast_output.v,$(handoff_faults)/$(1)_fast_output_read.log)
	if $(PYTHON) -B handoff/model_ports.py --block $(handoff_checks)/bare_$(1)_$(handoff_fault_corner).log \
	        --model $(handoff_faults)/$(1)_fast_output_read.log --late $(handoff_faults)/$(1)_fast_output.lib \
	        --early $(call handoff_lib,$(1),$(handoff_fault_corner))_early.lib > $(handoff_faults)/$(1)_fast_output.txt; then \
	    echo "model_ports.py passed a $(1) late view with an optimistic arc"; exit 1; \
	else \
	    grep '^model: FAIL' $(handoff_faults)/$(1)_fast_output.txt; echo "model_ports.py failed on its $(1) fault"; \
	fi
	$$(call handoff_no_hold,$(handoff_fault_hold_$(1))) $(call handoff_lib,$(1),$(handoff_fault_corner))_early.lib \
	    > $(handoff_faults)/$(1)_no_hold_early.lib
	$$(call handoff_read,$(call handoff_lib,$(1),$(handoff_fault_corner)).lib,$(handoff_faults)/$(1)_no_hold_early.lib,$(1),$(handoff_fault_corner),$(handoff_load),$(handoff_faults)/$(1)_no_hold.v,$(handoff_faults)/$(1)_no_hold_read.log)
	if $(PYTHON) -B handoff/model_ports.py --block $(handoff_checks)/bare_$(1)_$(handoff_fault_corner).log \
	        --model $(handoff_faults)/$(1)_no_hold_read.log --late $(call handoff_lib,$(1),$(handoff_fault_corner)).lib \
	        --early $(handoff_faults)/$(1)_no_hold_early.lib > $(handoff_faults)/$(1)_no_hold.txt; then \
	    echo "model_ports.py passed a $(1) early view without a hold arc"; exit 1; \
	else \
	    grep '^model: FAIL' $(handoff_faults)/$(1)_no_hold.txt; echo "model_ports.py failed on its $(1) fault"; \
	fi
endef
$(foreach mode,$(handoff_modes),$(eval $(call handoff_fault_rule,$(mode))))

.PHONY: handoff-model-self-test
handoff-model-self-test: $(handoff_modes:%=handoff-model-self-test-%)

# SIGN-OFF FROM A CLEAN BUILD
# The files that each sign-off configuration reads are built first, through
# the flow's own targets, so a configuration added for an ECO is built and
# judged as well. Sign-off runs one configuration at a time, and the
# project's checks run after it whatever its verdict.
signoff_configs := $(filter-out %.limits.toml,$(wildcard signoff/*.toml))
signoff_files    = $(shell python3 -c 'import sys, tomllib; \
	print(" ".join(v for p in sys.argv[1:] for v in tomllib.load(open(p, "rb")).get("files", {}).values()))' \
	$(signoff_configs))

signoff-all:
	$(MAKE) --no-print-directory $(signoff_files)
	status=0; \
	for config in $(signoff_configs); do \
	    signoff run $$config -j $(THREADS) --out $(BUILD)/signoff-all/$$(basename $$config .toml) || status=1; \
	done; \
	$(MAKE) --no-print-directory checks || status=1; \
	exit $$status
