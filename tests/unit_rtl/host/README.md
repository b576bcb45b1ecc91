# Host port development testbenches

These benches check the host port (`host`): the QSPI slave, the control and
engine sides of the register file, the posted queue and the statistics. They
are run with `make -C tests/unit_rtl/host <target>` and build under
build/host, or under the folder given as `BUILD=`, with `JOBS` compile jobs
(3). `make unit-rtl` runs lint, tb and x.

| Target | Bench | Checks |
|---|---|---|
| lint | | Verilator lint of `host` and everything below it |
| tb | host_tb.sv | a QSPI host model with the slave output timing and bus ownership checked, clock phases from `SEED`, models of the scheduler and the banks; identification, auto-increment, CONTROL, burst reads and writes, per-port reset values and LEAD_TIME, cut-short writes and unknown commands, posted batches held by a busy port, batches with an entry of another port, a full queue and an exactly full one, table reads, alarms and irq_n, statistics under random traffic including several amounts of one port within one sweep, miss counts of 1 to 3 a cycle and 30 misses of one port within one sweep, engine and control resets in mid-transaction and accesses in the first cycles after each reset |
| x | host_x_tb.sv | a four-state run in Icarus: every control output known after both resets and after an ID read, and the ID value |

`make -C tests/unit_rtl/host -j4 ooc` places and routes `host` out of context
on seeds 1 to 4 with the clock targets of `ooc_clocks.py`. It is not part of
unit-rtl.

tb passes only on exit status 0 and a line `PASS host_tb`, x on a line
`PASS host_x_tb`. Verilator 5.046 loses the fork synchronizers of a long
initial block when it splits it into functions, so host_tb is compiled as one
function, which takes about 70 s of one core.

## Beyond the top-level testbench

The top-level testbench runs two-state and reaches the host port only through
the pins and the real engine. host_tb places requests at chosen cycles around
each reset, fills the posted queue exactly and brings two word amounts, and
thirty misses, of one port within one statistics sweep, which the pins cannot
bring that close. The four-state run covers the host RTL, where the gate-level
run of the whole design covers the netlist.

## Planted faults

| Target | Change in a copy of the RTL | Failure seen |
|---|---|---|
| lint | `host_posted.sv`, queue depth compared without its 7-bit cast | WIDTHEXPAND on line 76 |
| tb | `host_registers.sv`, a W1C write of ALARM clears every flag | `FAIL ...: W1C clears only the ones: read 0x00000000, expected 0x0000007b` |
| tb | `host_statistics.sv`, the miss counters 2 bits wide like the map counters | `FAIL ...: statistics after a burst of misses, port 7 counter 4: read 0x00000007, expected 0x00000023` |
| x | `host_ctrl.sv`, CONTROL keeps its value through the control reset | `FAIL 330000: unknown control output: oe 0 soft x xxx xxx ...` |
