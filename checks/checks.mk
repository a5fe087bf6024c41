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
SCAN_EXTRA ?=
SCAN_EDIT  ?=
CLOCK_DEF  ?= $(flow_results)/6_final.def
CLOCK_SPEF ?= $(flow_results)/6_final.spef
ROUTED_DEF ?= $(flow_results)/6_final.def

.PHONY: checks check-scan check-xprop check-clock check-enable check-rules check-util check-spares check-pins \
	check-lockstep checks-self-test check-lockstep-self-test
checks: check-scan check-xprop check-clock check-enable check-rules check-util check-spares check-pins \
	check-lockstep equivalence-release check-port-enables

# SCAN SHIFT
# $(call scan_shift,DEF,FOLDER)
define scan_shift
mkdir -p $(2)
$(checks_lefs) LIB_FILES="$(kit_lib_dir)/sky130_fd_sc_hd__tt_025C_1v80.lib $(SRAM_LIBS)" \
    DEF_FILE=$(1) OUT_DIR=$(2) SCAN_EXTRA="$(SCAN_EXTRA)" $(openroad_run) checks/scan_netlist.tcl > $(2)/netlist.log 2>&1 \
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

# SCAN ENABLE
# The switch of scan_en, timed at ss for setup and at ff for hold on the
# routed layout, with the extraction of each corner.
ENABLE_DEF ?= $(ROUTED_DEF)
enable_corners := ss_100C_1v60:slow ff_n40C_1v95:fast

define scan_enable
mkdir -p $(2)
status=0; \
for pair in $(enable_corners); do \
    corner=$${pair%%:*}; rc=$${pair#*:}; \
    $(checks_lefs) CELL_LIB=$(kit_lib_dir)/sky130_fd_sc_hd__$$corner.lib MACRO_LIBS="$(SRAM_LIBS)" \
        SDC_FILE=constraints/c2d.sdc CORNER=$$corner DEF_FILE=$(1) \
        SPEF_FILE=$(flow_results)/5_4_eco_after_$$rc.spef \
        $(openroad_run) checks/scan_enable.tcl > $(2)/$$corner.log 2>&1 || status=1; \
    grep -E '^enable:|^Error' $(2)/$$corner.log || status=1; \
done; \
exit $$status
endef

check-enable: $(ENABLE_DEF) $(flow_settings) | $(SRAM_LIBS)
	$(call scan_enable,$(ENABLE_DEF),$(checks_build)/enable)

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
# A metal change passes the spares it uses and its own RTL in SPARES_ARGS.
SPARES_ARGS ?=

check-spares: $(ROUTED_DEF) $(flow_settings)
	mkdir -p $(checks_build)/rules
	$(check_python) flow/check_floorplan.py --spares-only --def $(ROUTED_DEF) --settings $(flow_settings) \
	    $(SPARES_ARGS) | tee $(checks_build)/rules/spares.txt; exit $${PIPESTATUS[0]}

# PINS
# The die area and every pin stay release 2.0's, so that the 90 MHz grade
# takes the same place in the chip. checks/pins-2.0.txt is generated by
# checks/pins.py from 2.0's routed DEF.
PINS_REFERENCE ?= checks/pins-2.0.txt

check-pins: $(ROUTED_DEF)
	mkdir -p $(checks_build)/rules
	$(check_python) checks/pins.py --def $(ROUTED_DEF) --against $(PINS_REFERENCE) \
	    | tee $(checks_build)/rules/pins.txt; exit $${PIPESTATUS[0]}

# LOCKSTEP WITH RELEASE 2.1-90
# Every output port must behave as in release 2.1-90's RTL, with the mends of
# checks/mends.patch applied, in every cycle of every bench run. The equivalence proof below covers the RTL only with the
# SRAM port gates taken out, since the port clocks differ at the macro pins,
# so the gated clocks are checked here in simulation. The release's RTL runs
# beside the engine under the prefix ref_, bound into c2d by
# checks/lockstep.sv, and shares the cell and SRAM models. The bench runs
# unchanged, once for each of its plusargs in design.json, at the first
# clock's period.
include tools/lockstep.mk

LOCKSTEP_COMMIT  ?= afbc471
LOCKSTEP_PATCH   ?= checks/mends.patch
LOCKSTEP_RTL     ?= $(RTL)
LOCKSTEP_ONLY    ?=
LOCKSTEP_TIMEOUT ?= 300
lockstep_build    = $(checks_build)/lockstep
lockstep_period  := $(shell python3 -c 'import json; print(json.load(open("design.json"))["clocks"][0]["period_ns"])' 2>/dev/null)

# checks/port_clocks.sv is bound into every SRAM wrapper of the engine and
# checks that each selected port's clock pin rises with clk. Each of the ten
# wrappers prints its total of checked edges at the end of the run.
port_clock_wrappers := 10

# A run passes with exit status 0, BENCH PASS as the bench's last verdict,
# no error report, LOCKSTEP PASS after a non-zero number of compares, and a
# total from every wrapper with a non-zero number of selected edges checked
# and none missed.
# $(call lockstep_verdict,FOLDER)
define lockstep_verdict
test -s $(1)/rows.txt || { echo "lockstep: no bench runs listed"; exit 1; }
passed=0; failed=0; row=0; \
while read -r plusargs; do \
    log=$(1)/run-$$row.log; \
    touch $$log; \
    exit_status=$$(cat $(1)/run-$$row.status 2>/dev/null || echo none); \
    bench=$$(grep -E '^BENCH (PASS|FAIL)' $$log | tail -1 || true); \
    counts=$$(grep -E '^lockstep: [0-9]+ compares, [0-9]+ mismatches$$' $$log | tail -1 || true); \
    compares=$$(echo "$$counts" | awk '{print $$2 + 0}'); \
    mismatches=$$(echo "$$counts" | awk '{print $$4 + 0}'); \
    errors=$$(grep -cE '$(SIM_ERROR_PATTERN)' $$log || true); \
    verdict=pass; \
    [ "$$exit_status" = 0 ] || verdict=FAIL; \
    [ "$$bench" = "BENCH PASS" ] || verdict=FAIL; \
    ! grep -q '^BENCH FAIL' $$log || verdict=FAIL; \
    [ "$$errors" -eq 0 ] || verdict=FAIL; \
    grep -qx 'LOCKSTEP PASS' $$log || verdict=FAIL; \
    [ -n "$$counts" ] && [ "$$compares" -gt 0 ] || verdict=FAIL; \
    clocks=$$({ grep -E '^port_clocks: [^ ]+: [0-9]+ selected edges checked \([0-9]+ write, [0-9]+ read\), [0-9]+ missed$$' $$log || true; } \
              | awk '{wrappers++; checked += $$3; missed += $$(NF - 1)} END {print wrappers + 0, checked + 0, missed + 0}'); \
    read -r wrappers checked missed <<< "$$clocks"; \
    [ "$$wrappers" -eq $(port_clock_wrappers) ] && [ "$$checked" -gt 0 ] && [ "$$missed" -eq 0 ] || verdict=FAIL; \
    echo "lockstep: $$plusargs: $$compares compares, $$mismatches mismatches, $${bench:-no bench verdict}," \
         "port clocks $$checked edges in $$wrappers wrappers, $$missed missed," \
         "$$errors error reports, exit $$exit_status, $$verdict"; \
    if [ $$verdict = pass ]; then passed=$$((passed + 1)); else failed=$$((failed + 1)); fi; \
    row=$$((row + 1)); \
done < $(1)/rows.txt; \
echo "lockstep: $$passed of $$row runs passed against $(LOCKSTEP_COMMIT) with $(LOCKSTEP_PATCH), $$failed failed"; \
[ $$failed -eq 0 ]
endef

check-lockstep:
	mkdir -p $(lockstep_build)
	$(check_python) checks/reference_rtl.py --commit $(LOCKSTEP_COMMIT) --patch $(LOCKSTEP_PATCH) --out $(lockstep_build)/reference
	test -n "$(lockstep_period)" || { echo "lockstep: design.json gives no clock period"; exit 1; }
	$(check_python) -c 'import json; print("\n".join(json.load(open("design.json"))["bench"]["plusargs"]))' \
	    $(if $(LOCKSTEP_ONLY),| grep -xF -e '$(LOCKSTEP_ONLY)') \
	    | sed 's/$$/ +period_ns=$(lockstep_period)/' > $(lockstep_build)/rows.txt
	$(call simulate_lockstep,$(LOCKSTEP_RTL) tb/c2d_tb.sv checks/lockstep.sv checks/port_clocks.sv,$(lockstep_build)/reference/files.f,$(lockstep_build)/rows.txt,$(lockstep_build),$(THREADS),$(LOCKSTEP_TIMEOUT))
	$(call lockstep_verdict,$(lockstep_build))

# EQUIVALENCE WITH RELEASE 2.1-90
# A copy of the RTL in which both SRAM wrappers clock their macro from clk,
# without the port gates, is synthesized and proved against the release's
# RTL with the same mends as the lockstep, with the macros compared at their
# pins. The same netlist is first proved against the copy itself, so that
# the result holds for the copy's RTL and not only for its synthesis. Together with check-port-enables this
# leaves only the gated port clocks, which check-lockstep covers.
RELEASE_PROOF_RTL ?= $(RTL)
release_proof      = $(checks_build)/release

.PHONY: equivalence-release equivalence-release-self-test

equivalence-release: | $(SRAM_LIBS)
	rm -rf $(release_proof)/ungated $(release_proof)/release
	mkdir -p $(release_proof)/release
	$(check_python) checks/ungated_rtl.py --out $(release_proof)/ungated $(RELEASE_PROOF_RTL)
	git archive $(LOCKSTEP_COMMIT) design.json rtl | tar -x -C $(release_proof)/release
	patch -p1 --batch --forward -d $(release_proof)/release -i $(abspath $(LOCKSTEP_PATCH))
	$(check_python) -c 'import json, sys; print("\n".join(json.load(open(sys.argv[1]))["files"]))' \
	    $(release_proof)/release/design.json | sed 's|^|$(release_proof)/release/|' > $(release_proof)/release/files.txt
	$(call synthesize_files,$(release_proof)/synth,$$(cat $(release_proof)/ungated/files.txt))
	$(call equivalence_rtl,$(release_proof)/synth/c2d.v,$(release_proof)/copy,$$(cat $(release_proof)/ungated/files.txt),$(release_proof)/synth/stages)
	$(call equivalence_rtl,$(release_proof)/synth/c2d.v,$(release_proof)/against-release,$$(cat $(release_proof)/release/files.txt),$(release_proof)/synth/stages)
	@echo "equivalence-release: the RTL without its SRAM port gates equals $(LOCKSTEP_COMMIT) with $(LOCKSTEP_PATCH) at every output and macro pin"

# PORT ENABLES
# Every selected SRAM port has its clock enable set, in every state of the
# registers and for every input, scan_en included. Yosys's SAT solver proves
# it on the RTL with the kit's cells and SRAMs as black boxes, whose outputs
# are free like those of the registers. Each of the 40 solver calls has
# 120 s and the whole run PORT_ENABLES_TIMEOUT.
PORT_ENABLES_RTL     ?= $(RTL)
PORT_ENABLES_TIMEOUT ?= 900
port_enables_build    = $(checks_build)/port-enables

.PHONY: check-port-enables check-port-enables-self-test

check-port-enables:
	rm -rf $(port_enables_build)
	mkdir -p $(port_enables_build)
	OUT_DIR=$(port_enables_build) WRAPPERS=$(port_clock_wrappers) PROOF_TIMEOUT=120 CELL_LIB=$(CELL_LIB) \
	    SRAM_LIBS="$(SRAM_MACROS:%=$(SRAM_KIT)/lib/%_TT_1p8V_25C.lib)" RTL_FILES="$(PORT_ENABLES_RTL)" TMPDIR=/tmp \
	    timeout $(PORT_ENABLES_TIMEOUT) yosys -q -c checks/port_enables.tcl > $(port_enables_build)/proof.log 2>&1 \
	    || { status=$$?; grep -E '^port_enables:|^PORT ENABLES|ERROR' $(port_enables_build)/proof.log; \
	         echo "port_enables: the proof ended with status $$status"; exit 1; }
	grep -E '^port_enables: [0-9]+ of|^PORT ENABLES' $(port_enables_build)/proof.log
	grep -qx 'PORT ENABLES PASS' $(port_enables_build)/proof.log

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
	$(check_python) checks/spoil.py enable $(ROUTED_DEF) $(faults)/enable.def
	$(call expect_failure,$(submake) check-enable ENABLE_DEF=$(faults)/enable.def,$(faults)/enable.log,check-enable)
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
	$(check_python) checks/spoil.py pin $(ROUTED_DEF) $(faults)/pin.def
	$(call expect_failure,$(check_python) checks/pins.py --def $(faults)/pin.def --against $(PINS_REFERENCE),$(faults)/pins.log,pins.py)
	$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) check-lockstep-self-test
	$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) equivalence-release-self-test
	$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) check-port-enables-self-test

# The planted fault clocks the read port of every 512x32 macro from its write
# port's gate, so the cache reads fresh color only in cycles that also write
# color. The port enables are unchanged, so the wrappers' own assertions do
# not see it. The self-test passes only on mismatches of the comparison and
# on selected read edges without a rise of clk1.
lockstep_fault_rtl = $(faults)/lockstep-rtl

check-lockstep-self-test:
	mkdir -p $(lockstep_fault_rtl)
	test $$(grep -c '\.clk1  (read_clk),' rtl/c2d_sram_512x32.sv) -eq 1
	sed 's/\.clk1  (read_clk),/.clk1  (write_clk),/' rtl/c2d_sram_512x32.sv > $(lockstep_fault_rtl)/c2d_sram_512x32.sv
	test $$(grep -c '\.clk1  (write_clk),' $(lockstep_fault_rtl)/c2d_sram_512x32.sv) -eq 1
	$(call expect_failure,$(submake) check-lockstep LOCKSTEP_ONLY=+test=workload \
	    LOCKSTEP_RTL='$(patsubst rtl/c2d_sram_512x32.sv,$(lockstep_fault_rtl)/c2d_sram_512x32.sv,$(RTL))',$(faults)/lockstep.log,check-lockstep)
	grep -m 3 'lockstep: [a-z_]* differs at' $(faults)/lockstep/run-0.log
	grep -qE '^lockstep: [0-9]+ compares, [1-9][0-9]* mismatches$$' $(faults)/lockstep/run-0.log
	grep -qx 'LOCKSTEP FAIL' $(faults)/lockstep/run-0.log
	grep -m 3 'port_clocks: .*: read port selected at .* without a rise of clk1' $(faults)/lockstep/run-0.log
	grep -qE '^port_clocks: [^ ]+: [0-9]+ selected edges checked \([0-9]+ write, [0-9]+ read\), [1-9][0-9]* missed$$' \
	    $(faults)/lockstep/run-0.log

# Two planted faults. The first drops the last-word term from the read
# select of every cache bank, so the even banks are read for the last word
# of a row, which the release never does. Synthesis is still proved equal to
# the faulty copy. The proof against the release must then fail with the
# even banks' csb1 among the points that differ. It takes about 8 minutes,
# and the checker ends with no answer (exit 2), which the proof counts as a
# failure: no trace from a state of the reference shows that difference.
# The second inverts bit 0 of the color word that the cache writes, and the
# proof must refute it with a counterexample (exit 1) at the write data of a
# cache macro, which takes under a minute.
release_fault_rtl = $(faults)/release-rtl
release_write_fault_rtl = $(faults)/release-write-rtl

equivalence-release-self-test: | $(SRAM_LIBS)
	mkdir -p $(release_fault_rtl)
	test $$(grep -c 'assign bank_read\[b\]    = read && !(b\[0\] == 1.b0 && l2_last_word);' rtl/c2d_row_cache.sv) -eq 1
	sed 's/assign bank_read\[b\]    = read && !(b\[0\] == 1.b0 && l2_last_word);/assign bank_read[b]    = read;/' \
	    rtl/c2d_row_cache.sv > $(release_fault_rtl)/c2d_row_cache.sv
	test $$(grep -c 'assign bank_read\[b\]    = read;' $(release_fault_rtl)/c2d_row_cache.sv) -eq 1
	$(call expect_failure,$(submake) equivalence-release \
	    RELEASE_PROOF_RTL='$(patsubst rtl/c2d_row_cache.sv,$(release_fault_rtl)/c2d_row_cache.sv,$(RTL))',$(faults)/release.log,equivalence-release)
	$(call equivalence_proved,$(faults)/release/copy)
	$(call equivalence_refuted,$(faults)/release/against-release,g_bank\[0\]\.g_macro\[0\]\.u_sram\.u_macro\.csb1)
	mkdir -p $(release_write_fault_rtl)
	test $$(grep -c '^    write_data     <= color_in_data;' rtl/c2d_row_cache.sv) -eq 1
	sed 's/^    write_data     <= color_in_data;/    write_data     <= {color_in_data[31:1], !color_in_data[0]};/' \
	    rtl/c2d_row_cache.sv > $(release_write_fault_rtl)/c2d_row_cache.sv
	test $$(grep -c '^    write_data     <= {color_in_data\[31:1\], !color_in_data\[0\]};' $(release_write_fault_rtl)/c2d_row_cache.sv) -eq 1
	$(call expect_failure,$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) checks_build=$(faults)/write equivalence-release \
	    RELEASE_PROOF_RTL='$(patsubst rtl/c2d_row_cache.sv,$(release_write_fault_rtl)/c2d_row_cache.sv,$(RTL))',$(faults)/release-write.log,equivalence-release)
	$(call equivalence_proved,$(faults)/write/release/copy)
	$(call equivalence_counterexample,$(faults)/write/release/against-release,^u_row_cache\.g_bank\[[0-3]\]\.g_macro\[[01]\]\.u_sram\.u_macro\.din0\[0\]$$)

# The planted fault takes the odd banks out of the last-word term of the
# cache's read clock enable, so an odd bank read for the last word of a row
# finds its port clock stopped. The proof must find a counterexample there.
port_enables_fault_rtl = $(faults)/port-enables-rtl

check-port-enables-self-test:
	mkdir -p $(port_enables_fault_rtl)
	test $$(grep -c 'bank_may_read\[b\] = l2_valid && l2_check && !(b\[0\] == 1.b0 && l2_last_word);' rtl/c2d_row_cache.sv) -eq 1
	sed 's/bank_may_read\[b\] = l2_valid && l2_check && !(b\[0\] == 1.b0 && l2_last_word);/bank_may_read[b] = l2_valid \&\& l2_check \&\& !l2_last_word;/' \
	    rtl/c2d_row_cache.sv > $(port_enables_fault_rtl)/c2d_row_cache.sv
	test $$(grep -c 'bank_may_read\[b\] = l2_valid && l2_check && !l2_last_word;' $(port_enables_fault_rtl)/c2d_row_cache.sv) -eq 1
	$(call expect_failure,$(submake) check-port-enables \
	    PORT_ENABLES_RTL='$(patsubst rtl/c2d_row_cache.sv,$(port_enables_fault_rtl)/c2d_row_cache.sv,$(RTL))',$(faults)/port-enables.log,check-port-enables)
	grep -E 'counterexample' $(faults)/port-enables/proof.log
	grep -qx 'PORT ENABLES FAIL' $(faults)/port-enables/proof.log
	! grep -E 'port_enables: .*(undecided|never selected)' $(faults)/port-enables/proof.log

# MASK COMPARISON
# Release 2.0's GDS against the GDS of a metal-only change. MASKS_AFTER has no
# default, since each release names its own layout.
MASKS_BEFORE ?= $(flow_results)/6_final.gds
MASKS_AFTER  ?=
MASKS_TOP    ?= $(TOP)
masks_build  := $(checks_build)/masks
masks_python  = $(PYTHON_EXE) -B

.PHONY: check-masks check-masks-self-test

check-masks: $(MASKS_BEFORE) $(MASKS_AFTER)
	@test -n "$(MASKS_AFTER)" || { echo "masks: cannot compare, MASKS_AFTER names no GDS"; exit 2; }
	mkdir -p $(masks_build)
	$(masks_python) checks/masks.py --before $(MASKS_BEFORE) --after $(MASKS_AFTER) --top $(MASKS_TOP) \
	    --report $(masks_build)/masks.txt

# Each case runs the check on a copy of MASKS_BEFORE and must end with the
# given exit status and print a line that matches the pattern. Status 1 is a
# FAIL verdict and 2 a comparison that could not run, so a crash on a faulty
# copy does not count as a pass of the self-test.
# $(call masks_case,NAME,AFTER,STATUS,PATTERN)
define masks_case
status=0; $(masks_python) checks/masks.py --before $(MASKS_BEFORE) --after $(2) --top $(MASKS_TOP) \
    > $(masks_faults)/$(1).txt 2>&1 || status=$$?; \
tail -1 $(masks_faults)/$(1).txt; \
if [ $$status -ne $(3) ] || ! grep -qE '$(4)' $(masks_faults)/$(1).txt; then \
    echo "check-masks self-test: $(1) ended with status $$status, expected $(3)"; exit 1; fi
endef

masks_faults := $(masks_build)/faults

check-masks-self-test: $(MASKS_BEFORE)
	mkdir -p $(masks_faults)
	$(call masks_case,same,$(MASKS_BEFORE),0,^masks: 0 layers differ)
	$(masks_python) checks/spoil.py met2 $(MASKS_BEFORE) $(masks_faults)/met2.gds
	$(call masks_case,met2,$(masks_faults)/met2.gds,0,^masks: 69/20 met2.drawing +differs. allowed)
	grep -q '^masks: 1 layer differs' $(masks_faults)/met2.txt
	$(masks_python) checks/spoil.py via $(MASKS_BEFORE) $(masks_faults)/via.gds
	$(call masks_case,via,$(masks_faults)/via.gds,0,^masks: 67/20 li1.drawing +shapes differ. merged geometry equal)
	$(masks_python) checks/spoil.py poly $(MASKS_BEFORE) $(masks_faults)/poly.gds
	$(call masks_case,poly,$(masks_faults)/poly.gds,1,^masks: FAIL. 66/20 poly.drawing differs .1 of 1 )
	$(masks_python) checks/spoil.py shift $(MASKS_BEFORE) $(masks_faults)/shift.gds
	$(call masks_case,shift,$(masks_faults)/shift.gds,1,^masks: FAIL. .*66/20 poly.drawing)
	$(masks_python) checks/spoil.py cell $(MASKS_BEFORE) $(masks_faults)/cell.gds
	$(call masks_case,cell,$(masks_faults)/cell.gds,1,^masks: FAIL. .*67/20 li1.drawing)
	$(call masks_case,missing,$(masks_faults)/missing.gds,2,^masks: cannot compare. no file)
	rm -f $(masks_faults)/*.gds
