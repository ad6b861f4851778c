# ============================================================================
# netlist.mk : top-level bench on the synthesized netlist
# ============================================================================

.PHONY: netlist-smoke

ifeq ($(and $(TB_VERILATOR),$(SYNTH_DIR)),)
netlist-smoke:
	@echo "netlist-smoke: include netlist.mk after sim/top/tb.mk and the synthesis rules"; exit 1
else

NETLIST_DIR    := $(TB_ROOT)/sim/netlist
NETLIST_JSON   := $(SYNTH_DIR)/$(TOP).json
NETLIST_BUILD  := $(BUILD)/netlist_g$(GRADE)$(if $(NETLIST_FAULT),_fault)
NETLIST_BIN    := $(NETLIST_BUILD)/tb_top
NETLIST_RUNS   ?= directed_capacity,gen_pileup,weight_swap_race

# Yosys's cells_sim_ecp5.v declares DP16KD as an empty black box, and it
# ships no MULT18X18D model. Its two included model files are read instead,
# and the block RAM and multiplier models come from sim/netlist. The I/O
# and clock primitives are the bench's own models of sim/prims, which yosys
# does not model.
NETLIST_CELLS  := $(addprefix $(shell yosys-config --datdir 2>/dev/null)/lattice/,common_sim.vh ccu2c_sim.vh)
NETLIST_MODELS := $(NETLIST_DIR)/netlist_top.v $(NETLIST_DIR)/DP16KD.v $(NETLIST_DIR)/MULT18X18D.v

# ---------------------------------------------------------------- netlist
# NETLIST_FAULT names a LUT4 whose output is inverted, in a build folder of
# its own, to show that the comparison catches it.
$(NETLIST_BUILD)/netlist.json: $(NETLIST_JSON) $(NETLIST_DIR)/prepare_netlist.py $(TB_TOP_FILE)
	@mkdir -p $(@D)
	python3 $(NETLIST_DIR)/prepare_netlist.py --top-source $(TB_TOP_FILE) --phy-reset $(TB_PHY_RESET) \
	    $(if $(NETLIST_FAULT),--invert-lut '$(NETLIST_FAULT)') $< $@.tmp
	mv $@.tmp $@

$(NETLIST_BUILD)/netlist.v: $(NETLIST_BUILD)/netlist.json
	yosys -q -l $(NETLIST_BUILD)/yosys.log -p "read_json $<; delete t:\$$scopeinfo; \
	    write_verilog -noattr $@.tmp; tee -q -o $(NETLIST_BUILD)/stat.txt stat" > /dev/null
	mv $@.tmp $@

# ---------------------------------------------------------------- build
# The bench is built as for the RTL, with the netlist in place of the RTL.
# The generated model is large, so its code is compiled at -O1 and its
# start-up code at -O0. Verilator keeps the larger of two -j options, so the
# job counts are set by their own options.
NETLIST_VERILATOR = TMPDIR=/tmp verilator --cc --exe --build --timing --vpi \
                    --build-jobs 3 --verilate-jobs 3 \
                    --top-module netlist_top --prefix Vpfcorr_top \
                    --timescale-override 1ps/1ps --pins-inout-enables +define+NO_INCLUDES \
                    -Wno-fatal -Wno-lint -Wno-style --x-assign unique --x-initial unique \
                    -MAKEFLAGS "OPT_FAST=-O1 OPT_SLOW=-O0" \
                    -CFLAGS "-std=c++17 -I$(TB_ROOT)/model -I$(TB_DIR) -DTB_ROOT=\\\"$(TB_ROOT)\\\" \
                    -DTB_PHY_RESET_CYCLES=$(TB_PHY_RESET)" \
                    $(if $(filter 7,$(GRADE)),-CFLAGS -DPF_GRADE7) \
                    -LDFLAGS "$(TB_MODEL)/libpf.a"

$(NETLIST_BIN): $(NETLIST_BUILD)/netlist.v $(NETLIST_CELLS) $(NETLIST_MODELS) $(TB_PRIMS) $(TB_SOURCES) \
                $(TB_HEADERS) | tb-model
	cd $(TB_ROOT) && $(NETLIST_VERILATOR) -Mdir $(@D) -o $(@F) \
	    $(TB_DIR)/tb_top.vlt $(NETLIST_CELLS) $(NETLIST_MODELS) $(TB_PRIMS) $(NETLIST_BUILD)/netlist.v \
	    $(TB_SOURCES) > $(NETLIST_BUILD)/verilator.log 2>&1 \
	    || { grep -m 40 "%Error" $(NETLIST_BUILD)/verilator.log; tail -20 $(NETLIST_BUILD)/verilator.log; exit 1; }

# ---------------------------------------------------------------- runs
# the scenario inputs of tb-short, which --short asks for even when no
# scenario runs
$(NETLIST_BUILD)/cases/pileup_%.evt: $(BUILD)/tb_top/cases/pileup_%.evt
	@mkdir -p $(@D)
	cp $(<D)/pileup_$*.* $(<D)/weights_swap.hex $(@D)/

# NETLIST_RUNS names runs of the tb-short set, which keep their seeds and
# clocks. An empty NETLIST_RUNS runs the whole set.
netlist-smoke: TB_JOBS = 3
netlist-smoke: $(NETLIST_BIN) $(NETLIST_BUILD)/cases/pileup_72.evt $(NETLIST_BUILD)/cases/pileup_240.evt
	rm -rf $(NETLIST_BUILD)/logs
	$(call tb_short,$(NETLIST_BIN),$(NETLIST_BUILD),--known-misses $(TB_MISSES) \
	    $(if $(NETLIST_RUNS),--only $(NETLIST_RUNS)))

endif
