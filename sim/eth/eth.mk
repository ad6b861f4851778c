# ============================================================================
# eth.mk : Ethernet MAC and protocol engine unit benches
# ============================================================================

ETH_ROOT  := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
ETH_BUILD := $(abspath $(or $(B),$(ETH_ROOT)/build))/eth
ETH_DIR   := $(ETH_ROOT)/sim/eth
ETH_RTL   := $(sort $(wildcard $(ETH_ROOT)/rtl/*/*.v))
ETH_PPM   ?= 100 -100

# Modules are taken from their folders by name, so a bench compiles only
# what its unit instantiates.
ETH_IVERILOG := iverilog -g2012 -Wall -Wno-timescale -Y .v \
                $(addprefix -I,$(sort $(wildcard $(ETH_ROOT)/rtl/*))) \
                $(addprefix -y ,$(sort $(wildcard $(ETH_ROOT)/rtl/*))) -y $(ETH_ROOT)/sim/prims

.PHONY: unit-eth unit-eth-mac unit-eth-engine

unit-eth: unit-eth-mac unit-eth-engine

# ---------------------------------------------------------------- builds
$(ETH_BUILD)/tb_eth_mac.vvp: $(ETH_DIR)/tb_eth_mac.v $(ETH_RTL) $(ETH_ROOT)/sim/prims/IDDRX1F.v $(ETH_ROOT)/sim/prims/DELAYF.v \
                             $(ETH_ROOT)/sim/prims/ODDRX1F.v
	@test -f $(ETH_ROOT)/rtl/eth/eth_mac.v || { echo "rtl/eth/eth_mac.v is missing"; exit 1; }
	@mkdir -p $(@D)
	$(ETH_IVERILOG) -s tb_eth_mac -o $@ $(ETH_DIR)/tb_eth_mac.v

$(ETH_BUILD)/tb_eth_engine.vvp: $(ETH_DIR)/tb_eth_engine.v $(ETH_RTL)
	@test -f $(ETH_ROOT)/rtl/eth/eth_engine.v || { echo "rtl/eth/eth_engine.v is missing"; exit 1; }
	@mkdir -p $(@D)
	$(ETH_IVERILOG) -s tb_eth_engine -o $@ $(ETH_DIR)/tb_eth_engine.v

# ---------------------------------------------------------------- runs
# A run passes on a zero exit and its closing line. The MAC bench runs once
# per receive clock offset in ppm.
unit-eth-mac: $(ETH_BUILD)/tb_eth_mac.vvp
	@status=0; for ppm in $(ETH_PPM); do \
	  log=$(ETH_BUILD)/tb_eth_mac_$${ppm}ppm.log; \
	  timeout 300 vvp -n $< +ppm=$$ppm > $$log 2>&1 || status=1; \
	  cat $$log; \
	  grep -q '^tb_eth_mac: [0-9]* passed, 0 failed' $$log || status=1; \
	done; exit $$status

unit-eth-engine: $(ETH_BUILD)/tb_eth_engine.vvp
	@log=$(ETH_BUILD)/tb_eth_engine.log; \
	  timeout 300 vvp -n $< > $$log 2>&1; status=$$?; \
	  cat $$log; \
	  [ $$status -eq 0 ] && grep -q '^tb_eth_engine: [0-9]* passed, 0 failed' $$log
