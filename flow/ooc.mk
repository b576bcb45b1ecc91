# run from the repository root: make -f flow/ooc.mk [target]
# each engine unit alone, placed and routed out of context at the 120 MHz unit target;
# LATENCY is the bank read latency from grant to data, 4 in the specification

LATENCY ?= 4
BUILD   := build/engine/ooc$(LATENCY)
SEEDS   := 1 2 3 4
FREQ    := 120
PACKAGE := rtl/pkg/dba_pkg.sv

LANE_SOURCES  := $(PACKAGE) rtl/engine/lane.sv
BANKS_SOURCES := $(PACKAGE) rtl/engine/secded.sv rtl/engine/bank_arbiter.sv rtl/engine/banks.sv
CORE_SOURCES  := $(BANKS_SOURCES) rtl/engine/lane.sv rtl/engine/engine_core.sv

NEXTPNR := nextpnr-ecp5 --85k --package CABGA554 --speed 8 --out-of-context --freq $(FREQ)

.PHONY: ooc-lane ooc-banks ooc-core ooc-clean

ooc-lane: $(foreach seed,$(SEEDS),$(BUILD)/lane/seed$(seed)/report.json)
ooc-banks: $(foreach seed,$(SEEDS),$(BUILD)/banks/seed$(seed)/report.json)
ooc-core: $(foreach seed,$(SEEDS),$(BUILD)/core/seed$(seed)/report.json)

# synthesis
$(BUILD)/lane/lane.json: $(LANE_SOURCES)
	mkdir -p $(@D)
	yosys -q -l $(@D)/yosys.log -p "read_slang $(LANE_SOURCES) --top lane -G READ_LATENCY=$(LATENCY); synth_ecp5 -nowidelut -top lane -json $@; tee -o $(@D)/stat.txt stat"

$(BUILD)/banks/banks.json: $(BANKS_SOURCES)
	mkdir -p $(@D)
	yosys -q -l $(@D)/yosys.log -p "read_slang $(BANKS_SOURCES) --top banks -G READ_LATENCY=$(LATENCY); synth_ecp5 -nowidelut -top banks -json $@; tee -o $(@D)/stat.txt stat"

$(BUILD)/core/core.json: $(CORE_SOURCES)
	mkdir -p $(@D)
	yosys -q -l $(@D)/yosys.log -p "read_slang $(CORE_SOURCES) --top engine_core -G READ_LATENCY=$(LATENCY); synth_ecp5 -nowidelut -top engine_core -json $@; tee -o $(@D)/stat.txt stat"

# place and route, seeds side by side with make -j
pnr = mkdir -p $(@D) && $(NEXTPNR) --json $< --seed $* --report $@ --write $(@D)/routed.json -l $(@D)/nextpnr.log

$(BUILD)/lane/seed%/report.json: $(BUILD)/lane/lane.json
	$(pnr)

$(BUILD)/banks/seed%/report.json: $(BUILD)/banks/banks.json
	$(pnr)

$(BUILD)/core/seed%/report.json: $(BUILD)/core/core.json
	$(pnr)

ooc-clean:
	rm -rf $(BUILD)
