# VERSIONS
SYNTH_VERSION := $(shell gatesyn --version 2>/dev/null)
EQUIV_VERSION := $(shell eqcheck --version 2>/dev/null)

# LAYOUT
# The flow passes this as OPENROAD_EXE. It reads and writes its own
# databases, so layouts go to other tools as DEF.
LAYOUT_EXE := $(shell command -v laypnr)

# Detailed routing holds the clock trunk to its layers with the router's own
# command.
export LAYOUT_ROUTE_TCL := $(abspath tools/route.tcl)

# The tree builder's leaves aim at a slew of 0.22 ns at ss, where its own
# aim is 0.163 ns. That slew is 0.134 ns at tt, under sign-off's 0.15 ns,
# and the register tree is two to four levels shallower.
export CTS_TOOL_ARGS := -max_slew 0.22

# LINT
# Kit cells are read as trusted models and are not judged. The SRAMs are
# given by their ports alone, cut from the simulation models into build/.
LINT_STUBS := $(SRAM_MACROS:%=$(BUILD)/lint/%.v)

define lint_rtl
mkdir -p $(BUILD)/lint
for macro in $(SRAM_MACROS); do \
    { sed -n '/^module/,/^);/p' tb/models/$$macro.v; echo endmodule; } > $(BUILD)/lint/$$macro.v; \
done
gatesyn lint --top $(TOP) --rules chip --portable --threads $(THREADS) --empty-blackboxes \
    --ours tb/cells/sky130_fd_sc_hd__sdlclkp_1.v --ours tb/cells/sky130_fd_sc_hd__conb_1.v $(foreach stub,$(LINT_STUBS),--ours $(stub)) $(RTL)
endef

# SYNTHESIS
# The netlist goes on to the flow, the stages to the equivalence check. A
# check that proves a copy of the RTL synthesizes it the same way into a
# folder of its own.
# $(call synthesize_files,FOLDER,RTL FILES)
define synthesize_files
rm -rf $(1)/stages
mkdir -p $(1)
printf '%s\n' $(2) > $(1)/sources.txt
gatesyn --run-record $(1)/run.json tools/synth.tcl \
    $(1) $(1)/sources.txt $(FLOW_SDC) "$(SRAM_LIBS)" \
    > $(1)/synth.log 2>&1 || { tail -40 $(1)/synth.log; exit 1; }
grep -E 'FLOW-04[0-2]' $(1)/synth.log || true
cat $(1)/units.txt
endef

synthesize = $(call synthesize_files,$(SYNTH_DIR),$(RTL))

# EQUIVALENCE
# $(1) is the netlist and $(2) the job folder. The scan outputs come off both
# sides, since the RTL ties them low and the flow stitches them; scan_en is
# held low, so the scan multiplexers pass functional data. The checker runs
# in the folder's real path, with its inputs one level below. $(3) may name
# a file of cells that stand for registers of the RTL under other names,
# such as spare flops, which the copy of the netlist then takes.
define equivalence
rm -rf $(2)
mkdir -p $(2)/in
gatesyn ref --top $(TOP) $(foreach lib,$(CELL_LIB) $(SRAM_LIBS),--lib $(lib)) \
    --remove-port scan_out -o $(2)/in/ref.v --findings $(2)/in/ref.findings $(RTL) \
    > $(2)/ref.log 2>&1 || { tail -20 $(2)/ref.log; exit 1; }
python3 tools/equivalence_job.py --folder $(2) --netlist $(1) --top $(TOP) \
    $(foreach lib,$(CELL_LIB) $(SRAM_LIBS),--lib $(lib)) \
    --clock clk --clock hclk --hold scan_en=0 --remove scan_out \
    --stages $(SYNTH_DIR)/stages --threads $(THREADS) \
    $(if $(3),--rename $(3) --synth $(SYNTH_DIR)/c2d.v)
cd $$(realpath $(2)) && { eqcheck --config job.yaml > run.log 2>&1 && status=0 || status=$$?; }; \
    grep -h 'Verdict' run.log || tail -20 run.log; exit $$status
endef

# EQUIVALENCE WITH OTHER RTL
# $(1) is the netlist, $(2) the job folder, $(3) the RTL files of the
# reference and $(4) the synthesis stages of the netlist. Neither side has
# stitched scan chains, so scan_en is left free and scan_out is compared. An
# x of the reference must agree with every value (golden_x free). The exit
# status of the checker is kept in FOLDER/status.
# $(call equivalence_rtl,NETLIST,FOLDER,RTL FILES,STAGES)
define equivalence_rtl
rm -rf $(2)
mkdir -p $(2)/in
gatesyn ref --top $(TOP) $(foreach lib,$(CELL_LIB) $(SRAM_LIBS),--lib $(lib)) \
    -o $(2)/in/ref.v --findings $(2)/in/ref.findings $(3) \
    > $(2)/ref.log 2>&1 || { tail -20 $(2)/ref.log; exit 1; }
python3 tools/equivalence_job.py --folder $(2) --netlist $(1) --top $(TOP) \
    $(foreach lib,$(CELL_LIB) $(SRAM_LIBS),--lib $(lib)) \
    --clock clk --clock hclk --golden-x free --stages $(4) --threads $(THREADS)
cd $$(realpath $(2)) && { eqcheck --config job.yaml > run.log 2>&1 && status=0 || status=$$?; }; \
    echo $$status > status; grep -h 'Verdict' run.log || tail -20 run.log; exit $$status
endef

# A self-test takes a job of equivalence_rtl as failed on its fault when the
# checker found the designs unequal (exit 1) or gave no answer (exit 2), and
# the points that differ include the pattern. A refused job or a crash does
# not count. With free registers a planted fault often ends with no answer,
# because no trace from a state of the reference shows the difference.
# $(call equivalence_refuted,FOLDER,PATTERN)
define equivalence_refuted
grep -qxE '1|2' $(1)/status || { echo "equivalence: $(1) ended with status $$(cat $(1)/status 2>/dev/null)"; exit 1; }
grep -h 'Verdict' $(1)/run.log
grep -E 'diagnosis: points that differ.*$(2)' $(1)/run.log | sed 's/.*diagnosis: //'
endef

# A stricter self-test: the checker must have refuted the job with a
# counterexample (exit 1, a difference of kind "refuted" in report.json), and
# one of the points it found different must match the pattern, a regular
# expression on the reference's point name. No answer (exit 2) fails here.
# $(call equivalence_counterexample,FOLDER,PATTERN)
define equivalence_counterexample
test "$$(cat $(1)/status 2>/dev/null)" = 1 || { echo "equivalence: $(1) ended with status $$(cat $(1)/status 2>/dev/null), not refuted"; exit 1; }
python3 -c 'import json, re, sys; r = json.load(open(sys.argv[1])); c = r["comparison"]; \
    hits = [d["golden"] for d in c["differences"] if re.search(sys.argv[2], d["golden"])]; \
    ok = r["verdict"] == "NOT-EQUIVALENT" and r["exit_code"] == 1 and c["difference_kind"] == "refuted" and hits; \
    print("equivalence: refuted: " + r["why"] if ok else "equivalence: no refuted difference matches " + sys.argv[2]); \
    sys.exit(0 if ok else 1)' $(1)/report.json '$(2)'
endef

# $(call equivalence_proved,FOLDER)
define equivalence_proved
test "$$(cat $(1)/status 2>/dev/null)" = 0 || { echo "equivalence: $(1) was not proved"; exit 1; }
endef

# INSTALLED TOOLS
# Synthesis, layout, equivalence, simulation and sign-off come with the
# machine, not from a package registry.
REQUIRED_TOOLS := gatesyn laypnr eqcheck poppy signoff openroad verilator python3 make

.PHONY: tools-check
tools-check:
	@missing=0; \
	for tool in $(REQUIRED_TOOLS); do \
	    command -v $$tool > /dev/null || { echo "tools: $$tool is not installed" >&2; missing=1; }; \
	done; \
	for folder in $(PDK_ROOT)/sky130A $(FLOW_HOME)/platforms/sky130hd /opt/signoff; do \
	    test -d $$folder || { echo "tools: $$folder is missing" >&2; missing=1; }; \
	done; \
	exit $$missing
