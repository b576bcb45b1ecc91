ROOT := $(abspath ../../..)
BUILD := $(abspath $(ROOT)/build)/link
HERE := $(ROOT)/tests/unit_rtl/link

PACKAGE := $(ROOT)/rtl/pkg/dba_pkg.sv
MODELS := $(ROOT)/rtl/sim/ecp5_io_models.sv
LINK := $(addprefix $(ROOT)/rtl/link/,link_sync_bit.sv link_crc8.sv async_fifo.sv link_tx.sv \
          link_tx_io.sv link_rx_io.sv link_activity_monitor.sv link_rx.sv)
REFERENCE := $(HERE)/model_dpi.cpp $(ROOT)/model/src/link.cpp

VERILATOR := verilator --binary --timing -j $(JOBS) --timescale 1ps/1ps -Wno-fatal -Wno-lint -Wno-style \
             -CFLAGS "-std=c++20 -O1 -I$(ROOT)/model/include"

JOBS ?= 3
SEED ?= 1

.PHONY: test lint fifo tx monitor io link ingest ooc clean FORCE

test: fifo tx monitor io link ingest

lint:
	verilator --lint-only -Wall -Wno-UNUSEDPARAM $(PACKAGE) $(LINK) --top-module async_fifo
	verilator --lint-only -Wall -Wno-UNUSEDPARAM $(PACKAGE) $(LINK) --top-module link_tx
	verilator --lint-only -Wall -Wno-UNUSEDPARAM $(PACKAGE) $(LINK) --top-module link_activity_monitor
	verilator --lint-only -Wall -Wno-UNUSEDPARAM $(PACKAGE) $(LINK) --top-module link_rx
	verilator --lint-only -Wall -Wno-UNUSEDPARAM $(PACKAGE) $(ROOT)/rtl/link/ingest.sv --top-module ingest
	verilator --lint-only -Wall --timing --timescale 1ps/1ps $(MODELS) $(ROOT)/rtl/link/link_tx_io.sv --top-module link_tx_io
	verilator --lint-only -Wall --timing --timescale 1ps/1ps $(MODELS) $(ROOT)/rtl/link/link_rx_io.sv --top-module link_rx_io

# simulations
$(BUILD)/fifo/fifo_tb: $(PACKAGE) $(LINK) $(HERE)/fifo_tb.sv
	mkdir -p $(@D)
	$(VERILATOR) -Mdir $(BUILD)/fifo --top-module fifo_tb $^ -o fifo_tb > $(BUILD)/fifo.build.log 2>&1 \
		|| { tail -n 30 $(BUILD)/fifo.build.log; exit 1; }

$(BUILD)/tx/tx_tb: $(PACKAGE) $(MODELS) $(LINK) $(HERE)/wire_monitor.sv $(HERE)/tx_tb.sv $(REFERENCE)
	mkdir -p $(@D)
	$(VERILATOR) -Mdir $(BUILD)/tx --top-module tx_tb $^ -o tx_tb > $(BUILD)/tx.build.log 2>&1 \
		|| { tail -n 30 $(BUILD)/tx.build.log; exit 1; }

$(BUILD)/monitor/monitor_tb: $(ROOT)/rtl/link/link_sync_bit.sv $(ROOT)/rtl/link/link_activity_monitor.sv $(HERE)/monitor_tb.sv
	mkdir -p $(@D)
	$(VERILATOR) -Mdir $(BUILD)/monitor --top-module monitor_tb $^ -o monitor_tb > $(BUILD)/monitor.build.log 2>&1 \
		|| { tail -n 30 $(BUILD)/monitor.build.log; exit 1; }

$(BUILD)/io/io_tb: $(MODELS) $(ROOT)/rtl/link/link_tx_io.sv $(ROOT)/rtl/link/link_rx_io.sv $(HERE)/io_tb.sv
	mkdir -p $(@D)
	$(VERILATOR) -Mdir $(BUILD)/io --top-module io_tb $^ -o io_tb > $(BUILD)/io.build.log 2>&1 \
		|| { tail -n 30 $(BUILD)/io.build.log; exit 1; }

io: $(BUILD)/io/io_tb
	$< > $(BUILD)/io.log 2>&1 || { tail -n 20 $(BUILD)/io.log; exit 1; }
	grep -E "^(PASS|FAIL)|io_tb" $(BUILD)/io.log
	grep -q "^PASS" $(BUILD)/io.log

monitor: $(BUILD)/monitor/monitor_tb
	$< > $(BUILD)/monitor.log 2>&1 || { tail -n 20 $(BUILD)/monitor.log; exit 1; }
	grep -E "^(PASS|FAIL)|monitor_tb" $(BUILD)/monitor.log
	grep -q "^PASS" $(BUILD)/monitor.log

$(BUILD)/link/link_tb: $(PACKAGE) $(MODELS) $(LINK) $(HERE)/link_side.sv $(HERE)/link_tb.sv $(REFERENCE)
	mkdir -p $(@D)
	$(VERILATOR) -Mdir $(BUILD)/link --top-module link_tb $^ -o link_tb > $(BUILD)/link.build.log 2>&1 \
		|| { tail -n 30 $(BUILD)/link.build.log; exit 1; }

link: $(BUILD)/link/link_tb
	$< +seed=$(SEED) > $(BUILD)/link.log 2>&1 || { tail -n 20 $(BUILD)/link.log; exit 1; }
	grep -E "^(PASS|FAIL)|link_tb" $(BUILD)/link.log
	grep -q "^PASS" $(BUILD)/link.log

$(BUILD)/ingest/ingest_tb: $(PACKAGE) $(ROOT)/rtl/link/link_sync_bit.sv $(ROOT)/rtl/link/async_fifo.sv \
                          $(ROOT)/rtl/link/ingest.sv $(HERE)/ingest_tb.sv
	mkdir -p $(@D)
	$(VERILATOR) -Mdir $(BUILD)/ingest --top-module ingest_tb $^ -o ingest_tb > $(BUILD)/ingest.build.log 2>&1 \
		|| { tail -n 30 $(BUILD)/ingest.build.log; exit 1; }

ingest: $(BUILD)/ingest/ingest_tb
	$< +seed=$(SEED) > $(BUILD)/ingest.log 2>&1 || { tail -n 20 $(BUILD)/ingest.log; exit 1; }
	grep -E "^(PASS|FAIL)|ingest_tb" $(BUILD)/ingest.log
	grep -q "^PASS" $(BUILD)/ingest.log

fifo: $(BUILD)/fifo/fifo_tb
	$< +seed=$(SEED) > $(BUILD)/fifo.log 2>&1 || { tail -n 20 $(BUILD)/fifo.log; exit 1; }
	grep -E "^(PASS|FAIL)|errors" $(BUILD)/fifo.log
	grep -q "^PASS" $(BUILD)/fifo.log

tx: $(BUILD)/tx/tx_tb
	$< +seed=$(SEED) > $(BUILD)/tx.log 2>&1 || { tail -n 20 $(BUILD)/tx.log; exit 1; }
	grep -E "^(PASS|FAIL)|errors|latency" $(BUILD)/tx.log
	grep -q "^PASS" $(BUILD)/tx.log

# out-of-context place and route of one unit: make ooc-<unit> FREQ=<MHz> SEED=<n>
OOC_FLAGS := --85k --package CABGA554 --speed 8 --out-of-context

ooc: ooc-link_tx ooc-link_rx ooc-ingest ooc-async_fifo ooc-link_activity_monitor ooc-dba_link

ooc-link_tx: FREQ ?= 200
ooc-link_tx: OOC_SOURCES := $(PACKAGE) $(addprefix $(ROOT)/rtl/link/,link_sync_bit.sv link_crc8.sv link_tx.sv)
ooc-async_fifo: FREQ ?= 200
ooc-async_fifo: OOC_SOURCES := $(PACKAGE) $(addprefix $(ROOT)/rtl/link/,link_sync_bit.sv async_fifo.sv)

ooc-link_rx: FREQ ?= 200
ooc-link_rx: OOC_SOURCES := $(PACKAGE) $(addprefix $(ROOT)/rtl/link/,link_crc8.sv link_rx.sv)
ooc-ingest: FREQ ?= 120
ooc-ingest: OOC_SOURCES := $(PACKAGE) $(ROOT)/rtl/link/ingest.sv
ooc-link_activity_monitor: FREQ ?= 200
ooc-link_activity_monitor: OOC_SOURCES := $(addprefix $(ROOT)/rtl/link/,link_sync_bit.sv link_activity_monitor.sv)

# a whole link without its I/O wrappers, the link clocks at 200 MHz and the engine clock at 120 MHz
ooc-dba_link: FREQ ?= 200
ooc-dba_link: ENG_FREQ ?= 120
ooc-dba_link: OOC_SOURCES := $(PACKAGE) $(addprefix $(ROOT)/rtl/link/,link_sync_bit.sv link_crc8.sv async_fifo.sv \
  link_activity_monitor.sv link_rx.sv link_tx.sv) $(ROOT)/rtl/top/dba_link.sv

ooc-%: FORCE
	rm -rf $(BUILD)/ooc/$*/seed$(SEED)
	mkdir -p $(BUILD)/ooc/$*/seed$(SEED)
	cd $(BUILD)/ooc/$*/seed$(SEED) && \
	yosys -q -l yosys.log -p "read_slang $(OOC_SOURCES) --top $*; synth_ecp5 -nowidelut -top $* -json $*.json; tee -o stat.txt stat" \
	  > /dev/null || { echo "ooc-$*: synthesis failed, see yosys.log"; exit 1; }
	cd $(BUILD)/ooc/$*/seed$(SEED) && \
	OOC_FREQ=$(FREQ) OOC_ENG_FREQ=$(or $(ENG_FREQ),$(FREQ)) nextpnr-ecp5 $(OOC_FLAGS) --json $*.json --pre-pack $(HERE)/ooc_clocks.py \
	  --report report.json --seed $(SEED) -l nextpnr.log > /dev/null 2>&1; status=$$?; \
	grep -E "Max frequency|Total LUT4s|Total DFFs|DP16KD:" nextpnr.log | tail -6; exit $$status

clean:
	rm -rf $(BUILD)
