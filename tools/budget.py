#!/usr/bin/env python3
"""Recompute the figures of doc/budgets.rst, doc/clocking.rst and doc/interface.rst and check the PLL settings.

With --bench, also check logs of the scheduler's full-size bench against the measured latencies
and the pass mark of the deadline budget.
"""

import argparse
import math
import re
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent


def ceil_to(value, decimals):
    scale = 10 ** decimals
    return math.ceil(value * scale - 1e-9) / scale


def floor_to(value, decimals):
    scale = 10 ** decimals
    return math.floor(value * scale + 1e-9) / scale


def budget_rules():
    rules = {}

    def rule(table, label, value, mode="round"):
        rules[(table, label)] = (value, mode)

    # deadline inputs
    f_eng = 90.0            # MHz
    word_rate = 30.0        # M words/s
    frame = 125.0           # us
    lead = 10.0
    mac_allowance = 1.0     # assumed
    fifo_latency = 0.2      # assumed
    turnaround = 144        # cycles per port, allowance
    r_assumed = 0.70
    status_period = 256
    slots = 512

    # boundary at the MAC pins to the close of the window at the scheduler, derived from the RTL
    f_rx = 150.0            # MHz, receive fabric clock
    guard = 180             # cycles, flywheel guard time
    marker_words = 3        # words, one in progress, a status word and the marker itself
    receiver_cycles = 16    # receive cycles, last beat at the pins to the FIFO write pointer
    ingest_cycles = 6       # cycles, pointer synchronizer to the marker at the scheduler
    hold_cycles = 86        # cycles, a marker to the next word of its link
    toggle_cycles = 16      # receive cycles, last beat at the pins to the arrival toggle
    arrival_cycles = 5      # cycles, toggle synchronizer to the arrival at the scheduler

    # dispatch waits from the scheduler's visits and rounds, with a lane free
    visit_wait = 12         # cycles, flag register and the port's visit, one port a cycle
    visit_to_candidate = 6  # cycles, visit pipeline to the ready window
    early_take = 3          # cycles, registered visit, first choice, settle
    clean_round = 17 + 11   # cycles, first round judged wholly after the wait began, at most a round on
    reload_to_dispatch = 3  # cycles, registered reload, first choice, settle
    lane_seen_free = 2      # cycles, end report and the registered readiness
    close_first = visit_wait + visit_to_candidate + early_take
    close_any = visit_wait + visit_to_candidate + clean_round + reload_to_dispatch
    turnover_settled = lane_seen_free + 1
    turnover_any = lane_seen_free + clean_round + reload_to_dispatch

    # measured on the scheduler's full-size bench
    start_latency = 10      # cycles, pass 3 start to the map header
    idle_slots = 1          # words, idle slot after the first header of a stream

    t = "Deadline inputs"
    rule(t, "engine clock", f_eng)
    rule(t, "link word rate", word_rate)
    rule(t, "frame period", frame)
    rule(t, "map lead before the boundary", lead)
    rule(t, "MAC receive allowance (assumed)", mac_allowance)
    rule(t, "FIFO and serializer latency (assumed)", fifo_latency)
    rule(t, "pass turnaround per port (allowance)", turnaround)
    rule(t, "issue rate r (assumed until measured)", r_assumed)
    rule(t, "status word period", status_period)
    rule(t, "first window close to dispatch (derived)", close_first)
    rule(t, "any window close to dispatch (derived)", close_any)
    rule(t, "lane end to dispatch, settled choice (derived)", turnover_settled)
    rule(t, "lane end to dispatch, any (derived)", turnover_any)
    rule(t, "pass 3 start to the map header (measured)", start_latency)
    rule(t, "idle word slots in a stream of maps (measured)", idle_slots)
    rule(t, "receive fabric clock", f_rx)
    rule(t, "flywheel guard time", guard)
    rule(t, "words on the link up to the end of a marker", marker_words)
    rule(t, "receiver, last beat to the FIFO pointer", receiver_cycles)
    rule(t, "FIFO read side and ingest to the scheduler", ingest_cycles)
    rule(t, "hold of a link after a marker", hold_cycles)
    rule(t, "receiver, last beat to the arrival toggle", toggle_cycles)
    rule(t, "arrival toggle to the scheduler", arrival_cycles)

    t = "Dispatch waits"
    rule(t, "close at the scheduler's inputs to the visit", visit_wait)
    rule(t, "visit to the candidate", visit_to_candidate)
    rule(t, "candidate to dispatch, taken at its visit", early_take)
    rule(t, "candidate to dispatch, taken by a round", clean_round + reload_to_dispatch)
    rule(t, "lane end to the lane seen free", lane_seen_free)

    # derived deadline figures
    deadline = frame - lead - mac_allowance - fifo_latency
    map_words = slots + 2

    # The first window of a link to close can be dispatched once ingest has taken its marker, which
    # no hold delays, or at the latest once its flywheel closes it, a guard time after a boundary
    # dated by the previous marker's arrival.
    marker_path = marker_words / word_rate + receiver_cycles / f_rx + ingest_cycles / f_eng
    arrival_path = marker_words / word_rate + toggle_cycles / f_rx + arrival_cycles / f_eng
    held_marker = marker_path + 3 * hold_cycles / f_eng
    held_arrival = arrival_path + 3 / word_rate
    first_close = max(marker_path, arrival_path + guard / f_eng)
    # the markers of a shared boundary arrive a word apart, so a flywheel closes the second window
    # of an aligned link a word after the first
    second_close = first_close + 1 / word_rate

    def port_time(r):
        return (3 * slots / r + turnaround) / f_eng

    def pass_time(r):
        return (slots / r + turnaround / 3) / f_eng

    def stream_time(maps, with_status=True):
        # a stream of maps counts its idle slot and the status words among all its slots
        words = maps * map_words + idle_slots
        if with_status:
            words += math.ceil(words / (status_period - 1))
        return words / word_rate

    def aligned_start(r, measured=True):
        # last lane round: pass 3 starts one pass before 3T, after one dispatch and two turnovers,
        # on the lane whose first port is the second window of a link, which other dispatches precede
        latency = close_any + 2 * turnover_any if measured else 0
        return second_close + 3 * port_time(r) - pass_time(r) + latency / f_eng

    def stagger_start(r, measured=True):
        # link 0 waits one T behind link 2, then runs two passes; the first window of link 2 finds no
        # other candidate, and link 0's first choice has settled long before the first lane ends
        latency = close_first + turnover_settled if measured else 0
        return first_close + port_time(r) + 2 * pass_time(r) + latency / f_eng

    def last_word(start, r, stream, measured=True):
        return start(r, measured) + (start_latency / f_eng if measured else 0) + stream

    def minimum_rate(start, stream, measured=True):
        # smallest r at which the last word still meets the deadline
        low, high = 0.01, 1.0
        for _ in range(60):
            middle = (low + high) / 2
            if last_word(start, middle, stream, measured) <= deadline:
                high = middle
            else:
                low = middle
        return high

    aligned_min = minimum_rate(aligned_start, stream_time(2))
    stagger_min = minimum_rate(stagger_start, stream_time(4))
    stagger_min_bare = minimum_rate(stagger_start, stream_time(4, False))
    stagger_min_unmeasured = minimum_rate(stagger_start, stream_time(4), False)
    pass_mark = ceil_to(max(aligned_min, stagger_min), 2)

    t = "Deadline budget"
    rule(t, "last word deadline after the boundary", deadline)
    rule(t, "map length", map_words)
    rule(t, "marker arrival at the scheduler, first of its link", arrival_path)
    rule(t, "marker arrival at the scheduler, fourth of an aligned link", held_arrival)
    rule(t, "marker taken by ingest, first of its link", marker_path)
    rule(t, "marker taken by ingest, fourth of an aligned link", held_marker)
    rule(t, "first window close of a link after its boundary", first_close)
    rule(t, "second window close of an aligned link", second_close)
    rule(t, "one map without status words", map_words / word_rate)
    rule(t, "two maps in a stream with status words", stream_time(2))
    rule(t, "four maps in a stream with status words", stream_time(4))
    rule(t, "port computation T at r = 1", port_time(1.0))
    rule(t, "port computation T at r = 0.70", port_time(r_assumed))
    rule(t, "aligned, last pass 3 start at r = 0.70", aligned_start(r_assumed))
    rule(t, "aligned, last word at r = 0.70", last_word(aligned_start, r_assumed, stream_time(2)))
    rule(t, "aligned, slack at r = 0.70", deadline - last_word(aligned_start, r_assumed, stream_time(2)))
    rule(t, "aligned, minimum r", aligned_min, "ceil")
    rule(t, "staggered, first pass 3 start of link 0 at r = 0.70", stagger_start(r_assumed))
    rule(t, "staggered, last word at r = 0.70", last_word(stagger_start, r_assumed, stream_time(4)))
    rule(t, "staggered, slack at r = 0.70", deadline - last_word(stagger_start, r_assumed, stream_time(4)))
    rule(t, "staggered, slack at the pass mark",
         deadline - last_word(stagger_start, pass_mark, stream_time(4)))
    rule(t, "staggered, minimum r", stagger_min, "ceil")
    rule(t, "staggered, minimum r without status words", stagger_min_bare, "ceil")
    rule(t, "staggered, minimum r without the scheduler's latencies", stagger_min_unmeasured, "ceil")
    rule(t, "pass mark for the measured issue rate", pass_mark)

    # evaluation demand
    contexts = 12 * slots
    demand = 3 * contexts / frame
    t = "Evaluation demand"
    rule(t, "evaluations per frame", 3 * contexts)
    rule(t, "evaluations needed", demand)
    rule(t, "lane capacity at r = 1", 4 * f_eng)
    rule(t, "lane capacity at r = 0.70", 4 * f_eng * r_assumed)
    rule(t, "lane capacity at the pass mark", 4 * f_eng * pass_mark)
    rule(t, "lowest r for throughput alone", demand / (4 * f_eng), "ceil")

    # pass turnaround from the lane pipeline, without stalls
    read_latency = 5        # grant seen to data
    t = "Pass turnaround"
    dispatch_register = 1   # handshake to the lane, through the engine core's dispatch register
    dispatch_to_grant = 2   # lane start, request queue fill
    pass1_tail = 1 + read_latency + 7
    form = 1 + 25 + 16      # S2, reciprocal of W, product with S2
    pass2_tail = 7
    pass3_start = 1
    pass3_tail = 1 + read_latency + 6     # grant and bucket stages, queue, port B grant seen, end
    derived = dispatch_register + dispatch_to_grant + pass1_tail + form + pass2_tail + pass3_start + pass3_tail
    rule(t, "handshake to the lane start, dispatch register", dispatch_register)
    rule(t, "lane start to the first pass 1 grant", dispatch_to_grant)
    rule(t, "pass 1, last grant to its last result", pass1_tail)
    rule(t, "S2, reciprocal of W and its product with S2", form)
    rule(t, "pass 2, last scratch read to its last result", pass2_tail)
    rule(t, "pass 3 start to its first grant", pass3_start)
    rule(t, "pass 3, last grant to the end report", pass3_tail)
    rule(t, "turnaround per port, derived", derived)
    rule(t, "turnaround before pass 3 starts, derived", derived - pass3_start - pass3_tail)
    rule(t, "turnaround per port, allowance", turnaround)
    rule(t, "turnaround before pass 3 starts, allowance", 2 * turnaround / 3)

    # bank conflicts: lost lane cycles per frame against the reads of passes 1 and 3
    reads = 12 * 2 * slots
    sweeps = 12 * 2
    edge_cycles = 2                  # first grant registered, wanting flag falls a cycle late
    run_after_start = 3              # the other lanes' phases below a new one
    command_cycles = 2 + 4 + 8       # TABLE_CMD write, SCK cycles
    command_time = command_cycles * 0.1
    host_reads = math.floor(frame / command_time) + 1
    forced = sweeps + 1
    per_forced = 1 + run_after_start     # the cycle of its grant; a held cycle goes to the lanes
    lost = sweeps * edge_cycles + sweeps * run_after_start + forced * per_forced
    stagger_bare = last_word(stagger_start, 1.0, stream_time(4))
    t = "Bank conflict bound"
    rule(t, "lane reads per frame", reads)
    rule(t, "sweeps per frame", sweeps)
    rule(t, "cycles without a grant at the start and end of a sweep", edge_cycles)
    rule(t, "conflicts after one sweep start, at most", run_after_start)
    rule(t, "TABLE_CMD write", command_cycles)
    rule(t, "host table reads per frame, at most", host_reads)
    rule(t, "forced host reads per frame, at most", forced)
    rule(t, "lane cycles lost to one forced read, at most", per_forced)
    rule(t, "lost lane cycles per frame, at most", lost)
    rule(t, "lowest issue rate", reads / (reads + lost), "floor")
    rule(t, "staggered, last word with every lost cycle on its path", stagger_bare + lost / f_eng)
    rule(t, "staggered, slack then", deadline - stagger_bare - lost / f_eng)

    # report row read: ingest writes one row back to back only while it drains a backlog, and
    # a forced read is granted in the first cycle that ingest leaves its row alone
    fifo_words, queue_words, judged_words = 512, 3, 1
    waiting = fifo_words + queue_words + judged_words
    word_cycles = round(f_eng / word_rate)
    spread = 2
    run = waiting
    while run + 1 <= waiting + math.ceil((run + 1 + spread) / word_cycles):
        run += 1
    forced_cycle = 1 + 13 + 1        # registered at the bank, FORCE_AFTER cycles in the arbitration
    t = "Report row read wait"
    rule(t, "receive FIFO", fifo_words)
    rule(t, "ingest queue", queue_words)
    rule(t, "judged report", judged_words)
    rule(t, "words waiting at the start of a run, at most", waiting)
    rule(t, "link word at the FIFO read side", word_cycles)
    rule(t, "spread of the pointer synchronizer", spread)
    rule(t, "run of ingest writes of one row, at most", run)
    rule(t, "first cycle of a forced read at the bank", forced_cycle)
    rule(t, "grant after the arrival at the bank, latest", forced_cycle + run)
    rule(t, "grant after the arrival at the bank, in time", (forced_cycle + run) / f_eng)

    # link occupancy
    words_per_frame = word_rate * frame
    status_words = math.ceil(words_per_frame / status_period)
    inbound = 2048 + 4
    outbound = 4 * map_words
    t = "Link occupancy per frame"
    rule(t, "words per frame, each direction", words_per_frame)
    rule(t, "status words", status_words)
    rule(t, "inbound reports and markers", inbound)
    rule(t, "inbound total", inbound + status_words)
    rule(t, "inbound share", 100 * (inbound + status_words) / words_per_frame)
    rule(t, "outbound maps", outbound)
    rule(t, "outbound total", outbound + status_words)
    rule(t, "outbound share", 100 * (outbound + status_words) / words_per_frame)
    rule(t, "report payload rate", 2048 * 64 / frame / 1000)
    rule(t, "raw rate", 4 * 0.6)

    # receive FIFO
    depth = 512
    ingest_rate = f_eng
    clear_rows = 64
    latency_words = 8
    four_clears = 4 * clear_rows / f_eng
    reset_clear = depth / f_eng
    normal_fill = math.ceil(four_clears * word_rate) + latency_words
    reset_fill = math.ceil(reset_clear * word_rate) + latency_words
    t = "Receive FIFO fill"
    rule(t, "ingest rate, one word per engine cycle", ingest_rate)
    rule(t, "clear of one port", clear_rows)
    rule(t, "four clears in a row", four_clears)
    rule(t, "words arriving during four clears", four_clears * word_rate, "ceil")
    rule(t, "clear of all rows after an engine reset", reset_clear)
    rule(t, "words arriving during that clear", reset_clear * word_rate, "ceil")
    rule(t, "synchronizer and pipeline latency (assumed)", latency_words)
    rule(t, "worst fill in operation", normal_fill)
    rule(t, "worst fill after an engine reset", reset_fill)
    rule(t, "depth", depth)
    rule(t, "further stall absorbed in operation", (depth - normal_fill) / word_rate)
    rule(t, "drain time of the worst fill", reset_fill / (ingest_rate - word_rate))

    # the streamer acts on a copy of the FIFO status that is a cycle old and writes at most one
    # word a cycle, so full is announced with the words of that cycle still free
    status_age = 1          # engine cycles
    words_per_cycle = 1
    t = "Transmit FIFO"
    rule(t, "streamer rate, one word per engine cycle", f_eng)
    rule(t, "transmitter drain", word_rate)
    rule(t, "depth", depth)
    rule(t, "age of the streamer's status copy", status_age)
    rule(t, "words free when full is announced", status_age * words_per_cycle)
    rule(t, "words the streamer queues, at most", depth - status_age * words_per_cycle)
    rule(t, "time to drain the streamer's words", (depth - status_age * words_per_cycle) / word_rate)

    # transmit path, write into the TX FIFO to the last bit at the ODDRX2F
    f_tx = 150.0            # MHz, transmit fabric clock
    publish = 2             # engine cycles, store and pointer
    pointer_sync = 3        # transmit cycles, at most
    choice_wait = 4         # transmit cycles, a slot is chosen once every five
    choice_to_serializer = 11
    serializer = 1.5        # load on the next ECLK rising edge, then four bits
    transmit = 1000 * publish / f_eng + 1000 * (pointer_sync + choice_wait + choice_to_serializer + serializer) / f_tx
    t = "Transmit latency"
    rule(t, "write to the published write pointer", publish)
    rule(t, "write pointer synchronizer, at most", pointer_sync)
    rule(t, "wait for the choice beat, at most", choice_wait)
    rule(t, "choice beat to the last beat into the ODDRX2F", choice_to_serializer)
    rule(t, "ODDRX2F load and last bit, at most", serializer)
    rule(t, "FIFO write to the end of the last bit", transmit)
    rule(t, "left of the FIFO and serializer latency", 1000 * fifo_latency - transmit)

    # qspi read
    sck_period = 100.0      # ns
    sck_phase = 45.0        # assumed host duty cycle 45 %
    ctrl_period = 20.0
    input_path = 3.0        # assumed
    output_path = 8.0       # assumed
    board = 1.0             # assumed, each way
    host_output = 15.0      # assumed
    detect_late = 3 * ctrl_period
    detect_early = 2 * ctrl_period
    change_late = input_path + detect_late + output_path
    t = "QSPI read timing"
    rule(t, "SCK period", sck_period)
    rule(t, "SCK high or low, least (assumed)", sck_phase)
    rule(t, "control clock period", ctrl_period)
    rule(t, "input path, pin to first flop (assumed)", input_path)
    rule(t, "output path, flop to pin (assumed)", output_path)
    rule(t, "board delay each way (assumed)", board)
    rule(t, "edge detection, earliest", detect_early)
    rule(t, "edge detection, latest", detect_late)
    rule(t, "read data change after the rising edge, latest", change_late)
    rule(t, "read data change, specified limit", 75.0)
    rule(t, "host setup", sck_period - board - change_late - board)
    rule(t, "host hold", detect_early)

    t = "QSPI write sampling"
    valid_before = sck_phase - host_output
    sample_late = ctrl_period + input_path
    rule(t, "host output delay after the falling edge (assumed)", host_output)
    rule(t, "data valid before the rising edge, least", valid_before)
    rule(t, "sample after the rising edge, latest", sample_late)
    rule(t, "setup margin", valid_before - input_path)
    rule(t, "hold margin", sck_phase - sample_late)

    t = "Read fetch in the dummy cycles"
    dummy = 8 * sck_period
    request = 3 * 1000 / f_eng
    read = 18 * 1000 / f_eng
    acknowledge = 3 * ctrl_period
    load = ctrl_period
    fetch = request + read + acknowledge + load
    rule(t, "dummy cycles at 10 MHz", dummy)
    rule(t, "request into the engine domain, latest", request)
    rule(t, "register or statistics read, latest", read)
    rule(t, "acknowledge into the control domain, latest", acknowledge)
    rule(t, "shift register load", load)
    rule(t, "fetch, latest", fetch)
    rule(t, "margin", dummy - ctrl_period - fetch)

    # block RAM and multipliers
    t = "Block RAM"
    units = {
        "MAC link receiver": 3 * 2,
        "MAC link transmitter": 3 * 2,
        "context and SLA banks": 8 * (2 + 4 + 4 + 3),
        "engine lanes": 4 * 2,
        "port deadline scheduler": 2,
        "timeline builder": 12 * 2 * 2,
        "host registers and statistics": 12,
    }
    for name, count in units.items():
        rule(t, name, count)
    total = sum(units.values())
    rule(t, "total", total)
    rule(t, "device", 208)
    rule(t, "spare", 208 - total)
    rule(t, "use", 100 * total / 208)

    t = "Logic and multipliers"
    rule(t, "LUT4, plan", 53100)
    rule(t, "LUT4, device", 83640)
    rule(t, "LUT4, use", 100 * 53100 / 83640)
    rule(t, "MULT18X18D, plan", 80)
    rule(t, "MULT18X18D, device", 156)
    rule(t, "MULT18X18D, use", 100 * 80 / 156)
    rule(t, "MULT18X18D, pass 2 product per lane", 1 + 4)

    # lane baseline at 5c2f086 in TRELLIS_COMB: nextpnr adds a CCU2C at each end of a
    # carry chain and packs a DPR16X4 into four RAM halves and two write port halves
    lane_luts, lane_carries, lane_chains, lane_rams, lane_constants = 1049, 334, 43, 11, 2
    lane_comb, lane_flops = 1957, 2194
    t = "TRELLIS_COMB of the baseline lane"
    rule(t, "LUT4", lane_luts)
    rule(t, "CCU2C", 2 * lane_carries)
    rule(t, "carry chain ends", 4 * lane_chains)
    rule(t, "write-back queue RAM", 6 * lane_rams)
    rule(t, "constant drivers", lane_constants)
    rule(t, "total", lane_luts + 2 * lane_carries + 4 * lane_chains + 6 * lane_rams + lane_constants)

    # latency-bound class: the lane out of context at 483fe90, seeds 1 and 2 (runs/ooc/lane)
    class_comb, class_flops, class_ramw, class_ebrs, class_mults = 2134, 2406, 11, 2, 3
    lane_ramw, lane_ebrs, lane_mults = 11, 2, 3
    comb_limit = math.ceil(lane_comb * 1.1) - 1
    flop_limit = math.ceil(lane_flops * 1.1) - 1
    t = "Lane growth of the latency-bound class"
    rule(t, "TRELLIS_COMB of the baseline lane", lane_comb)
    rule(t, "TRELLIS_FF of the baseline lane", lane_flops)
    rule(t, "TRELLIS_COMB limit", comb_limit)
    rule(t, "TRELLIS_FF limit", flop_limit)
    rule(t, "TRELLIS_COMB with the class (measured)", class_comb)
    rule(t, "TRELLIS_FF with the class (measured)", class_flops)
    rule(t, "TRELLIS_RAMW with the class (measured)", class_ramw)
    rule(t, "DP16KD with the class (measured)", class_ebrs)
    rule(t, "MULT18X18D with the class (measured)", class_mults)
    rule(t, "TRELLIS_COMB growth", 100 * (class_comb - lane_comb) / lane_comb)
    rule(t, "TRELLIS_FF growth", 100 * (class_flops - lane_flops) / lane_flops)
    rule(t, "TRELLIS_RAMW growth", 100 * (class_ramw - lane_ramw) / lane_ramw)
    rule(t, "DP16KD growth", 100 * (class_ebrs - lane_ebrs) / lane_ebrs)
    rule(t, "MULT18X18D growth", 100 * (class_mults - lane_mults) / lane_mults)
    rule(t, "TRELLIS_COMB under the limit", comb_limit - class_comb)
    rule(t, "TRELLIS_FF under the limit", flop_limit - class_flops)

    # left transmit SCLK hand-off, in the clock and reset plan
    eclk = 1000.0 / 300
    vco = 1000.0 / 600
    fstep = vco / 8
    eclk_insertion = 1.00       # assumed
    sclk_insertion = 3.00       # assumed
    difference = sclk_insertion - eclk_insertion
    target = eclk / 2
    needed = (target - difference) % eclk
    steps = round(needed / fstep)
    delay_set = steps * fstep
    edge = (delay_set + difference) % eclk
    difference_error = 0.80     # assumed
    static_error = 0.15         # assumed
    jitter = 0.10               # assumed
    uncertainty = difference_error + static_error + jitter
    load_window = 0.20          # assumed
    fixed = static_error + jitter + load_window
    t = "Left transmit SCLK hand-off"
    rule(t, "ECLK period", eclk)
    rule(t, "VCO period, one CPHASE step", vco)
    rule(t, "FPHASE step", fstep)
    rule(t, "ECLK insertion delay, CLKOP to a bank 6 or 7 ODDRX2F (assumed)", eclk_insertion)
    rule(t, "SCLK insertion delay, CLKOS to a bank 6 or 7 ODDRX2F (assumed)", sclk_insertion)
    rule(t, "insertion difference, SCLK less ECLK", difference)
    rule(t, "target, SCLK edge after the last ECLK rising edge", target)
    rule(t, "CLKOS delay for the target, modulo the ECLK period", needed)
    rule(t, "CLKOS delay set, 14 FPHASE steps", delay_set if steps == 14 else float("nan"))
    rule(t, "CLKOS phase set", 360 * delay_set / (1000.0 / 150))
    rule(t, "CLKOS_CPHASE above CLKOP_CPHASE", steps // 8)
    rule(t, "CLKOS_FPHASE", steps % 8)
    rule(t, "SCLK edge after the last ECLK rising edge", edge)
    rule(t, "insertion difference error (assumed)", difference_error)
    rule(t, "CLKOP to CLKOS static phase error (assumed)", static_error)
    rule(t, "CLKOP to CLKOS jitter, peak (assumed)", jitter)
    rule(t, "SCLK edge uncertainty", uncertainty)
    rule(t, "load setup or hold inside the ODDRX2F (assumed)", load_window)
    rule(t, "margin to the earlier ECLK edge", edge - uncertainty - load_window)
    rule(t, "margin to the later ECLK edge", eclk - edge - uncertainty - load_window)
    rule(t, "least insertion difference that keeps a margin", difference - (edge - fixed))
    rule(t, "greatest insertion difference that keeps a margin", difference + (eclk - fixed - edge))

    # link receive capture, in the clock and reset plan
    bit = 1000.0 / 600
    eye = 1.00                  # assumed
    setup, hold = 0.284, 0.098  # Trellis database, speed grade 8
    step = 0.025                # assumed
    drift = 0.20                # assumed
    t = "Link receive capture"
    rule(t, "bit period at 600 Mb/s", bit)
    rule(t, "eye at the pins, MAC output and board (assumed)", eye)
    rule(t, "IDDRX2F setup to ECLK, database", setup)
    rule(t, "IDDRX2F hold to ECLK, database", hold)
    rule(t, "DELAYF step (assumed)", step)
    rule(t, "drift after training (assumed)", drift)
    rule(t, "capture margin", eye - setup - hold - step - drift)
    rule(t, "DELAYF range, 128 steps", 128 * step)

    return rules


def handoff_setting():
    """CLKOS_CPHASE above CLKOP_CPHASE and CLKOS_FPHASE that the hand-off budget sets."""
    rules = budget_rules()
    table = "Left transmit SCLK hand-off"
    return (int(rules[(table, "CLKOS_CPHASE above CLKOP_CPHASE")][0]), int(rules[(table, "CLKOS_FPHASE")][0]))


def simple_tables(text):
    """Yield (caption, rows) for every simple table under a table directive."""
    lines = text.splitlines()
    i = 0
    while i < len(lines):
        match = re.match(r"\s*\.\. table::\s*(.+?)\s*$", lines[i])
        if not match:
            i += 1
            continue
        caption = match.group(1)
        i += 1
        while i < len(lines) and not re.match(r"\s*=+(\s+=+)+\s*$", lines[i]):
            if lines[i].strip() and not lines[i].strip().startswith(":"):
                raise ValueError(f"table '{caption}': unexpected line {lines[i]!r}")
            i += 1
        if i == len(lines):
            raise ValueError(f"table '{caption}': no border line")
        border = lines[i]
        spans = [m.span() for m in re.finditer(r"=+", border)]
        borders = 1
        rows = []
        i += 1
        while i < len(lines) and borders < 3:
            line = lines[i]
            if line.strip() == border.strip():
                borders += 1
            elif borders == 2 and line.strip():
                cells = []
                for k, (start, end) in enumerate(spans):
                    stop = spans[k + 1][0] if k + 1 < len(spans) else len(line)
                    cells.append(line[start:stop].strip())
                if cells[0]:
                    rows.append(cells)
                elif rows:
                    for k, cell in enumerate(cells):
                        if cell:
                            rows[-1][k] = (rows[-1][k] + " " + cell).strip()
                else:
                    raise ValueError(f"table '{caption}': continuation before first row")
            i += 1
        if borders < 3:
            raise ValueError(f"table '{caption}': not closed")
        yield caption, rows


def parse_number(cell):
    cleaned = cell.replace(",", "").replace("\u2212", "-").strip()
    if not re.fullmatch(r"-?\d+(\.\d+)?", cleaned):
        raise ValueError(f"not a number: {cell!r}")
    decimals = len(cleaned.split(".")[1]) if "." in cleaned else 0
    return float(cleaned), decimals


def agrees(stated, decimals, computed, mode):
    if mode == "ceil":
        return abs(stated - ceil_to(computed, decimals)) < 1e-9
    if mode == "floor":
        return abs(stated - floor_to(computed, decimals)) < 1e-9
    return abs(stated - computed) <= 0.5 * 10 ** -decimals + 1e-9


def check_budgets(paths, failures):
    rules = budget_rules()
    checked_tables = {table for table, _ in rules}
    seen = set()
    tables = [table for path in paths for table in simple_tables(path.read_text(encoding="utf-8"))]
    for caption, rows in tables:
        if caption not in checked_tables:
            continue
        print(f"\n{caption}")
        for cells in rows:
            label = " ".join(cells[0].split())
            key = (caption, label)
            if key not in rules:
                failures.append(f"{caption}: no rule for row '{label}'")
                continue
            if key in seen:
                failures.append(f"{caption}: row '{label}' appears twice")
                continue
            seen.add(key)
            computed, mode = rules[key]
            try:
                stated, decimals = parse_number(cells[1])
            except ValueError as error:
                failures.append(f"{caption}: {label}: {error}")
                continue
            good = agrees(stated, decimals, computed, mode)
            mark = "ok" if good else "MISMATCH"
            print(f"  {label:<55} stated {cells[1]:>9}  computed {computed:12.4f}  {mark}")
            if not good:
                failures.append(f"{caption}: {label}: stated {cells[1]}, computed {computed:.4f}")
    for key in sorted(set(rules) - seen):
        failures.append(f"{key[0]}: row '{key[1]}' missing from {', '.join(path.name for path in paths)}")


BENCH_LATENCIES = (
    ("window close to dispatch onto a free lane", "any window close to dispatch (derived)", 1),
    ("lane end to the next dispatch", "lane end to dispatch, any (derived)", 1),
    ("pass 3 start to the header, link idle", "pass 3 start to the map header (measured)", 1),
    ("header to the first record", "idle word slots in a stream of maps (measured)", 3),
)


def check_bench(paths, failures):
    """Every log must pass, stay within the measured latencies, and one must run at the pass mark."""
    rules = budget_rules()
    pass_mark = rules[("Deadline budget", "pass mark for the measured issue rate")][0]
    at_pass_mark = False
    print("\nScheduler bench")
    for path in paths:
        text = path.read_text(encoding="utf-8")
        rate = re.search(r"^r = (\d+\.\d+), worst slack", text, re.M)
        if not rate:
            failures.append(f"{path}: no rate line")
            continue
        rate = float(rate.group(1))
        if not re.search(r"^PASS: 0 errors$", text, re.M):
            failures.append(f"{path}: the bench did not pass at r = {rate:.2f}")
        at_pass_mark = at_pass_mark or abs(rate - pass_mark) < 1e-9
        for label, figure, cycles_per_unit in BENCH_LATENCIES:
            found = re.search(rf"^  {re.escape(label)} +(-?\d+)$", text, re.M)
            if not found or int(found.group(1)) < 0:
                failures.append(f"{path}: no measurement of '{label}'")
                continue
            measured = int(found.group(1))
            limit = rules[("Deadline inputs", figure)][0]
            if cycles_per_unit > 1:
                # the first record follows its header by one word slot unless a slot is left idle
                measured = measured // cycles_per_unit - 1
            good = measured <= limit
            print(f"  {path.name}: r = {rate:.2f}, {label:<45} {measured:4d} against {limit:4g}"
                  f"  {'ok' if good else 'OVER'}")
            if not good:
                failures.append(f"{path}: {label} {measured} exceeds '{figure}' {limit:g}")
    if not at_pass_mark:
        failures.append(f"no scheduler bench log at the pass mark r = {pass_mark:.2f}")


BENCH_COPIES = (
    # file, pattern of the copied figure, budget row, scale to the copy's unit, rounding up to decimals
    ("tests/unit_rtl/sched/sched_tb.cpp", r"constexpr int kMarkerPath = (\d+);",
     "marker arrival at the scheduler, first of its link", 90.0, 0),
    ("tests/tb/scenarios_faults.cpp", r'"arrival_path_ns", (\d+\.\d+)',
     "marker arrival at the scheduler, first of its link", 1000.0, 3),
    ("tests/tb/scenarios_faults.cpp", r'"marker_path_ns", (\d+\.\d+)',
     "marker taken by ingest, first of its link", 1000.0, 3),
)


def check_bench_copies(failures):
    """The benches hold their own copies of the marker paths, which must be the budget's rounded up."""
    rules = budget_rules()
    print("\nBench copies of the marker paths")
    for name, pattern, label, scale, decimals in BENCH_COPIES:
        path = ROOT / name
        found = re.search(pattern, path.read_text(encoding="utf-8"))
        if not found:
            failures.append(f"{name}: copy of '{label}' not found")
            continue
        stated = float(found.group(1))
        computed = ceil_to(rules[("Deadline budget", label)][0] * scale, decimals)
        good = abs(stated - computed) < 1e-9
        print(f"  {name}: {label:<52} {found.group(1):>9} against {computed:g}  {'ok' if good else 'MISMATCH'}")
        if not good:
            failures.append(f"{name}: '{label}' is {found.group(1)}, the budget gives {computed:g}")


PLL_TARGETS = {"PLL_UL": (300.0, 150.0), "PLL_UR": (90.0, 50.0), "PLL_LR": (300.0, None)}


def check_plls(path, failures):
    tables = dict(simple_tables(path.read_text(encoding="utf-8")))
    if "PLL settings" not in tables:
        failures.append(f"{path.name}: table 'PLL settings' not found")
        return
    seen = set()
    print("\nPLL settings")
    for cells in tables["PLL settings"]:
        name = cells[0]
        if name not in PLL_TARGETS or len(cells) != 12:
            failures.append(f"PLL settings: unexpected row {cells}")
            continue
        seen.add(name)
        try:
            values = [None if c in ("-", "\u2013") else parse_number(c)[0] for c in cells[1:]]
        except ValueError as error:
            failures.append(f"PLL settings: {name}: {error}")
            continue
        (clkin, clki_div, clkfb_div, clkop_div, clkop_cphase,
         clkos_div, clkos_cphase, clkos_fphase, vco, clkop, clkos) = values
        pfd = clkin / clki_div
        vco_computed = pfd * clkfb_div * clkop_div
        problems = []
        if pfd < 3.125:
            problems.append(f"PFD {pfd} MHz below 3.125 MHz")
        if not 400 <= vco_computed <= 800:
            problems.append(f"VCO {vco_computed} MHz outside 400 to 800 MHz")
        if abs(vco - vco_computed) > 1e-6:
            problems.append(f"VCO stated {vco}, computed {vco_computed}")
        if abs(clkop - vco_computed / clkop_div) > 1e-6 or clkop != PLL_TARGETS[name][0]:
            problems.append(f"CLKOP stated {clkop}, computed {vco_computed / clkop_div}")
        if clkop_cphase != clkop_div // 2:
            problems.append(f"CLKOP_CPHASE {clkop_cphase} is not CLKOP_DIV / 2 rounded down")
        phase = None
        if PLL_TARGETS[name][1] is not None:
            if None in (clkos_div, clkos, clkos_cphase, clkos_fphase):
                problems.append("CLKOS settings missing")
            else:
                if abs(clkos - vco_computed / clkos_div) > 1e-6 or clkos != PLL_TARGETS[name][1]:
                    problems.append(f"CLKOS stated {clkos}, computed {vco_computed / clkos_div}")
                if not 0 <= clkos_fphase <= 7 or clkos_cphase < clkop_cphase:
                    problems.append("CLKOS phase settings out of range")
                steps = clkos_cphase - clkop_cphase + clkos_fphase / 8
                phase = 360 * steps * clkos / vco_computed
        if name == "PLL_UL" and phase is not None:
            setting = (int(clkos_cphase - clkop_cphase), int(clkos_fphase))
            if setting != handoff_setting():
                problems.append(f"CLKOS phase steps {setting} differ from the SCLK hand-off budget's "
                                f"{handoff_setting()}")
        mark = "ok" if not problems else "MISMATCH"
        shift = f", CLKOS {phase:.2f} deg after CLKOP" if phase is not None else ""
        print(f"  {name}: PFD {pfd:g} MHz, VCO {vco_computed:g} MHz{shift}  {mark}")
        failures.extend(f"PLL settings: {name}: {p}" for p in problems)
    for name in sorted(set(PLL_TARGETS) - seen):
        failures.append(f"PLL settings: row {name} missing")


def check_rtl_phase(path, failures):
    """The PLL_UL CLKOS phase parameters of the RTL must be those of the hand-off budget."""
    text = path.read_text(encoding="utf-8")
    values = {}
    for name in ("TX_LEFT_CPHASE", "TX_LEFT_FPHASE"):
        found = re.search(rf"parameter\s+int\s+{name}\s*=\s*(\d+)", text)
        if not found:
            failures.append(f"{path.name}: parameter {name} not found")
            return
        values[name] = int(found.group(1))
    instance = text.find("u_pll_ul (")
    clkop = re.findall(r"\.CLKOP_CPHASE\s*\(\s*(\d+)\s*\)", text[:instance]) if instance >= 0 else []
    if not clkop:
        failures.append(f"{path.name}: CLKOP_CPHASE of PLL_UL not found")
        return
    setting = (values["TX_LEFT_CPHASE"] - int(clkop[-1]), values["TX_LEFT_FPHASE"])
    good = setting == handoff_setting()
    print(f"\nRTL PLL_UL CLKOS: CPHASE {values['TX_LEFT_CPHASE']}, FPHASE {values['TX_LEFT_FPHASE']}"
          f"  {'ok' if good else 'MISMATCH'}")
    if not good:
        failures.append(f"{path.name}: CLKOS phase steps {setting} differ from the SCLK hand-off budget's "
                        f"{handoff_setting()}")


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--budgets", type=Path, default=ROOT / "doc" / "budgets.rst")
    parser.add_argument("--clocking", type=Path, default=ROOT / "doc" / "clocking.rst")
    parser.add_argument("--interface", type=Path, default=ROOT / "doc" / "interface.rst")
    parser.add_argument("--rtl", type=Path, default=ROOT / "rtl" / "top" / "dba_clocks.sv",
                        help="RTL of the clocks, whose PLL_UL CLKOS phase must match the hand-off budget")
    parser.add_argument("--bench", type=Path, nargs="+", default=[],
                        help="logs of the scheduler's full-size bench")
    args = parser.parse_args()

    failures = []
    checks = ((args.budgets, lambda path, found: check_budgets([path, args.clocking, args.interface], found)),
              (args.clocking, check_plls), (args.rtl, check_rtl_phase))
    for path, check in checks:
        try:
            check(path, failures)
        except (OSError, ValueError) as error:
            failures.append(f"{path}: {error}")
    try:
        check_bench_copies(failures)
    except OSError as error:
        failures.append(f"bench copies: {error}")
    if args.bench:
        try:
            check_bench(args.bench, failures)
        except (OSError, ValueError) as error:
            failures.append(f"bench logs: {error}")

    print()
    if failures:
        for failure in failures:
            print(f"FAIL {failure}")
        return 1
    print("all figures agree")
    return 0


if __name__ == "__main__":
    sys.exit(main())
