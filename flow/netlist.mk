# gate-level smoke test and four-state run of the synthesized design
# included from the top-level Makefile after flow/full.mk, or run alone with
# make -f flow/netlist.mk netlist-smoke (make -j3 runs the three checks side by side)

BUILD_DIR ?= build
PYTHON ?= python3
export BUILD_DIR

ifeq ($(filter flow/full.mk,$(MAKEFILE_LIST)),)
include flow/full.mk
endif

NETLIST_DIR := $(BUILD_DIR)/netlist
YOSYS_SHARE := $(shell yosys-config --datdir)

.PHONY: netlist netlist-smoke netlist-blocks netlist-configured netlist-unknown netlist-bad-id

netlist-smoke: netlist-blocks netlist-configured netlist-unknown
	@echo "netlist-smoke: block models and both runs passed"

# netlist from the synthesis JSON
# Registers that the RTL starts at an initial value keep it in the run that
# starts every other flop unknown. The list must match the RTL.
NETLIST_INITIALIZED := arrival_accepted arrival_toggle divider dropped_flip format_toggle last_peer last_toggle late_flip sent_flip
NETLIST_FOUND = $(shell grep -hE '^\s*(\(\*[^*]*\*\)\s*)?(logic|bit|[a-z_]+_t)\b[^;]*=' $(RTL_FILES) | sed -E 's/^.*[^A-Za-z0-9_]([A-Za-z0-9_]+)\s*=.*$$/\1/' | sort -u)

netlist: synth
	mkdir -p $(NETLIST_DIR)
	test "$(strip $(NETLIST_FOUND))" = "$(NETLIST_INITIALIZED)" \
		|| { echo "registers with an RTL initial value: $(strip $(NETLIST_FOUND)), listed: $(NETLIST_INITIALIZED)"; exit 1; }
	$(PYTHON) tools/stage.py netlist --in $(FULL_DIR)/dba_top.json flow/netlist.mk \
		--out $(NETLIST_DIR)/dba_top.v -- \
		yosys -q -l $(NETLIST_DIR)/yosys.log -p "read_json $(FULL_DIR)/dba_top.json; hierarchy -top dba_top; \
		$(foreach name,$(NETLIST_INITIALIZED),select -assert-min 1 w:*.$(name) %a %ci1:+[Q] t:TRELLIS_FF %i; \
		setparam -set RTL_INIT 1 w:*.$(name) %a %ci1:+[Q] t:TRELLIS_FF %i;) \
		chtype -set TRELLIS_FF_MODEL t:TRELLIS_FF; write_verilog -noattr $(NETLIST_DIR)/dba_top.v"

# simulation builds
# The yosys files are read in place. cells_sim.v itself is not read, because
# its DP16KD is an empty black box that would clash with the model here.
NETLIST_LIBRARY := tests/netlist/ecp5_io_models.v tests/netlist/ecp5_block_models.v \
	$(YOSYS_SHARE)/ecp5/common_sim.vh $(YOSYS_SHARE)/ecp5/ccu2c_sim.vh $(YOSYS_SHARE)/simcells.v
NETLIST_SOURCES := $(NETLIST_LIBRARY) $(NETLIST_DIR)/dba_top.v tests/netlist/netlist_tb.v
NETLIST_IVERILOG := iverilog -g2012 -DNO_INCLUDES -s netlist_tb

$(NETLIST_DIR)/configured.vvp: netlist
	$(PYTHON) tools/stage.py netlist-configured --in $(NETLIST_SOURCES) flow/netlist.mk --out $@ -- \
		$(NETLIST_IVERILOG) -o $@ $(NETLIST_SOURCES)

$(NETLIST_DIR)/unknown.vvp: netlist
	$(PYTHON) tools/stage.py netlist-unknown --in $(NETLIST_SOURCES) flow/netlist.mk --out $@ -- \
		$(NETLIST_IVERILOG) -DNETLIST_X_INIT -o $@ $(NETLIST_SOURCES)

# block models against the RTL of memories and multipliers in the design's forms
BLOCKS_DIR := $(NETLIST_DIR)/blocks
BLOCKS_SOURCES := $(NETLIST_LIBRARY) $(BLOCKS_DIR)/block_check.v tests/netlist/block_check.v \
	tests/netlist/block_check_tb.v

netlist-blocks:
	mkdir -p $(BLOCKS_DIR)
	$(PYTHON) tools/stage.py netlist-blocks --in tests/netlist/block_check.v flow/netlist.mk \
		--out $(BLOCKS_DIR)/block_check.v -- \
		yosys -q -l $(BLOCKS_DIR)/yosys.log -p "read_verilog tests/netlist/block_check.v; \
		synth_ecp5 -nowidelut -top block_check; rename block_check block_check_netlist; \
		chtype -set TRELLIS_FF_MODEL t:TRELLIS_FF; write_verilog -noattr $(BLOCKS_DIR)/block_check.v"
	iverilog -g2012 -DNO_INCLUDES -s block_check_tb -o $(BLOCKS_DIR)/block_check.vvp $(BLOCKS_SOURCES)
	vvp -n $(BLOCKS_DIR)/block_check.vvp > $(BLOCKS_DIR)/block_check.log 2>&1 \
		|| { tail -n 20 $(BLOCKS_DIR)/block_check.log; exit 1; }
	grep -q "^PASS block_check_tb$$" $(BLOCKS_DIR)/block_check.log
	grep "known RTL bits" $(BLOCKS_DIR)/block_check.log

# runs
# The PLL models lock after 20 reference periods instead of 200, which
# shortens the run by 7 us and changes nothing that is checked.
NETLIST_VERSION = $(shell sed -nE "s/.*VERSION = 32'h([0-9A-Fa-f_]+).*/\1/p" rtl/host/host.sv | head -n 1 | tr -d _)
NETLIST_ARGS = +expect_version=$(NETLIST_VERSION) +pll_lock_delay=20

netlist-configured netlist-unknown: netlist-%: $(NETLIST_DIR)/%.vvp
	test -n "$(NETLIST_VERSION)"
	vvp -n $< $(NETLIST_ARGS) > $(NETLIST_DIR)/$*.log 2>&1 || { tail -n 20 $(NETLIST_DIR)/$*.log; exit 1; }
	grep -E "^(link|outputs)|: (ID|VERSION) " $(NETLIST_DIR)/$*.log
	grep -q "^PASS netlist_tb$$" $(NETLIST_DIR)/$*.log

# the checks must reject a wrong ID
netlist-bad-id: $(NETLIST_DIR)/configured.vvp
	! vvp -n $< $(NETLIST_ARGS) +expect_id=DEADBEEF > $(NETLIST_DIR)/bad-id.log 2>&1
	grep "ID read 0x42524f52, expected 0xdeadbeef" $(NETLIST_DIR)/bad-id.log
