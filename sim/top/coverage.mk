# ============================================================================
# coverage.mk : line coverage of the top-level testbench
# ============================================================================

.PHONY: tb-coverage

ifndef TB_VERILATOR
tb-coverage:
	@echo "tb-coverage: sim/top/tb.mk must be included ahead of coverage.mk"; exit 1
else

TB_COVERAGE_DIR    := $(BUILD)/tb_top_cov
TB_COVERAGE_BIN    := $(TB_COVERAGE_DIR)/tb_top
TB_COVERAGE_DATA   := $(TB_COVERAGE_DIR)/data
TB_COVERAGE_CASES  := $(TB_COVERAGE_DIR)/cases

# ---------------------------------------------------------------- build
# Verilator keeps the larger of two -j options, so the job counts are set
# by their own options.
TB_COVERAGE_VERILATOR = $(TB_VERILATOR) --coverage-line --build-jobs 3 --verilate-jobs 3

$(TB_COVERAGE_BIN): $(TB_RTL) $(TB_PRIMS) $(TB_SOURCES) $(TB_HEADERS) | tb-model
	@test -f $(TB_TOP_FILE) || { echo "tb: $(TB_TOP_FILE) is missing"; exit 1; }
	@mkdir -p $(@D)
	cd $(TB_ROOT) && $(TB_COVERAGE_VERILATOR) -Mdir $(@D) -o $(@F) \
	    $(TB_DIR)/tb_top.vlt $(TB_RTL) $(TB_PRIMS) $(TB_SOURCES)

# ---------------------------------------------------------------- inputs
# the generated inputs of tb-short, copied with their expected outputs
$(TB_COVERAGE_CASES)/pileup_%.evt: $(BUILD)/tb_top/cases/pileup_%.evt
	@mkdir -p $(@D)
	cp $(<D)/pileup_$*.* $(<D)/weights_swap.hex $(@D)/

# ---------------------------------------------------------------- runs
# A failing run still leaves its coverage, so the bench's status is kept
# and checked after the summary.
TB_COVERAGE_RUN     = TB_COVERAGE_DATA=$(TB_COVERAGE_DATA) $(TB_COVERAGE_BIN)
TB_COVERAGE_FAILED  = $(TB_COVERAGE_DIR)/bench_failed
TB_COVERAGE_OPTIONS = --known-misses $(TB_MISSES) $(TB_ONLY) || touch $(TB_COVERAGE_FAILED)

tb-coverage: TB_JOBS = 3
tb-coverage: $(TB_COVERAGE_BIN) $(TB_COVERAGE_CASES)/pileup_72.evt \
             $(TB_COVERAGE_CASES)/pileup_240.evt
	rm -rf $(TB_COVERAGE_DATA) $(TB_COVERAGE_DIR)/logs $(TB_COVERAGE_DIR)/annotated \
	    $(TB_COVERAGE_FAILED)
	@mkdir -p $(TB_COVERAGE_DATA)
	$(call tb_short,$(TB_COVERAGE_RUN),$(TB_COVERAGE_DIR),$(TB_COVERAGE_OPTIONS))

	@runs=$$(ls $(TB_COVERAGE_DIR)/logs/*.log | wc -l); \
	    files=$$(ls $(TB_COVERAGE_DATA)/*.dat | wc -l); \
	    echo "tb-coverage: $$files coverage files from $$runs runs"; \
	    [ $$runs -gt 0 ] && [ $$files -eq $$runs ]

	verilator_coverage --write $(TB_COVERAGE_DIR)/merged.dat $(TB_COVERAGE_DATA)/*.dat
	verilator_coverage --write-info $(TB_COVERAGE_DIR)/merged.info $(TB_COVERAGE_DIR)/merged.dat
	verilator_coverage --annotate $(TB_COVERAGE_DIR)/annotated --annotate-min 1 \
	    $(TB_COVERAGE_DIR)/merged.dat

	@status=0; \
	python3 $(TB_ROOT)/tools/coverage_summary.py --root $(TB_ROOT) $(TB_COVERAGE_DIR)/merged.info \
	    > $(TB_COVERAGE_DIR)/summary.md || status=1; cat $(TB_COVERAGE_DIR)/summary.md; \
	if [ -e $(TB_COVERAGE_FAILED) ]; then \
	    echo "tb-coverage: bench runs failed, see $(TB_COVERAGE_DIR)/logs"; status=1; \
	fi; \
	exit $$status

endif
