# run from the repository root: make -f tests/unit_rtl/engine/engine.mk [target]

BUILD  ?= build/engine
SEED   ?= 1
ROUNDS ?= 60
FRAMES ?= 6

PACKAGE := rtl/pkg/dba_pkg.sv
MODEL   := model/src/allocation.cpp model/src/tables.cpp model/src/link.cpp
BENCH   := tests/unit_rtl/engine

VERILATOR := verilator --cc --exe --build -j 4 -Wall -Wno-UNUSEDPARAM -Wno-UNUSEDSIGNAL \
	-CFLAGS "-std=c++20 -O1 -I$(CURDIR)/model/include -I$(CURDIR)/$(BENCH)"

.PHONY: engine-test engine-lane engine-lane-cases engine-core engine-secded engine-arbiter engine-lint engine-clean

engine-test: engine-lint engine-secded engine-arbiter engine-lane engine-lane-cases engine-core

CORE := rtl/engine/secded.sv rtl/engine/bank_arbiter.sv rtl/engine/banks.sv rtl/engine/lane.sv \
	rtl/engine/engine_core.sv

engine-lint:
	verilator --lint-only -Wall -Wno-UNUSEDPARAM -Wno-UNUSEDSIGNAL -Wno-DECLFILENAME $(PACKAGE) $(CORE) \
		--top-module engine_core

# every single flip corrected and every double flip caught, both widths
$(BUILD)/secded/Vsecded: rtl/engine/secded.sv $(BENCH)/secded_tb.sv
	mkdir -p $(@D)
	verilator --binary -Wall -Wno-DECLFILENAME -Wno-UNUSEDSIGNAL --top-module secded_tb --Mdir $(@D) -o Vsecded $^

engine-secded: $(BUILD)/secded/Vsecded
	$<

# one arbiter under saturated and random requests: one grant, round robin, host bound
$(BUILD)/arbiter/Varbiter: rtl/engine/bank_arbiter.sv $(BENCH)/bank_arbiter_tb.sv
	mkdir -p $(@D)
	verilator --binary --timing -Wall -Wno-DECLFILENAME -Wno-UNUSEDSIGNAL -Wno-UNUSEDPARAM -Wno-BLKSEQ \
		-Wno-PROCASSINIT -Wno-SYNCASYNCNET -Wno-WIDTHEXPAND -Wno-WIDTHTRUNC --top-module bank_arbiter_tb \
		--Mdir $(@D) -o Varbiter $^

engine-arbiter: $(BUILD)/arbiter/Varbiter
	$<

# lane against a bank model in the testbench
$(BUILD)/lane/Vlane: rtl/engine/lane.sv $(PACKAGE) $(BENCH)/lane_tb.cpp $(BENCH)/bits.hpp $(MODEL)
	mkdir -p $(@D)
	$(VERILATOR) --Mdir $(@D) --top-module lane -o Vlane \
		$(PACKAGE) rtl/engine/lane.sv $(BENCH)/lane_tb.cpp $(addprefix $(CURDIR)/,$(MODEL))

engine-lane: $(BUILD)/lane/Vlane
	$< $(SEED) $(ROUNDS)

# the hand-worked allocation cases, records and contexts from the lane alone
engine-lane-cases: $(BUILD)/lane/Vlane
	$< cases tests/cases

# four lanes and the banks, tables loaded through the host port; the testbench flips stored bits
$(BUILD)/core/Vengine_core: $(CORE) $(PACKAGE) $(BENCH)/engine_tb.cpp $(BENCH)/bits.hpp $(MODEL)
	mkdir -p $(@D)
	$(VERILATOR) -Wno-DECLFILENAME --public-flat-rw --Mdir $(@D) --top-module engine_core \
		-o Vengine_core \
		$(PACKAGE) $(CORE) $(BENCH)/engine_tb.cpp $(addprefix $(CURDIR)/,$(MODEL))

engine-core: $(BUILD)/core/Vengine_core
	$< $(SEED) $(FRAMES)

engine-clean:
	rm -rf $(BUILD)
