# lint of the synthesis file list, with the simulation models of the ECP5 primitives
# included from the top-level Makefile, which sets BUILD_DIR

BUILD_DIR ?= build
LINT_DIR := $(BUILD_DIR)/lint
LINT_FILES = $(shell grep -v '^\s*\#' rtl/files.f)
LINT_MODELS := rtl/sim/ecp5_io_models.sv rtl/sim/ecp5_pll_model.sv rtl/sim/ecp5_lut_model.sv
STANDIN_FILES ?=

.PHONY: lint

# every warning fails unless flow/lint_waivers.vlt waives it
lint:
	mkdir -p $(LINT_DIR)
	verilator --lint-only -Wall --timing --top-module dba_top \
		flow/lint_waivers.vlt $(LINT_MODELS) $(LINT_FILES) $(STANDIN_FILES) \
		> $(LINT_DIR)/lint.log 2>&1 || { cat $(LINT_DIR)/lint.log; exit 1; }
	@echo "lint: dba_top clean, $$(wc -l < rtl/files.f) files"
