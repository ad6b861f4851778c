# ============================================================================
# Makefile : build, test and implementation flow of the correlator image
# ============================================================================

BUILD   ?= build
override BUILD := $(abspath $(BUILD))
B       := $(BUILD)
GRADE   ?= 8
SEEDS   ?= 1 2 3 4
SEED    ?= 3
export TMPDIR ?= /tmp

RTL      := $(sort $(wildcard rtl/*/*.v))
INCLUDES := -Irtl/common -Irtl/ctrl
PRIMS    := $(addprefix sim/prims/,CLKDIVF.v DELAYF.v ECLKSYNCB.v EHXPLLL.v IDDRX1F.v \
                                   IDDRX2F.v ODDRX1F.v ODDRX2F.v)
LPF      := pnr/pfcorr.lpf
TOP      := pfcorr_top

ifeq ($(GRADE),7)
  GRADE_DEFINE := -DPF_GRADE7
else
  GRADE_DEFINE :=
endif

.PHONY: pnr-summary all test cmodel model-test cases-check model unit unit-regionizer unit-engine unit-sort \
        control-bench clock-benches lint lint-check check-lpf \
        synth pack pnr bitstream mutants release clean

all: cmodel

# ---------------------------------------------------------------- continuous integration
TEST_STAGES := model-test cases-check lint lint-check check-lpf clock-benches control-bench unit \
               unit-eth unit-lane-rx-mem tb-short tb-coverage four-state synth pack mutants

test: $(TEST_STAGES)
	@echo "stages: $(words $(TEST_STAGES)) passed, 0 failed"

# ---------------------------------------------------------------- reference model
cmodel:
	$(MAKE) -C model all BUILD=$(B)/model

model-test: cmodel
	$(MAKE) -C model test BUILD=$(B)/model

cases-check: cmodel
	$(MAKE) -C model check-cases crosscheck BUILD=$(B)/model

# ---------------------------------------------------------------- protocol models (outside CI)
model:
	$(MAKE) -C formal BUILD=$(B)/formal

# ---------------------------------------------------------------- benches
unit: cmodel
	$(MAKE) -C sim/unit all

unit-regionizer unit-engine unit-sort: cmodel
	$(MAKE) -C sim/unit $(patsubst unit-%,%,$(subst engine,pf_engine,$(subst sort,weight_sort,$@)))

control-bench:
	$(MAKE) -C sim/ctrl all BUILD=$(B)/ctrl

clock-benches:
	sim/prims/run.sh
	LANE_RX_TIMED_OUT=$(B)/clk/lane_rx_timed sim/lane_rx_timed/run.sh

-include sim/top/tb.mk
-include sim/top/coverage.mk
-include sim/fourstate/fourstate.mk
include sim/eth/eth.mk
include sim/unit/lane_rx_mem/lane_rx_mem.mk

# ---------------------------------------------------------------- lint and pins
# The lint passes only on a zero exit of verilator and a log without errors.
lint:
	@mkdir -p $(B)
	verilator --lint-only -Wall -Wno-fatal --timing $(INCLUDES) $(PRIMS) $(RTL) \
	    --top-module $(TOP) > $(B)/lint.log 2>&1; status=$$?; \
	    grep -E "^%(Error|Warning)" $(B)/lint.log | cut -d: -f1 | sort | uniq -c; \
	    test $$status -eq 0 || { echo "lint: verilator exit $$status"; exit 1; }; \
	    test -f $(B)/lint.log || { echo "lint: no log"; exit 1; }; \
	    grep -q "^%Error" $(B)/lint.log; found=$$?; \
	    test $$found -eq 1 || { echo "lint: errors, or the log cannot be read"; exit 1; }

# the lint recipe on a copy with a planted syntax error and no build folder
lint-check:
	tools/lint_check.sh

check-lpf:
	python3 tools/check_lpf.py --lpf $(LPF) --top rtl/top/pfcorr_top.v

# ---------------------------------------------------------------- synthesis and pack
SYNTH_DIR := $(B)/synth_g$(GRADE)

$(SYNTH_DIR)/inputs.sha: FORCE
	@tools/hashstamp.sh $@ $(RTL) rtl/common/pf_params.vh tables/weights_default.hex Makefile

# Sync resets that drive fewer than eight flip-flops are moved into the LUTs.
# All flip-flops of a logic tile share one clock and one LSR net, and with a
# tile for each rare LSR net the whole image does not place.
FF_CELLS := -cell \$$_DFF_?_ 01 -cell \$$_DFF_?P?_ r -cell \$$_SDFF_?P?_ r -cell \$$_DFFE_??_ 01 \
            -cell \$$_DFFE_?P??_ r -cell \$$_SDFFE_?P??_ r -cell \$$_DLATCH_?_ x

$(SYNTH_DIR)/$(TOP).json: $(SYNTH_DIR)/inputs.sha
	yosys -q -l $(SYNTH_DIR)/yosys.log -p "read_verilog -DSYNTHESIS $(GRADE_DEFINE) $(INCLUDES) $(RTL); \
	    synth_ecp5 -nowidelut -top $(TOP) -run :map_ffs; dfflegalize $(FF_CELLS) -minsrst 8; \
	    synth_ecp5 -nowidelut -top $(TOP) -run map_ffs: -json $@.tmp; tee -q -o $(SYNTH_DIR)/stat.txt stat" \
	    > /dev/null
	mv $@.tmp $@

synth: $(SYNTH_DIR)/$(TOP).json
	python3 tools/utilization.py $(SYNTH_DIR)/stat.txt

pack: $(SYNTH_DIR)/$(TOP).json
	nextpnr-ecp5 --85k --package CABGA381 --speed $(GRADE) --json $< --lpf $(LPF) \
	    --pack-only --log $(SYNTH_DIR)/pack.log > /dev/null 2>&1 \
	    || { tail -20 $(SYNTH_DIR)/pack.log; exit 1; }
	@grep -q "Info: Packing" $(SYNTH_DIR)/pack.log || { echo "pack: no packing in log"; exit 1; }
	@echo "pack: grade $(GRADE) packed"

# smoke test of the synthesized netlist (outside CI, 16 minutes and 8 GB)
-include sim/netlist/netlist.mk

# ---------------------------------------------------------------- place and route (outside CI)
PNR_DIR := $(B)/pnr_g$(GRADE)

# EXPLORE=1 keeps the routed design of a run that misses timing, for
# diagnosis only. A sign-off run never sets it.
ifeq ($(EXPLORE),1)
  PNR_DIR      := $(B)/explore_g$(GRADE)
  PNR_EXPLORE  := --timing-allow-fail
endif

# The floorplan fixes the receivers' MOVE flops and gates beside their pads
# (pnr/floorplan.py). FLOORPLAN= places without it.
FLOORPLAN ?= pnr/floorplan.py

$(PNR_DIR)/s%/routed.json: $(SYNTH_DIR)/$(TOP).json $(LPF) $(FLOORPLAN) tools/lane_map.py
	mkdir -p $(dir $@)
	nextpnr-ecp5 --85k --package CABGA381 --speed $(GRADE) --placer static --seed $* $(PNR_EXPLORE) \
	    $(if $(FLOORPLAN),--pre-place $(FLOORPLAN)) \
	    --json $< --lpf $(LPF) --write $@.tmp --textcfg $(dir $@)$(TOP).config \
	    --report $(dir $@)report.json --detailed-timing-report \
	    --placed-svg $(dir $@)placed.svg --log $(dir $@)nextpnr.log > /dev/null 2>&1; \
	    status=$$?; [ $$status -eq 0 ] && mv $@.tmp $@; exit $$status

pnr: $(foreach s,$(SEEDS),$(PNR_DIR)/s$(s)/routed.json)

# Every report is written and shown, and the target fails if any of them
# failed: a missed clock, a crossing over its bound, a hold bound, or an
# RGMII, lane or marker check.
pnr-summary:
	@status=0; \
	python3 tools/pnr_summary.py $(foreach s,$(SEEDS),$(PNR_DIR)/s$(s)/nextpnr.log) \
	    > $(PNR_DIR)/summary.md || status=1; cat $(PNR_DIR)/summary.md; \
	python3 tools/placement_png.py $(PNR_DIR)/s$(SEED)/routed.json $(PNR_DIR)/placement.png || status=1; \
	python3 tools/unit_utilization.py $(PNR_DIR)/s$(SEED)/routed.json > $(PNR_DIR)/units.md || status=1; \
	cat $(PNR_DIR)/units.md; \
	python3 tools/crossing_check.py $(foreach s,$(SEEDS),$(PNR_DIR)/s$(s)/report.json) \
	    > $(PNR_DIR)/crossings.md || status=1; cat $(PNR_DIR)/crossings.md; \
	python3 tools/hold_check.py $(foreach s,$(SEEDS),$(PNR_DIR)/s$(s)) \
	    > $(PNR_DIR)/hold.md || status=1; cat $(PNR_DIR)/hold.md; \
	for s in $(SEEDS); do \
	    python3 tools/rgmii_check.py $(PNR_DIR)/s$$s/routed.json $(PNR_DIR)/s$$s/report.json || status=1; \
	    echo; \
	done > $(PNR_DIR)/rgmii.md; cat $(PNR_DIR)/rgmii.md; \
	for s in $(SEEDS); do \
	    python3 tools/io_check.py $(PNR_DIR)/s$$s/routed.json $(PNR_DIR)/s$$s/report.json || status=1; \
	    echo; \
	done > $(PNR_DIR)/io.md; cat $(PNR_DIR)/io.md; \
	exit $$status

bitstream: $(PNR_DIR)/s$(SEED)/routed.json
	ecppack --compress $(PNR_DIR)/s$(SEED)/$(TOP).config $(PNR_DIR)/s$(SEED)/$(TOP).bit

# ---------------------------------------------------------------- planted faults
mutants: cmodel
	python3 tools/mutate.py run --logs $(B)/mutants

release:
	$(MAKE) test
	$(MAKE) tb-full tb-full-g7
	$(MAKE) four-state GRADE=7
	$(MAKE) netlist-smoke
	$(MAKE) pnr GRADE=8
	$(MAKE) pnr GRADE=7
	$(MAKE) bitstream GRADE=8
	$(MAKE) bitstream GRADE=7
	$(MAKE) model

clean:
	rm -rf $(B)/*

FORCE:
