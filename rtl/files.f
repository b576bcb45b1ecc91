rtl/pkg/dba_pkg.sv
rtl/host/host_pkg.sv
rtl/engine/secded.sv
rtl/link/link_sync_bit.sv
rtl/link/link_crc8.sv
rtl/link/async_fifo.sv
rtl/link/link_activity_monitor.sv
rtl/link/link_rx_io.sv
rtl/link/link_rx.sv
rtl/link/ingest.sv
rtl/link/link_tx.sv
rtl/link/link_tx_io.sv
rtl/engine/lane.sv
rtl/engine/bank_arbiter.sv
rtl/engine/banks.sv
rtl/engine/engine_core.sv
rtl/engine/scheduler.sv
rtl/engine/map_ram.sv
rtl/engine/map_crc.sv
rtl/engine/builder.sv
rtl/engine/streamer.sv
rtl/engine/map_path.sv
rtl/engine/sched_top.sv
rtl/host/qspi_slave.sv
rtl/host/host_ctrl.sv
rtl/host/host_posted.sv
rtl/host/host_statistics.sv
rtl/host/host_registers.sv
rtl/host/host.sv
rtl/top/dba_reset_sync.sv
rtl/top/dba_clocks.sv
rtl/top/dba_tx_delay.sv
rtl/top/dba_link.sv
rtl/top/dba_top.sv
