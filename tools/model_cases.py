#!/usr/bin/env python3
"""Writes the bank pipeline counterexample cases of tests/cases from the verifier traces.

Each case names a planted fault of the Murphi models. The script runs that fault (unless
--no-run is given), reads the error trace from the verifier log and lists the events of
every engine cycle of the trace. The scenario and the expected outcome are kept below.
With --check it fails when a committed case differs from the one it would write.
"""
import argparse
import os
import re
import subprocess
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))

# bank_pipeline.m encodings
PIPE_HOST = 2
PIPE_NOBODY = 3
PIPE_KINDS = {"CONTEXT": "context word", "CONFIG": "ID/SLA word", "REPORT": "report row"}

# bank.m encodings
BANK_HOST = 2
BANK_NOBODY = 3
BANK_PORTS = 2
BANK_EV_CLOSE = 1
BANK_EV_REPORT = BANK_EV_CLOSE + 2 * BANK_PORTS
BANK_EV_COMMIT = BANK_EV_REPORT + 2
BANK_EV_READ = BANK_EV_COMMIT + 1
BANK_EV_REPORT_CLOSE = BANK_EV_READ + 1
BANK_INVALID = ("0", 1)

BANK_NOTE = """\
  One model cycle is one engine cycle. The model keeps the grant register, the
  address register and the EBR read of the design, and folds the EBR output
  register, the SECDED register and the crossbar register into one stage, so
  its data reach a lane three cycles after the grant instead of five. Writes
  reach the EBR four cycles after their grant, and host writes are accepted
  six cycles apart, as in the design. A lane's
  write-back enters its queue in the cycle its data arrive, where the design
  takes one more cycle in pass 3 and five in the static sweep."""

PIPELINE_NOTE = BANK_NOTE.replace("""A lane's
  write-back enters its queue in the cycle its data arrive, where the design
  takes one more cycle in pass 3 and five in the static sweep.""", """In pass 3 a
  lane's write-back enters its queue in the cycle its data arrive and in the
  static sweep one cycle later, where the design takes one and five cycles.""")

CASES = {
    "model_bank_batch_waits": {
        "model": "bank",
        "fault": "batch-early",
        "title": "Bank pipeline model (bank.m): a posted batch waits for the computation of its port",
        "scenario": """\
  A batch of ID and SLA writes for port 1 is committed while a lane computes
  port 1, or is about to take it.""",
        "outcome": """\
  With the wait removed, the batch is applied while the lane still computes
  port 1.""",
        "expected": """\
  The batch is not applied while a lane computes port 1. It is written after
  the lane ends, the next dispatch of port 1 waits until both rows are
  written, and that computation reads the new words in pass 1 and pass 3.
  The running computation reads the old words in every read.""",
    },
    "model_bank_clear_waits": {
        "model": "bank",
        "fault": "clear-early",
        "title": "Bank pipeline model (bank.m): the clear of a report half waits for the computation reading it",
        "scenario": """\
  A port computes window K dynamically and reads report half K mod 2. Window
  K + 1 closes during the computation, which is a missed deadline, so ingest
  must clear half K mod 2 for window K + 2.""",
        "outcome": """\
  With the wait removed, ingest clears the half while the lane still reads
  it.""",
        "expected": """\
  The clear starts only after the lane has ended the computation of window
  K. Until then no report of the link is taken from the receive FIFO, every
  read of the lane returns the report rows of window K as accepted, and a
  slot without a report in window K reads present = 0. After the clear both
  slots of the port read present = 0 in half K mod 2.""",
    },
    "model_bank_dispatch_busy_port": {
        "model": "bank",
        "fault": "dispatch-busy",
        "title": "Bank pipeline model (bank.m): a port is not dispatched while it is computed",
        "scenario": """\
  Two lanes are free. A port is computed, and its next window closes while
  that computation is still running, which is a missed deadline.""",
        "outcome": """\
  With the allocation rules as first written, the free lane takes the port
  while the other lane still computes it, and both lanes read and write the
  rows of the port.""",
        "expected": """\
  The free lane does not take the port. The port stays ready until the
  running computation has ended, and the new window is dispatched after that
  end, to whichever lane is free. At no time do two lanes compute one port.""",
    },
    "model_bank_end_after_last_read": {
        "model": "bank",
        "fault": "end-early",
        "title": "Bank pipeline model (bank.m): a computation ends only after its last read has returned",
        "scenario": """\
  A lane computes a port and has issued every read of its last sweep, with
  the last one still in flight and the write-back queue empty.""",
        "outcome": """\
  When the end of the sweep is taken from the issued reads alone, the lane
  ends its sweep while the last read is in flight, and the data reach a lane
  that has ended it. Once the queue is empty the lane ends the computation,
  and ingest may clear the half, and the scheduler may give the port to
  another lane, while the read is in flight.""",
        "expected": """\
  The computation ends only after the data of its last read have returned and
  the lane has seen the port B grant of its last write-back. No data reach a
  lane after its end, and the clear of the half starts after that end.""",
    },
    "model_bank_host_bound": {
        "model": "bank",
        "fault": "host-ignored",
        "title": "Bank pipeline model (bank.m): a host table read is served within its bound",
        "scenario": """\
  A host read of the ID word of port 1 in bank 0 waits while lanes request
  bank 0.""",
        "outcome": """\
  With the forced grant removed, port A passes the host read over for a lane
  in a cycle after its wait in which no write of its word holds it, and the
  read waits for as long as a lane requests bank 0.""",
        "expected": """\
  The host read joins the arbitration in the cycle after its arrival at the
  bank. Once it has waited its bound there (one cycle in the model, 13 in the
  design), port A grants it in the first cycle in which no write of its word
  holds it and grants no lane in that cycle, and a cycle in which a write holds
  it goes to the lanes. In the design a host read of an ID, SLA or context
  word is therefore granted within 16 cycles of its arrival at the bank,
  however the lanes request the bank.""",
    },
    "model_bank_credit_short": {
        "model": "bank",
        "fault": "credit-short",
        "title": "Bank pipeline model (bank.m): write-back credits count the reads in flight",
        "scenario": """\
  A lane with a write-back queue of one entry (16 in the design) sweeps a port
  and writes back the context word of every slot.""",
        "outcome": """\
  When the credits count only the queued write-backs, the lane issues a read
  while the read before it is still in flight, and both write-backs reach the
  queue.""",
        "expected": """\
  A read that will write back enters the request queue only while the
  write-back queue entries, the reads in flight and the queued requests that
  will write back are fewer than the queue depth. The queue never
  overflows, and the lane stalls instead.""",
    },
    "model_pipeline_host_report_read": {
        "model": "pipeline",
        "fault": "pipeline_host_hold",
        "title": "Bank pipeline model (bank_pipeline.m): a host read of a report row waits for an ingest write of that row",
        "scenario": """\
  The host reads a report row of port 0 in bank 0 while ingest writes that
  row, a clear or a report. The model's run with host reads of report rows
  has no reports, so its trace shows a clear.""",
        "outcome": """\
  With the hold removed, port A grants the host read in a cycle in which
  ingest writes its row in the EBR cycle of the read, and the read returns
  undefined data.""",
        "expected": """\
  Port A does not grant the host read while ingest writes its row in the EBR
  cycle of the read. The read is granted in a later cycle and returns the
  row as written, with good ECC.""",
    },
    "model_pipeline_forced_host_read_held": {
        "model": "pipeline",
        "fault": "pipeline_forced_hold",
        "title": "Bank pipeline model (bank_pipeline.m): a forced host read is held by a write of its row",
        "scenario": """\
  A host read of a report row of port 0 in bank 0 waits, reaches the cycle
  in which it must win over the lanes, and in that cycle a write of its row
  is two cycles from the EBR.""",
        "outcome": """\
  When the forced grant ignores the hold, the host read meets the write in
  its EBR cycle and returns undefined data.""",
        "expected": """\
  The bank registers the hold a cycle ahead, from the writes that a grant in
  the next cycle would meet. The forced read is held in that cycle, which
  goes to the lanes, and it is granted in the next cycle that no write
  holds. Host writes reach a bank at most once every six cycles and a
  write-back writes its slot once per computation, so no ID, SLA or context
  word is written in two consecutive EBR cycles. A forced read of one of them
  is therefore held at most once and is granted within 16 cycles of its
  arrival in the design (the arrival, 13 cycles of waiting, the held cycle
  and the grant). A report row can be written in consecutive cycles, and a
  read of it then waits as long as ingest writes it, while the lanes keep
  port A.""",
    },
    "model_pipeline_host_counts_row": {
        "model": "pipeline",
        "fault": "pipeline_host_counts_row",
        "title": "Bank pipeline model (bank_pipeline.m): a host read checks and counts only the word of its table",
        "scenario": """\
  The host reads the context word of port 0 in bank 0 while a batch for port
  0 writes the ID/SLA row of that slot. The read is held only against writes
  of its own word, so its EBR cycle may meet the host write of the ID/SLA
  word.""",
        "outcome": """\
  When a host read checks every word of its row, as the design did before,
  the SECDED stage checks the ID/SLA word read in the cycle the host write
  reached it, and an undefined word can be counted in ECC_CORRECTED or
  ECC_UNCORRECT and start a correction.""",
        "expected": """\
  A host read checks, counts and corrects only the word of its table. A read
  of a context word or report row never counts the ID/SLA word and never
  loads the correction register, and ECC_CORRECTED and ECC_UNCORRECT stay at
  0 however host reads and host writes of other words of the row meet.""",
    },
    "model_pipeline_judged_dispatch": {
        "model": "pipeline",
        "fault": "pipeline_judged_dispatch",
        "title": "Bank pipeline model (bank_pipeline.m): a report judged as its window closes is written before the window's first read",
        "scenario": """\
  Ingest takes a report of slot 0 of port 0 in the cycle in which the
  port's window closes, as it can when the flywheel closes the window. The
  report is judged against the window that closes and is written into that
  window's half after the close.""",
        "outcome": """\
  When the window is dispatched in the cycle after the close, ingest presents
  the judged report after the computation of its half has started, and the
  report can reach the EBR after pass 1 has read its row.""",
        "expected": """\
  The scheduler hands the window to a lane four cycles after the visit that
  closed it at the earliest. The judged report reaches the EBR in the fifth
  cycle after the take and the lane's first read of its row in the eighth, so
  the computation reads the report, and the banks' assertion that no lane
  read meets a write of its row holds.""",
    },
    "model_bank_invalid_written_back": {
        "model": "bank",
        "fault": "invalid-skipped",
        "title": "Bank pipeline model (bank.m): a sweep writes back every slot it reads, valid or not",
        "scenario": """\
  Port 0 has an invalid slot 1. A lane computes port 0, and its last sweep
  (pass 3 or the static sweep) reads both slots.""",
        "outcome": """\
  When an invalid slot is not written back and its place is released as its
  data reach the lane, as the design did before, the computation ends with
  the context word of the invalid slot read but not rewritten, so a stored
  error in that word is read and counted in every computation.""",
        "expected": """\
  The last sweep writes back the context word of every slot it reads. The
  invalid slot is written with the initial context, and each read holds its
  place until the lane sees the port B grant of its write-back. The
  computation ends after the last of those grants, with every slot written
  back once.""",
    },
    "model_pipeline_correction_early": {
        "model": "pipeline",
        "fault": "pipeline_correction_early",
        "title": "Bank pipeline model (bank_pipeline.m): a correction is written with its own check bits",
        "scenario": """\
  A read of an ID/SLA word of port 0 is corrected by the SECDED stage, and the
  bank takes the corrected word into its empty correction register.""",
        "outcome": """\
  When the register writes in the cycle after it has taken the word, the
  check bits register still holds the code of the word before, and the EBR
  receives a word with check bits that are not its own.""",
        "expected": """\
  The correction register writes no earlier than one cycle after it has taken
  a word, when the check bits of that word are registered, and then only in a
  cycle without a host write to its memory and without a read in its bank.
  The rewritten word reads back clean.""",
    },
    "model_pipeline_turn_held": {
        "model": "pipeline",
        "fault": "pipeline_turn_held",
        "title": "Bank pipeline model (bank_pipeline.m): a forced host read holds the lanes' turn",
        "scenario": """\
  Two lanes request bank 0 in one cycle, and one of them loses. In the next
  cycle a host read of bank 0 has waited its bound and holds the lanes off.""",
        "outcome": """\
  When the first turn moves on while the lanes are held off, the lane that
  lost does not have the first turn in the next cycle that the lanes may use,
  and it can lose again.""",
        "expected": """\
  The first turn moves on in every cycle that the lanes may use and stays in
  the cycle in which a forced host read is granted over them, so a lane that
  lost has the first turn in the next cycle the lanes may use.""",
    },
    "model_pipeline_queue_shift": {
        "model": "pipeline",
        "fault": "pipeline_queue_shift",
        "title": "Bank pipeline model (bank_pipeline.m): the write-back queue drops the granted head",
        "scenario": """\
  Two lanes write back the context words of their ports, and a lane's
  write-back queue holds two entries when the lane sees the port B grant of
  its head. Batches and host reads are left out of this run.""",
        "outcome": """\
  When the queue drops the entry behind the head instead of the granted head,
  the granted head is presented and written again and the other write-back is
  lost.""",
        "expected": """\
  In the cycle after the grant the lane drops the granted head, the entry
  behind it becomes the head and the RAM refills the register behind it.
  Every write-back reaches its context row once, and the next computation of
  the port reads the context words that the last one wrote.""",
    },
}


def parse_trace(path):
    """Returns the start state and the list of (rule, parameters, assignments) of the trace."""
    with open(path) as handle:
        text = handle.read()
    start = text.find("The following is the error trace for the error:")
    if start < 0:
        raise SystemExit("%s: no error trace" % path)
    end = text.find("End of the error trace.", start)
    if end < 0:
        raise SystemExit("%s: the error trace does not end" % path)
    body = text[start:end].splitlines()
    message = None
    for line in body[1:]:
        if line.strip():
            message = re.sub(r"^\s*(Assertion failed: \S+: |[Ii]nvariant )", "", line.strip())
            message = message.replace('"', "").replace(" failed", "")
            break
    steps = []
    for line in body:
        head = re.match(r'^(Startstate .*|Rule "(\w+)"(.*)) fired\.$', line)
        if head:
            rule = head.group(2) or "start"
            params = dict(re.findall(r"(\w+): (\w+)", head.group(3) or ""))
            steps.append((rule, params, {}))
            continue
        value = re.match(r"^(\S+):(\S+)$", line)
        if value and steps:
            steps[-1][2][value.group(1)] = value.group(2)
        elif line.strip() and not line.startswith("---") and steps and not head:
            raise SystemExit("%s: unparsed trace line: %s" % (path, line))
    if not steps or steps[0][0] != "start":
        raise SystemExit("%s: the trace has no start state" % path)
    return message, steps[0][2], steps[1:]


def number(state, name):
    value = state.get(name, "Undefined")
    return None if value == "Undefined" else int(value)


def pipeline_events(state, rule_params, changes, constants):
    """Events of one cycle of bank_pipeline.m; state is the state before the cycle."""
    new = dict(state)
    new.update(changes)
    events = []
    ingest_op = int(rule_params["ingest_op"])
    host_op = int(rule_params["host_op"])

    for port in range(2):
        if new.get("open[%d]" % port) != state.get("open[%d]" % port) or \
                ingest_op in (2 + port, 4 + port):
            events.append("window of port %d closes, a clear of its open half is pending" % port)
    if ingest_op in (1, 4, 5):
        events.append("ingest takes a report for slot 0 of port 0 and judges it for half %s" % new.get("judged.half"))
    if new.get("ingest[1].kind") == "REPORT_WRITE":
        events.append("ingest presents the judged report of half %s of port %s to the banks" %
                      (new.get("ingest[1].half"), new.get("ingest[1].port")))
    for port in range(2):
        if state.get("ingest[1].kind") != "CLEAR_HALF" or state.get("ingest[1].port") != str(port):
            if new.get("ingest[1].kind") == "CLEAR_HALF" and new.get("ingest[1].port") == str(port):
                events.append("ingest starts the clear of half %s of port %d" % (new.get("ingest[1].half"), port))
    if state.get("ingest[3].kind") in ("CLEAR_HALF", "REPORT_WRITE"):
        what = "clear" if state["ingest[3].kind"] == "CLEAR_HALF" else "report"
        events.append("the ingest %s of half %s of port %s reaches the report EBRs" %
                      (what, state.get("ingest[3].half"), state.get("ingest[3].port")))

    for lane in range(2):
        before = state.get("lane[%d].phase" % lane)
        after = new.get("lane[%d].phase" % lane)
        port = new.get("lane[%d].port" % lane)
        if before == after:
            continue
        if after == "PASS1":
            events.append("lane %d takes port %s, dynamic, reading half %d" %
                          (lane, port, number(new, "lane[%d].win" % lane) % 2))
        elif after == "SWEEP":
            events.append("lane %d takes port %s for a static sweep" % (lane, port))
        elif after == "PASS2":
            events.append("lane %d has the data of pass 1 and runs pass 2" % lane)
        elif after == "PASS3":
            events.append("lane %d starts pass 3" % lane)
        elif after == "DRAIN":
            events.append("lane %d ends its last sweep and waits for its write-backs" % lane)
        elif after == "IDLE":
            events.append("lane %d ends the computation of port %s" % (lane, state.get("lane[%d].port" % lane)))

    for bank in range(2):
        who = number(changes, "bank[%d].read[1].who" % bank)
        if who is not None and who != PIPE_NOBODY:
            if who == PIPE_HOST:
                events.append("port A of bank %d grants the host read" % bank)
            else:
                events.append("port A of bank %d grants lane %d" % (bank, who))
        who = number(state, "bank[%d].read[3].who" % bank)
        if who is not None and who < PIPE_HOST:
            events.append("data of bank %d reach lane %d" % (bank, who))
        elif who == PIPE_HOST:
            events.append("host read data of bank %d leave the bank" % bank)
        who = number(changes, "bank[%d].write[1].who" % bank)
        if who is not None and who != PIPE_NOBODY:
            events.append("port B of bank %d grants the write-back of lane %d" % (bank, who))
        who = number(state, "bank[%d].write[4].who" % bank)
        if who is not None and who != PIPE_NOBODY:
            events.append("the write-back of lane %d reaches the context EBR of bank %d" % (who, bank))
        who = number(changes, "bank[%d].host_write[1].who" % bank)
        if who is not None and who != PIPE_NOBODY:
            events.append("the batch writes the ID/SLA row of port %s in bank %d" %
                          (new.get("bank[%d].host_write[1].port" % bank), bank))
        who = number(state, "bank[%d].host_write[4].who" % bank)
        if who is not None and who != PIPE_NOBODY:
            events.append("the host write of port %s reaches the ID/SLA EBR of bank %d" %
                          (state.get("bank[%d].host_write[4].port" % bank), bank))
        valid_before = state.get("bank[%d].correction.valid" % bank) == "true"
        valid_after = new.get("bank[%d].correction.valid" % bank) == "true"
        loaded = "bank[%d].correction.ready" % bank in changes and \
            changes["bank[%d].correction.ready" % bank] == "false"
        if valid_before and (not valid_after or loaded):
            if state.get("bank[%d].host_write[4].who" % bank, str(PIPE_NOBODY)) != str(PIPE_NOBODY):
                events.append("the host write cancels the correction in bank %d" % bank)
            else:
                events.append("the correction register of bank %d writes the ID/SLA word of port %s" %
                              (bank, state.get("bank[%d].correction.port" % bank)))
        if loaded:
            events.append("bank %d takes a corrected ID/SLA word of port %s into its correction register" %
                          (bank, new.get("bank[%d].correction.port" % bank)))

    if host_op in (1, 2, 3):
        events.append("a host read of the %s of port 0 in bank 0 arrives" %
                      PIPE_KINDS[new.get("host_read.kind")] +
                      (", half %s" % new.get("host_read.half") if new.get("host_read.kind") == "REPORT" else ""))
    elif host_op >= 4:
        events.append("the host commits a batch for port %d" % (host_op - 4))
    waiting = state.get("host_read.valid") == "true" and state.get("host_read.granted") == "false"
    if waiting:
        joined = state.get("host_read.joined") == "true"
        hold = state.get("host_read.hold") == "true"
        forced = joined and number(state, "host_read.wait") >= constants["HOST_WAIT"]
        granted = new.get("host_read.granted") == "true"
        if not joined:
            events.append("bank 0 compares the host read with the writes behind it and registers the hold")
        elif hold and granted:
            events.append("the grant ignores the registered hold of a write of the host's word two cycles "
                          "from the EBR")
        elif hold:
            events.append("the registered hold of a write of the host's word two cycles from the EBR holds "
                          "the host read" + (" in its forced cycle, and the lanes keep port A" if forced else ""))
        elif forced and granted:
            events.append("the host read has waited its bound and takes port A over the lanes")
    for lane in range(2):
        if changes.get("lane[%d].passed" % lane) == "true":
            events.append("lane %d loses port A to the other lane" % lane)
        count_before = number(state, "lane[%d].count" % lane) or 0
        count_after = number(new, "lane[%d].count" % lane) or 0
        granted = any(state.get("bank[%d].write[1].who" % bank) == str(lane) for bank in range(2))
        if count_after > count_before - (1 if granted else 0):
            events.append("lane %d puts a write-back into its queue RAM" % lane)
        shown_before = number(state, "lane[%d].presented" % lane) or 0
        shown_after = number(new, "lane[%d].presented" % lane) or 0
        if shown_after > shown_before - (1 if granted else 0):
            events.append("the queue RAM of lane %d refills %s" %
                          (lane, "the head" if shown_after == 1 else "the register behind the head"))
    return events, new


def bank_events(state, rule_params, changes, constants):
    """Events of one cycle of bank.m; state is the state before the cycle."""
    new = dict(state)
    new.update(changes)
    events = []
    event = int(rule_params["event"])

    if BANK_EV_CLOSE <= event < BANK_EV_REPORT:
        port = (event - BANK_EV_CLOSE) // 2
        mode = "dynamic" if (event - BANK_EV_CLOSE) % 2 else "static"
        events.append("window of port %d closes in %s mode, a clear of its new half is pending" % (port, mode))
    elif BANK_EV_REPORT <= event < BANK_EV_COMMIT:
        events.append("ingest judges a report of demand %d for slot 0 of port 0" % (event - BANK_EV_REPORT + 1))
    elif event == BANK_EV_COMMIT:
        events.append("the host commits a batch for port 1")
    elif event == BANK_EV_READ:
        events.append("a host read of the ID word of port 1 in bank 0 arrives, and bank 0 compares it with "
                      "the host writes behind it and registers the hold")
    elif event >= BANK_EV_REPORT_CLOSE:
        events.append("ingest judges a report of demand %d for slot 0 of port 0, and the window of port 0 "
                      "closes in dynamic mode in the same cycle" % (event - BANK_EV_REPORT_CLOSE + 1))
    if state.get("judged.valid") == "true":
        events.append("ingest writes the judged report into half %s of port 0" % state.get("judged.half"))

    for port in range(BANK_PORTS):
        if state.get("ports[%d].clearing" % port) == "true" and new.get("ports[%d].clearing" % port) == "false":
            events.append("ingest clears the open half of port %d" % port)

    for lane in range(2):
        before = state.get("lanes[%d].phase" % lane)
        after = new.get("lanes[%d].phase" % lane)
        port = new.get("lanes[%d].port" % lane)
        if before == after:
            continue
        if after == "PASS1" and before == "IDLE":
            mode = "dynamic" if new.get("lanes[%d].dynamic" % lane) == "true" else "static"
            events.append("lane %d takes port %s, %s" % (lane, port, mode))
        elif after == "PASS2":
            events.append("lane %d has the data of pass 1 and runs pass 2" % lane)
        elif after == "PASS3":
            events.append("lane %d starts pass 3" % lane)
        elif after == "DRAIN":
            events.append("lane %d ends its last sweep and waits for its write-backs" % lane)
        elif after == "IDLE":
            events.append("lane %d ends the computation of port %s" % (lane, state.get("lanes[%d].port" % lane)))

    for bank in range(2):
        who = number(changes, "granted[%d].who" % bank)
        if who is not None and who != BANK_NOBODY:
            if who == BANK_HOST:
                events.append("port A of bank %d grants the host read" % bank)
            else:
                events.append("port A of bank %d grants lane %d" % (bank, who))
        who = number(state, "data[%d].who" % bank)
        if who is not None and who < BANK_HOST:
            invalid = (state.get("data[%d].port" % bank), bank) == BANK_INVALID
            events.append("data of bank %d reach lane %d" % (bank, who) +
                          (", from invalid slot %d of port %s" % (bank, BANK_INVALID[0]) if invalid else ""))
        who = number(changes, "write_stage[%d][1].who" % bank)
        if who is not None and who != BANK_NOBODY:
            events.append("port B of bank %d grants the write-back of lane %d" % (bank, who))
        who = number(state, "write_stage[%d][4].who" % bank)
        if who is not None and who != BANK_NOBODY:
            events.append("the write-back of lane %d reaches the context EBR of bank %d" % (who, bank))
        who = number(changes, "host_write[%d][1].who" % bank)
        if who is not None and who != BANK_NOBODY:
            events.append("the batch writes the ID word of port 1 in bank %d" % bank)
        who = number(state, "host_write[%d][4].who" % bank)
        if who is not None and who != BANK_NOBODY:
            events.append("the host write reaches the ID EBR of bank %d" % bank)
        valid_before = state.get("correction[%d].valid" % bank) == "true"
        valid_after = new.get("correction[%d].valid" % bank) == "true"
        loaded = changes.get("correction[%d].ready" % bank) == "false"
        if valid_before and (not valid_after or loaded):
            if state.get("host_write[%d][4].who" % bank, str(BANK_NOBODY)) != str(BANK_NOBODY):
                events.append("the host write cancels the correction in bank %d" % bank)
            else:
                events.append("the correction register of bank %d writes the ID word of port %s" %
                              (bank, state.get("correction[%d].port" % bank)))
        if loaded:
            events.append("bank %d takes a corrected ID word into its correction register" % bank)

    if state.get("batch.state") == "POSTED" and new.get("batch.state") == "APPLYING":
        events.append("the posted batch is applied")
    waiting = state.get("host_read.requesting") == "true"
    if waiting and state.get("host_read.hold") == "true" and \
            (number(state, "host_read.wait") or 0) > constants["HOST_LIMIT"]:
        events.append("the registered hold of a host write of its word holds the forced host read")
    for lane in range(2):
        if changes.get("lanes[%d].passed" % lane) == "true":
            events.append("lane %d loses port A to the other lane" % lane)
    return events, new


def render(name, case, message, start, steps, source, constants):
    lines = [case["title"], ""]
    lines.append("Generated by tools/model_cases.py from the error trace of")
    lines.append("  " + source)
    lines.append("Change the model or the script and run it again, not this file.")
    lines += ["", "Scenario", case["scenario"], ""]
    lines.append("Events (engine cycles of the model, from its counterexample)")
    state = dict(start)
    cycle = 0
    describe = pipeline_events if case["model"] == "pipeline" else bank_events
    for rule, params, changes in steps:
        if rule == "choose":
            state.update(changes)
            continue
        if rule != "cycle":
            raise SystemExit("%s: unexpected rule %s in the trace" % (name, rule))
        cycle += 1
        events, state = describe(state, params, changes, constants)
        text = "; ".join(events) if events else "no event"
        prefix = "  %-3d " % cycle
        width = 78 - len(prefix)
        words = text.split()
        row = ""
        first = True
        for word in words:
            if row and len(row) + 1 + len(word) > width:
                lines.append((prefix if first else " " * len(prefix)) + row)
                first = False
                row = word
            else:
                row = word if not row else row + " " + word
        lines.append((prefix if first else " " * len(prefix)) + row)
    lines.append("  The model reports \"%s\" in cycle %d." % (message, cycle))
    lines += ["", "Outcome found by the model with the planted fault", case["outcome"], ""]
    lines += ["Expected", case["expected"], ""]
    lines += ["Model timing", PIPELINE_NOTE if case["model"] == "pipeline" else BANK_NOTE, ""]
    return "\n".join(lines)


def model_constants(path):
    """The integer constants of the model file that the verifier was built from."""
    with open(path) as handle:
        return {name: int(value) for name, value in re.findall(r"^  (\w+): (\d+);$", handle.read(), re.M)}


def fault_run(case, build):
    if case["model"] == "pipeline":
        fault = case["fault"]
        command = ["make", "--no-print-directory", "-f", "flow/model.mk", "model-fault-" + fault,
                   "MODEL_BUILD=" + os.path.join(build, "model")]
        log = os.path.join(build, "model", "fault_" + fault, "fault_" + fault + ".log")
        source = "make -f flow/model.mk model-fault-" + fault
    else:
        fault = case["fault"]
        command = ["make", "--no-print-directory", "-f", "formal/bank.mk", "model-bank", "BANK_BROKEN=" + fault,
                   "BANK_THREADS=1", "BANK_BUILD=" + os.path.join(build, "model-bank")]
        log = os.path.join(build, "model-bank", "broken-" + fault, "bank.log")
        source = "make -f formal/bank.mk model-bank BANK_BROKEN=%s BANK_THREADS=1" % fault
    return command, log, source


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--build", default=os.path.join(ROOT, "build"))
    parser.add_argument("--no-run", action="store_true", help="use the verifier logs already in the build folder")
    parser.add_argument("--check", action="store_true", help="fail when a committed case differs")
    parser.add_argument("cases", nargs="*")
    args = parser.parse_args()

    names = args.cases or sorted(CASES)
    failed = False
    for name in names:
        if name not in CASES:
            raise SystemExit("no case named %s" % name)
        case = CASES[name]
        command, log, source = fault_run(case, os.path.abspath(args.build))
        if not args.no_run:
            # the fault target of flow/model.mk passes when its check fires, and model-bank with
            # BANK_BROKEN fails with the verifier's message
            result = subprocess.run(command, cwd=ROOT, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
            if case["model"] == "pipeline":
                caught = result.returncode == 0 and "caught as expected" in result.stdout
            else:
                caught = result.returncode != 0 and ": FAIL (" in result.stdout
            if not caught:
                raise SystemExit("%s: the planted fault was not caught:\n%s" % (name, result.stdout))
        message, start, steps = parse_trace(log)
        constants = model_constants(os.path.join(os.path.dirname(log), "fault_%s.m" % case["fault"])
                                    if case["model"] == "pipeline" else os.path.join(os.path.dirname(log), "bank.m"))
        text = render(name, case, message, start, steps, source, constants)
        path = os.path.join(ROOT, "tests", "cases", name + ".txt")
        if args.check:
            with open(path) as handle:
                if handle.read() != text:
                    print("%s: differs from the trace" % path)
                    failed = True
                    continue
            print("%s: up to date" % path)
        else:
            with open(path, "w") as handle:
                handle.write(text)
            print("%s: written, %d cycles" % (path, sum(1 for step in steps if step[0] == "cycle")))
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
