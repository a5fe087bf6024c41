SHELL := bash
.SHELLFLAGS := -eu -o pipefail -c
.DELETE_ON_ERROR:
.DEFAULT_GOAL := synth

TOP := c2d
BUILD := build
THREADS := 4
SIGNOFF := signoff run signoff/c2d-90lp.toml -j $(THREADS)

# SOURCES
RTL := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))' 2>/dev/null)
FLOW_SDC := constraints/c2d.sdc

# KIT VIEWS
CELL_LIB := $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib
SRAM_KIT := $(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros
SRAM_MACROS := sky130_sram_2kbyte_1rw1r_32x512_8 sky130_sram_1kbyte_1rw1r_8x1024_8

# The kit's SRAM Liberty limits the address and mask pins to a 0.04 ns
# transition, which no cell can drive, and the flow's repair then stops.
# Synthesis and the flow read these copies without that limit; the SDC sets
# the limit that holds instead.
SRAM_LIBS := $(SRAM_MACROS:%=$(BUILD)/synth/lib/%_TT_1p8V_25C.lib)

$(BUILD)/synth/lib/%.lib: $(SRAM_KIT)/lib/%.lib
	mkdir -p $(@D)
	sed '/max_transition *: *0\.04 *;/d' $< > $@.tmp
	test $$(grep -c 'max_transition *: *0\.04' $<) -eq 3
	! grep -q 'max_transition *: *0\.04' $@.tmp
	mv $@.tmp $@

# STAMPS
# $(call stamp,FILE,INPUTS,WORDS) keeps the hash of the inputs' contents and
# of the words in FILE, and rewrites FILE only when that hash changes. A stage
# that depends on its stamp is redone when what it reads changes, whatever the
# files' dates.
stamp = $(shell mkdir -p $(dir $(1)) && { sha256sum $(2) 2>&1; echo '$(3)'; } | sha256sum > $(1).new \
          && { cmp -s $(1).new $(1) && rm -f $(1).new || mv -f $(1).new $(1); }; echo $(1))

include tools/tools.mk

# LINT
.PHONY: rtl-lint
rtl-lint:
	$(lint_rtl)

# SYNTHESIS
SYNTH_DIR := $(BUILD)/synth
SYNTH_NETLIST := $(SYNTH_DIR)/c2d.v

.PHONY: synth
synth: $(SYNTH_NETLIST)

$(SYNTH_NETLIST): $(call stamp,$(SYNTH_DIR)/inputs.sha256,$(RTL) $(FLOW_SDC) tools/synth.tcl $(SRAM_MACROS:%=$(SRAM_KIT)/lib/%_TT_1p8V_25C.lib),$(SYNTH_VERSION)) | $(SRAM_LIBS)
	$(synthesize)

# EQUIVALENCE
EQUIV_DIR := $(BUILD)/equivalence

.PHONY: equivalence
equivalence: $(EQUIV_DIR)/synth/passed

# Synthesis gives the same netlist for the same inputs, so its stamp stands
# for the netlist here.
$(EQUIV_DIR)/synth/passed: $(call stamp,$(EQUIV_DIR)/synth.sha256,$(SYNTH_DIR)/inputs.sha256 tools/equivalence_job.py,$(EQUIV_VERSION)) | $(SYNTH_NETLIST)
	$(call equivalence,$(SYNTH_NETLIST),$(EQUIV_DIR)/synth)
	touch $@

# CASES AND BENCH
.PHONY: cases bench early
cases:
	python3 model/make_cases.py

bench:
	$(SIGNOFF) --only lock,design,bench --out $(BUILD)/signoff-bench

# Constraints of every mode on the synthesized netlist.
early: $(SYNTH_NETLIST)
	$(SIGNOFF) --early $(SYNTH_NETLIST) --out $(BUILD)/signoff-early-synth

# FLOW
-include flow/flow.mk
-include checks/checks.mk
include handoff/handoff.mk
include release/release.mk
PLACED_DEF ?= build/flow/results/sky130hd/c2d/base/3_place.def
PLACED_NETLIST ?= build/flow/results/sky130hd/c2d/base/3_place.v

# CI
# The flow's placement leaves PLACED_DEF and PLACED_NETLIST.
.PHONY: signoff
# The 90 MHz grade with power recovery is built, proved and signed off, and
# the project's checks run on it whatever the verdict. Releases 2.0, 2.1 and
# 2.1-90 are rebuilt from their own commits by make releases.
signoff:
	$(MAKE) equivalence-route
	$(MAKE) signoff-all

# CI runs three independent streams side by side, each with its own output
# kept together: the sign-off command's bench checks, the lockstep run, and
# synthesis and placement with their checks. The streams share no files, and
# the layout keeps THREADS, so the placed design is the one that make place
# gives alone. About 16 threads in all.
CI_BENCH_THREADS := 8

.PHONY: ci ci-bench ci-lockstep ci-layout equivalence-place early-place
ci:
	$(MAKE) tools-check
	$(MAKE) --no-print-directory -j 3 --output-sync=recurse ci-bench ci-lockstep ci-layout
	@echo "ci: 9 passed, 0 failed"

ci-bench:
	signoff run signoff/c2d-90lp.toml -j $(CI_BENCH_THREADS) --only lock,design,bench,coverage,mutants \
	    --out $(BUILD)/signoff-ci

ci-lockstep:
	$(MAKE) check-lockstep

ci-layout:
	$(MAKE) synth
	$(MAKE) place
	$(MAKE) equivalence-place
	$(MAKE) early-place
	$(MAKE) check-floorplan
	$(MAKE) check-floorplan-self-test

equivalence-place: place
	$(call equivalence,$(PLACED_NETLIST),$(EQUIV_DIR)/place)

# The routed netlist, with its tree, repair buffers and stitched chains.
ROUTED_NETLIST ?= build/flow/results/sky130hd/c2d/base/6_final.v

.PHONY: equivalence-route
equivalence-route: gds
	$(call equivalence,$(ROUTED_NETLIST),$(EQUIV_DIR)/route)

early-place: place
	$(SIGNOFF) --early $(PLACED_DEF) --out $(BUILD)/signoff-early-place
