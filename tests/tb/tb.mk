# run from the repository root: make -f tests/tb/tb.mk [tb-build | tb | tb-full | tb-worst | tb-stagger-sweep |
#   tb-coverage | tb-removals | tb-netlist | tb-netlist-bad | tb-clean]

TB_BUILD  ?= $(or $(BUILD_DIR),build)/tb
TB_FILES  ?= tests/tb/rtl_files.f
TB_EXTRA  ?=
TB_JOBS   ?= $(shell nproc)
TB_DEFINE ?=
TB_THREADS ?= 1
TB_COVERAGE ?=
TB_CFLAGS ?=
PYTHON    ?= python3

TB_DIR  := tests/tb
TB_CPP  := main.cpp bench.cpp tests.cpp scenarios.cpp scenarios_link.cpp scenarios_engine.cpp scenarios_faults.cpp scenarios_bank.cpp scenarios_review.cpp kernel.cpp mac.cpp qspi.cpp scoreboard.cpp setup.cpp
TB_CPP  += scenarios_decided.cpp scenarios_latency.cpp scenarios_counters.cpp
TB_CPP  += scenarios_stated.cpp scenarios_markers.cpp
TB_CPP  += scenarios_spec.cpp
TB_HPP  := $(wildcard $(TB_DIR)/*.hpp)
TB_MODEL := model/src/allocation.cpp model/src/link.cpp model/src/tables.cpp
TB_LISTS := $(TB_FILES) $(shell sed -n -e "s,^ *-f *,,p" $(TB_FILES) 2>/dev/null)
TB_RTL  := $(filter %.sv %.v %.svh %.vh,$(shell sed -e "s,//.*,," $(TB_LISTS) 2>/dev/null))

# compiler cache
# A planted fault changes one or two of the files that Verilator writes, so a
# build of the faulty copy takes every other object from the cache. Paths under
# CCACHE_BASEDIR are hashed relative to the object folder, which lets copies of
# the tree share entries. The sloppiness is needed for the precompiled header
# and for headers that Verilator writes just before the compile.
COMPILER_CACHE ?= $(shell command -v ccache)
export OBJCACHE := $(COMPILER_CACHE)
export CCACHE_DIR ?= $(abspath $(or $(BUILD_DIR),build))/ccache
export CCACHE_BASEDIR ?= $(CURDIR)
export CCACHE_SLOPPINESS ?= pch_defines,time_macros,include_file_mtime,include_file_ctime

# the design gets no lint here; its lint runs in its own stage
TB_VERILATOR := verilator --cc --exe --build --timing -j $(TB_JOBS) --timescale 1ps/1ps \
	--x-assign 0 --x-initial 0 -Wno-fatal -Wno-lint -Wno-style $(TB_DEFINE) --threads $(TB_THREADS) \
	$(if $(TB_COVERAGE),--coverage-line --coverage-toggle) \
	-CFLAGS "-std=c++20 -O2 -I$(CURDIR)/model/include -I$(CURDIR)/$(TB_DIR) $(TB_CFLAGS)" -O3

.PHONY: tb-build tb tb-full tb-worst tb-compare tb-stagger-sweep tb-coverage tb-removals tb-netlist tb-netlist-bad \
	tb-netlist-group tb-clean

tb-build: $(TB_BUILD)/build.ok $(TB_BUILD)/pll/Vpll_check

$(TB_BUILD)/build.ok: $(TB_LISTS) $(TB_RTL) $(TB_DIR)/tb_top.sv $(addprefix $(TB_DIR)/,$(TB_CPP)) $(TB_HPP) $(TB_MODEL) $(TB_EXTRA)
	mkdir -p $(TB_BUILD)
	rm -f $@
	$(TB_VERILATOR) --Mdir $(TB_BUILD)/obj --top-module tb_top -o Vtb_top \
		-f $(TB_FILES) $(TB_DIR)/tb_top.sv \
		$(addprefix $(CURDIR)/$(TB_DIR)/,$(TB_CPP)) $(addprefix $(CURDIR)/,$(TB_MODEL)) \
		$(addprefix $(CURDIR)/,$(TB_EXTRA)) > $(TB_BUILD)/build.log 2>&1 \
		|| { tail -n 40 $(TB_BUILD)/build.log; exit 1; }
	touch $@

$(TB_BUILD)/pll/Vpll_check: rtl/sim/ecp5_pll_model.sv $(TB_DIR)/pll_check.sv
	mkdir -p $(TB_BUILD)/pll
	verilator --binary --timing -j $(TB_JOBS) -Wall -Wno-DECLFILENAME -Wno-PINCONNECTEMPTY -Wno-BLKSEQ \
		-Wno-PROCASSINIT --Mdir $(TB_BUILD)/pll --top-module pll_check -o Vpll_check \
		rtl/sim/ecp5_pll_model.sv $(TB_DIR)/pll_check.sv > $(TB_BUILD)/pll/build.log 2>&1 \
		|| { tail -n 40 $(TB_BUILD)/pll/build.log; exit 1; }

# a failed build still runs the list, so that every test reports FAIL; the listed misses
# must fail and nothing else may, so that a planted fault is not taken as caught by a miss
tb:
	-$(MAKE) -k -f $(TB_DIR)/tb.mk tb-build
	$(PYTHON) $(TB_DIR)/run_tests.py --group ci,lb --build $(TB_BUILD) --jobs $(TB_JOBS) --misses $(TB_DIR)/misses.txt

tb-full:
	-$(MAKE) -k -f $(TB_DIR)/tb.mk tb-build TB_DEFINE=+define+DBA_PROBES TB_BUILD=$(TB_BUILD)/full
	$(PYTHON) $(TB_DIR)/run_tests.py --group full --build $(TB_BUILD)/full --jobs $(TB_JOBS)

tb-worst:
	-$(MAKE) -k -f $(TB_DIR)/tb.mk tb-build TB_DEFINE=+define+DBA_PROBES TB_BUILD=$(TB_BUILD)/full
	$(PYTHON) $(TB_DIR)/run_tests.py --group worst --build $(TB_BUILD)/full --jobs $(TB_JOBS)

# the full-length group's maps against a reference build's (TB_REFERENCE, the tb/full folder of a
# build of the reference commit), leaving out the entries that provision the latency-bound class
TB_REFERENCE ?=
tb-compare:
	@test -n "$(TB_REFERENCE)" || { echo "tb-compare: FAIL (set TB_REFERENCE to a reference tb/full build)"; exit 1; }
	-$(MAKE) -k -f $(TB_DIR)/tb.mk tb-build TB_DEFINE=+define+DBA_PROBES TB_BUILD=$(TB_BUILD)/full
	$(PYTHON) $(TB_DIR)/compare_maps.py --reference $(TB_REFERENCE) --build $(TB_BUILD)/full \
		--work $(TB_BUILD)/compare --exclude 'full_lb_*' --jobs $(TB_JOBS)

# stagger of link 2 swept across the frame with one full-length entry; SWEEP_ARGS=--step 4 for a short form
SWEEP_ENTRY ?= full_worst
SWEEP_ARGS ?=
tb-stagger-sweep:
	-$(MAKE) -k -f $(TB_DIR)/tb.mk tb-build TB_DEFINE=+define+DBA_PROBES TB_BUILD=$(TB_BUILD)/full
	$(PYTHON) $(TB_DIR)/stagger_sweep.py --build $(TB_BUILD)/full --entry $(SWEEP_ENTRY) --jobs $(TB_JOBS) $(SWEEP_ARGS)

# instrumented build and the CI list, outside CI
TB_COVERAGE_MIN ?= 90
tb-coverage:
	$(PYTHON) $(TB_DIR)/coverage.py --threshold $(TB_COVERAGE_MIN) --build $(TB_BUILD)/coverage --jobs $(TB_JOBS)

# each test of removals.txt against a copy of the design without its behaviour, outside CI;
# REMOVALS names some of them
REMOVALS ?=
tb-removals:
	$(PYTHON) tools/removals.py --build $(TB_BUILD)/removals --jobs $(TB_JOBS) $(REMOVALS)

# synthesized netlist in place of the RTL, outside CI
# flow/netlist.mk reruns synthesis and the netlist write whenever an input has
# changed, so a stale netlist is never simulated. The I/O and PLL cells take the
# models of the RTL build, flip-flops, EBRs and multipliers those of the
# gate-level run, and the other cells yosys's simulation library, read in place.
TB_NETLIST ?= $(or $(BUILD_DIR),build)/netlist/dba_top.v
TB_NETLIST_BUILD ?= $(TB_BUILD)/netlist
TB_NETLIST_GROUP ?= netlist
TB_CELLS = $(shell yosys-config --datdir)

tb-netlist:
	$(MAKE) -f flow/netlist.mk netlist
	$(MAKE) -f $(TB_DIR)/tb.mk tb-netlist-group

# the same run on a copy of the netlist with one flip-flop's D tied to 0, which must fail
# on a record of the maps
TB_NETLIST_TIED ?= u_scheduler.u_map_path.u_builder.record[3]
tb-netlist-bad:
	$(MAKE) -f flow/netlist.mk netlist
	mkdir -p $(TB_BUILD)/netlist-bad
	$(PYTHON) $(TB_DIR)/tie_flop.py $(TB_NETLIST) $(TB_BUILD)/netlist-bad/dba_top.v --output '$(TB_NETLIST_TIED)'
	$(MAKE) -f $(TB_DIR)/tb.mk tb-netlist-group TB_NETLIST=$(TB_BUILD)/netlist-bad/dba_top.v \
		TB_NETLIST_BUILD=$(TB_BUILD)/netlist-bad TB_NETLIST_GROUP=netlist-bad

# the file list is rewritten only when it changes, so that an unchanged netlist is not rebuilt
tb-netlist-group:
	test -s $(TB_NETLIST) || { echo "netlist $(TB_NETLIST) is missing"; exit 1; }
	test -d "$(TB_CELLS)/ecp5" || { echo "yosys simulation library not found"; exit 1; }
	mkdir -p $(TB_NETLIST_BUILD)
	printf '%s\n' +define+DBA_NETLIST +define+NO_INCLUDES rtl/sim/ecp5_io_models.sv rtl/sim/ecp5_pll_model.sv \
		tests/netlist/ecp5_block_models.v "-v $(TB_CELLS)/ecp5/common_sim.vh" "-v $(TB_CELLS)/ecp5/ccu2c_sim.vh" \
		"-v $(TB_CELLS)/simcells.v" $(abspath $(TB_NETLIST)) > $(TB_NETLIST_BUILD)/files.f.new
	cmp -s $(TB_NETLIST_BUILD)/files.f.new $(TB_NETLIST_BUILD)/files.f \
		|| mv $(TB_NETLIST_BUILD)/files.f.new $(TB_NETLIST_BUILD)/files.f
	$(MAKE) -f $(TB_DIR)/tb.mk $(TB_NETLIST_BUILD)/build.ok TB_BUILD=$(TB_NETLIST_BUILD) \
		TB_FILES=$(TB_NETLIST_BUILD)/files.f TB_CFLAGS=-DDBA_NETLIST
	$(PYTHON) $(TB_DIR)/run_tests.py --group $(TB_NETLIST_GROUP) --build $(TB_NETLIST_BUILD) --jobs 1

tb-clean:
	rm -rf $(TB_BUILD)
