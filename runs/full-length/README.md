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

Every run stays far above the pass mark of 0.68 that the Budgets chapter,
section Deadline and issue rate, gave at the time and above its assumed 0.70,
and no map missed its deadline. The pass mark is now 0.72, and the section Pass
mark of 0.72 below measures against it.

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

For the runs above, no bank-conflict pattern worse than these was
constructed. A lane that loses a bank retries it in the next cycle and then
runs one bank behind the winner, so two sweeps that line up part again after
one lost cycle. The lost cycles were 0.02 to 0.07% of the counted lane cycles
in these runs. Host table
reads, which win a bank after 14 cycles of waiting, were not issued during the
measured frames. One seed (97) was run. The stagger runs use clocks without
offset, and only full_aligned has offset clocks (150, −80 and 20 ppm, with
5 ppm of drift). No link loss, reset or SLA write happens in these runs, and no
coverage was collected. A bank pipeline with registered grants, which is not in
1c7b741, changes the read path that sets the issue rate. The runs were
repeated with it, below.

## Registered grants

The same nine runs, with the same testbench and command (`TB_JOBS=5`), were
repeated on the bank pipeline with registered grants, at commit f63e72f. All
nine passed, with every grant compared.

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

## Pass mark of 0.72

The deadline budget now takes the first window close of a link from the MAC
pins, which raises the pass mark of the issue rate to 0.72. The full and worst
groups were run on commit 0c13d97 with the testbench of that commit, built with
`DBA_PROBES` by Verilator 5.046. The full group is the nine runs above and
full_worst, and the worst group is full_worst and full_worst_refused_read.

```
make -f tests/tb/tb.mk tb-full BUILD_DIR=... TB_JOBS=6
make -f tests/tb/tb.mk tb-worst BUILD_DIR=... TB_JOBS=6
```

All ten runs of the full group passed, with every grant record, trailer count
and map CRC compared with the reference model. In the worst group full_worst
passed, and full_worst_refused_read failed on its host read check, as it must
(section Worst bank-conflict pattern). The register check at the end of every
passing run fails on a nonzero DEADLINE_MISSES on any port and on nonzero ECC
counters, and it passed in all ten. No map in the slack files has negative
slack (300 maps a run, 304 in full_stagger_10us).

The build took 26 s from an empty compiler cache. tb-full took 39 s of wall
time on six cores, 19 to 20 s a run at 175 to 185 µs of simulated time per
second, and tb-worst 20 s. Both groups write full_worst into the same run
folder, so tb-full was run a second time after tb-worst. On the shared machine
that took 53 s, 21 to 32 s a run, and full_worst gave the same log and slack
file as in tb-worst. The figures below come from that second tb-full and from
tb-worst.

### Issue rate and slack

The lost lane cycles are split by the probes. Other cycles are the two cycles
at the ends of every sweep in which the lane wants a read and sees no grant,
and they are 1,152 in every run (2 × 24 sweeps × 24 frames). No run lost a
cycle to write-back credits.

| Run | Stagger µs | Issue rate | Reads / lane cycles | Lost to lanes | Lost to host reads | Other | Least slack µs (port) |
|---|---|---|---|---|---|---|---|
| full_aligned | 0, offset clocks | 0.9957 | 294,912 / 296,188 | 124 | 0 | 1,152 | 31.11 (7) |
| full_stagger | 0.1 | 0.9958 | 294,912 / 296,163 | 99 | 0 | 1,152 | 31.02 (7) |
| full_stagger_1us | 1 | 0.9958 | 294,912 / 296,170 | 106 | 0 | 1,152 | 31.78 (7) |
| full_stagger_2us | 2 | 0.9957 | 294,912 / 296,184 | 120 | 0 | 1,152 | 16.52 (7) |
| full_stagger_10us | 10 | 0.9959 | 294,912 / 296,137 | 73 | 0 | 1,152 | 23.58 (7) |
| full_stagger_40us | 40 | 0.9959 | 294,912 / 296,140 | 76 | 0 | 1,152 | 32.38 (3) |
| full_stagger_80us | 80 | 0.9959 | 294,912 / 296,140 | 76 | 0 | 1,152 | 32.38 (3) |
| full_stagger_106.9us | 106.9 | 0.9957 | 294,912 / 296,184 | 120 | 0 | 1,152 | 14.71 (11) |
| full_stagger_123us | 123 | 0.9957 | 294,912 / 296,176 | 112 | 0 | 1,152 | 16.55 (11) |
| full_worst | 106.9 | 0.9954 | 294,912 / 296,275 | 211 | 0 | 1,152 | 15.65 (11) |
| full_worst_refused_read, 4 frames | 106.9 | 0.9956 | 49,152 / 49,370 | 26 | 0 | 192 | 32.05 (11) |

Every run clears the pass mark of 0.72 by more than 0.27. The least slack of
all maps is 14.71 µs, on port 11 in full_stagger_106.9us, and in that run only
one map of port 11 (frame 3017) is that low:

```
    3344.350 us  note engine issue rate 0.9957 (294912 reads in 296184 lane cycles of passes 1 and 3)
    3344.350 us  note lost lane cycles 1272: 120 to lane conflicts, 0 to host reads, 0 to write-back credits, 1152 other
  11    26    13312     0        14.712         31.052
```

Least slack of every port, in µs, by stagger. The refused-read run has no
slack file, and its column comes from the summary of its log.

| Port | aligned | 0.1 | 1 | 2 | 10 | 40 | 80 | 106.9 | 123 | worst | refused read |
|---|---|---|---|---|---|---|---|---|---|---|---|
| 0 | 84.03 | 84.02 | 84.02 | 84.02 | 76.15 | 84.02 | 84.02 | 84.02 | 84.02 | 84.48 | 84.48 |
| 1 | 66.83 | 66.22 | 66.82 | 66.78 | 58.92 | 66.78 | 66.78 | 66.78 | 66.78 | 67.28 | 67.28 |
| 2 | 49.63 | 49.02 | 49.62 | 49.58 | 41.72 | 49.58 | 49.58 | 49.58 | 49.58 | 50.08 | 50.08 |
| 3 | 32.43 | 31.82 | 32.42 | 32.38 | 24.52 | 32.38 | 32.38 | 32.38 | 32.38 | 32.88 | 32.88 |
| 4 | 83.91 | 83.88 | 83.88 | 68.12 | 75.18 | 84.02 | 84.02 | 84.02 | 84.02 | 84.02 | 84.05 |
| 5 | 66.14 | 66.08 | 66.18 | 50.92 | 57.98 | 66.82 | 66.82 | 66.82 | 66.82 | 66.82 | 66.85 |
| 6 | 48.31 | 48.22 | 48.98 | 33.72 | 40.78 | 49.62 | 49.62 | 49.62 | 49.62 | 49.62 | 49.65 |
| 7 | 31.11 | 31.02 | 31.78 | 16.52 | 23.58 | 32.42 | 32.42 | 32.42 | 32.42 | 32.42 | 32.45 |
| 8 | 83.99 | 84.05 | 84.08 | 84.08 | 84.08 | 84.08 | 84.08 | 66.31 | 68.15 | 67.25 | 83.65 |
| 9 | 66.19 | 66.81 | 66.85 | 66.88 | 66.85 | 66.85 | 66.88 | 49.11 | 50.95 | 50.05 | 66.45 |
| 10 | 48.99 | 49.61 | 49.65 | 49.68 | 49.65 | 49.65 | 49.65 | 31.91 | 33.75 | 32.85 | 49.25 |
| 11 | 31.79 | 32.41 | 32.45 | 32.48 | 32.45 | 32.45 | 32.45 | 14.71 | 16.55 | 15.65 | 32.05 |

Against the registered-grant runs of f63e72f the issue rate rose by 0.0001 to
0.0002 and the least slack fell by 0.03 to 0.07 µs. The design changed in 17
commits between the two, and the cause was not isolated.

| Run | Issue rate f63e72f | Issue rate 0c13d97 | Least slack f63e72f µs | Least slack 0c13d97 µs |
|---|---|---|---|---|
| full_aligned | 0.9955 | 0.9957 | 31.18 | 31.11 |
| full_stagger | 0.9957 | 0.9958 | 31.08 | 31.02 |
| full_stagger_1us | 0.9956 | 0.9958 | 31.82 | 31.78 |
| full_stagger_2us | 0.9957 | 0.9957 | 16.55 | 16.52 |
| full_stagger_10us | 0.9958 | 0.9959 | 23.62 | 23.58 |
| full_stagger_40us | 0.9958 | 0.9959 | 32.42 | 32.38 |
| full_stagger_80us | 0.9958 | 0.9959 | 32.42 | 32.38 |
| full_stagger_106.9us | 0.9956 | 0.9957 | 14.75 | 14.71 |
| full_stagger_123us | 0.9956 | 0.9957 | 16.58 | 16.55 |

The budget's staggered formula at the rate of full_stagger_106.9us gives the
last word at 2.27 µs + (2,560 / 0.9957 + 282) / 90 MHz + 68.87 µs = 102.84 µs
after the boundary. The worst map of that run reached the MAC at
114.0 − 14.71 = 99.29 µs, 3.55 µs earlier. The aligned formula at 0.9957 gives
87.30 µs, and the worst aligned map arrived at 82.89 µs, 4.41 µs earlier. At
these rates the budget keeps 10.96 µs (staggered) and 26.50 µs (aligned)
against its 113.8 µs.

## Worst bank-conflict pattern

The case `tests/cases/tb_full_worst.txt` is written by
`tests/tb/worst_pattern.py` (seed 97, six measured frames a search run, one
round over the twelve ports), and the case was used as committed. All 6,144
Alloc-IDs report in every window. Every slot is capped at F + A except one tail
slot per port, which takes the whole pass 3 remainder, so the rotating start
stays on the slot after it and fixes the bank on which pass 3 begins. On ports
0 to 11 those banks are 4, 1, 3, 4, 0, 0, 0, 0, 0, 2, 0 and 1. Ports 4, 5, 7
and 8 hold a weighted slot, so their lanes divide before pass 2. The
boundaries of link 2 lie 106.9 µs ahead of links 0 and 1. While the probes
count, the host writes TABLE_CMD for a read of context 0 as fast as the QSPI
model allows, and every read must reach a bank.

```
    3346.250 us  note engine issue rate 0.9954 (294912 reads in 296275 lane cycles of passes 1 and 3)
    3346.250 us  note lost lane cycles 1363: 211 to lane conflicts, 0 to host reads, 0 to write-back credits, 1152 other
    3346.250 us  note write-back requests lost at port B 0, host reads 1935 (0 forced, 0 bank cycles held off)
    3346.250 us  note host read load: 1935 table reads of 0x20000 commanded
```

Per frame, against the Budgets chapter, section Bank conflicts:

| Figure | Bound | full_worst |
|---|---|---|
| lane reads | 12,288 | 12,288 |
| cycles without a grant at the ends of the sweeps | 48 | 48 |
| conflicts after sweep starts, at most | 72 | 8.8 lost to lanes |
| forced host reads, at most | 25 | 0 |
| lane cycles lost to forced reads, at most | 200 | 0 |
| host table reads, at most | 90 | 80.6 |
| lost lane cycles | 320 | 56.8 |
| issue rate | 0.974 lowest | 0.9954 |

The measured rate stays above the bound, as it must, but the pattern comes
nowhere near it. Beyond the sweep ends it loses 8.8 lane cycles a frame, where
the bound allows 272, and it forces no host read at all, so the 200 cycles that
forced reads take in the bound are not exercised by this run. Its rate is the
lowest of the group, yet only 0.0003 below full_aligned. The host reads came at
80.6 a frame rather than 90, because each TABLE_CMD write of the QSPI model
took about 1.55 µs (3,000 µs over 1,935 writes) against the 1.4 µs that the
bound counts. The stagger sweep below found more loss at other staggers with
the same pattern, a rate of 0.9952 at 1.75 µs and up to 16 forced reads in 24
frames between 3 and 17 µs, so the stagger of 106.9 µs at which the search
placed the pass 3 starts is not where they lose most.

full_worst_refused_read reads context 7000 for four frames. The interface
chapter refuses a table command for c ≥ 6,144 with error = 1, so the banks
grant none of its reads, and the run fails on the host read check that its
entry names:

```
     846.050 us  ERROR host read load: 322 table reads commanded, 0 granted by the banks
     848.400 us  ERROR host read load: TABLE_STATUS 0x00000002 after the last read
FAIL full_length: 2 errors
```

## Stagger sweep at 0c13d97

`tests/tb/stagger_sweep.py` runs one entry at every stagger of a grid from 0
to 124 µs in 1 µs steps, 125 runs, and then bisects each pair of neighbours
whose least slack differs by more than 2 µs while half the step is at least
0.05 µs, so from a 1 µs grid it stops at 0.0625 µs. The sweep at 1c7b741
needed 141 runs. At 20 to 32 s a run, about 140 runs on six cores take 8 to
13 minutes, well inside two hours, so the target was run on its full grid.
It sweeps `SWEEP_ENTRY`, which `tests/tb/tb.mk` sets to full_worst. A second
sweep of full_stagger repeats the sweep of 1c7b741 on the entry it used.

```
make -f tests/tb/tb.mk tb-stagger-sweep BUILD_DIR=... TB_JOBS=6
make -f tests/tb/tb.mk tb-stagger-sweep BUILD_DIR=... TB_JOBS=6 SWEEP_ENTRY=full_stagger
```

| Entry | Runs | Passed | Wall time | Issue rate | Least slack µs |
|---|---|---|---|---|---|
| full_worst | 133 | 133 | 14 min 42 s | 0.9952 (1.75 µs) to 0.9959 | 15.98 at 106.562 and 124 µs |
| full_stagger | 133 | 133 | 8 min 23 s | 0.9956 (1.5 and 1.75 µs) to 0.9959 | 15.08 at 106.562 µs |

A run took 19 to 25 s with full_stagger and 20 to 55 s with full_worst, whose
host reads and the load of the machine slowed it. The slack stays near 32 µs
outside three ranges, the same three as at 1c7b741:

| Entry | Stagger µs | Late link | Least slack µs |
|---|---|---|---|
| full_stagger, 1c7b741 | 1.9 to 18 | 1, from 3 µs also 0 | 16.55 at 1.9, rising to 31.68 at 18 |
| full_stagger, 0c13d97 | 1.812 to 17 | 0 at 1.812, both at 1.875, 1 at 2, both from 3 | 16.41 at 1.812 and 1.875, rising to 30.55 at 17 |
| full_worst, 0c13d97 | 1.812 to 17 | 0 at 1.812, both at 1.875, 1 at 2, both from 3 | 16.85 at 1.812, 16.42 at 1.875, rising to 31.02 at 17 |
| full_stagger, 1c7b741 | 90 to 106.9 | 2 | falling from 31.78 at 90 to 15.64 at 106.2, and 14.91 at 106.9 |
| full_stagger, 0c13d97 | 90 to 106.562 | 2 | falling from 31.58 at 90 to 15.58 at 106, and 15.08 at 106.562 |
| full_worst, 0c13d97 | 91 to 106.562 | 2 | falling from 31.51 at 91 to 16.51 at 106, and 15.98 at 106.562 |
| full_stagger, 1c7b741 | 107 to 124 | 2 | falling from 31.71 at 107 to 15.68 at 124 |
| full_stagger, 0c13d97 | 106.625 to 124 | 2 | falling from 31.95 at 106.625 to 15.54 at 124 |
| full_worst, 0c13d97 | 106.625 to 124 | 2 | falling from 32.35 at 106.625 to 15.98 at 124 |

The grid does not pass through 106.9 µs, where the listed runs full_stagger
(14.71 µs) and full_worst (15.65 µs) have less slack than any stagger of the
sweeps. Between 106.5 and 106.625 µs the least slack changes by up to 16.9 µs,
the race between the windows of link 2 closing and the first lane round ending
that the sweep at 1c7b741 showed, so neither sweep bounds the slack in that
range.

The full_stagger sweep issues no host reads. In the full_worst sweep host reads
were forced at most staggers from 0 to 17 µs (2 to 16 in 24 frames) and from
91 to 108 µs (1 to 6), and they cost at most 8 lane cycles in a run. No run
lost a cycle to write-back credits. At most staggers from 31 to 52 µs
(full_worst) and from 44 to 52 µs (full_stagger) the probes counted 294,748 to
295,596 reads instead of 294,912, and 1,151 to 1,154 other cycles instead of
1,152. The probes count for 24 frame periods, so at these staggers a sweep is
probably cut by the start or the end of the count. This was not examined
further, and the rates there lie inside the range of the other staggers.

## Not run or not checked at 0c13d97

One seed (97) was run, and only full_aligned has offset clocks. No link loss,
reset or SLA write happens in these runs, and no coverage was collected. The
search of `worst_pattern.py` was not repeated on 0c13d97, and it placed the
pass 3 starts at a single stagger. No run forces a host read at the stagger of
full_worst or constructs the report row holds of the Budgets chapter, so the
conflict bound of 0.974 is checked only as a floor that the measured rates stay
above. The sweeps resolve staggers to 0.0625 µs near a drop. The logs print no
DEADLINE_MISSES value, and the zero on every port follows from the register
check, which fails on any other value. Pass 2 is not counted in the issue rate,
as the testbench README, section Simulation hooks, describes.

## Release 1.1, commit fca7f03

The full-length group and the worst group ran in the release run of commit
fca7f03 (`runs/release-1.1/`), from a clean clone with an empty build folder.
Both passed, 12 and 2 entries, every grant record matching the reference
model. Two entries are new. full_stagger_report_hold (stagger 0.1 µs) and
full_stagger_2us_report_hold (2 µs) make every MAC send the report of one slot
(slot 5 of every port) as each of the 128 words after a marker, so ingest
drains a backlog of that slot's reports and writes its row in consecutive
cycles, while the host reads that report row with one TABLE_CMD after another,
at the QSPI bound. They construct the report row holds of the Budgets chapter,
section Bank conflicts. In this design a held report read leaves the lanes
their bank, and both runs lose no more than full_stagger and full_stagger_2us
without the holds.

| Run | Issue rate | Lost lane cycles (to host reads) | Host reads (forced) | Longest report read wait | Least slack µs (port) |
|---|---|---|---|---|---|
| full_aligned | 0.9957 | 1,269 (0) | 0 (0) | | 31.11 (7) |
| full_stagger | 0.9959 | 1,226 (0) | 0 (0) | | 31.02 (7) |
| full_stagger_1us | 0.9959 | 1,228 (0) | 0 (0) | | 31.75 (7) |
| full_stagger_2us | 0.9958 | 1,248 (0) | 0 (0) | | 16.52 (7) |
| full_stagger_10us | 0.9959 | 1,222 (0) | 0 (0) | | 23.55 (7) |
| full_stagger_40us | 0.9959 | 1,221 (0) | 0 (0) | | 32.38 (3) |
| full_stagger_80us | 0.9959 | 1,221 (0) | 0 (0) | | 32.38 (3) |
| full_stagger_106.9us | 0.9957 | 1,259 (0) | 0 (0) | | 31.68 (11) |
| full_stagger_123us | 0.9957 | 1,260 (0) | 0 (0) | | 16.55 (11) |
| full_stagger_report_hold | 0.9959 | 1,226 (11) | 1,909 (23) | 137 cycles | 31.02 (7) |
| full_stagger_2us_report_hold | 0.9958 | 1,252 (22) | 1,910 (22) | 134 cycles | 16.52 (7) |
| full_worst | 0.9955 | 1,327 (1) | 1,935 (1) | | 32.05 (11) |

The issue rate counts the 24 measured frames, 294,912 reads in every run. Each
run has 1,152 lost cycles of the kind the probes call other. The longest wait
of a report row read is counted at the banks. Ingest wrote one row in at most
128 consecutive cycles, so no run comes near the 791-cycle bound of the
interface chapter; `report_row_drain` in the CI group reaches 673 cycles.

Slack of every map of the two report-hold runs, least and greatest per port in
µs, from the third frame after provisioning:

| Port | Maps | 0.1 µs least | 0.1 µs greatest | 2 µs least | 2 µs greatest |
|---|---|---|---|---|---|
| 0 | 25 | 84.02 | 84.55 | 84.02 | 84.55 |
| 1 | 25 | 66.22 | 67.18 | 66.78 | 67.35 |
| 2 | 25 | 49.02 | 49.98 | 49.58 | 50.15 |
| 3 | 25 | 31.82 | 32.78 | 32.38 | 32.95 |
| 4 | 25 | 83.88 | 84.42 | 68.12 | 69.08 |
| 5 | 25 | 66.05 | 67.05 | 50.92 | 51.88 |
| 6 | 25 | 48.22 | 49.68 | 33.72 | 34.68 |
| 7 | 25 | 31.02 | 32.48 | 16.52 | 17.48 |
| 8 | 25, 26 at 2 µs | 84.05 | 84.55 | 84.08 | 84.58 |
| 9 | 25, 26 at 2 µs | 66.81 | 67.34 | 66.88 | 67.38 |
| 10 | 25, 26 at 2 µs | 49.61 | 50.15 | 49.68 | 50.18 |
| 11 | 25, 26 at 2 µs | 32.41 | 32.95 | 32.48 | 32.98 |

No map missed its deadline, and DEADLINE_MISSES read 0 on every port. Not run
at this commit: the stagger sweeps; a report-hold run at the staggers of the
least slack (106.9 and 123 µs).

## Release 1.1, commit 635dfe6

The release run of commit 635dfe6 (`runs/release-1.1/`, third run) ran the same
group and the worst group from a clean clone. Both passed, 12 and 2 entries,
with every grant record matching the reference model. The issue rates and the
least slack of every run equal those of commit fca7f03 in the table above to
the figures shown: 0.9955 (full_worst) to 0.9959, least slack 16.52 µs
(full_stagger_2us and full_stagger_2us_report_hold, port 7) and 16.55 µs
(full_stagger_123us, port 11).

The latency-bound class's full-length entries, full_lb_worst and
full_lb_stagger, were not in that commit; they ran with release 2.0 (below).

## Release 2.0, commit 804402e, with the latency-bound class

The release run of commit 804402e (`runs/release-2.0/`) ran the full-length
group, now 14 entries, and the worst group from a clean clone with an empty
build folder. All passed, every grant record matching the reference model with
the class's rules, and the worst group caught its planted refused read.

Two entries provision the class on every port. full_lb_worst is full_worst,
the worst bank-conflict pattern with host context reads at the QSPI bound, with
slots 16 to 47 of every port in the class (depth 128 words) and bursty
reports. full_lb_stagger is full_stagger_2us, the stagger of least slack in the
group, with slots 448 to 511 of every port in the class. Against the three
criteria of the requirements: every grant of both runs equals the model's
(skewed reports and the stagger, no link loss and no MAC clock drift in these
two); the assured rate and the maximum hold as far as the model's grants hold
them, since the scoreboard has no check of its own for either, its idle-surplus
check found no fault, and no port missed its deadline under the worst pattern
with the class; link loss and rejoin with class contexts are run in the CI group
(`lb_link_loss_rejoin`), not at full length.

| Run | Issue rate | Lost lane cycles (to host reads) | Host reads (forced) | Least slack µs (port) |
|---|---|---|---|---|
| full_aligned | 0.9954 | 1,352 (0) | 0 (0) | 31.07 (7) |
| full_stagger | 0.9955 | 1,325 (0) | 0 (0) | 30.95 (7) |
| full_stagger_1us | 0.9956 | 1,302 (0) | 0 (0) | 31.75 (7) |
| full_stagger_2us | 0.9955 | 1,346 (0) | 0 (0) | 16.45 (7) |
| full_stagger_10us | 0.9956 | 1,295 (0) | 0 (0) | 23.55 (7) |
| full_stagger_40us | 0.9958 | 1,239 (0) | 0 (0) | 32.38 (3) |
| full_stagger_80us | 0.9958 | 1,239 (0) | 0 (0) | 32.38 (3) |
| full_stagger_106.9us | 0.9957 | 1,288 (0) | 0 (0) | 31.64 (11) |
| full_stagger_123us | 0.9957 | 1,286 (0) | 0 (0) | 16.51 (11) |
| full_stagger_report_hold | 0.9955 | 1,319 (18) | 1,909 (33) | 30.98 (7) |
| full_stagger_2us_report_hold | 0.9955 | 1,330 (23) | 1,910 (25) | 16.48 (7) |
| full_worst | 0.9956 | 1,302 (1) | 1,935 (2) | 32.08 (11) |
| full_lb_worst | 0.9956 | 1,289 (1) | 1,935 (2) | 32.08 (11) |
| full_lb_stagger | 0.9955 | 1,339 (0) | 0 (0) | 16.45 (7) |

Every run counts 294,912 reads over the 24 measured frames. The runs without
class slots lose a few more lane cycles than in release 1.1 (1,239 to 1,352
against 1,221 to 1,327) and their least slack is up to 0.07 µs lower (16.45
against 16.52 µs), since pass 3 now holds a place 12 cycles, one more than
before (Budgets chapter, section Lane growth of the latency-bound class).

Slack of every map of the two class runs, least and greatest per port in µs,
from the third frame after provisioning:

| Port | Maps | full_lb_worst least | greatest | full_lb_stagger least | greatest |
|---|---|---|---|---|---|
| 0 | 25 | 84.48 | 84.55 | 84.02 | 84.55 |
| 1 | 25 | 67.28 | 67.35 | 66.78 | 67.35 |
| 2 | 25 | 50.08 | 50.15 | 49.58 | 50.15 |
| 3 | 25 | 32.88 | 32.95 | 32.38 | 32.95 |
| 4 | 25 | 84.02 | 84.55 | 68.05 | 69.08 |
| 5 | 25 | 66.82 | 67.35 | 50.85 | 51.88 |
| 6 | 25 | 49.62 | 50.15 | 33.65 | 34.68 |
| 7 | 25 | 32.42 | 32.95 | 16.45 | 17.48 |
| 8 | 25 | 83.68 | 84.21 | 84.08 | 84.58 |
| 9 | 25 | 66.48 | 67.01 | 66.88 | 67.38 |
| 10 | 25 | 49.28 | 49.81 | 49.68 | 50.18 |
| 11 | 25 | 32.08 | 32.61 | 32.48 | 32.98 |

### Grants without class slots against release 1.1

`make tb-compare` ran the twelve entries that provision no class slot on the
testbench of release 1.1 (commit 635dfe6, built by its third release run) and
compared every map of this commit's runs with them. All twelve passed: 312 maps
equal in ten runs, 309 and 311 in full_stagger_40us and full_stagger_80us,
whose last frames fall outside one run's span, and no map differed. The same
comparison of full_stagger against a reference run on another report seed
(`--reference-plusargs +seed=98`) failed on 100 maps.

Not run at this commit: the stagger sweeps, full-length runs with class slots
under link loss or MAC clock drift, and a measure of the class's latency figure
at full length (`lb_latency_at_pins` measures it in the CI group).

## Release 2.0, commit c4e9aa0

The second release run of release 2.0 (`runs/release-2.0/`), whose RTL differs
from 804402e only in the link receiver's failure-window clear, ran the same 14
entries and the worst group. Every entry passed, and its issue rate, lost lane
cycles, host reads and least map slack, read from the run logs,
equal those of 804402e entry for entry (issue rates 0.9954 to
0.9958, least slack 16.45 µs in full_lb_stagger and full_stagger_2us). Maps
were not compared one by one with `make tb-compare` at this commit.

## The latency-bound class under MAC clock drift and link loss, commit bd15ff2

The full-length group was run on the design of commit bd15ff2 with the
testbench of this record, built with `DBA_PROBES` by Verilator 5.046 on a
machine shared with place and route. All 21 entries passed, the four planted
ones by failing on their own checks. The group took 5 min 29 s of wall time, 53
to 64 s a full-length run and 23 to 35 s a planted one, and the seven new
entries alone (`run_tests.py --only`, with the reference run they wait for)
took 2 min 30 s. The twelve entries without the class and full_lb_worst and
full_lb_stagger gave the issue rates, lost lane cycles, host reads and least
slack of release 2.0 entry for entry.

```
make tb-full BUILD_DIR=... TB_JOBS=4
```

Three entries are new. Each provisions the class on every port (slots 448 to
511, a depth of 128 words, A_int of 80 words and bursts of up to 100 words in
four frames of five, so that most bursts fit the credit). full_lb_drift runs
the MAC clocks of drifting_clocks at full size: 150, −80 and 20 ppm with 40,
60 and 30 ppm of drift, lanes skewed by whole bits, link 2 ahead by 2 µs and
the frame numbers of link 1 wrapping. full_lb_loss stops the forwarded clock of
link 1 for four frames from 0.4 of frame 2008, six frames into the measured
frames, with the offset clocks of full_aligned and aligned boundaries.
full_lb_loss_reference is the same run without the loss.

With `+class_figure` the three new entries, full_lb_worst and full_lb_stagger
check every grant of every dynamic map against pass 1 under the provisioning
rule and time the grant of every class report within credit at the pins, as
lb_latency_at_pins does (Allocation rules, section Latency-bound guarantee).
The new entries require three such reports of every class slot. full_lb_worst
and full_lb_stagger require none, because most of their bursts exceed the
credit.

| Run | Issue rate | Lost lane cycles (to host reads) | Least slack µs (port) | Class reports within credit (timed) | Longest figure µs (frames) | Alloc-ID, port, slot | Rejoin frames | Maps compared |
|---|---|---|---|---|---|---|---|---|
| full_aligned | 0.9954 | 1,352 (0) | 31.07 (7) | | | | | |
| full_lb_worst | 0.9956 | 1,289 (1) | 32.08 (11) | 252 (225) | 277.66 (2.221) | 5662, 9, 30 | | |
| full_lb_stagger | 0.9955 | 1,339 (0) | 16.45 (7) | 153 (152) | 372.35 (2.979) | 1521, 0, 497 | | |
| full_lb_drift | 0.9956 | 1,311 (0) | 16.68 (7) | 11,623 (10,319) | 374.41 (2.995) | 4607, 6, 511 | | |
| full_lb_loss_reference | 0.9955 | 1,346 (0) | 31.07 (7) | 14,867 (13,506) | 371.93 (2.975) | 6139, 9, 507 | | |
| full_lb_loss | 0.9955 | 1,274 (0) | 26.79 (7) | 13,020 (11,667) | 371.93 (2.975) | 6139, 9, 507 | 3 | 208 |

Every figure is below the bound of three frames. A figure of 2.995 frames
means that the report left the MAC within 0.63 µs of its boundary and that the
grant starts near the end of frame N + 2. Reports within credit that are not
timed belong to windows that opened before the measurement began or to grants
due after the run.

In full_lb_loss the four ports of link 1 carried static maps after loss for
frames 2010 to 2015. Each of the 24 maps equalled the static map of the
allocation rules record for record (12,288 records) and was applied by the MAC
at its boundary. The receiver relocked in frame 2013 and every port rejoined
with frame 2016, three frames later, as the interface chapter (section Lock and
loss) gives, against the ten frames allowed. The 208 maps of links 0 and 2
equalled those of the reference run. The MAC of link 1 dropped 3,171 reports
between the loss and the rejoin, where the test allows it, and none outside
that span.

```
    3344.350 us  note link 1: rejoined within 3 frames of the relock, the limit is 10; 12288 static records checked against the provisioned static map; 3171 reports dropped by the MAC during the loss
    3495.600 us  note 208 maps compared with the reference run
```

The probes counted 282,624 reads in full_lb_loss, 12,288 fewer than in the
reference run, because each of the 24 static computations sweeps its 512 slots
once instead of in passes 1 and 3. One lane cycle was lost to write-back
credits, the first in these records. The least slack of that run, 26.79 to
26.97 µs on port 7, belongs to the static maps of frames 2010 to 2014, against
31.07 µs in the reference run. Why the static maps after loss leave less slack
was not examined.

Two earlier runs of the group on the same design gave the same figures. In the
first, before the class watch pruned its table of sent reports once per window
instead of at every report, the group took 12 min 10 s and each entry with the
watch 182 to 240 s.

### Checks seen to fail

Each planted entry runs a shortened case and must fail with an error of its
own check.

| Entry | Planted input | First error |
|---|---|---|
| full_lb_figure_one_frame | `+figure_frames=1`, 6 frames of tb_full_lb_drift | `port 8 slot 448: grant of frame 3004 starts 240.766 us after the report of window 3002 left the MAC pins, 1.926 frames, the figure is below 1 frames` |
| full_lb_loss_rejoin_limit | `+rejoin_frames=1`, 12 frames of tb_full_lb_loss, loss after 2 | `port 4 rejoined with frame 2012, 3 frames after the relock in frame 2009, the limit is 1` |
| full_lb_loss_static_offset | `+static_offset=1`, as above | `port 4 frame 2006 record 0: slot 0 alloc 3072 profile 0 rr 0 poll 0 start 4 size 32, the provisioned static map gives slot 0 alloc 3072 profile 0 start 4 size 33` |
| full_lb_loss_all_ports | as above, compared with the reference run on all twelve ports | `port 4 frame 2006: map differs from the reference run`, 40 errors over 168 maps compared |

### Not run or not checked

One seed (97), one drift setting and one loss were run. The loss falls on link
1 at aligned boundaries without lane skew, not at the stagger of least slack.
The checks that the MAC applies a static map at every boundary while the link
is down, that no map of another mode arrives before the relock, that the count
of static maps fits the frames of the loss, and that no report is dropped
outside the loss were not seen to fail, since no bad input for them was found
that leaves the design unchanged. The bucket held through a loss is read back
only by lb_link_loss_rejoin in the CI group. At full length the class reports
above A_int are counted (3,976 in full_lb_drift) but not required of every
slot. The figure is checked in MAC frames. At −80 ppm three frames last
375.03 µs, so a grant within the bound in frames could exceed the nominal
375 µs by up to 0.03 µs. The stagger sweeps were not run.

### Grants without class slots against release 1.1, commit bd15ff2

`make tb-compare` ran the twelve entries that provision no class slot on the
testbench of commit bd15ff2, before the entries above were added, against the
testbench of release 1.1 (commit 635dfe6, from its fourth release run) and
compared every map. All twelve passed with no map differing: 312 maps equal in
ten runs, 309 in full_stagger_40us and 311 in full_stagger_80us, as at commit
804402e, so the link receiver's change of commit c4e9aa0 leaves every grant of
these entries as it was.

## Release 2.0, commit c4514cd

The release run of commit c4514cd (`runs/release-2.0/`, third run) ran the
full-length group of 21 entries and the worst group from a clean clone. Every
entry passed, the four planted ones by failing their own checks, and the issue
rate, lost lane cycles, least map slack, class figure and rejoin of full_lb_drift,
full_lb_loss, full_lb_loss_reference, full_lb_worst and full_lb_stagger, read
from the run logs, equal those of the section above entry for entry.

## Loss checks, static maps after loss and the class's stagger sweeps

The design is that of release 2.0 (commit c4514cd, RTL unchanged since). The
testbench of commit 38d0e3f was built with `DBA_PROBES` by Verilator 5.046, and
every run below used that build. The commits after it that this section
records change only the run list, a case file and the sweep script, none of
which the build reads. The machine was shared with place and route.

### Loss checks seen to fail

The MAC model takes a planted fault from `+mac_fault=NAME`. A fault acts once,
on the link whose receiver in the design has lost lock, except untimed_reports,
which withholds the send time of every report on every link.
Six entries of the full group run short forms of the loss and drift cases, and
each must fail with an error of the check that its caught word names. All six
did, in 22 to 39 s each.

```
python3 tests/tb/run_tests.py --group full --build build/tb/full --jobs 2 --only full_lb_loss_skip_static \
    full_lb_loss_late_relock full_lb_loss_drop_static full_lb_loss_drop_report full_lb_figure_untimed \
    full_lb_loss_outlasts
```

| Entry | Planted input | Check | Error of that check |
|---|---|---|---|
| full_lb_loss_skip_static | the standing static map of port 4 not applied at one boundary while link 1 is down | a static map is applied at every boundary while the link is down | `port 4 frame 2006: the MAC applied no static map at the boundary while link 1 was down or rejoining` |
| full_lb_loss_late_relock | the relock told to the scoreboard and the test four frames late | no map of another mode arrives before the relock | `port 4 frame 2012: map of mode 0 while link 1 was down, static after loss expected` |
| full_lb_loss_drop_static | port 4's second static map after loss dropped by the MAC | the number of static maps fits the frames of the loss | `port 4: 5 static maps checked before the rejoin with frame 2012, 6 expected from frame 2006` |
| full_lb_loss_drop_report | one report dropped four frames after the relock, a frame after the last rejoin | no report is dropped outside the loss | `link 1 MAC dropped 1 reports outside the loss` |
| full_lb_figure_untimed | no report send time given to the class watch (tb_full_lb_drift, 6 frames) | a class grant was timed at the pins | `no grant of a class slot was timed at the pins` |
| full_lb_loss_outlasts | `+frames=8 +loss_frames=8` | the loss ends within the measured frames | `the loss of link 1 outlasts the measured frames` |

Other checks failed beside them, as expected from these inputs. The skipped and
the dropped static map also left port 4 without a map at that boundary
(scoreboard) and made the static maps checked differ from those applied. The
late relock brought the scoreboard's checks of a dynamic window closed after
the loss and of a window opened before the first marker after relock, and eight
boundaries without a static map. The dropped report left one map built from a
window with 511 of 512 slots reporting. Without send times every class figure
checked gave its own error that its report was not timed (1,882 of them, so
the entry raises the error limit). The loss that outlasts the run left the
receiver unlocked at the end. The caught words expected and class also occur in
the messages of other checks, and the logs were read to make sure that the
named check gave the error.

The loss outlasting the measured frames is a plusarg input rather than a MAC
fault, because that check compares the simulated time alone. The check of the
figure of one frame, the rejoin limit, the static map against the provisioned
map and the comparison of the other links were already seen to fail (section
above).

### Static maps after loss

In full_lb_loss the static maps of frames 2010 to 2014 left 26.79 to 26.97 µs
on port 7 against 31.07 µs in full_lb_loss_reference. The two entries were run
again with `+trace_sweeps +trace`, which prints the start of every bank sweep
of a lane and the times of every map at the MAC, and gave the slack files of
the record unchanged.

```
build/tb/full/obj/Vtb_top +test=full_length +case=tests/cases/tb_full_lb_loss.txt [+loss_link=1] +class_figure \
    +least_figures=3 +preload +dba_table_init=T +slack=S +timeout_us=5000 +trace_sweeps +trace
```

Every static map of link 1 after the loss ends later than the dynamic map of
the same frame without the loss, on every port of the link and by about the
same time, while links 0 and 2 are unchanged:

| Port | Frame 2010 reference µs | Frame 2010 after loss µs | Frames 2010 to 2014, change µs |
|---|---|---|---|
| 4 | 83.99 | 78.39 | −5.60 to −5.47 |
| 5 | 66.26 | 61.19 | −5.07 to −4.93 |
| 6 | 48.39 | 43.99 | −4.40 to −4.37 |
| 7 | 31.19 | 26.79 | −4.40 to −4.37 |

The cause is the order in which the windows of a boundary reach the lanes. All
boundaries are aligned in this case. Without the loss, ingest takes the first
marker of each link 0.27 µs after the boundary, and the first lane round holds
ports 0, 8 and 4 and then port 1. While link 1 is down no marker comes, and its
flywheels close its windows a guard time of 2 µs after the predicted boundary,
2.26 µs after it (engine chapter, section Scheduler). A static window is
dispatched at once, but by then the lanes have taken ports 0 and 8 and, one
ingest hold later, ports 1 and 9. Port 4 waits for the first lane to end, one
dynamic port computation:

```
reference                                        after loss (window of frame 2010)
sweep start cycle 112507 lane 0 port 0 pass 1    sweep start cycle 112507 lane 0 port 0 pass 1
sweep start cycle 112515 lane 1 port 8 pass 1    sweep start cycle 112515 lane 1 port 8 pass 1
sweep start cycle 112536 lane 2 port 4 pass 1    sweep start cycle 112592 lane 2 port 1 pass 1
sweep start cycle 112592 lane 3 port 1 pass 1    sweep start cycle 112600 lane 3 port 9 pass 1
sweep start cycle 113623 lane 2 port 4 pass 3    sweep start cycle 114123 lane 0 port 4 pass 0
                                                 sweep start cycle 114133 lane 1 port 5 pass 0
```

A dispatch shows pass 1 when it is dynamic and pass 0 when it is static, and
pass 3 marks the second sweep of a dynamic computation.

Port 4's static sweep starts 1,587 engine cycles (17.6 µs) later than its
dynamic computation without the loss. A static computation skips passes 1 and
2, and its map starts with its only sweep, so the map starts 500 cycles
(5.56 µs) after the reference map began at pass 3, and it ends 5.60 µs later
(1,285.716 against 1,280.116 µs). The four static maps of the link then leave
back to back, where the reference had short gaps, so port 7's map ends 4.40 µs
later. The last word reached the MAC 87.22 µs after the boundary.

This is not a defect. The flywheel guard and the dispatch at the close are the
rules of the engine chapter, and the case is the one that the budgets chapter
derives for staggered boundaries, a link whose windows close after the lanes
are taken and that waits one port computation, with the two passes before its
first map left out. At the measured rate of 0.9955 the staggered formula gives
2.26 µs + (2,560 / 0.9955 + 283) / 90 MHz + 68.87 µs = 102.85 µs, 15.6 µs more
than the static maps took. The static map of frame 2015, from the window that
the first marker after relock closed, was dispatched in the first round and
left 12.97 µs more than the reference. The first two dynamic maps after the
rejoin (frames 2016 and 2017) left 0.47 to 0.90 µs more than the reference,
which was not examined. The budgets chapter does not state the static case
after loss, so the bound above rests on the lost link waiting for one port
computation at most, which these runs show at aligned boundaries and at 106.9
and 106 µs only.

### Loss of link 2 at the stagger of least slack

full_lb_loss_right stops the forwarded clock of link 2 for four frames from 0.4
of frame 3009, six frames into the measured frames, with the boundaries of link
2 106 µs ahead of links 0 and 1. Its case, `tests/cases/tb_full_lb_loss_right.txt`,
has the class slots of tb_full_lb_loss, clocks without offset so that the
stagger holds, and lanes skewed by whole bits, those of link 2 by 0, 2, 4 and 6
bits, the largest skew at the pins that the receiver accepts (interface
chapter, section Lane skew). full_lb_loss_right_reference is the same run
without the loss. The case first placed link 2 106.9 µs ahead, the stagger of
the least slack in the listed runs, but there no map of this case came near
that slack. The sweeps below put the least slack of both class entries at 106
and 124 µs, and at 106 µs the windows of link 2 close just after the lanes are
taken in every frame, so the entry was moved there. Both staggers passed.

```
python3 tests/tb/run_tests.py --group full --build build/tb/full --jobs 2 --only full_lb_loss_right
```

| Run | Stagger µs | Issue rate | Lost lane cycles (to host reads) | Least slack µs (port) | Least slack of a static map µs | Class reports within credit (timed) | Longest figure µs (frames) | Maps compared |
|---|---|---|---|---|---|---|---|---|
| full_lb_loss_right_reference | 106.9 | 0.9956 | 1,293 (0) | 31.65 (11) | | 14,805 (13,505) | 371.98 (2.976) | |
| full_lb_loss_right | 106.9 | 0.9956 | 1,236 (0) | 26.68 (11) | 26.68 | 12,995 (11,703) | 371.98 (2.976) | 208 |
| full_lb_loss_right_reference | 106 | 0.9957 | 1,287 (0) | 15.55 (11) | | 14,751 (13,505) | 371.98 (2.976) | |
| full_lb_loss_right | 106 | 0.9957 | 1,229 (0) | 15.51 (11) | 27.58 | 12,942 (11,703) | 371.98 (2.976) | 208 |

At both staggers the ports of link 2 carried static maps for frames 3011 to
3016, every one equal to the provisioned static map (12,288 records) and
applied at its boundary. The receiver relocked with its lanes skewed in frame
3014, and every port rejoined with frame 3017, three frames later. The 208 maps
of links 0 and 1 equalled those of the reference run, and their slack files are
identical. The MAC of link 2 dropped 3,129 reports between the loss and the
rejoin and none outside it.

```
    3344.350 us  note link 2: rejoined within 3 frames of the relock, the limit is 10; 12288 static records checked against the provisioned static map; 3129 reports dropped by the MAC during the loss
    3495.600 us  note 208 maps compared with the reference run
```

The two staggers show both sides of the cause given above. At 106.9 µs link 2
gets a lane at once without the loss, and its static maps of frames 3011 to
3015 left 4.93 to 5.00 µs less than the reference on every port (26.68 µs on
port 11). At 106 µs its dynamic windows already wait one port computation,
so the static maps lose no place and gain the two passes they skip: 12.03 µs
more than the reference on every port (27.58 µs against 15.55 µs on port 11).
There the least slack of the loss run, 15.51 µs, is a dynamic map of port 11
(frame 3023). In the case of full_lb_loss_right at 106.9 µs every map of port
11 without the loss left 31.65 to 32.61 µs, so the one low map of
full_stagger_106.9us (14.71 µs) had no counterpart. One run each at 106.25 and
106.5 µs (`+stagger_us`) left 16.73 and 16.48 µs on port 11 in the first two
frames of the slack file and 32.0 to 32.3 µs afterwards.

### Stagger sweeps with the class on every port

Both entries that provision the class on every port were swept over the
stagger of link 2 with `tests/tb/stagger_sweep.py` (commit 8a986ce), which now
also writes the least and greatest slack of every port over every map of each
run, the first maps before the deadline check begins included, and the
longest class figure of each run. full_lb_stagger has slots 448 to 511 of every
port in the class, full_lb_worst the worst bank-conflict pattern with slots 16
to 47 in the class and host context reads at the QSPI bound. A short form of
three staggers first gave 59 to 68 s a run. full_lb_stagger ran as one target
on three cores. full_lb_worst ran as three sweeps over 0 to 50, 51 to 87 and
88 to 124 µs side by side, on one, two and two cores, so the steps between
50 and 51 µs and between 87 and 88 µs were not bisected; no step there
differed by more than 2 µs.

```
make -f tests/tb/tb.mk tb-stagger-sweep TB_BUILD=build/tb TB_JOBS=3 SWEEP_ENTRY=full_lb_stagger
python3 tests/tb/stagger_sweep.py --build build/tb/full --entry full_lb_worst --jobs 1 --start 0 --stop 50 \
    --out build/tb/full/sweep/full_lb_worst/sweep_a.tsv
(and --jobs 2 with --start 51 --stop 87 and --start 88 --stop 124)
```

| Entry | Runs | Passed | Wall time | Issue rate | Lost lane cycles (to host reads) | Forced host reads | Least slack µs | Longest class figure |
|---|---|---|---|---|---|---|---|---|
| full_lb_stagger | 133 | 130 | 79 min, 62 to 174 s a run | 0.9955 (1.5, 1.75 and 2 µs) to 0.9957 | 1,260 to 1,345 (0) | 0 | 15.54 at 106 and 124 µs (port 11) | 372.35 µs (2.979 frames) |
| full_lb_worst | 133 | 130 | 103 min, 59 to 114 s a run | 0.9953 (1.5 and 1.75 µs) to 0.9959 | 1,217 to 1,385 (up to 5) | up to 11 in 24 frames (0 µs) | 15.95 at 124 µs (port 11) | 280.68 µs (2.245 frames) |

Every run counts 294,912 reads, except at 44 to 52 µs (full_lb_stagger) and at
most staggers from 31 to 52 µs (full_lb_worst), where the probes counted 294,748
to 295,596 reads and 1,151 to 1,154 other cycles, as at 0c13d97. No run lost a
lane cycle to write-back credits.

Every map of every run matched the reference model, and no map missed its
deadline. Three runs of each entry failed, at 32, 33 and 34 µs, on the class
watch and on nothing else:

```
     716.997 us  ERROR port 8: the map of frame 3004 was not applied at its boundary, so its grants are not timed
    3344.350 us  ERROR port 8 slot 453: 1 reports within credit checked, 1 of them above A_int, 0 of 1 timed and 0 due after the run; at least 0 and 0 wanted
```

This is a fault of the testbench. At these staggers the boundary of window
3002 of link 2 falls up to 2.4 µs before the class watch begins (343.35 µs),
and the watch times a class report of that window that was sent after it began.
At boundary 3005 it then finds no time for the opening of window 3002 and takes
the map as not applied. The watch should time a report only when it has seen the
boundary of the report's window. Its code was not changed here, and the issue
rates and slack of these runs are in the tables, since the failure lies in the
watch alone.

The slack stays near 32 µs outside three ranges of the stagger, the ranges of
the sweeps at 0c13d97. In each the late link waits one port computation:

| Entry | Stagger µs | Late link | Least slack µs |
|---|---|---|---|
| full_lb_stagger | 1.812 to 18 | 0 at 1.812, both at 1.875, 1 at 2, both from 3 | 16.35 at 1.812 and 1.875, rising to 31.55 at 18 |
| full_lb_worst | 1.812 to 17 | 0 at 1.812, both at 1.875, 1 at 2, both from 3 | 16.78 at 1.812, 16.38 at 1.875, rising to 30.98 at 17 |
| full_lb_stagger | 90 to 106.5 | 2 | falling from 31.55 at 90 to 15.54 at 106, 16.48 at 106.5 |
| full_lb_worst | 91 to 106.5 | 2 | falling from 31.45 at 91 to 16.45 at 106, 16.48 at 106.5 |
| full_lb_stagger | 106.562 to 124 | 2 | 31.98 at 106.562, falling from 31.51 at 108 to 15.54 at 124 |
| full_lb_worst | 106.562 to 124 | 2 | 31.95 at 106.562, falling from 30.95 at 109 to 15.95 at 124 |

Least and greatest slack of every port over every map of all runs, in µs
(full_lb_stagger 133 runs, full_lb_worst 133 runs):

| Port | full_lb_stagger maps | least (stagger µs) | greatest | full_lb_worst maps | least (stagger µs) | greatest |
|---|---|---|---|---|---|---|
| 0 | 3,325 | 67.95 (1.812) | 84.55 | 3,325 | 68.38 (1.812) | 84.55 |
| 1 | 3,325 | 50.75 (1.812) | 67.35 | 3,325 | 51.18 (1.812) | 67.35 |
| 2 | 3,325 | 33.55 (1.812) | 50.15 | 3,325 | 33.98 (1.812) | 50.15 |
| 3 | 3,325 | 16.35 (1.812) | 32.95 | 3,325 | 16.78 (1.812) | 32.95 |
| 4 | 3,325 | 68.02 (1.875) | 84.55 | 3,325 | 68.02 (1.875) | 84.55 |
| 5 | 3,325 | 50.78 (1.875) | 67.35 | 3,325 | 50.78 (1.875) | 67.35 |
| 6 | 3,325 | 33.58 (1.875) | 50.15 | 3,325 | 33.58 (1.875) | 50.15 |
| 7 | 3,325 | 16.38 (1.875) | 32.95 | 3,325 | 16.38 (1.875) | 32.95 |
| 8 | 3,355 | 67.14 (106) | 84.58 | 3,363 | 50.88 (106) | 84.58 |
| 9 | 3,355 | 49.95 (106) | 67.38 | 3,363 | 50.38 (124) | 83.08 |
| 10 | 3,355 | 32.74 (106) | 50.18 | 3,363 | 33.15 (124) | 50.18 |
| 11 | 3,355 | 15.54 (106) | 32.98 | 3,363 | 15.95 (124) | 32.98 |

In full_lb_worst, at the staggers where link 2 is late, the maps of ports 8
and 9, whose boundaries and deadlines are equal, leave in either order from
frame to frame (at 106 µs port 8 first in frames 3003 to 3005 and port 9 first
in 3006), so port 8 has the least slack of the two and port 9 the greatest.
Which of their pass 3 sweeps starts first was not traced.

At 106 µs the late link holds in every frame, and in full_lb_stagger each map
of port 11 left 15.55 to 15.64 µs:

```
    3344.350 us  note engine issue rate 0.9956 (294912 reads in 296216 lane cycles of passes 1 and 3)
    3344.350 us  note lost lane cycles 1304: 152 to lane conflicts, 0 to host reads, 0 to write-back credits, 1152 other
  11    26    13312     0        15.545         15.640
```

Between 106.5 and 106.562 µs the least slack of full_lb_stagger jumps from
16.48 to 31.98 µs, the race between the windows of link 2 closing and the
first lane round ending, and the sweep stops there at its finest step, so it
does not bound the slack inside that step. It does not pass through 106.9 µs.
The longest class figure was 2.979 frames (372.35 µs) in every run of
full_lb_stagger and 2.221 to 2.245 frames (280.68 µs at most) in
full_lb_worst, against three frames.

### The whole group

The full group, now 29 entries, then ran as a whole on the same build with the
run list of commit 5efba02, and every entry passed, the ten planted ones by
failing their own checks. It took 8 min 17 s on four cores, 62 to 113 s a
full-length run. The entries of release 2.0 gave its issue rates and least
slack entry for entry, from 0.9954 and 31.07 µs (full_aligned) to 0.9958 and
32.38 µs (full_stagger_40us), with 16.45 µs in full_stagger_2us and
full_lb_stagger and 26.79 µs in full_lb_loss.

```
python3 tests/tb/run_tests.py --group full --build build/tb/full --jobs 4
```

The CI and class groups (`make -f tests/tb/tb.mk tb TB_JOBS=4`), built from
the same testbench sources without the probes, passed all 82 entries with no
listed miss in 9 min 43 s, build included, so the MAC model's plusarg reading
leaves them as they were. Commit f32da6b, after these runs, only removes an
unused accessor from the MAC model. Its build was made and its six new planted
entries were run again, and each was caught as before.

### Not run or not checked

One seed (97) was run. The worst group and `make tb-compare` were not run with
this build. The stagger sweeps do not include a link loss or MAC
clock drift, and the loss of link 2 ran at 106.9 and 106 µs only, not at 124
µs, where full_lb_worst has its least slack. The case of full_lb_loss_right was
not swept, and at 106.9 µs it did not reach the race that gives 14.71 µs in
full_stagger_106.9us. The planted faults are in the MAC model only, and no
removal patch of the design was written for the loss checks. A report dropped
on the lost link between the loss and the last rejoin is still excused. The
class watch fails at the staggers named above.
