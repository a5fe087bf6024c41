# HAND-OFF VIEWS
# The views that chip integration takes, written from the final layout into
# build/handoff. This file is read after flow/flow.mk, whose settings file
# names the LEF views.

HANDOFF_DEF     ?= $(flow_results)/6_final.def
HANDOFF_GDS     ?= $(flow_results)/6_final.gds
HANDOFF_THREADS ?= 2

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

handoff_views := $(handoff_build)/$(TOP).gds $(handoff_build)/$(TOP).lef $(handoff_build)/$(TOP).v \
	$(handoff_corners:%=$(handoff_build)/lib/$(TOP)_%.lib) \
	$(handoff_corners:%=$(handoff_build)/spef/$(TOP)_%.spef) \
	$(handoff_modes:%=$(handoff_build)/sdc/$(TOP)_%.sdc)

.PHONY: handoff handoff-self-test signoff-all
handoff: $(handoff_views) $(handoff_build)/timing.txt $(handoff_build)/model_ports.txt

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
	$(handoff_lefs) DEF_FILE=$(HANDOFF_DEF) VERILOG_FILE=$(abspath $@) \
	    $(handoff_openroad) handoff/netlist.tcl > $(handoff_logs)/netlist.log 2>&1 \
	    || { tail -5 $(handoff_logs)/netlist.log; exit 1; }
	grep '^netlist:' $(handoff_logs)/netlist.log

# PARASITICS
$(handoff_build)/spef/$(TOP)_%.spef: $(HANDOFF_DEF) handoff/extract.tcl $(flow_settings)
	mkdir -p $(@D) $(handoff_logs)
	$(handoff_lefs) DEF_FILE=$(HANDOFF_DEF) CUT_LEF=$(handoff_cut_lef) \
	    RC_RULES=$(call handoff_rc_rules,$(rc_$*)) SPEF_FILE=$(abspath $@) \
	    $(handoff_openroad) handoff/extract.tcl > $(handoff_logs)/extract_$*.log 2>&1 \
	    || { tail -5 $(handoff_logs)/extract_$*.log; exit 1; }

# TIMING MODELS
# Each corner is modelled in a session of its own, from the functional
# hand-off constraints less set_driving_cell, which may run over several
# lines.
handoff_timing_sdc := $(handoff_build)/timing_sdc

$(handoff_timing_sdc)/%.sdc: $(handoff_build)/sdc/%.sdc
	mkdir -p $(@D)
	awk '/^set_driving_cell / { skip = 1 } !skip { print } skip && !/\\$$/ { skip = 0 }' $< > $@.tmp
	! grep -n set_driving_cell $@.tmp
	mv $@.tmp $@

$(handoff_build)/lib/$(TOP)_%.lib: $(handoff_build)/spef/$(TOP)_%.spef handoff/timing_model.tcl \
		$(handoff_timing_sdc)/$(TOP)_func.sdc | $(SRAM_LIBS)
	mkdir -p $(@D) $(handoff_logs)
	$(handoff_lefs) DEF_FILE=$(HANDOFF_DEF) SPEF_FILE=$(abspath $<) \
	    CELL_LIB=$(handoff_cell_libs)/sky130_fd_sc_hd__$*.lib MACRO_LIBS="$(abspath $(SRAM_LIBS))" \
	    SDC_FILE=$(handoff_timing_sdc)/$(TOP)_func.sdc CORNER=$* LIB_FILE=$(abspath $@) \
	    $(handoff_openroad) handoff/timing_model.tcl > $(handoff_logs)/timing_model_$*.log 2>&1 \
	    || { tail -5 $(handoff_logs)/timing_model_$*.log; exit 1; }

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
# hold, from the third whole sign-off).
handoff_checks := $(handoff_build)/checks
handoff_mode    = $(firstword $(subst _, ,$(1)))
handoff_corner  = $(patsubst $(call handoff_mode,$(1))_%,%,$(1))
handoff_check_logs := $(foreach mode,$(handoff_modes),$(handoff_corners:%=$(handoff_checks)/$(mode)_%.log))

signoff_slack_func_ss_100C_1v60    := 0.871,0.520
signoff_slack_func_ff_n40C_1v95    := ,0.097
signoff_slack_capture_ss_100C_1v60 := 0.871,0.520
signoff_slack_capture_ff_n40C_1v95 := ,0.097
signoff_slack_shift_ss_100C_1v60   := 10.756,0.520
signoff_slack_shift_ff_n40C_1v95   := ,0.097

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

# MODEL AGAINST THE BLOCK
# The block is timed at each corner with the constraints that the model was
# written from, at a few ports, and each figure is set beside the model's arc
# at the constraints' output load.
handoff_model_ports := depth_in_data[0] color_in_sof out_ready ahb_hwdata[0] out_valid depth_in_ready ahb_hrdata[0]
handoff_load        := 0.015

# The model was seen to leave out the derates and the clock uncertainty, so
# the block is timed once more without them.
$(handoff_timing_sdc)/$(TOP)_func_bare.sdc: $(handoff_timing_sdc)/$(TOP)_func.sdc
	awk '/^(set_timing_derate|set_clock_uncertainty) / { skip = 1 } !skip { print } skip && !/\\$$/ { skip = 0 }' $< > $@.tmp
	! grep -nE 'set_timing_derate|set_clock_uncertainty' $@.tmp
	mv $@.tmp $@

$(handoff_checks)/model_%.log: handoff/timing_check.tcl $(handoff_build)/$(TOP).v $(handoff_build)/spef/$(TOP)_%.spef \
		$(handoff_timing_sdc)/$(TOP)_func.sdc | $(SRAM_LIBS)
	mkdir -p $(@D)
	$(call handoff_check,$(handoff_timing_sdc)/$(TOP)_func.sdc,$(handoff_build)/$(TOP).v,$*,model,$@.tmp,PORTS="$(handoff_model_ports)") \
	    || { grep -E '^check:|^Error|^Warning' $@.tmp; exit 1; }
	mv $@.tmp $@

$(handoff_checks)/bare_%.log: handoff/timing_check.tcl $(handoff_build)/$(TOP).v $(handoff_build)/spef/$(TOP)_%.spef \
		$(handoff_timing_sdc)/$(TOP)_func_bare.sdc | $(SRAM_LIBS)
	mkdir -p $(@D)
	$(call handoff_check,$(handoff_timing_sdc)/$(TOP)_func_bare.sdc,$(handoff_build)/$(TOP).v,$*,bare,$@.tmp,PORTS="$(handoff_model_ports)") \
	    || { grep -E '^check:|^Error|^Warning' $@.tmp; exit 1; }
	mv $@.tmp $@

.SECONDARY: $(handoff_corners:%=$(handoff_checks)/model_%.log) $(handoff_corners:%=$(handoff_checks)/bare_%.log)

$(handoff_build)/model_ports_%.txt: $(handoff_build)/lib/$(TOP)_%.lib $(handoff_checks)/model_%.log \
		$(handoff_checks)/bare_%.log handoff/model_ports.py
	$(PYTHON) -B handoff/model_ports.py --lib $< --block $(handoff_checks)/model_$*.log \
	    --bare $(handoff_checks)/bare_$*.log --load $(handoff_load) > $@.tmp || { cat $@.tmp; exit 1; }
	mv $@.tmp $@

$(handoff_build)/model_ports.txt: $(handoff_corners:%=$(handoff_build)/model_ports_%.txt)
	for corner in $(handoff_corners); do echo "$$corner"; cat $(handoff_build)/model_ports_$$corner.txt; done > $@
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
