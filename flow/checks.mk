# CHECK INPUTS
BUILD_DIR ?= build
PNR_DIR ?= $(BUILD_DIR)/pnr
CHECKS_DIR ?= $(BUILD_DIR)/checks
CHECK_DB ?= $(PNR_DIR)/3_3_place.odb
SCAN_SHIFT_NETLIST ?= $(CHECKS_DIR)/placed.v
FOUR_STATE_NETLIST ?= $(CHECKS_DIR)/placed.v

CHECK_CASES := tests/cases
CELL_MODELS := $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/verilog
SRAM_MODELS := $(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros/verilog
CHECK_SRAMS := sky130_sram_2kbyte_1rw1r_32x512_8 sky130_sram_1kbyte_1rw1r_32x256_8
CHECK_MODELS := $(CELL_MODELS)/primitives.v $(CELL_MODELS)/sky130_fd_sc_hd.v \
  $(foreach sram,$(CHECK_SRAMS),$(CHECKS_DIR)/models/$(sram).v)

CHECK_OPENROAD := openroad -no_init -no_splash -threads 1 -exit
# Flops and latches get 1 ns from clock to output, so that data never races
# a clock that passes tree buffers or a clock gate.
CHECK_IVERILOG := iverilog -g2012 -DFUNCTIONAL -DUNIT_DELAY=\#1

.PHONY: check-scan-shift check-four-state check-reset-domains check-views

# NETLIST FROM A DATABASE
$(CHECKS_DIR)/placed.v: $(CHECK_DB)
	@mkdir -p $(@D)
	printf 'read_db %s\nwrite_verilog %s\n' $(abspath $<) $(abspath $@) > $(CHECKS_DIR)/write_netlist.tcl
	$(CHECK_OPENROAD) $(CHECKS_DIR)/write_netlist.tcl > $(CHECKS_DIR)/write_netlist.log 2>&1

# SRAM MODELS
# Run-time copies with VERBOSE off. The memory array is declared ahead of its
# first use, because Icarus does not bind the forward reference.
$(CHECKS_DIR)/models/%.v: $(SRAM_MODELS)/%.v
	@mkdir -p $(@D)
	sed -e '1i `timescale 1ns/1ps' -e 's/parameter VERBOSE = 1/parameter VERBOSE = 0/' \
	  -e '/^reg .*mem \[/d' -e '/parameter T_HOLD/a reg [DATA_WIDTH-1:0] mem [0:RAM_DEPTH-1];' $< > $@

# SCAN SHIFT
# SCAN_FAULT=cut or enable checks a copy with one link of chain 3 broken.
SCAN_SHIFT_DIR = $(CHECKS_DIR)/scan_shift
check-scan-shift: $(or $(NETLIST),$(SCAN_SHIFT_NETLIST)) $(CHECK_MODELS)
	@mkdir -p $(SCAN_SHIFT_DIR)
	@rm -f $(SCAN_SHIFT_DIR)/*.log $(SCAN_SHIFT_DIR)/fault.v $(SCAN_SHIFT_DIR)/chains.args
	env NETLIST=$(abspath $<) CHECK_DIR=$(abspath $(SCAN_SHIFT_DIR)) SCAN_FAULT=$(SCAN_FAULT) \
	  $(CHECK_OPENROAD) $(CHECK_CASES)/scan_shift/scan_chains.tcl > $(SCAN_SHIFT_DIR)/trace.log 2>&1 \
	  || (tail -15 $(SCAN_SHIFT_DIR)/trace.log; exit 1)
	@sed -n '/^fault/p; /^chain/,$$p' $(SCAN_SHIFT_DIR)/trace.log
	$(CHECK_IVERILOG) -o $(SCAN_SHIFT_DIR)/sim.vvp $(CHECK_CASES)/scan_shift/scan_shift_tb.sv \
	  $(if $(SCAN_FAULT),$(SCAN_SHIFT_DIR)/fault.v,$<) $(CHECK_MODELS)
	vvp -n $(SCAN_SHIFT_DIR)/sim.vvp $$(cat $(SCAN_SHIFT_DIR)/chains.args) | tee $(SCAN_SHIFT_DIR)/sim.log
	@grep -q '^SCAN SHIFT PASS' $(SCAN_SHIFT_DIR)/sim.log

# FOUR-STATE RESET
# FOUR_STATE_FAULT=PORT checks a copy in which the flop behind that output
# has its reset tied off.
FOUR_STATE_DIR = $(CHECKS_DIR)/four_state
check-four-state: $(or $(NETLIST),$(FOUR_STATE_NETLIST)) $(CHECK_MODELS)
	@mkdir -p $(FOUR_STATE_DIR)
	@rm -f $(FOUR_STATE_DIR)/*.log $(FOUR_STATE_DIR)/fault.v
	$(if $(FOUR_STATE_FAULT),env NETLIST=$(abspath $<) FAULT_NETLIST=$(abspath $(FOUR_STATE_DIR))/fault.v \
	  FOUR_STATE_FAULT='$(FOUR_STATE_FAULT)' $(CHECK_OPENROAD) $(CHECK_CASES)/four_state/tie_reset.tcl \
	  > $(FOUR_STATE_DIR)/fault.log 2>&1 || (tail -5 $(FOUR_STATE_DIR)/fault.log; exit 1))
	$(if $(FOUR_STATE_FAULT),@grep '^fault' $(FOUR_STATE_DIR)/fault.log)
	$(CHECK_IVERILOG) -o $(FOUR_STATE_DIR)/sim.vvp $(CHECK_CASES)/four_state/four_state_tb.sv \
	  $(if $(FOUR_STATE_FAULT),$(FOUR_STATE_DIR)/fault.v,$<) $(CHECK_MODELS)
	vvp -n $(FOUR_STATE_DIR)/sim.vvp | tee $(FOUR_STATE_DIR)/sim.log
	@grep -q '^FOUR STATE PASS' $(FOUR_STATE_DIR)/sim.log

# RESET DOMAINS
# Lists every flop whose asynchronous clear or set comes from the other clock
# domain's reset. RTL_ROOT names another copy of the project holding rtl/.
RESET_DOMAINS_DIR = $(CHECKS_DIR)/reset_domains
check-reset-domains:
	@mkdir -p $(RESET_DOMAINS_DIR)
	env CHECK_DIR=$(abspath $(RESET_DOMAINS_DIR)) $(if $(RTL_ROOT),RTL_ROOT=$(abspath $(RTL_ROOT))) \
	  yosys -q -c $(CHECK_CASES)/reset_domains/reset_domains.tcl | tee $(RESET_DOMAINS_DIR)/check.log
	@grep -q '^RESET DOMAINS PASS' $(RESET_DOMAINS_DIR)/check.log

# HAND-OFF VIEWS
# Reads back every view in VIEW_DIR. VIEWS_FAULT=lef, liberty or gds checks
# a copy of that view with the reg_we pin renamed.
PYTHON_EXE ?= python3
VIEWS_CHECK_DIR = $(CHECKS_DIR)/views
check-views:
	@mkdir -p $(VIEWS_CHECK_DIR)
	@rm -rf $(VIEWS_CHECK_DIR)/*
	env VIEW_DIR=$(abspath $(VIEW_DIR)) CHECK_DIR=$(abspath $(VIEWS_CHECK_DIR)) PNR_DIR=$(abspath $(PNR_DIR)) \
	  VIEWS_FAULT=$(VIEWS_FAULT) $(PYTHON_EXE) $(CHECK_CASES)/views/check_views.py | tee $(VIEWS_CHECK_DIR)/check.log
	@grep -q '^VIEWS PASS' $(VIEWS_CHECK_DIR)/check.log
