# Full-length testbench runs

The full-length group of the top-level testbench was run against the design of
commit 1c7b741, with the testbench of this record. Each run simulates 3.5 ms
with 125 µs frames: reset, the port registers over QSPI with the ID and SLA
tables preloaded, two frames to settle and 24 measured frames. All 6,144
Alloc-IDs are provisioned and every one of them reports in every window.
LEAD_TIME is 990 cycles, the 10 µs lead and the 1.0 µs MAC receive allowance.
Every grant record, trailer count and map CRC is compared with the reference
model, 312 maps and 159,744 records a run. All nine runs passed. At the end
DEADLINE_MISSES read 0 on every port, and ECC_CORRECTED and ECC_UNCORRECT
read 0.

```
make -f tests/tb/tb.mk tb-full TB_BUILD=build/tb-full TB_JOBS=6
```

The group took 1 min 31 s of wall time on six cores, 35 to 54 s a run at 65 to
100 µs of simulated time per second. Logs, slack files and table files are in
`build/tb-full/full/runs` and are not kept.

## Issue rate and slack

The issue rate is granted bank reads over the lane cycles of passes 1 and 3 in
which a read was wanted, counted over the 24 measured frames. The testbench
README, section Simulation hooks, says what is and is not counted. Slack is the
time from the last word of a map at the MAC model to its boundary less
LEAD_TIME, from three frames after provisioning, 25 or 26 maps per port. It is
the margin on 114.0 µs after the boundary at the pins. The stagger is how far
the boundaries of link 2 lie ahead of those of links 0 and 1.

| Run | Stagger µs | Issue rate | Reads / lane cycles | Link 0 min µs | Link 1 min µs | Link 2 min µs |
|---|---|---|---|---|---|---|
| full_aligned | 0, offset clocks | 0.9993 | 294,912 / 295,107 | 32.47 | 31.34 | 31.93 |
| full_stagger | 0.1 | 0.9995 | 294,912 / 295,068 | 31.91 | 31.22 | 32.45 |
| full_stagger_1us | 1 | 0.9995 | 294,912 / 295,073 | 32.52 | 31.88 | 32.48 |
| full_stagger_2us | 2 | 0.9996 | 294,912 / 295,030 | 32.52 | 16.65 | 32.51 |
| full_stagger_10us | 10 | 0.9996 | 294,912 / 295,017 | 24.61 | 23.72 | 32.48 |
| full_stagger_40us | 40 | 0.9998 | 294,912 / 294,974 | 32.52 | 32.45 | 32.48 |
| full_stagger_80us | 80 | 0.9998 | 294,912 / 294,974 | 32.52 | 32.45 | 32.48 |
| full_stagger_106.9us | 106.9 | 0.9996 | 294,912 / 295,039 | 32.52 | 32.45 | 14.91 |
| full_stagger_123us | 123 | 0.9996 | 294,912 / 295,020 | 32.52 | 32.45 | 16.68 |

Every run stays far above the pass mark of 0.68 and the assumed 0.70 of the
Budgets chapter, section Deadline and issue rate, and no map missed its
deadline.

Minimum slack of every port, in µs, by stagger:

| Port | aligned | 0.1 | 1 | 2 | 10 | 40 | 80 | 106.9 | 123 |
|---|---|---|---|---|---|---|---|---|---|
| 0 | 84.07 | 84.11 | 84.11 | 84.11 | 76.25 | 84.11 | 84.11 | 84.11 | 84.11 |
| 1 | 66.87 | 66.31 | 66.92 | 66.92 | 59.05 | 66.92 | 66.92 | 66.92 | 66.92 |
| 2 | 49.67 | 49.12 | 49.72 | 49.72 | 41.81 | 49.72 | 49.72 | 49.72 | 49.72 |
| 3 | 32.47 | 31.91 | 32.52 | 32.52 | 24.61 | 32.52 | 32.52 | 32.52 | 32.52 |
| 4 | 83.94 | 83.95 | 83.92 | 68.25 | 75.32 | 84.05 | 84.05 | 84.05 | 84.05 |
| 5 | 66.31 | 66.25 | 66.28 | 51.05 | 58.12 | 66.85 | 66.85 | 66.85 | 66.85 |
| 6 | 48.54 | 48.45 | 49.08 | 33.85 | 40.92 | 49.65 | 49.65 | 49.65 | 49.65 |
| 7 | 31.34 | 31.22 | 31.88 | 16.65 | 23.72 | 32.45 | 32.45 | 32.45 | 32.45 |
| 8 | 84.07 | 84.08 | 84.11 | 84.11 | 84.11 | 84.11 | 84.11 | 66.51 | 68.28 |
| 9 | 66.33 | 66.84 | 66.88 | 66.91 | 66.88 | 66.88 | 66.91 | 49.31 | 51.08 |
| 10 | 49.13 | 49.65 | 49.68 | 49.71 | 49.68 | 49.68 | 49.68 | 32.11 | 33.88 |
| 11 | 31.93 | 32.45 | 32.48 | 32.51 | 32.48 | 32.48 | 32.48 | 14.91 | 16.68 |

The maps of a link leave one after another, 17.2 µs apart, so the last port of
each link always has the least slack. From full_stagger_106.9us:

```
    3344.350 us  note engine issue rate 0.9996 (294912 reads in 295039 lane cycles of passes 1 and 3)
    3344.350 us  note 264 maps from windows in which every slot reported, 0 from windows with a slot missing
port  maps  records  gaps  slack min us  slack mean us
  11    26    13312     0        14.912         31.201
link 2 MAC: sent 104868 words, 51018 reports (0 dropped, 0 corrupted), 108 markers (0 lost); received 104588 words, 104 maps (0 dropped), 0 CRC errors; frames dynamic 100 static 0 empty 12
simulated 3495.6 us in 34.5 s wall (101.22 us/s), 11587910 evaluations
PASS full_length
```

## Stagger sweep

The staggers of the list were chosen after a sweep across the frame with the
same binary, from 0 to 124 µs in 1 µs steps and in steps down to 0.05 µs
around each drop (141 runs, 26 minutes on six cores):

```
build/tb-full/full/obj/Vtb_top +test=full_length +case=tests/cases/tb_full_stagger.txt +stagger_us=S \
    +preload +dba_table_init=tables_S.txt +slack=slack_S.txt +timeout_us=5000
```

Every run passed, and the issue rate lay between 0.9994 and 0.9998. The slack
stays near 32 µs except in three ranges, where one link's windows close just
after the lanes have been taken by the other links' ports, so that link waits
a whole port computation:

| Stagger µs | Late link | Minimum slack µs |
|---|---|---|
| 1.9 to 18 | 1, from 3 µs also 0 | 16.55 at 1.9, rising to 31.68 at 18 |
| 90 to 106.9 | 2 | falling from 31.78 at 90 to 15.64 at 106.2, and 14.91 at 106.9 |
| 107 to 124 | 2 | falling from 31.71 at 107 to 15.68 at 124 |

Between 106.4 and 107 the result changes from run to run with the stagger
(16.68 at 106.6, 31.91 at 106.8, 14.91 at 106.9, 31.76 at 106.95), and in
full_stagger_106.9us only one map in 25 of port 11 has the low slack, the
others about 31.9 µs. This is the race between the windows of link 2 closing
and the first lane round ending, decided by a few cycles of marker and clear
timing.

The ingest hold after each marker spreads the four windows of a link over about
2 µs, so with link 2 only 0.1 or 1 µs ahead its windows interleave with those
of links 0 and 1, and the case that the budget derives for a 0.1 µs stagger
appears from 1.9 µs. The shape is the one the budget describes, one port
computation of waiting, two passes and four maps. Its formula at the measured
rate gives the last word at (2,560 / 0.9996 + 276) / 90 MHz + 68.87 µs =
100.39 µs after the boundary. The worst map measured reached the MAC at
99.09 µs, FIFO and serializer latency included, 1.3 µs earlier. The aligned
formula at 0.9993 gives 84.74 µs, and the worst aligned map arrived at
82.66 µs, 2.1 µs earlier. At these rates the budget keeps 13.41 µs (staggered)
and 29.06 µs (aligned) against its 113.8 µs.

## Testbench faults found

Both faults were found on commit 522db69 and fixed in the testbench before the
runs above. The first full_aligned run, with six measured frames, dropped 956
reports a link. The MAC model schedules each report at the end of its burst but
at most 95% into the frame. In a full timeline every burst that ends in the last
5% makes its report due 6.25 µs before the boundary, all at once, and 70 to 80
of them per port and frame missed the boundary. The full-length test now
spreads the reports at random over the first 90% of the window
(`+report_spread=0` restores the old timing) and fails if a report is dropped
or a map comes from a window in which a slot did not report.

The new preload smoke test failed on ports 8 to 11 at frame 0. Link 2 of
`tb_basic` starts at frame 0xfffffff8, and the MAC model dropped its record of
window 0xfffffffe at boundary 0xffffffff, because it compared
`first + 16 < frame` in wrapping arithmetic. The scoreboard then expected a map
without reports. It now removes a window by its age modulo 2^32. Without
preloaded tables the maps around the wrap were empty, so the fault was hidden.
The figures before the report fix below come from `+report_spread=0` on
1c7b741.

| Run | Before | After |
|---|---|---|
| full_aligned, 24 frames, reports dropped per link | 1,417 to 1,456 | 0 |
| full_aligned, 24 frames, maps from a window with a slot missing | 110 of 264 | 0 of 264 |
| preload (tb_basic) | 36 errors, ports 8 to 11 frame 0 | pass |

## Checks seen to fail

| Input | Check that failed |
|---|---|
| bit 2 of the first SLA word flipped before encoding (`+table_init_fault=data`), CI case and full_aligned | record comparison |
| SLA words of two contexts swapped (`+table_init_fault=context`), CI case and full_aligned | record comparison |
| bit 5 of the first SLA codeword flipped after encoding (`+dba_table_flip=5`), CI case and full_aligned | ECC_CORRECTED reads 2 |
| unreadable, out-of-range, too wide or repeated table lines, missing file | preload stops with `$fatal` |
| reports at the end of their bursts (`+report_spread=0`) | 110 maps from windows with 440 to 451 of 512 slots reporting, reports dropped |
| `+issue_pass=1.0` on full_aligned | issue rate 0.9993 below the pass mark |
| full_aligned built without `DBA_PROBES` | probes saw no lane cycle |
| a planted fault with `caught=` naming another check | run list reports FAIL |

## Not run or not checked

No bank-conflict pattern worse than these runs was constructed. A lane that
loses a bank retries it in the next cycle and then runs one bank behind the
winner, so two sweeps that line up part again after one lost cycle. The lost
cycles were 0.02 to 0.07% of the counted lane cycles in these runs. Host table
reads, which win a bank after 14 cycles of waiting, were not issued during the
measured frames. One seed (97) was run. The stagger runs use clocks without
offset, and only full_aligned has offset clocks (150, −80 and 20 ppm, with
5 ppm of drift). No link loss, reset or SLA write happens in these runs, and no
coverage was collected. A bank pipeline with registered grants, which is not in
1c7b741, changes the read path that sets the issue rate. The runs were
repeated with it, below.

## Registered grants

The same nine runs, with the same testbench and command (`TB_JOBS=5`), were
repeated on the bank pipeline with registered grants, in the commit that adds
this section. All nine passed, with every grant compared.

| Run | Issue rate | Reads / lane cycles | Least slack µs |
|---|---|---|---|
| full_aligned | 0.9955 | 294,912 / 296,234 | 31.18 |
| full_stagger | 0.9957 | 294,912 / 296,192 | 31.08 |
| full_stagger_1us | 0.9956 | 294,912 / 296,201 | 31.82 |
| full_stagger_2us | 0.9957 | 294,912 / 296,177 | 16.55 |
| full_stagger_10us | 0.9958 | 294,912 / 296,162 | 23.62 |
| full_stagger_40us | 0.9958 | 294,912 / 296,164 | 32.42 |
| full_stagger_80us | 0.9958 | 294,912 / 296,164 | 32.42 |
| full_stagger_106.9us | 0.9956 | 294,912 / 296,219 | 14.75 |
| full_stagger_123us | 0.9956 | 294,912 / 296,211 | 16.58 |

The issue rate is about 0.004 lower than at 1c7b741 and the least slack
0.17 µs lower; the lost cycles were not broken down by cause. The stagger sweep was not repeated.

