# ============================================================================
# Makefile : unit testbenches of the regionizer, engine and weighting
# ============================================================================

ROOT    := $(abspath $(CURDIR)/../..)
BUILD   := $(ROOT)/build/unit
VECTORS := $(CURDIR)/vectors

# ---------------------------------------------------------------- inputs
REG     ?= $(sort $(wildcard $(ROOT)/tests/cases/*.reg))
HAND    := $(VECTORS)/basic.reg $(VECTORS)/overflow.reg $(VECTORS)/ties.reg
SEED    ?= 1
GRADE   ?= 8

DEFAULT_TABLE := $(wildcard $(ROOT)/tables/weights_default.hex)
SWAP_EVENT    ?= 4
RG_OPTIONS    ?= --seed $(SEED)
PE_OPTIONS    ?= --seed $(SEED)
WS_OPTIONS    ?= --seed $(SEED) --done-delay 40 --swap-table $(VECTORS)/table_ramp.hex --swap-event $(SWAP_EVENT) \
                 $(if $(DEFAULT_TABLE),--model-table $(DEFAULT_TABLE))
WS_HAND       := --seed $(SEED) --done-delay 40 --table $(VECTORS)/table_ramp.hex \
                 --swap-table $(VECTORS)/table_flat.hex --swap-event 7 $(VECTORS)/swap.reg

# ---------------------------------------------------------------- verilator
ifeq ($(GRADE),7)
  SUFFIX   := _g7
  VDEFINES := +define+PF_GRADE7
  CDEFINES := -DPF_GRADE7
else
  SUFFIX   :=
  VDEFINES :=
  CDEFINES :=
endif

ifeq ($(TRACE),1)
  SUFFIX   := $(SUFFIX)_trace
  VDEFINES += --trace-fst
endif

# The engine names a signal "cross", a SystemVerilog keyword, and the
# regionizer and the weighting unit's flag copies check with $error, so
# each bench parses its RTL in the language that accepts it.
LANGUAGE_regionizer  := +1800-2017ext+v
LANGUAGE_pf_engine   := +1364-2005ext+v
LANGUAGE_weight_sort := +1800-2017ext+v

# Lint runs as its own step, so a warning in the RTL stops the run while
# LINT_FATAL=0 still lets the bench run on it.
LINT_FATAL ?= 1

VERILATOR := verilator --cc --exe --build -Wall -Wno-fatal -j 0 \
             --x-assign unique --x-initial unique -I$(ROOT)/rtl/common $(VDEFINES) \
             -CFLAGS "-std=c++17 -O2 -I$(CURDIR)/common $(CDEFINES)"
LINT      := verilator --lint-only -Wall -I$(ROOT)/rtl/common \
             $(filter +define%,$(VDEFINES))
COMMON    := $(CURDIR)/common/reg_file.cpp $(CURDIR)/common/bench_util.cpp
HEADERS   := $(CURDIR)/common/reg_file.h $(CURDIR)/common/bench_util.h $(ROOT)/rtl/common/pf_params.vh
TABLE     := -GWEIGHT_FILE='"$(ROOT)/tables/weights_default.hex"'

REGIONIZER_RTL  := $(wildcard $(ROOT)/rtl/region/*.v)
PF_ENGINE_RTL   := $(wildcard $(ROOT)/rtl/pf/*.v)
WEIGHT_SORT_RTL := $(wildcard $(ROOT)/rtl/sort/*.v) $(ROOT)/rtl/common/flag_copy.v

REGIONIZER_BIN  := $(BUILD)/regionizer$(SUFFIX)/tb_regionizer
PF_ENGINE_BIN   := $(BUILD)/pf_engine$(SUFFIX)/tb_pf_engine
WEIGHT_SORT_BIN := $(BUILD)/weight_sort$(SUFFIX)/tb_weight_sort

LINTED = $(if $(filter 1,$(LINT_FATAL)),$(BUILD)/$(1)$(SUFFIX).lint)

.PHONY: all hand regionizer pf_engine weight_sort regionizer-hand pf_engine-hand \
        weight_sort-hand vectors clean

all: regionizer pf_engine weight_sort

hand: regionizer-hand pf_engine-hand weight_sort-hand

# ---------------------------------------------------------------- builds
$(REGIONIZER_BIN): regionizer/tb_regionizer.v regionizer/tb_regionizer.cpp $(COMMON) $(HEADERS) \
                   $(REGIONIZER_RTL)
	@test -f $(ROOT)/rtl/region/regionizer.v || { echo "rtl/region/regionizer.v is missing"; exit 1; }
	@mkdir -p $(@D)
	$(VERILATOR) $(LANGUAGE_regionizer) --top-module tb_regionizer -Mdir $(@D) -o $(@F) \
	    $(CURDIR)/regionizer/tb_regionizer.v $(REGIONIZER_RTL) \
	    $(CURDIR)/regionizer/tb_regionizer.cpp $(COMMON)

$(PF_ENGINE_BIN): pf_engine/tb_pf_engine.v pf_engine/tb_pf_engine.cpp $(COMMON) $(HEADERS) \
                  $(PF_ENGINE_RTL)
	@test -f $(ROOT)/rtl/pf/pf_engine.v || { echo "rtl/pf/pf_engine.v is missing"; exit 1; }
	@mkdir -p $(@D)
	$(VERILATOR) $(LANGUAGE_pf_engine) --top-module tb_pf_engine -Mdir $(@D) -o $(@F) \
	    $(CURDIR)/pf_engine/tb_pf_engine.v $(PF_ENGINE_RTL) \
	    $(CURDIR)/pf_engine/tb_pf_engine.cpp $(COMMON)

$(WEIGHT_SORT_BIN): weight_sort/tb_weight_sort.v weight_sort/tb_weight_sort.cpp $(COMMON) \
                    $(HEADERS) $(WEIGHT_SORT_RTL)
	@test -f $(ROOT)/rtl/sort/pf_weight_sort.v || { echo "rtl/sort/pf_weight_sort.v is missing"; exit 1; }
	@test -f $(ROOT)/rtl/sort/out_buffer.v || { echo "rtl/sort/out_buffer.v is missing"; exit 1; }
	@mkdir -p $(@D)
	$(VERILATOR) $(LANGUAGE_weight_sort) --top-module tb_weight_sort -Mdir $(@D) -o $(@F) $(TABLE) \
	    $(CURDIR)/weight_sort/tb_weight_sort.v $(WEIGHT_SORT_RTL) \
	    $(CURDIR)/weight_sort/tb_weight_sort.cpp $(COMMON)

# ---------------------------------------------------------------- lint
$(BUILD)/regionizer$(SUFFIX).lint: regionizer/tb_regionizer.v $(REGIONIZER_RTL)
	@mkdir -p $(@D)
	$(LINT) $(LANGUAGE_regionizer) --top-module tb_regionizer $^
	@touch $@

$(BUILD)/pf_engine$(SUFFIX).lint: pf_engine/tb_pf_engine.v $(PF_ENGINE_RTL)
	@mkdir -p $(@D)
	$(LINT) $(LANGUAGE_pf_engine) --top-module tb_pf_engine $^
	@touch $@

$(BUILD)/weight_sort$(SUFFIX).lint: weight_sort/tb_weight_sort.v $(WEIGHT_SORT_RTL)
	@mkdir -p $(@D)
	$(LINT) $(LANGUAGE_weight_sort) --top-module tb_weight_sort $(TABLE) $^
	@touch $@

# ---------------------------------------------------------------- runs
regionizer: $(REGIONIZER_BIN) $(call LINTED,regionizer)
	$(REGIONIZER_BIN) $(RG_OPTIONS) $(REG)

pf_engine: $(PF_ENGINE_BIN) $(call LINTED,pf_engine)
	$(PF_ENGINE_BIN) $(PE_OPTIONS) $(REG)

weight_sort: $(WEIGHT_SORT_BIN) $(call LINTED,weight_sort)
	$(WEIGHT_SORT_BIN) $(WS_OPTIONS) $(REG)

regionizer-hand: $(REGIONIZER_BIN) $(call LINTED,regionizer)
	$(REGIONIZER_BIN) --seed $(SEED) --check-dead 1 $(HAND)

pf_engine-hand: $(PF_ENGINE_BIN) $(call LINTED,pf_engine)
	$(PF_ENGINE_BIN) --seed $(SEED) $(HAND)

weight_sort-hand: $(WEIGHT_SORT_BIN) $(call LINTED,weight_sort)
	$(WEIGHT_SORT_BIN) $(WS_HAND) $(HAND)

vectors:
	cd $(VECTORS) && python3 make_vectors.py

clean:
	rm -rf $(BUILD)
