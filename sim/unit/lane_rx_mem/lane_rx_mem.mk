# ============================================================================
# lane_rx_mem.mk : input lane playback and spy memory bench
# ============================================================================

LRM_ROOT  := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../../..)
LRM_BUILD := $(abspath $(or $(B),$(LRM_ROOT)/build))/lane_rx_mem
LRM_DIR   := $(LRM_ROOT)/sim/unit/lane_rx_mem
LRM_RTL   := $(sort $(wildcard $(LRM_ROOT)/rtl/*/*.v))

# Modules are taken from their folders by name, so the bench compiles only
# the receiver, its memory and the word domain registers.
LRM_IVERILOG := iverilog -g2012 -Wall -Wno-timescale -Y .v \
                $(addprefix -I,$(sort $(wildcard $(LRM_ROOT)/rtl/*))) \
                $(addprefix -y ,$(sort $(wildcard $(LRM_ROOT)/rtl/*))) -y $(LRM_ROOT)/sim/prims

.PHONY: unit-lane-rx-mem

$(LRM_BUILD)/tb_lane_rx_mem.vvp: $(LRM_DIR)/tb_lane_rx_mem.v $(LRM_RTL)
	@test -f $(LRM_ROOT)/rtl/lane/lane_rx.v || { echo "rtl/lane/lane_rx.v is missing"; exit 1; }
	@mkdir -p $(@D)
	$(LRM_IVERILOG) -s tb_lane_rx_mem -o $@ $(LRM_DIR)/tb_lane_rx_mem.v

# A run passes on a zero exit and its closing line.
unit-lane-rx-mem: $(LRM_BUILD)/tb_lane_rx_mem.vvp
	@log=$(LRM_BUILD)/tb_lane_rx_mem.log; \
	  timeout 300 vvp -n $< > $$log 2>&1; status=$$?; \
	  cat $$log; \
	  [ $$status -eq 0 ] && grep -q '^tb_lane_rx_mem: [0-9]* passed, 0 failed' $$log
