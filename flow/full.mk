# whole design: synthesis, place and route, pack
# included from the top-level Makefile, which sets BUILD_DIR and PYTHON

BUILD_DIR ?= build
PYTHON ?= python3
export BUILD_DIR

FULL_DIR := $(BUILD_DIR)/full
RTL_FILES = $(shell grep -v '^\s*\#' rtl/files.f)
# files standing in for units that are not written yet, never committed
STANDIN_FILES ?=
SYNTH_FILES = $(RTL_FILES) $(STANDIN_FILES)
CELLS_BB := $(shell yosys-config --datdir)/ecp5/cells_bb.v
# LUT4 instances of the design stay black boxes, so that they reach the netlist as they are written
LUT_MODEL := rtl/sim/ecp5_lut_model.sv
CELLS_READ = -v $(CELLS_BB) --blackboxed-module LUT4 -v $(LUT_MODEL)
LPF := constraints/brora_dba.lpf
# the committed seed, which make release packs. Seeds 1 and 2 of the bank floorplan below were the
# furthest along router1 at 1,900 s of any seed of the class's netlist (Release 2.0 run record).
SEED ?= 1
SEEDS ?= 1 2 3 4

.PHONY: synth synth-units crossings-check select-check write-port-reset-check pack-check floorplan-check pnr pnr-check \
	pnr-seeds pnr-png pack pack-routed

# synthesis
# the primitive library is read as a slang library so that the PLL parameters are known
synth:
	mkdir -p $(FULL_DIR)
	$(PYTHON) tools/stage.py synth --in rtl/files.f $(SYNTH_FILES) $(LUT_MODEL) flow/full.mk \
		--out $(FULL_DIR)/dba_top.json -- \
		yosys -q -l $(FULL_DIR)/yosys.log -p "read_slang $(CELLS_READ) $(SYNTH_FILES); \
		synth_ecp5 -nowidelut -top dba_top -json $(FULL_DIR)/dba_top.json; \
		tee -q -o $(FULL_DIR)/stat.txt stat"
	grep -E "^ +[0-9]+ +(LUT4|CCU2C|TRELLIS_FF|TRELLIS_DPR16X4|DP16KD|PDPW16KD|MULT18X18D|EHXPLLL|CLKDIVF|ECLKSYNCB)$$" \
		$(FULL_DIR)/stat.txt

# utilization per unit, from a hierarchical synthesis beside the flat one
synth-units:
	mkdir -p $(FULL_DIR)/units
	$(PYTHON) tools/stage.py synth-units --in rtl/files.f $(SYNTH_FILES) $(LUT_MODEL) flow/full.mk \
		--out $(FULL_DIR)/units/stat.txt -- \
		yosys -q -l $(FULL_DIR)/units/yosys.log -p "read_slang --keep-hierarchy $(CELLS_READ) $(SYNTH_FILES); \
		synth_ecp5 -nowidelut -noflatten -top dba_top; \
		tee -q -o $(FULL_DIR)/units/stat.txt stat -top dba_top"

# every clock-domain crossing of the netlist against the crossing table
crossings-check: synth
	$(PYTHON) tools/crossings.py $(FULL_DIR)/dba_top.json --crossings flow/crossings.tsv

# the scheduler's dispatch loop as written: shift passes one LUT to each of the 20 registers of
# the first choice, its one-hot copy, the settle flag and the late shift of the later choices, and
# reaches no other register, and neither shift nor the scheduler's own dispatch reaches either copy
# of the lanes' registered readiness (synthesis folds the lanes' dispatch into their staging
# registers, so it has no net of its own); the last two checks must fail
SCHEDULER := u_scheduler.u_scheduler
SHIFT_FLOPS := $(SCHEDULER)\.(head|chosen|settled|queue_behind)
# The TX FIFO status, the sources of its announced hold and the training level reach no streamer
# flop within the cycle but the streamer's own copies, so a write decision never leaves the streamer; the last check must fail,
# because the copies do take the status.
STREAMER := u_scheduler\.u_map_path\.g_link\[[0-2]\]\.u_streamer
select-check: synth
	$(PYTHON) tools/select_path.py $(FULL_DIR)/dba_top.json --source $(SCHEDULER).shift \
		--flops '$(SHIFT_FLOPS)' --count 20 --levels 1 --only
	for source in $(SCHEDULER).shift u_scheduler.dispatch_taken; do \
		$(PYTHON) tools/select_path.py $(FULL_DIR)/dba_top.json --source $$source \
			--flops 'u_scheduler\.(lane|choice)_free' --count 8 --levels 0 > $(FULL_DIR)/select_$$source.txt \
			|| { cat $(FULL_DIR)/select_$$source.txt; exit 1; }; \
		tail -n 1 $(FULL_DIR)/select_$$source.txt; \
	done
	! $(PYTHON) tools/select_path.py $(FULL_DIR)/dba_top.json --source $(SCHEDULER).shift \
		--flops '$(SHIFT_FLOPS)' --count 20 --levels 2 > $(FULL_DIR)/select_bad.txt
	grep -q "^FAIL: 20 flops" $(FULL_DIR)/select_bad.txt
	! $(PYTHON) tools/select_path.py $(FULL_DIR)/dba_top.json --source $(SCHEDULER).shift \
		--flops '$(SCHEDULER)\.(head|chosen|settled)' --count 19 --levels 1 --only > $(FULL_DIR)/select_other.txt
	grep -q "^(not matched) .*queue_behind" $(FULL_DIR)/select_other.txt
	grep -q "^FAIL: 19 flops" $(FULL_DIR)/select_other.txt
	for source in tx_full tx_training $(foreach m,0 1 2,u_link$(m).u_tx_fifo.command_early u_link$(m).u_tx_fifo.wr_request); do \
		$(PYTHON) tools/select_path.py $(FULL_DIR)/dba_top.json --source $$source \
			--flops '$(STREAMER)\..*' --exclude '$(STREAMER)\.fifo_(full|held)' --levels 0 > $(FULL_DIR)/select_$$source.txt \
			|| { tail -n 3 $(FULL_DIR)/select_$$source.txt; exit 1; }; \
		tail -n 1 $(FULL_DIR)/select_$$source.txt; \
	done
	! $(PYTHON) tools/select_path.py $(FULL_DIR)/dba_top.json --source tx_full \
		--flops '$(STREAMER)\.fifo_full' --count 3 --levels 1 > $(FULL_DIR)/select_status_bad.txt
	grep -q "^FAIL: 3 flops" $(FULL_DIR)/select_status_bad.txt

# The 72 ID, SLA and context block RAMs keep their words over an engine reset, so no input of
# their write ports may come through logic from a flop with an asynchronous clear or set. The
# case whose write enable is cleared asynchronously must fail, and its synchronous variant pass.
KEPT_MEMORIES := u_engine\.u_banks\.g_bank\[[0-7]\]\.(id|sla|context)_memory\..*
WRITE_PORT_DIR := $(FULL_DIR)/write_port_reset
WRITE_PORT_CASE := $(PYTHON) tools/write_port_reset.py --top write_port_reset_case --memories 'kept_memory\..*' --count 1

write-port-reset-check: synth
	mkdir -p $(WRITE_PORT_DIR)
	for mode in 0 1; do \
		yosys -q -p "read_slang -G ASYNC=$$mode tests/cases/write_port_reset_case.sv; \
			synth_ecp5 -top write_port_reset_case -json $(WRITE_PORT_DIR)/case$$mode.json" || exit 1; \
	done
	$(WRITE_PORT_CASE) $(WRITE_PORT_DIR)/case0.json > $(WRITE_PORT_DIR)/case0.txt || { cat $(WRITE_PORT_DIR)/case0.txt; exit 1; }
	tail -n 1 $(WRITE_PORT_DIR)/case0.txt
	$(WRITE_PORT_CASE) $(WRITE_PORT_DIR)/case1.json > $(WRITE_PORT_DIR)/case1.txt; \
		test $$? -eq 1 || { cat $(WRITE_PORT_DIR)/case1.txt; exit 1; }
	test $$(grep -c "^asynchronous clear .*write_port_reset_case\.sv:24\.5 *LSR rst, 1 block RAMs$$" $(WRITE_PORT_DIR)/case1.txt) -eq 1
	grep "^FAIL: 1 block RAMs, 64 write-port inputs; 1 registers with an asynchronous clear or set" $(WRITE_PORT_DIR)/case1.txt
	$(PYTHON) tools/write_port_reset.py $(FULL_DIR)/dba_top.json --memories '$(KEPT_MEMORIES)' --count 72 \
		> $(WRITE_PORT_DIR)/kept.txt || { grep -v "^u_engine\.u_banks\.g_bank\[[0-7]\]\.[a-z]*_memory\." $(WRITE_PORT_DIR)/kept.txt; exit 1; }
	tail -n 1 $(WRITE_PORT_DIR)/kept.txt

# packing with the committed LPF: every pin on its site with its I/O standard,
# the QSPI inputs in their pins' input registers, and no resource over the
# device; the second check names rst_n, which has no input register, and must fail
PACK_DIR := $(FULL_DIR)/pack
INPUT_REGISTERS := qspi_sck qspi_cs_n qspi_io[0] qspi_io[1] qspi_io[2] qspi_io[3]

pack-check: synth
	mkdir -p $(PACK_DIR)
	nextpnr-ecp5 --85k --package CABGA554 --speed 8 --lpf $(LPF) --json $(FULL_DIR)/dba_top.json \
		--pack-only --write $(PACK_DIR)/packed.json -l $(PACK_DIR)/nextpnr.log -q
	$(PYTHON) tools/pack_check.py $(PACK_DIR)/packed.json --log $(PACK_DIR)/nextpnr.log --lpf $(LPF) \
		$(addprefix --input-register ,$(INPUT_REGISTERS))
	! $(PYTHON) tools/pack_check.py $(PACK_DIR)/packed.json --log $(PACK_DIR)/nextpnr.log --lpf $(LPF) \
		--input-register rst_n > $(PACK_DIR)/bad_input_register.txt
	grep -q "^error: rst_n: first flop not packed into the pin's input register$$" $(PACK_DIR)/bad_input_register.txt

# place and route of one seed, no allow-fail option
# The greps fail the run if a receiver did not get the edge clock that its
# divider can reach (CLKDIV_L0, CLKDIV_L1 and CLKDIV_R0).
# PRE_PLACE names placement scripts to run before placement, for example
# flow/floorplan.py, which binds each link's FIFO EBRs beside its pins
# The version file tells the report check which hold analysis the run had, and
# the detailed timing report gives each crossing its own figure.
# PRE_ROUTE names scripts to run between placement and routing; flow/reset_placement.py moves
# each link reset synchronizer's last stage to the middle of its loads
# The bank floorplan spreads the eight banks over two block RAM rows; without it the banks' logic
# gathers in one quarter of the die, whose wires router1 takes more than four hours to share out.
PRE_PLACE ?= flow/full_floorplan.py
PRE_ROUTE ?= flow/reset_placement.py
NEXTPNR := nextpnr-ecp5 --85k --package CABGA554 --speed 8 --placer static --lpf $(LPF) \
	$(foreach script,$(PRE_PLACE),--pre-place $(script)) $(foreach script,$(PRE_ROUTE),--pre-route $(script))
SEED_DIR = $(FULL_DIR)/seed$(SEED)

pnr: synth
	mkdir -p $(SEED_DIR)
	nextpnr-ecp5 --version > $(SEED_DIR)/nextpnr.version 2>&1
	FLOORPLAN_LOG=$(abspath $(SEED_DIR))/floorplan.txt RESET_PLACEMENT_LOG=$(abspath $(SEED_DIR))/reset_placement.txt \
	$(PYTHON) tools/stage.py pnr$(SEED) --in $(FULL_DIR)/dba_top.json $(LPF) flow/full.mk $(PRE_PLACE) $(PRE_ROUTE) \
		--out $(SEED_DIR)/dba_top.config -- \
		$(NEXTPNR) --json $(FULL_DIR)/dba_top.json --seed $(SEED) \
		--write $(SEED_DIR)/routed.json --textcfg $(SEED_DIR)/dba_top.config \
		--report $(SEED_DIR)/report.json --detailed-timing-report -l $(SEED_DIR)/nextpnr.log -q
	grep -q "Promoted 'rx_eclk\[0\]' to bank 7 ECLK0" $(SEED_DIR)/nextpnr.log
	grep -q "Promoted 'rx_eclk\[1\]' to bank 6 ECLK1" $(SEED_DIR)/nextpnr.log
	grep -q "Promoted 'rx_eclk\[2\]' to bank 3 ECLK0" $(SEED_DIR)/nextpnr.log
	$(if $(PRE_ROUTE),test $$(grep -c "^reset placement: " $(SEED_DIR)/reset_placement.txt) -eq 6)
	$(if $(filter flow/full_floorplan.py,$(PRE_PLACE)),grep "^floorplan: cells per region " $(SEED_DIR)/floorplan.txt)

# the bank floorplan on the netlist, stopped before placement by a second script that exits with
# status 3, and on a copy whose bank 3 block RAMs are renamed, which the floorplan must refuse
FLOORPLAN_DIR := $(FULL_DIR)/floorplan
RENAMED_BANK := u_engine\.u_banks\.g_bank\[3\]\.\([^"]*_memory\.0\.[0-9]\)

floorplan-check: synth
	mkdir -p $(FLOORPLAN_DIR)
	printf 'raise SystemExit(3)\n' > $(FLOORPLAN_DIR)/stop.py
	$(NEXTPNR) --json $(FULL_DIR)/dba_top.json --pre-place $(FLOORPLAN_DIR)/stop.py \
		-l $(FLOORPLAN_DIR)/nextpnr.log -q > $(FLOORPLAN_DIR)/floorplan.txt 2>&1; \
		test $$? -eq 3 || { cat $(FLOORPLAN_DIR)/floorplan.txt; exit 1; }
	grep "^floorplan: cells per region " $(FLOORPLAN_DIR)/floorplan.txt
	! grep "^floorplan: error" $(FLOORPLAN_DIR)/floorplan.txt
	sed 's/^\( *"\)$(RENAMED_BANK)": {$$/\1u_engine.u_banks.g_banks[3].\2": {/' $(FULL_DIR)/dba_top.json \
		> $(FLOORPLAN_DIR)/renamed.json
	test $$(grep -c '"u_engine\.u_banks\.g_banks\[3\]\.' $(FLOORPLAN_DIR)/renamed.json) -eq 12
	! $(NEXTPNR) --json $(FLOORPLAN_DIR)/renamed.json --pre-place $(FLOORPLAN_DIR)/stop.py \
		-l $(FLOORPLAN_DIR)/renamed.log -q > $(FLOORPLAN_DIR)/renamed.txt 2>&1
	grep "^floorplan: error: 12 block RAM and multiplier cells match no region: u_engine\.u_banks\.g_banks\[3\]\." \
		$(FLOORPLAN_DIR)/renamed.txt
	grep "^floorplan: error: no cell matches region bank3$$" $(FLOORPLAN_DIR)/renamed.txt
	grep -q "^ERROR: Error occurred while executing Python script flow/full_floorplan.py$$" $(FLOORPLAN_DIR)/renamed.log
	@echo "floorplan-check: the netlist passes the bank floorplan, and the copy with bank 3 renamed fails it"

# the report check of the last run of SEED, which nextpnr fails on any missed
# clock or hold violation, so it does not depend on pnr
pnr-check:
	$(PYTHON) tools/pnr_report.py $(SEED_DIR)/report.json --log $(SEED_DIR)/nextpnr.log \
		--tool-version $(SEED_DIR)/nextpnr.version --crossings flow/crossings.tsv

# seeds side by side: make -j4 pnr-seeds, each checked even when nextpnr failed it
pnr-seeds: $(foreach seed,$(SEEDS),pnr-seed$(seed))

pnr-seed%: synth
	$(MAKE) -f $(firstword $(MAKEFILE_LIST)) pnr SEED=$* PYTHON=$(PYTHON); status=$$?; \
	$(MAKE) -f $(firstword $(MAKEFILE_LIST)) pnr-check SEED=$* PYTHON=$(PYTHON) && exit $$status

pnr-png: pnr
	$(PYTHON) tools/placement_png.py $(SEED_DIR)/routed.json $(FULL_DIR)/placement_seed$(SEED).png --title "dba_top seed $(SEED), LFE5U-85F"

pack: pnr
	ecppack --input $(SEED_DIR)/dba_top.config --bit $(SEED_DIR)/dba_top.bit

# ecppack on the route that the last run of SEED wrote, without routing again;
# nextpnr writes the route even when it fails a clock, so the report check of
# that seed says whether the bitstream meets timing
pack-routed:
	test -s $(SEED_DIR)/dba_top.config
	ecppack --input $(SEED_DIR)/dba_top.config --bit $(SEED_DIR)/dba_top.bit
