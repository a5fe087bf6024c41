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
	$(handoff_build)/sdc/$(TOP).sdc $(handoff_modes:%=$(handoff_build)/sdc/$(TOP)_%.sdc)

.PHONY: handoff handoff-self-test signoff-all
handoff: $(handoff_views)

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
# constraints less set_driving_cell.
handoff_timing_sdc := $(handoff_build)/timing_sdc

$(handoff_timing_sdc)/%.sdc: constraints/%.sdc
	mkdir -p $(@D)
	sed '/^ *set_driving_cell /d' $< > $@.tmp
	! grep -n set_driving_cell $@.tmp
	mv $@.tmp $@

$(handoff_build)/lib/$(TOP)_%.lib: $(handoff_build)/spef/$(TOP)_%.spef handoff/timing_model.tcl \
		$(handoff_timing_sdc)/$(TOP)_func.sdc $(handoff_timing_sdc)/$(TOP).sdc | $(SRAM_LIBS)
	mkdir -p $(@D) $(handoff_logs)
	$(handoff_lefs) DEF_FILE=$(HANDOFF_DEF) SPEF_FILE=$(abspath $<) \
	    CELL_LIB=$(handoff_cell_libs)/sky130_fd_sc_hd__$*.lib MACRO_LIBS="$(abspath $(SRAM_LIBS))" \
	    SDC_FILE=$(handoff_timing_sdc)/$(TOP)_func.sdc CORNER=$* LIB_FILE=$(abspath $@) \
	    $(handoff_openroad) handoff/timing_model.tcl > $(handoff_logs)/timing_model_$*.log 2>&1 \
	    || { tail -5 $(handoff_logs)/timing_model_$*.log; exit 1; }

# CONSTRAINTS
# The mode files source c2d.sdc from their own folder, so it goes with them.
$(handoff_build)/sdc/%.sdc: constraints/%.sdc
	mkdir -p $(@D)
	cp $< $@

# ABSTRACT CHECK ON A FAULT
# A copy of the abstract gets one met4 obstruction across the block at half
# its height, where the check must fail.
handoff_faults := $(handoff_build)/faults

handoff-self-test: $(handoff_build)/$(TOP).lef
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
