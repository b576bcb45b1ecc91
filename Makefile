BUILD_DIR ?= build
PYTHON ?= /usr/bin/python3
JOBS ?= $(shell nproc)
export BUILD_DIR

.PHONY: skeleton test doc-check lint pinout-check budget-check unit-build unit model mutants results clean

test: doc-check pinout-check budget-check unit mutants
	@echo "make test: all stages passed"

# checks on the written plan
pinout-check:
	$(PYTHON) tools/check_pinout.py constraints/brora_dba.lpf --doc doc/pinout.rst

budget-check:
	$(PYTHON) tools/budget.py --budgets doc/budgets.rst --clocking doc/clocking.rst

# reference model and its unit tests
unit-build:
	cmake -S . -B $(BUILD_DIR)/cmake -DCMAKE_BUILD_TYPE=Release > /dev/null
	cmake --build $(BUILD_DIR)/cmake -j $(JOBS)

unit: unit-build
	cd $(BUILD_DIR)/cmake && ctest --output-on-failure -j $(JOBS)

# planted faults, each must be caught
mutants:
	$(PYTHON) tools/mutants.py run --build $(BUILD_DIR)

# Murphi models, outside CI
LINK_MODEL_BUILD := $(abspath $(BUILD_DIR))/model-link
# two sizes: one port with all its traffic, and two ports with one report each
LINK_SIZES := one_port two_ports
LINK_SIZE_one_port := s/^  PORTS: 2;/  PORTS: 1;/
LINK_SIZE_two_ports := s/^  SLOTS: 2;/  SLOTS: 1;/; s/^  REPORTS: 2;/  REPORTS: 1;/; s/^  FAULTS: 2;/  FAULTS: 1;/

model: model-link model-bank

model-link:
	command -v rumur > /dev/null || { echo "model-link: FAIL (rumur not installed)"; exit 1; }
	mkdir -p $(LINK_MODEL_BUILD)
	for size in $(LINK_SIZES); do \
	  case $$size in one_port) script='$(LINK_SIZE_one_port)';; two_ports) script='$(LINK_SIZE_two_ports)';; esac; \
	  sed "$$script" formal/murphi/link.m > $(LINK_MODEL_BUILD)/$$size.m; \
	  cmp -s formal/murphi/link.m $(LINK_MODEL_BUILD)/$$size.m && { echo "model-link $$size: FAIL (size not applied)"; exit 1; }; \
	  rumur --output $(LINK_MODEL_BUILD)/$$size.c $(LINK_MODEL_BUILD)/$$size.m || exit 1; \
	  cc -O2 -mcx16 -pthread -o $(LINK_MODEL_BUILD)/$$size $(LINK_MODEL_BUILD)/$$size.c || exit 1; \
	  timeout 300 $(LINK_MODEL_BUILD)/$$size --threads $(JOBS) > $(LINK_MODEL_BUILD)/$$size.log 2>&1; rc=$$?; \
	  if [ $$rc -eq 0 ] && grep -q "No error found" $(LINK_MODEL_BUILD)/$$size.log; then \
	    echo "model-link $$size: pass, $$(grep -E 'states, [0-9]+ rules fired' $(LINK_MODEL_BUILD)/$$size.log | sed 's/^[ \t]*//')"; \
	  else echo "model-link $$size: FAIL (exit $$rc, see $(LINK_MODEL_BUILD)/$$size.log)"; exit 1; fi; \
	done

include formal/bank.mk

clean:
	rm -rf $(BUILD_DIR)/*

doc-check:
	for file in doc/*.rst; do $(PYTHON) -m docutils --halt=2 $$file /dev/null || exit 1; done

# pin and clock skeleton through place, route and pack
skeleton:
	$(MAKE) -f flow/skeleton.mk skeleton
