# MAPS_SENT at the transmitters and the counter read lag

## Cause

The streamer counted a map in MAPS_SENT when it wrote the trailer into the TX
FIFO. The transmitter drops every word of its FIFO while it trains, and a
transmitter reset empties the FIFO, so a trailer written shortly before either
was counted although the MAC never received it. The streamer sees training
up to four engine cycles after the transmitter starts it, and any trailer
still waiting in the FIFO at that moment was lost the same way.

## Fix

Each transmitter flips a toggle of the port when the last beat of a trailer
enters the serializer (`link_tx.sv`). The four toggles of a link cross into the
engine domain through two flops each (`u_trailer_sync`), and an edge detect in
`dba_link.sv` gives the statistics one event per trailer. The streamers' own
count of trailers written is no longer connected at the top level. The
interface chapter, section Register map, states the new count and the read
lag of MAPS_SENT (130 engine cycles, 1.44 µs).

| Figure | Before (release 2.0, c4514cd) | After (4f5ba59) |
|---|---|---|
| MAPS_SENT counts a map at | trailer written into the TX FIFO | last trailer beat into the serializer |
| crossings-check endpoints | 470 in 26 clock pairs | 482 in 26 clock pairs |
| LUT4 after synthesis | 36,027 | 36,089 |
| TRELLIS_FF after synthesis | 41,986 | 42,043 |
| CI testbench group | 82 entries | 84 entries, all passing |

The figures before the change are those of the README and the release 2.0
record and were not run again here.

```
$ make crossings-check
crossings: 482 endpoints in 26 clock pairs, 0 failures
$ python3 tools/crossings.py build/full/dba_top.json --crossings <list without the u_trailer_sync row>
  UNLISTED u_link0.u_trailer_sync.first_TRELLIS_FF_Q
```

## Checks

A scratch bench of `link_tx` alone, not kept, queued three maps with the peer
locked and counted three toggle flips. It then queued six maps of one port and
reported the peer out of lock a few cycles later. One trailer left before the
training started and flipped the toggle, and the other five were read and
dropped without a flip. The count at the FIFO write would have taken all six.

`counter_read_lag` (CI group) reads MAPS_SENT after each trailer that the MAC
receives while the host port is free, with the read's last address nibble
sampled 0.60 to 1.65 µs after the trailer's last bit reached the MAC. A read at
or beyond the chapter's 1.44 µs must show the map, and every read must agree
with the maps the MAC received.

```
2553.399 us  note 212 trials: a read missed its map at up to 0.900 us after the trailer at the pins,
             and every read from 0.950 us on showed it, bound 1.440 us
 304.319 us  ERROR port 8: the read 0.700 us after the trailer's last bit at the pins missed the map,
             bound 0.700 us                                   (counter_read_lag_tight, +lag_bound_ns=700)
```

The TX FIFO's assertion that no word meets a held write side fired on a copy
whose streamer ignores its copy of the in-reset flag and training level
(`tests/cases/removal_tx_fifo_held_write.patch`, last line of
`tests/tb/removals.txt`, run by `tools/removals.py --list` with a list of that
line alone):

```
[271417777] %Error: async_fifo.sv:169: Assertion failed in tb.tb_top.dut.u_link0.u_tx_fifo:
            async_fifo: a word written while the write side is held
caught map_abandon_counted (265 s)
```

A copy whose statistics sweep visits a counter only every other cycle
(`tests/cases/removal_counter_sweep_halved.patch`, the line after it) fails
`counter_read_lag` on its bound, with reads missing their maps up to the
longest offset read:

```
 305.119 us  ERROR port 8: the read 1.500 us after the trailer's last bit at the pins missed the map,
             bound 1.440 us
FAIL counter_read_lag: 30 errors
```

Run at commit 4f5ba59, whose RTL is that of 105bffa, with `make tb-ci
TB_JOBS=2` (84 passed, 19 min 52 s),
`make crossings-check`, the host and link benches of `make unit-rtl` (ten
verdicts, all PASS) and `make lint`.

Out of context at commit fe106bb (`make -C tests/unit_rtl/link ooc-link_tx
ooc-dba_link SEED=1`), the transmitter alone routes at 263.23 MHz against its
200 MHz target with 284 LUT4 and 296 flip-flops (274 and 289 in the link
transmitter record). The whole link keeps its worst transmit path on the TX
FIFO block RAM output as before, and the worst path from the transmit clock
into the engine clock is a Gray pointer bit at 1.15 ns, so no trailer toggle
is slower.

```
Info: Max frequency for clock 'tx_sclk': 191.86 MHz (FAIL at 200.00 MHz)   # 150 MHz in the design
Info:   clk-to-q  4.26  4.26 Source u_tx_fifo.memory.0.0.DOB1
Info: Max frequency for clock 'eng_clk': 225.84 MHz (PASS at 120.00 MHz)
Info: Max frequency for clock 'rx_sclk': 245.22 MHz (PASS at 200.00 MHz)
```

## Not shown

No top-level test starts training in the middle of a map, so the exact count
under training is shown only by the scratch bench. A transmitter reset in the
cycle after the counted beat is taken not to cut the word in the ODDRX2F, as
the simulation model behaves. The read lag is timed from the SCK edge, so the
host read path inside the design counts in the design's favour, and the
serializer latency between the counted beat and the pins is left out. With one
read in flight at a time the sweep stays near its 104-cycle minimum, so the
122-cycle sweep with host reads at their limit was not reached. Only MAPS_SENT
is timed, because no other counter's event is seen at the pins. The whole
design was synthesized but not placed and routed, so the new crossing's bound
and the route from each link's edge detect to the statistics were not checked
on a routed netlist.

# Maps dropped after their trailer reached the TX FIFO

## Cause

With MAPS_SENT counted at the transmitter, a map whose trailer was already in
the TX FIFO when training or a transmitter reset began was counted nowhere.
The streamer counts only the map it is still sending and a trailer still in
its own queue, and the transmitter dropped the rest without a sign, so such a
map was missing from DEADLINE_MISSES although its MAC never received it.

## Fix

Every trailer written into the TX FIFO now has exactly one outcome. The
transmitter flips a toggle per port for a trailer sent on time, one for a
trailer sent late and one for a trailer that training drops (`link_tx.sv`).
The dropped toggles cross through `u_dropped_sync`, the sent toggles through
`u_trailer_sync` as before. A transmitter reset empties the FIFO without a
read, so `dba_link.sv` keeps a count per port of trailers written and neither
sent nor dropped, and the trailers still counted when the FIFO's write side
leaves the reset are lost. Dropped and lost maps wait in a count per port in
`dba_top.sv` and join the scheduler's misses one a cycle, because the
statistics and the alarm take at most three misses of a port a cycle.

The streamer already counts a trailer late when it enters the FIFO. It now
sets bit 61 of such a trailer's payload in the FIFO (a reserved bit, cleared by
the transmitter before the word goes out), and a marked trailer is left out of
the dropped toggle and the count in flight, so its map counts once. The
streamer's abandon and drop counts cover only maps whose trailer never reached
the FIFO, so they do not meet the new count.

| Figure | Before (c3a4210) | After (95377f8) |
|---|---|---|
| map dropped by training with its trailer in the TX FIFO | no count | +1 in DEADLINE_MISSES |
| map lost in a transmitter reset with its trailer in the TX FIFO or the transmitter | no count | +1 in DEADLINE_MISSES |
| such a map counted late at the FIFO write | +1 | +1, not again |
| crossings-check endpoints | 482 in 26 clock pairs | 506 in 26 clock pairs |
| LUT4 after synthesis | 36,089 | 36,575 |
| TRELLIS_FF after synthesis | 42,043 | 42,559 |
| CI testbench group | 84 entries, all passing | 84 entries, all passing |

The figures before the change are those of the first record above (4f5ba59,
whose RTL is that of c3a4210) and were not run again here. The 24 new
endpoints are the dropped and late toggles of the three links.

```
$ make crossings-check
crossings: 506 endpoints in 26 clock pairs, 0 failures
$ python3 tools/crossings.py build/full/dba_top.json --crossings <list without the u_dropped_sync row>
  UNLISTED u_link0.u_dropped_sync.first_TRELLIS_FF_Q        (12 endpoints unlisted, exit 1)
```

## Checks

`make tb-ci TB_JOBS=2` passed all 84 entries at 95377f8 (about 18 min with the
build), among them training_drops_queued_words, transmitter_training,
tx_fifo_full, map_abandon_counted, map_abandon_second_dispatch,
control_reset_abandon, the four reset entries and counter_read_lag. `make lint`
is clean, and the link benches `tx` and `link` of `make unit-rtl` pass.

None of those entries drops or loses a trailer that has reached the TX FIFO. A
copy of 95377f8 whose statistics ignore the new misses, with a print at each
of them, passed training_drops_queued_words, transmitter_training,
tx_fifo_full, map_abandon_counted, control_reset_abandon, reset_engine,
reset_transmitter, reset_pin, link_loss_one_direction and
model_status_during_training and printed nothing. No existing entry is
therefore sensitive to the count, and no removal line was added.

The removal lines of the streamer's own counts still fail their tests on the
new design (`tools/removals.py` with a list of lines 15 and 16 of
`tests/tb/removals.txt`, RTL of 95377f8), so neither count was taken over by
the transmitter's:

```
caught map_drop_counted (178 s): port 1: DEADLINE_MISSES moved by 12 over 13 computed maps, 12 sent and 1 dropped, each a miss
caught map_abandon_counted (226 s): port 0: DEADLINE_MISSES moved by 0, 1 expected for the abandoned map
```

A scratch bench of `dba_link` alone, not kept, wrote maps of the four ports
into the TX FIFO at one word per engine cycle, some trailers marked late, and
took the peer's lock away, and later reset the transmitter, with words queued.
Every unmarked trailer ended once (sent, dropped or lost), a marked one only by
being sent, no marked bit reached the serializer, and every count of trailers
in flight returned to zero:

```
paced: trailers 8 (1 marked late), sent 8 (1 late), dropped 0, lost 0, flag on the wire 0
training: trailers 32 (4 marked late), sent 20 (3 late), dropped 11, lost 0, flag on the wire 0
reset: trailers 56 (9 marked late), sent 31 (5 late), dropped 11, lost 10, flag on the wire 0
PASS
```

The same bench failed on a transmitter that flips the dropped toggle for
marked trailers too (`FAIL training`, 12 dropped), and on a link whose count
never sees the end of the hold (`FAIL reset`, trailers still in flight 2 2 3 3).

`make netlist` fails at 95377f8, as it has since 105bffa, because the list of
registers with an RTL initial value in `flow/netlist.mk` lacks the
transmitter's toggles (trailer_flip then, sent_flip, late_flip and
dropped_flip now):

```
registers with an RTL initial value: arrival_accepted arrival_toggle divider dropped_flip format_toggle
last_peer last_toggle late_flip sent_flip, listed: arrival_accepted arrival_toggle divider format_toggle
last_peer last_toggle
```

With the three names added on the command line (`make -j2 netlist-smoke
NETLIST_INITIALIZED="arrival_accepted arrival_toggle divider dropped_flip
format_toggle last_peer last_toggle late_flip sent_flip"`), both four-state
runs pass, every output known from 0.143 µs. `flow/netlist.mk` itself is not
changed here.

## Not shown

No top-level entry starts training or a transmitter reset with a trailer in the
TX FIFO, so the new count is shown at the top level by no test, and in
`dba_link` only by the scratch bench, which drives the FIFO itself and forces
the transmitter's copy of the lock state. The delays of the count (eight engine
cycles after the read of a dropped trailer, from the fourth cycle after the
hold for lost ones) are derived from the RTL, not measured. That every toggle
of a trailer sent or dropped before a transmitter reset arrives before the
write side leaves its hold rests on the FIFO's reset handshake, not on a
bound of its own. The bit 61 mark adds a LUT to the streamer's write path into
the TX FIFO and the trailer decode in `dba_link.sv` sits on the same wires;
neither the whole design nor `dba_link` was placed and routed after the
change. An outcome of a trailer from before an engine reset that arrives after
it still counts, as for MAPS_SENT. A map discarded whole while the transmitter
trains or is in reset still counts in neither counter.
