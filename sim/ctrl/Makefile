# ============================================================================
# Makefile : bridge bench and lint of the control plane
# ============================================================================

ROOT    := ../..
BUILD   ?= $(ROOT)/build/ctrl
RTL     := $(addprefix $(ROOT)/rtl/ctrl/, ctrl_regs.v ctrl_bridge.v ctrl_sync.v \
             ctrl_counters.v ctrl_event_regs.v ctrl_algo_regs.v ctrl_word_regs.v)
BENCH   := tb_ctrl_regs.v lane_model.v
INCLUDE := -I$(ROOT)/rtl/common -I$(ROOT)/rtl/ctrl

.PHONY: all test wrong lint clean
all: lint test wrong

$(BUILD):
	mkdir -p $@

$(BUILD)/tb_ctrl_regs: $(BENCH) $(RTL) | $(BUILD)
	iverilog -g2005 -Wall -Wno-timescale $(INCLUDE) -o $@ $(BENCH) $(RTL)

# The bench prints its own pass and fail count and stops with $$fatal on a
# failure, so both the exit code and the closing line are checked.
test: $(BUILD)/tb_ctrl_regs
	cd $(BUILD) && vvp -n tb_ctrl_regs > tb_ctrl_regs.log 2>&1; \
	  status=$$?; tail -3 tb_ctrl_regs.log; test $$status -eq 0
	grep -q '^tb_ctrl_regs: [0-9]* passed, 0 failed$$' $(BUILD)/tb_ctrl_regs.log

# One expectation is turned wrong on purpose, and the bench must fail.
wrong: $(BUILD)/tb_ctrl_regs
	cd $(BUILD) && ! vvp -n tb_ctrl_regs +wrong_expectation > tb_ctrl_regs_wrong.log 2>&1
	grep -q 'FAIL deliberately wrong' $(BUILD)/tb_ctrl_regs_wrong.log
	grep '^tb_ctrl_regs:' $(BUILD)/tb_ctrl_regs_wrong.log

lint:
	verilator --lint-only -Wall $(INCLUDE) --top-module ctrl_regs $(RTL)

clean:
	rm -f $(BUILD)/tb_ctrl_regs $(BUILD)/tb_ctrl_regs*.log
