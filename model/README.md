# Reference model

The reference model computes the grant maps of one port bit-exactly from the
same table words and reports that the engine reads, following the allocation
rules of the specification. It also packs and checks the MAC link words and the
table words. The library `dba_model` holds no I/O, so the Verilator testbench
links it directly. The command-line tool `dba_model_cli` runs plain-text cases
through the library.

## Build

The folder builds on its own or through `add_subdirectory(model)` from the
repository root. A standalone build defaults to `Release` with `-O2`.

```
cmake -S model -B build/model-cpp -G Ninja
cmake --build build/model-cpp
build/model-cpp/dba_model_cli run CASEFILE
```

It needs a C++20 compiler (g++ 12 is used) and CMake 3.20 or later.

## Library

Everything is declared in `include/dba_model.hpp`, namespace `dba`.

| Function | Result |
|---|---|
| `compute_port` | one computation of a port, with context write-back and rotating start update in place |
| `apply_config` | new port parameters, clearing the rotating start when n changes |
| `crc8`, `crc32_mpeg2` | link word and map checks |
| `make_word`, `word_type`, `word_seq`, `word_payload`, `word_crc_ok` | 80-bit link words |
| `word_beats`, `beats_word`, `word_lane_bits`, `lanes_word` | beats and lane bit streams of a word |
| `pack_*`, `unpack_*` | link payloads and table words (data bits, no ECC) |
| `map_payloads` | header, records and trailer of a map, with the map CRC |

A computation is static when the mode is not `dynamic` or the port's `static`
bit is set. Every record carries g1, g2 and g3 next to the fields sent on the
link, and `first_of_onu` marks the records before which the builder inserts the
burst overhead. The poll flag is set only when the polling grant itself was
made, so a polled slot whose g1 is 0 but which gains g2 or g3 carries poll = 0.
`MapResult.end` is the final start time of the timeline and `idle` is C minus
`end`.

A slot whose SLA word has `lb` set is in the latency-bound class. Its weight w
is the bucket depth in units of 64 words, and the bucket is held in
`Context.bucket`. `MapResult.latency_bound` counts, for one computation, the
words of g1 drawn from credit by such slots (`credit_words`, the sum of a_used)
and the slots of a dynamic computation whose unmet demand after pass 1 is
nonzero (`shortfalls`), whether credit or capacity fell short. These are the
registers LB_CREDIT_WORDS and LB_SHORTFALLS of one computation.
`PortState.latency_bound_totals` sums both over every computation of the port
and wraps at 32 bits. Both stay 0 on a port without the class. The model has no
time, so the totals change at the end of each computation, where the registers
count. Every table word is taken as read without error, so the model
does not represent a row read with an uncorrectable word, for which the engine
writes bucket 0 and counts nothing.

Two inputs are taken as the hardware would see them. Rate fields are masked to
18 bits, demand to 24 bits, the bucket to 20 bits, Alloc-ID to 14 bits and the
burst profile to 2 bits.
A stored rotating start that is not below n, or that names a slot which does
not begin an ONU, is replaced by 0 before pass 3, because a sweep from the
middle of an ONU would emit that ONU in two runs and insert its burst overhead
twice. Slot 0 always begins an ONU, n above 512 is taken as 512 and n = 0 gives an
empty map.

## Case files

A case is read line by line. Text after `#` is a comment and blank lines are
ignored. Numbers are decimal or `0x` hexadecimal and must fit the field width
of the specification. A slot argument is one slot (`5`) or an inclusive range
(`0-127`). Any line that cannot be parsed stops the run with exit status 2 and
the line number.

| Line | Keys | Effect |
|---|---|---|
| `port KEY=VALUE...` | `index` (0 to 11), `n`, `capacity`, `overhead`, `static`, `poll_interval`, `poll_words` | changes the port parameters through `apply_config` |
| `slot S KEY=VALUE...` | `alloc`, `onu`, `first`, `valid`, `profile`, `f`, `a`, `m`, `w`, `na`, `lb` | changes the ID and SLA words of the slots |
| `context S KEY=VALUE...` | `frac_f`, `frac_a`, `frac_m`, `poll_age`, `last_grant`, `bucket` | presets context words |
| `start S` | | presets the rotating start |
| `frame KEY=VALUE...` | `number`, `mode` (`dynamic`, `static_host`, `static_loss`), `repeat` | opens a frame block |
| `report S DEMAND` | | a present report for the slots in the open block |

Keys left out keep their current value. A port starts with the reset values of
the per-port registers, and every table word starts at zero (slot not valid).

A frame block runs from its `frame` line to the next `frame` line or the end of
the file, and it is computed at its end, so provisioning lines inside a block
take effect before its computation, like a batch applied between computations.
The block is computed `repeat` times (default 1) with the same reports. Frame
numbers start at 0 and count up unless `number` sets them. The mode is reported
as `static_host` when the port's `static` bit is set. The generation starts at 0
and advances by one for a block after the first that holds `port` or `slot`
lines, and by one more when the mode enters or leaves `static_loss`.

```
port n=4 capacity=100 overhead=2
slot 0 alloc=256 first=1 valid=1 f=40 a=80 m=400 w=1 na=1
slot 1 alloc=257 valid=1 m=400 w=3 na=1
slot 2 alloc=258 first=1 valid=1 a=40 m=200
frame
report 0 50
report 1 60
report 2 30
```

## Output

Each computation prints a frame line, one line per record in emission order and
an end line.

```
frame 0 mode dynamic generation 0 slots 4 capacity 100 overhead 2
frame 0 slot 0 alloc 256 start 2 size 44 flags R-O profile 0 g1 30 g2 14 g3 0
frame 0 slot 1 alloc 257 start 46 size 42 flags R-- profile 0 g1 0 g2 42 g3 0
frame 0 slot 2 alloc 258 start 90 size 10 flags R-O profile 0 g1 10 g2 0 g3 0
frame 0 end 100 idle 0 records 3 rotating_start 0
```

The three flag characters are `R` for report_request, `P` for poll and `O` for
the first record of an ONU, each `-` when clear. The `rotating_start` is the
value after the computation. When a valid slot below n has `lb` set, the end
line is followed by the counts of the computation (`frame F latency_bound
credit_words .. shortfalls ..`). With `--contexts` the context word of every
valid slot below n follows (`frame F context S frac_f .. frac_a .. frac_m ..
poll_age .. last_grant ..`), and the line of a slot with `lb` set ends with
`bucket ..`. With `--payloads` the map payloads follow
as 16 hexadecimal digits (`frame F payload K HEX`), header first and trailer
last, with the port's local index and the printed generation.
