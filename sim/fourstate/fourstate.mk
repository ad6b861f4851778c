# ============================================================================
# fourstate.mk : four-state Icarus run of the whole image
# ============================================================================

FOURSTATE_ROOT    := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
FOURSTATE_BUILD   := $(abspath $(or $(B),$(FOURSTATE_ROOT)/build))/fourstate
FOURSTATE_DIR     := $(FOURSTATE_ROOT)/sim/fourstate
FOURSTATE_RTL     := $(sort $(wildcard $(FOURSTATE_ROOT)/rtl/*/*.v))
FOURSTATE_PRIMS   := $(sort $(wildcard $(FOURSTATE_ROOT)/sim/prims/[A-Z]*.v))
FOURSTATE_GRADE   := $(if $(filter 7,$(GRADE)),7,8)
FOURSTATE_VVP     := $(FOURSTATE_BUILD)/tb_fourstate_g$(FOURSTATE_GRADE).vvp
FOURSTATE_EVENTS  ?= 20
FOURSTATE_TIMEOUT ?= 1200

# The second run starts the PHY receive clock only when phy_reset_n rises.
FOURSTATE_RUNS := rxc_running rxc_after_phy_reset

.PHONY: four-state

$(FOURSTATE_VVP): $(FOURSTATE_DIR)/tb_fourstate.v $(FOURSTATE_RTL) $(FOURSTATE_PRIMS)
	@test -f $(FOURSTATE_ROOT)/rtl/top/pfcorr_top.v || { echo "rtl/top/pfcorr_top.v is missing"; exit 1; }
	@mkdir -p $(@D)
	iverilog -g2012 -Wall -Wno-timescale -DPF_PRIMS_TIMED $(if $(filter 7,$(FOURSTATE_GRADE)),-DPF_GRADE7) \
	    -I$(FOURSTATE_ROOT)/rtl/common -I$(FOURSTATE_ROOT)/rtl/ctrl -s tb_fourstate -o $@ \
	    $(FOURSTATE_DIR)/tb_fourstate.v $(FOURSTATE_PRIMS) $(FOURSTATE_RTL)

# A run passes on a zero exit, its closing line with no failure and no
# assertion of the RTL in its log. The image reads its weight table from a
# path relative to the checkout.
four-state: $(FOURSTATE_VVP)
	@status=0; cd $(FOURSTATE_ROOT); for run in $(FOURSTATE_RUNS); do \
	  log=$(FOURSTATE_BUILD)/g$(FOURSTATE_GRADE)_$$run.log; \
	  start=$$(date +%s); \
	  timeout $(FOURSTATE_TIMEOUT) vvp -n $< +events=$(FOURSTATE_EVENTS) +$$run > $$log 2>&1 || status=1; \
	  cat $$log; \
	  grep -q '^tb_fourstate: [0-9]* passed, 0 failed' $$log || status=1; \
	  ! grep -q '^ERROR' $$log || { echo "four-state: RTL assertion in $$log"; status=1; }; \
	  echo "four-state: grade $(FOURSTATE_GRADE), $$run, $$(( $$(date +%s) - start )) s"; \
	done; exit $$status
