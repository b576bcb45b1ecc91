`verilator_config

// primitive models are for simulation only; GSR and DEL_MODE exist for the vendor
// parameter lists, and the delay model's local variable shadows nothing that it uses
lint_off -rule UNUSEDPARAM -file "*rtl/sim/ecp5_io_models.sv"
lint_off -rule VARHIDDEN -file "*rtl/sim/ecp5_io_models.sv" -match "*'delay'*"

// the PLL outputs and enables not listed are left open exactly as in the routed skeleton
lint_off -rule PINMISSING -file "*rtl/top/dba_clocks.sv"
lint_off -rule PINCONNECTEMPTY -file "*rtl/top/dba_clocks.sv" -match "*CLKINTFB*"

// the output delays run at a fixed tap, so the limit flag has no reader
lint_off -rule PINCONNECTEMPTY -file "*rtl/top/dba_tx_delay.sv" -match "*CFLAG*"

// the receiver does not take the delay limit flags
lint_off -rule UNUSEDSIGNAL -file "*rtl/top/dba_top.sv" -match "*'delay_limit'*"

// ingest takes the half from the window bits of each report
lint_off -rule UNUSEDSIGNAL -file "*rtl/top/dba_top.sv" -match "*'open_half'*"

// the builder keeps its own timeline, port and totals, so the lane's copies are not read
lint_off -rule UNUSEDSIGNAL -file "*rtl/top/dba_top.sv" -match "*'done_port'*"
lint_off -rule UNUSEDSIGNAL -file "*rtl/top/dba_top.sv" -match "*'done_granted'*"
lint_off -rule UNUSEDSIGNAL -file "*rtl/top/dba_top.sv" -match "*'done_idle'*"

// issue-rate probes are read by the testbench through hierarchical references
lint_off -rule UNUSEDSIGNAL -file "*rtl/top/dba_top.sv" -match "*'probe_*"

// no register reports check-byte errors or the loss cause
lint_off -rule UNUSEDSIGNAL -file "*rtl/top/dba_link.sv" -match "*'rx_crc_error'*"
lint_off -rule UNUSEDSIGNAL -file "*rtl/top/dba_link.sv" -match "*'rx_loss_cause'*"

// FIFO status that the links do not need: the receive side counts drops on the
// read side, ingest sees a FIFO in reset as empty, the receiver writes without looking
// ahead, and the streamer takes the transmit FIFO's status from the announcing flags
// and never overflows it
lint_off -rule UNUSEDSIGNAL -file "*rtl/top/dba_link.sv" -match "*'rx_overflow'*"
lint_off -rule UNUSEDSIGNAL -file "*rtl/top/dba_link.sv" -match "*'rx_wr_in_reset'*"
lint_off -rule UNUSEDSIGNAL -file "*rtl/top/dba_link.sv" -match "*'rx_almost_full'*"
lint_off -rule UNUSEDSIGNAL -file "*rtl/top/dba_link.sv" -match "*'rx_hold_ahead'*"
lint_off -rule UNUSEDSIGNAL -file "*rtl/top/dba_link.sv" -match "*'tx_wr_full'*"
lint_off -rule UNUSEDSIGNAL -file "*rtl/top/dba_link.sv" -match "*'tx_wr_in_reset'*"
lint_off -rule UNUSEDSIGNAL -file "*rtl/top/dba_link.sv" -match "*'rx_dropped_count'*"
lint_off -rule UNUSEDSIGNAL -file "*rtl/top/dba_link.sv" -match "*'tx_overflow'*"
lint_off -rule UNUSEDSIGNAL -file "*rtl/top/dba_link.sv" -match "*'tx_rd_in_reset'*"
lint_off -rule UNUSEDSIGNAL -file "*rtl/top/dba_link.sv" -match "*'tx_overflow_read'*"
lint_off -rule UNUSEDSIGNAL -file "*rtl/top/dba_link.sv" -match "*'tx_dropped_count'*"

// eng_rst is released on eng_clk, and its release is timed into the asynchronous clears
// like any path. It is asserted between edges and held for at least three cycles, so a
// synchronous use that samples the assertion mid-change is cleared at the next edge. Only
// counters and flags that the reset clears take it synchronously. The registers that drive
// the write ports of the ID, SLA and context memories take neither use but the clocked copy,
// which is asserted on eng_clk too, so those memories never see an input change between edges.
lint_off -rule SYNCASYNCNET -file "*rtl/top/dba_top.sv" -match "*'dba_top.eng_rst'*"
lint_off -rule SYNCASYNCNET -file "*rtl/engine/lane.sv" -match "*u_lane.rst'*"
lint_off -rule SYNCASYNCNET -file "*rtl/top/dba_reset_sync.sv" -match "*u_eng_reset.stage*"

// held sets the first distribution flop and is the data of the clocked copy's first flop,
// which is a synchronizer stage; only the engine takes the clocked copy
lint_off -rule SYNCASYNCNET -file "*rtl/top/dba_reset_sync.sv" -match "*.held'*"
lint_off -rule PINMISSING -file "*rtl/top/dba_top.sv" -match "*'clocked_rst'*"

// one file holds the SECDED package and both coders, by the engine's choice
lint_off -rule DECLFILENAME -file "*rtl/engine/secded.sv" -match "*secded_pkg*"

// packed views and sums wider than the bits read: pad fields, carries and
// sign bits that the lane reads in other views or never needs
lint_off -rule UNUSEDSIGNAL -file "*rtl/engine/lane.sv" -match "*'tag_valid'*"
lint_off -rule UNUSEDSIGNAL -file "*rtl/engine/lane.sv" -match "*'second_view'*"
lint_off -rule UNUSEDSIGNAL -file "*rtl/engine/lane.sv" -match "*'d_fa_overhead'*"
lint_off -rule UNUSEDSIGNAL -file "*rtl/engine/lane.sv" -match "*'loop_difference'*"
lint_off -rule UNUSEDSIGNAL -file "*rtl/engine/lane.sv" -match "*'pass2_rem_take'*"
lint_off -rule UNUSEDSIGNAL -file "*rtl/engine/lane.sv" -match "*'y_carry'*"
lint_off -rule UNUSEDSIGNAL -file "*rtl/engine/lane.sv" -match "*'divide_rest'*"
lint_off -rule UNUSEDSIGNAL -file "*rtl/engine/lane.sv" -match "*'q6_entry'*"

// the banks write corrected ID and SLA words themselves, so the lane reads no corrected flags
lint_off -rule UNUSEDSIGNAL -file "*rtl/engine/lane.sv" -match "*'response'*"

// the scheduler reads only the fields it needs of its capture, drift and choice words
lint_off -rule UNUSEDSIGNAL -file "*rtl/engine/scheduler.sv" -match "*_capture'*"
lint_off -rule UNUSEDSIGNAL -file "*rtl/engine/scheduler.sv" -match "*drift'*"
lint_off -rule UNUSEDSIGNAL -file "*rtl/engine/scheduler.sv" -match "*'first_choice'*"

// the builder takes only port, overhead and capacity from a dispatch
lint_off -rule UNUSEDSIGNAL -file "*rtl/engine/builder.sv" -match "*'dispatch'*"

// wrap-around time compare, only the sign bit of the difference is read
lint_off -rule UNUSEDSIGNAL -file "*rtl/engine/streamer.sv" -match "*'difference'*"

// register numbers and table codes kept in the package for the testbench and decoders
lint_off -rule UNUSEDPARAM -file "*rtl/host/host_pkg.sv" -match "*'ADDRESS_*"
lint_off -rule UNUSEDPARAM -file "*rtl/host/host_pkg.sv" -match "*'TABLE_*"
