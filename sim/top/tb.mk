# ============================================================================
# tb.mk : top-level testbench builds and runs
# ============================================================================

TB_ROOT  := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
BUILD    ?= $(TB_ROOT)/build
TB_DIR   := $(TB_ROOT)/sim/top
TB_MODEL := $(BUILD)/model
TB_JOBS  ?= 4
TB_DRIFT ?= 1000
TB_FULL_EVENTS ?= 10000
TB_ONLY  := $(if $(TB_RUNS),--only $(TB_RUNS))

# ---------------------------------------------------------------- sources
TB_TOP_FILE := $(TB_ROOT)/rtl/top/pfcorr_top.v
TB_RTL      := $(sort $(wildcard $(TB_ROOT)/rtl/*/*.v))
TB_PRIMS    := $(sort $(wildcard $(TB_ROOT)/sim/prims/[A-Z]*.v))
TB_INCLUDES := $(addprefix -I,$(sort $(wildcard $(TB_ROOT)/rtl/*)))
TB_SOURCES  := $(TB_DIR)/tb_top.cpp $(TB_DIR)/bench.cpp $(TB_DIR)/check.cpp \
               $(TB_DIR)/scenario.cpp $(TB_DIR)/eth_scenario.cpp $(TB_DIR)/ethernet.cpp \
               $(TB_DIR)/host.cpp
TB_HEADERS  := $(TB_DIR)/bench.h $(TB_DIR)/ethernet.h $(TB_DIR)/host.h $(TB_DIR)/tb_top.vlt \
               $(TB_ROOT)/model/pfmodel.h $(TB_MODEL)/libpf.a

# The PHY reset of 10 ms is cut to 4 us, and the bench checks it against the
# same figure.
TB_PHY_RESET := 512

# The primitive models need timing and the bench watches the register bus
# through VPI. The primitive models count in picoseconds, while the bench's
# tick is 1/960 ns, see bench.h. mdio is split into its input, output and
# enable, so that the bench resolves the pull-up and the PHY.
TB_VERILATOR = TMPDIR=/tmp verilator --cc --exe --build --timing --vpi -j 4 \
               --top-module pfcorr_top --timescale-override 1ps/1ps --pins-inout-enables \
               -GPHY_RESET_CYCLES=$(TB_PHY_RESET) \
               -Wno-fatal -Wno-lint -Wno-style --x-assign unique --x-initial unique \
               -MAKEFLAGS "OPT_FAST=-O2 OPT_SLOW=-O1" $(TB_INCLUDES) \
               -CFLAGS "-std=c++17 -O2 -I$(TB_ROOT)/model -I$(TB_DIR) -DTB_ROOT=\\\"$(TB_ROOT)\\\" \
               -DTB_PHY_RESET_CYCLES=$(TB_PHY_RESET)" \
               -LDFLAGS "$(TB_MODEL)/libpf.a"

# TB_TRACE=1 builds with VCD tracing for --trace, in a build folder of its own
ifeq ($(TB_TRACE),1)
  TB_VERILATOR += --trace --trace-depth 4
  TB_SUFFIX    := _trace
endif

TB_BIN8  := $(BUILD)/tb_top$(TB_SUFFIX)/tb_top
TB_BIN7  := $(BUILD)/tb_top_g7$(TB_SUFFIX)/tb_top
TB_STAND := $(BUILD)/tb_standin/tb_top

.PHONY: tb-short tb-short-g7 tb-full tb-full-g7 tb-standin tb-model

tb-model:
	$(MAKE) -s -C $(TB_ROOT)/model BUILD=$(TB_MODEL)

# the bench links the model library, so a rebuilt library relinks it
$(TB_MODEL)/libpf.a: tb-model ;

# ---------------------------------------------------------------- builds
$(TB_BIN8): $(TB_RTL) $(TB_PRIMS) $(TB_SOURCES) $(TB_HEADERS) | tb-model
	@test -f $(TB_TOP_FILE) || { echo "tb: $(TB_TOP_FILE) is missing"; exit 1; }
	@mkdir -p $(@D)
	cd $(TB_ROOT) && $(TB_VERILATOR) -Mdir $(@D) -o $(@F) \
	    $(TB_DIR)/tb_top.vlt $(TB_RTL) $(TB_PRIMS) $(TB_SOURCES)

$(TB_BIN7): $(TB_RTL) $(TB_PRIMS) $(TB_SOURCES) $(TB_HEADERS) | tb-model
	@test -f $(TB_TOP_FILE) || { echo "tb: $(TB_TOP_FILE) is missing"; exit 1; }
	@mkdir -p $(@D)
	cd $(TB_ROOT) && $(TB_VERILATOR) +define+PF_GRADE7 -CFLAGS -DPF_GRADE7 -Mdir $(@D) \
	    -o $(@F) $(TB_DIR)/tb_top.vlt $(TB_RTL) $(TB_PRIMS) $(TB_SOURCES)

# The stand-in checks the bench itself: real clocking, receivers and
# register bus, with the candidates handed back by the bench.
$(TB_STAND): $(TB_RTL) $(TB_PRIMS) $(TB_SOURCES) $(TB_HEADERS) $(TB_DIR)/standin/pfcorr_top.v \
             $(TB_DIR)/standin/standin_dpi.cpp | tb-model
	@mkdir -p $(@D)
	cd $(TB_ROOT) && $(TB_VERILATOR) -CFLAGS -DTB_STANDIN -Mdir $(@D) -o $(@F) \
	    -y $(TB_ROOT)/rtl/clk -y $(TB_ROOT)/rtl/ctrl -y $(TB_ROOT)/rtl/eth -y $(TB_ROOT)/rtl/io \
	    -y $(TB_ROOT)/rtl/lane \
	    -y $(TB_ROOT)/sim/prims $(TB_DIR)/tb_top.vlt $(TB_DIR)/standin/pfcorr_top.v \
	    $(TB_SOURCES) $(TB_DIR)/standin/standin_dpi.cpp

# ---------------------------------------------------------------- generated inputs
# $(1) folder, $(2) seed, $(3) category, $(4) events, $(5) extra pfgen options
define tb_generate
	@mkdir -p $(1)
	cp $(TB_ROOT)/tests/cases/weights_swap.hex $(1)/
	cd $(1) && $(TB_MODEL)/pfgen --seed $(2) --category $(3) --events $(4) -o $(3)_$(4).evt $(5)
	cd $(1) && $(TB_MODEL)/pfmodel $(3)_$(4).evt -o $(3)_$(4).exp --counters $(3)_$(4).cnt \
	    --weights $(TB_ROOT)/tables/weights_default.hex
endef

$(BUILD)/tb_top/cases/pileup_72.evt: | tb-model
	$(call tb_generate,$(@D),tb-resets,pileup,72,)

$(BUILD)/tb_top_g7/cases/pileup_72.evt: | tb-model
	$(call tb_generate,$(@D),tb-resets,pileup,72,)

$(BUILD)/tb_standin/cases/pileup_72.evt: | tb-model
	$(call tb_generate,$(@D),tb-resets,pileup,72,)

# the Ethernet scenarios and the control reset take more events
$(BUILD)/tb_top/cases/pileup_240.evt: | tb-model
	$(call tb_generate,$(@D),tb-ethernet,pileup,240,)

$(BUILD)/tb_top_g7/cases/pileup_240.evt: | tb-model
	$(call tb_generate,$(@D),tb-ethernet,pileup,240,)

$(BUILD)/tb_standin/cases/pileup_240.evt: | tb-model
	$(call tb_generate,$(@D),tb-ethernet,pileup,240,)

$(BUILD)/tb_top/cases/mixed_$(TB_FULL_EVENTS).evt: | tb-model
	$(call tb_generate,$(@D),tb-full-mixed,mixed,$(TB_FULL_EVENTS),--swap weights_swap.hex)

$(BUILD)/tb_top_g7/cases/mixed_$(TB_FULL_EVENTS).evt: | tb-model
	$(call tb_generate,$(@D),tb-full-mixed,mixed,$(TB_FULL_EVENTS),--swap weights_swap.hex)

# ---------------------------------------------------------------- runs
# $(1) binary, $(2) build folder, $(3) extra options
define tb_short
	@mkdir -p $(2)/logs
	cd $(TB_ROOT) && $(1) --short --drift $(TB_DRIFT) --jobs $(TB_JOBS) --logs $(2)/logs \
	    --cases $(TB_ROOT)/tests/cases --scenario-file $(2)/cases/pileup_72.evt \
	    --long-file $(2)/cases/pileup_240.evt $(3)
endef

define tb_full
	@mkdir -p $(2)/logs
	cd $(TB_ROOT) && $(1) --drift $(TB_DRIFT) --seed 1 \
	    $(2)/cases/mixed_$(TB_FULL_EVENTS).evt > $(2)/logs/full.log 2>&1; \
	    status=$$?; tail -n 12 $(2)/logs/full.log; exit $$status
endef

# A run on the known-miss list must fail exactly as listed, and any other
# failure, or a listed run that passes, fails the target.
TB_MISSES := $(TB_DIR)/known_misses.txt

tb-short: $(TB_BIN8) $(BUILD)/tb_top/cases/pileup_72.evt $(BUILD)/tb_top/cases/pileup_240.evt
	$(call tb_short,$(TB_BIN8),$(BUILD)/tb_top,--known-misses $(TB_MISSES) $(TB_ONLY))

tb-short-g7: $(TB_BIN7) $(BUILD)/tb_top_g7/cases/pileup_72.evt \
             $(BUILD)/tb_top_g7/cases/pileup_240.evt
	$(call tb_short,$(TB_BIN7),$(BUILD)/tb_top_g7,--known-misses $(TB_MISSES) $(TB_ONLY))

tb-full: $(TB_BIN8) $(BUILD)/tb_top/cases/mixed_$(TB_FULL_EVENTS).evt
	$(call tb_full,$(TB_BIN8),$(BUILD)/tb_top)

tb-full-g7: $(TB_BIN7) $(BUILD)/tb_top_g7/cases/mixed_$(TB_FULL_EVENTS).evt
	$(call tb_full,$(TB_BIN7),$(BUILD)/tb_top_g7)

tb-standin: $(TB_STAND) $(BUILD)/tb_standin/cases/pileup_72.evt \
            $(BUILD)/tb_standin/cases/pileup_240.evt
	$(call tb_short,$(TB_STAND),$(BUILD)/tb_standin,)
