# run from the repository root: make -f tests/unit_rtl/sched/sched.mk [target]

BUILD := build/sched
JOBS  ?= 3
SEED  ?= 1
SEEDS := 1 2 3 4
RATE  ?= 0.7

PACKAGE := rtl/pkg/dba_pkg.sv
LUT_MODEL := rtl/sim/ecp5_lut_model.sv
SOURCES := $(PACKAGE) $(LUT_MODEL) rtl/engine/map_ram.sv rtl/engine/builder.sv rtl/engine/map_crc.sv rtl/engine/streamer.sv \
	rtl/engine/map_path.sv rtl/engine/scheduler.sv rtl/engine/sched_top.sv
MODEL   := model/src/link.cpp
BENCH   := tests/unit_rtl/sched

VERILATOR := verilator --cc --exe --build -j $(JOBS) --public-flat-rw -Wall -Wno-UNUSEDPARAM -Wno-UNUSEDSIGNAL --assert

.PHONY: sched-lint sched-bench sched-full sched-deadline sched-clean ooc-scheduler ooc-builder

sched-lint:
	verilator --lint-only -Wall -Wno-UNUSEDPARAM -Wno-UNUSEDSIGNAL $(SOURCES) --top-module sched_top

# short frames: maps of at most 40 records, so T_MAP = 3 x 42 cycles
$(BUILD)/bench/Vsched_top: $(SOURCES) $(BENCH)/sched_tb.cpp $(MODEL)
	mkdir -p $(BUILD)
	$(VERILATOR) -CFLAGS "-std=c++20 -O1 -I$(CURDIR)/model/include -DGUARD=120 -DT_MAP=126 -DMISS_ALLOWANCE=45" \
		--Mdir $(BUILD)/bench --top-module sched_top -o Vsched_top \
		-GGUARD=120 -GT_MAP=126 -GWORD_CYCLES=3 -GMISS_ALLOWANCE=45 \
		$(SOURCES) $(BENCH)/sched_tb.cpp $(addprefix $(CURDIR)/,$(MODEL))

sched-bench: $(BUILD)/bench/Vsched_top
	$< $(SEED) > $(BUILD)/bench.log 2>&1 || { tail -n 20 $(BUILD)/bench.log; exit 1; }
	cat $(BUILD)/bench.log
	grep -q "^PASS: 0 errors$$" $(BUILD)/bench.log

# full size: 125 us frames, maps of 512 records, link staggers swept across the frame
$(BUILD)/full/Vsched_top: $(SOURCES) $(BENCH)/sched_tb.cpp $(MODEL)
	mkdir -p $(BUILD)
	$(VERILATOR) -CFLAGS "-std=c++20 -O1 -I$(CURDIR)/model/include -DGUARD=180 -DT_MAP=1542 -DMISS_ALLOWANCE=45" \
		--Mdir $(BUILD)/full --top-module sched_top -o Vsched_top \
		-GGUARD=180 -GT_MAP=1542 -GWORD_CYCLES=3 -GMISS_ALLOWANCE=45 \
		$(SOURCES) $(BENCH)/sched_tb.cpp $(addprefix $(CURDIR)/,$(MODEL))

sched-full: $(BUILD)/full/Vsched_top
	$< $(SEED) full $(RATE)

# the deadline budget's pass mark and a rate above it, four seeds each, checked against the budget;
# seeds and rates side by side with make -j8
FULL_RATES := 0.72 0.75
FULL_LOGS  := $(foreach rate,$(FULL_RATES),$(foreach seed,$(SEEDS),$(BUILD)/full/r$(rate)-seed$(seed).log))

sched-deadline: $(FULL_LOGS)
	python3 tools/budget.py --bench $^

$(BUILD)/full/r%.log: $(BUILD)/full/Vsched_top
	$< $(word 2,$(subst -seed, ,$*)) full $(word 1,$(subst -seed, ,$*)) > $@.part || (tail -n 12 $@.part; false)
	mv $@.part $@

sched-clean:
	rm -rf $(BUILD)/bench $(BUILD)/full $(BUILD)/ooc

# out of context at the 120 MHz unit target: the scheduler alone, the builder with its streamers
OOC     := $(BUILD)/ooc
NEXTPNR := nextpnr-ecp5 --85k --package CABGA554 --speed 8 --out-of-context --freq 120

SCHEDULER_SOURCES := $(PACKAGE) rtl/engine/scheduler.sv
MAP_PATH_SOURCES  := $(PACKAGE) rtl/engine/map_ram.sv rtl/engine/builder.sv rtl/engine/map_crc.sv \
	rtl/engine/streamer.sv rtl/engine/map_path.sv

ooc-scheduler: $(foreach seed,$(SEEDS),$(OOC)/scheduler/seed$(seed)/report.json)
ooc-builder: $(foreach seed,$(SEEDS),$(OOC)/map_path/seed$(seed)/report.json)

# the scheduler's LUT4 instances are read as black boxes and stay cells of the netlist
$(OOC)/scheduler/scheduler.json: $(SCHEDULER_SOURCES) $(LUT_MODEL)
	mkdir -p $(@D)
	yosys -q -l $(@D)/yosys.log -p "read_slang -D SYNTHESIS --blackboxed-module LUT4 -v $(LUT_MODEL) $(SCHEDULER_SOURCES) --top scheduler; synth_ecp5 -nowidelut -top scheduler -json $@; tee -o $(@D)/stat.txt stat"

$(OOC)/map_path/map_path.json: $(MAP_PATH_SOURCES)
	mkdir -p $(@D)
	yosys -q -l $(@D)/yosys.log -p "read_slang -D SYNTHESIS $(MAP_PATH_SOURCES) --top map_path; synth_ecp5 -nowidelut -top map_path -json $@; tee -o $(@D)/stat.txt stat"

# seeds side by side with make -j4
pnr = mkdir -p $(@D) && $(NEXTPNR) --json $< --seed $* --report $@ --detailed-timing-report --write $(@D)/routed.json -l $(@D)/nextpnr.log

$(OOC)/scheduler/seed%/report.json: $(OOC)/scheduler/scheduler.json
	$(pnr)

$(OOC)/map_path/seed%/report.json: $(OOC)/map_path/map_path.json
	$(pnr)
