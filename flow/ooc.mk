# run from the repository root: make -f flow/ooc.mk [target]
# each engine unit alone, placed and routed out of context at the 120 MHz unit target

BUILD   ?= build/engine/ooc
SEEDS   ?= 1 2 3 4
FREQ    := 120
PACKAGE := rtl/pkg/dba_pkg.sv

LANE_SOURCES  := $(PACKAGE) rtl/engine/lane.sv
BANKS_SOURCES := $(PACKAGE) rtl/engine/secded.sv rtl/engine/bank_arbiter.sv rtl/engine/banks.sv
CORE_SOURCES  := $(BANKS_SOURCES) rtl/engine/lane.sv rtl/engine/engine_core.sv

# the static placer spreads the engine core over the die, where the default placer packs it
# into half of it and router1 does not converge
PLACER ?= static
NEXTPNR := nextpnr-ecp5 --85k --package CABGA554 --speed 8 --out-of-context --freq $(FREQ) --placer $(PLACER)

# the core's EBRs and multipliers are placed by region, banks in two EBR rows and lanes between
CORE_PRE_PLACE ?= flow/engine_floorplan.py

.PHONY: ooc-lane ooc-banks ooc-core ooc-clean

ooc-lane: $(foreach seed,$(SEEDS),$(BUILD)/lane/seed$(seed)/report.json)
ooc-banks: $(foreach seed,$(SEEDS),$(BUILD)/banks/seed$(seed)/report.json)
ooc-core: $(foreach seed,$(SEEDS),$(BUILD)/core/seed$(seed)/report.json)

# synthesis
$(BUILD)/lane/lane.json: $(LANE_SOURCES)
	mkdir -p $(@D)
	yosys -q -l $(@D)/yosys.log -p "read_slang $(LANE_SOURCES) --top lane; synth_ecp5 -nowidelut -top lane -json $@; tee -o $(@D)/stat.txt stat"

$(BUILD)/banks/banks.json: $(BANKS_SOURCES)
	mkdir -p $(@D)
	yosys -q -l $(@D)/yosys.log -p "read_slang $(BANKS_SOURCES) --top banks; synth_ecp5 -nowidelut -top banks -json $@; tee -o $(@D)/stat.txt stat"

$(BUILD)/core/core.json: $(CORE_SOURCES)
	mkdir -p $(@D)
	yosys -q -l $(@D)/yosys.log -p "read_slang $(CORE_SOURCES) --top engine_core; synth_ecp5 -nowidelut -top engine_core -json $@; tee -o $(@D)/stat.txt stat"

# place and route, seeds side by side with make -j; the report gives the arrival time of every
# endpoint, which the run records read
pnr = mkdir -p $(@D) && $(NEXTPNR) --json $< --seed $* $(1) --report $@ --detailed-timing-report \
	--write $(@D)/routed.json -l $(@D)/nextpnr.log

$(BUILD)/lane/seed%/report.json: $(BUILD)/lane/lane.json
	$(call pnr)

$(BUILD)/banks/seed%/report.json: $(BUILD)/banks/banks.json
	$(call pnr)

$(BUILD)/core/seed%/report.json: $(BUILD)/core/core.json $(CORE_PRE_PLACE)
	$(call pnr,$(if $(CORE_PRE_PLACE),--pre-place $(CORE_PRE_PLACE)))

ooc-clean:
	rm -rf $(BUILD)
