# FOUR-STATE SIMULATION
# The simulator runs the checks' harnesses in four states. In a netlist the
# kit's flops and latches get one time unit of delay and every other cell
# none, so that a built clock tree cannot race the data it clocks.
XCHECK_CELL_MODELS := $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/verilog/primitives.v \
                      $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/verilog/sky130_fd_sc_hd.v
XCHECK_SRAM_MODELS := $(SRAM_MACROS:%=tb/models/%.v)
XCHECK_GATE_MODEL  := tb/cells/sky130_fd_sc_hd__sdlclkp_1.v tb/cells/sky130_fd_sc_hd__conb_1.v

# $(call simulate_netlist,TOP,SOURCES,ARGUMENT FILE,LOG)
define simulate_netlist
poppy sim -DFUNCTIONAL '-DUNIT_DELAY=#1' -nospecify --seed 1 \
    --threads $(CHECK_THREADS) --build-threads $(CHECK_THREADS) --top $(1) \
    $(foreach model,$(XCHECK_CELL_MODELS) $(XCHECK_SRAM_MODELS),-v $(model)) \
    $(2) -f $(3) > $(4) 2>&1
endef

# $(call simulate_rtl,TOP,SOURCES,LOG)
define simulate_rtl
poppy sim --seed 1 --threads $(CHECK_THREADS) --build-threads $(CHECK_THREADS) --top $(1) \
    $(foreach model,$(XCHECK_GATE_MODEL) $(XCHECK_SRAM_MODELS),-v $(model)) \
    $(2) > $(3) 2>&1
endef
