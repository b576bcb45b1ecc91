BUILD_DIR ?= build
PYTHON ?= /usr/bin/python3
JOBS ?= $(shell nproc)
export BUILD_DIR

.PHONY: release release-rule-check tb-ci skeleton test test-stages doc-check lint pinout-check budget-check unit-build unit model mutants mutants-rtl netlist-ci results clean

# two stages side by side: synthesis with the netlist checks, which take about a quarter of an
# hour, beside the unit tests, lint, testbench and planted faults
test:
	$(MAKE) -j2 test-stages
	@echo "make test: all stages passed"

test-stages: synth doc-check pinout-check budget-check unit unit-rtl-ci lint crossings-check select-check \
	write-port-reset-check pack-check floorplan-check pnr-report-check release-rule-check netlist-ci tb-ci mutants

# release: from an empty build folder, the CI stages, the four seeds with their report and crossing
# checks, the full-length and worst-pattern groups, coverage, the netlist smoke test and ecppack of
# the committed seed (SEED of flow/full.mk) as soon as that seed ends. PNR_LIMIT=seconds stops and
# fails a seed's place and route after that long; 0 sets no limit.
PNR_LIMIT ?= 0
release:
	$(PYTHON) tools/release.py --build $(BUILD_DIR) --jobs $(JOBS) --seeds "$(SEEDS)" --seed $(SEED) --pnr-limit $(PNR_LIMIT)

# the release rule on stand-in runs whose seeds take the routed files of the report check's case
release-rule-check: pnr-report-check
	rm -rf $(BUILD_DIR)/release-rule
	$(PYTHON) tests/unit/release_rule_test.py --cases $(BUILD_DIR)/cases --work $(BUILD_DIR)/release-rule

# checks on the written plan
pinout-check:
	$(PYTHON) tools/check_pinout.py constraints/brora_dba.lpf --doc doc/pinout.rst --doc doc/interface.rst

budget-check:
	$(PYTHON) tools/budget.py --budgets doc/budgets.rst --clocking doc/clocking.rst

# reference model and its unit tests
unit-build:
	cmake -S . -B $(BUILD_DIR)/cmake -DCMAKE_BUILD_TYPE=Release -DCMAKE_CXX_COMPILER_LAUNCHER=$(COMPILER_CACHE) > /dev/null
	cmake --build $(BUILD_DIR)/cmake -j $(JOBS)

unit: unit-build
	cd $(BUILD_DIR)/cmake && ctest --output-on-failure -j $(JOBS)

# development benches of the RTL units, three side by side
.PHONY: unit-rtl unit-rtl-ci
unit-rtl:
	$(MAKE) -j3 -f tests/unit_rtl/unit_rtl.mk BUILD=$(BUILD_DIR)/unit_rtl

# The benches whose build takes more than a minute of one core stay out of CI: host-tb, link-ingest,
# engine-core and sched-bench. The rest run longest first.
UNIT_RTL_CI := link-link link-tx engine-secded engine-lane engine-lane-cases link-fifo engine-arbiter link-io \
	link-monitor engine-lint link-lint sched-lint host-lint host-x
unit-rtl-ci:
	$(MAKE) -j3 -f tests/unit_rtl/unit_rtl.mk BUILD=$(BUILD_DIR)/unit_rtl BENCHES="$(UNIT_RTL_CI)"

# planted faults, each must be caught
# An RTL fault is run against the testbench tests named in its row. Its
# testbench build takes every object that the fault leaves unchanged from the
# compiler cache that tb-ci fills, and the rows run side by side, three cores
# each.
mutants:
	$(PYTHON) tools/mutants.py run --build $(BUILD_DIR) --jobs $(JOBS)

# outside CI: the RTL faults against the whole CI testbench group, which names
# the tests each row can use
mutants-rtl:
	$(PYTHON) tools/mutants.py run --scope rtl --whole-group --build $(BUILD_DIR) --jobs $(JOBS) --timeout 1800

# Murphi models, outside CI: the link and bank pipeline models of flow/model.mk
# and the second bank pipeline model of formal/bank.mk, with their planted faults
MODEL_BUILD := $(abspath $(BUILD_DIR))/model
BANK_BUILD := $(abspath $(BUILD_DIR))/model-bank
include flow/model.mk
model: model-bank model-bank-broken

include formal/bank.mk

clean:
	rm -rf $(BUILD_DIR)/*

doc-check:
	for file in doc/*.rst; do $(PYTHON) -m docutils --halt=2 $$file /dev/null || exit 1; done

# pin and clock skeleton through place, route and pack
skeleton:
	$(MAKE) -f flow/skeleton.mk skeleton

# design lint, whole-design synthesis and place and route
include flow/lint.mk
include flow/full.mk
include flow/cases.mk
include flow/netlist.mk

# the gate-level checks side by side
netlist-ci: synth
	$(MAKE) -j3 netlist-smoke

# top-level testbench; a listed miss must still fail and nothing else may
include tests/tb/tb.mk
tb-ci:
	-$(MAKE) -k -f $(TB_DIR)/tb.mk tb-build
	$(PYTHON) $(TB_DIR)/run_tests.py --group ci,lb --build $(TB_BUILD) --jobs $(TB_JOBS) --misses $(TB_DIR)/misses.txt
