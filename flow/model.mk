# murphi models, run outside CI: make -f flow/model.mk model
# needs the Debian package rumur, which model-rumur installs when it is missing

MODEL_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))..)
MODEL_SRC := $(MODEL_ROOT)/formal/murphi
MODEL_BUILD ?= $(MODEL_ROOT)/build/model
MODEL_THREADS ?= $(shell nproc)
MODEL_TIMEOUT ?= 300
MODEL_CHECK := $(MODEL_ROOT)/formal/run_model.sh

# each run is a model file, the sed script that sets its size and its rumur options
MODEL_RUNS := link_one_port link_two_ports pipeline_reports pipeline_report_reads pipeline_forced_reads \
	pipeline_judged_reads pipeline_batches pipeline_corrections

link_one_port_model := link.m
link_one_port_size := s/^  PORTS: 2;/  PORTS: 1;/; s/^  DEPTH: 2;/  DEPTH: 3;/
link_two_ports_model := link.m
link_two_ports_size := s/^  SLOTS: 2;/  SLOTS: 1;/; s/^  REPORTS: 2;/  REPORTS: 1;/; s/^  FAULTS: 2;/  FAULTS: 1;/; s/^  QUEUED_REPORTS: true;/  QUEUED_REPORTS: false;/
pipeline_reports_model := bank_pipeline.m
pipeline_reports_size :=
pipeline_reports_options := --pack-state off
pipeline_report_reads_model := bank_pipeline.m
pipeline_report_reads_size := s/^  REPORTS: true;/  REPORTS: false;/; s/^  REPORT_READS: false;/  REPORT_READS: true;/
pipeline_report_reads_options := --pack-state off
pipeline_forced_reads_model := bank_pipeline.m
pipeline_forced_reads_size := $(pipeline_report_reads_size); s/^  HOST_WAIT: 1;/  HOST_WAIT: 0;/
pipeline_forced_reads_options := --pack-state off
pipeline_judged_reads_model := bank_pipeline.m
pipeline_judged_reads_size := s/^  PORTS: 2;/  PORTS: 1;/; s/^  REPORT_READS: false;/  REPORT_READS: true;/; s/^  READS_IN_REPORTS: false;/  READS_IN_REPORTS: true;/
pipeline_judged_reads_options := --pack-state off
pipeline_batches_model := bank_pipeline.m
pipeline_batches_size := s/^  REPORTS: true;/  REPORTS: false;/; s/^  BATCHES: false;/  BATCHES: true;/; s/^  CONTEXT_READS: false;/  CONTEXT_READS: true;/
pipeline_batches_options := --pack-state off
pipeline_corrections_model := bank_pipeline.m
pipeline_corrections_size := s/^  REPORTS: true;/  REPORTS: false;/; s/^  BATCHES: false;/  BATCHES: true;/; s/^  CORRECTIONS: false;/  CORRECTIONS: true;/; s/^  CONFIG_READS: false;/  CONFIG_READS: true;/; s/^  READS_IN_BATCHES: false;/  READS_IN_BATCHES: true;/
pipeline_corrections_options := --pack-state off

# planted faults: the run they change and the check that must fire, found by one
# thread so that the first error is always the same
MODEL_FAULTS := link_training link_fifo_reset link_clear_stall link_dispatch_early pipeline_host_hold pipeline_clear_early \
	pipeline_dispatch_busy pipeline_batch_early pipeline_double_grant pipeline_double_write \
	pipeline_correction_stale pipeline_correction_collides pipeline_correction_early pipeline_turn_held \
	pipeline_queue_shift pipeline_forced_hold pipeline_host_counts_row pipeline_judged_dispatch pipeline_judged_hold \
	pipeline_judged_half_late pipeline_hold_late pipeline_join_early pipeline_held_blocks pipeline_host_ignored

link_training_run := link_one_port
link_training_fault := s/^  return !prx_peer;/  return !prx_locked | !prx_peer;/
link_training_expect := mac has no map for the frame

link_fifo_reset_run := link_one_port
link_fifo_reset_fault := /^  rreset := true;$$/,/^  wr_sync := 0;$$/d
link_fifo_reset_expect := word from before the receiver reset delivered

link_clear_stall_run := link_one_port
link_clear_stall_fault := s/do !proc\[p\].clearing end/do !(proc[p].clearing \& !reading_half(p, proc[p].taken % 2)) end/
link_clear_stall_expect := report written before the half was cleared

link_dispatch_early_run := link_one_port
link_dispatch_early_fault := s/^    & (proc\[p\].unread = 0 | !(/    \& (true | !(/
link_dispatch_early_expect := dynamic computation before ingest took a report of its window

pipeline_host_hold_run := pipeline_report_reads
pipeline_host_hold_fault := s/ & !host_read.hold;$$/;/; s/ & k = 0 & !host_read.hold & / \& k = 0 \& /
pipeline_host_hold_expect := host read returns a collided word

pipeline_clear_early_run := pipeline_reports
pipeline_clear_early_fault := s/next_ingest.kind = NO_WRITE & !computing_window(q, (open\[q\] + 2) % 4)/next_ingest.kind = NO_WRITE/
pipeline_clear_early_expect := report written into a half under computation

pipeline_dispatch_busy_run := pipeline_batches
pipeline_dispatch_busy_fault := s/^  return ready\[p\] & !computing(p) & /  return ready[p] \& /
pipeline_dispatch_busy_expect := one lane per port

pipeline_batch_early_run := pipeline_batches
pipeline_batch_early_fault := s/^    if batch.valid & !batch.applying & !computing(batch.port) then/    if batch.valid \& !batch.applying then/
pipeline_batch_early_expect := batch applied only between computations

pipeline_double_grant_run := pipeline_reports
pipeline_double_grant_fault := s/^          request_a\[l\] := ln.requests = 2;/          request_a[l] := ln.requests >= 1;/; s/ + (seen_read\[l\] ? 1 : 0);/;/
pipeline_double_grant_expect := read request granted twice

pipeline_double_write_run := pipeline_batches
pipeline_double_write_fault := s/^        if seen_write\[l\] then/        if false then/
pipeline_double_write_expect := write-back request granted twice

pipeline_correction_stale_run := pipeline_corrections
pipeline_correction_stale_fault := /^              clear_correction(bk.correction);$$/d; /^                bk.read\[3\].fix := false;$$/d; s/^          bk.read\[3\].fix := !sampled_collided\[k\] & /          bk.read[3].fix := /
pipeline_correction_stale_expect := corrected word overwrites a newer host value

pipeline_correction_collides_run := pipeline_corrections
pipeline_correction_collides_fault := s/^           & bk.read\[2\].who = NOBODY;/           ;/
pipeline_correction_collides_expect := read

pipeline_correction_early_run := pipeline_corrections
pipeline_correction_early_fault := s/ & bk.correction.ready & / \& /
pipeline_correction_early_expect := correction written with stale check bits

pipeline_turn_held_run := pipeline_report_reads
pipeline_turn_held_fault := s/ + (forced ? 0 : 1)) % LANES;/ + 1) % LANES;/
pipeline_turn_held_expect := waiting lane without the first turn

pipeline_queue_shift_run := pipeline_batches
pipeline_queue_shift_fault := s/^            if i < ln.count - 1 then$$/            if i > 0 \& i < ln.count - 1 then/; s/^  BATCHES: true;/  BATCHES: false;/
pipeline_queue_shift_expect := context write-back lost or repeated

pipeline_forced_hold_run := pipeline_report_reads
pipeline_forced_hold_fault := s/ & !host_read.hold;$$/;/; s/ & k = 0 & !host_read.hold & (lanes_idle(k) | forced)/ \& k = 0 \& (!host_read.hold \& lanes_idle(k) | forced)/
pipeline_forced_hold_expect := host read returns a collided word

pipeline_host_counts_row_run := pipeline_batches
pipeline_host_counts_row_fault := s/^  return who != HOST | kind = host_read.kind;$$/  return who != HOST | kind != REPORT | kind = host_read.kind;/
pipeline_host_counts_row_expect := read counts a word written in its EBR cycle

pipeline_judged_dispatch_run := pipeline_reports
pipeline_judged_dispatch_fault := s/^  DISPATCH_WAIT: 3;/  DISPATCH_WAIT: 0;/
pipeline_judged_dispatch_expect := report written into a half under computation

pipeline_judged_hold_run := pipeline_judged_reads
pipeline_judged_hold_fault := s/ & !host_read.hold;$$/;/; s/ & k = 0 & !host_read.hold & / \& k = 0 \& /
pipeline_judged_hold_expect := host read returns a collided word

pipeline_judged_half_late_run := pipeline_reports
pipeline_judged_half_late_fault := s/^      next_ingest := presented;$$/      next_ingest := presented; next_ingest.half := open[presented.port] % 2;/
pipeline_judged_half_late_expect := report lands after its row was read

pipeline_hold_late_run := pipeline_report_reads
pipeline_hold_late_fault := /^function hold_next/,/^end;/s/write\[1\]/write[2]/g; s/hold_next(0, next_ingest)/hold_next(0, ingest[1])/
pipeline_hold_late_expect := host read returns a collided word

pipeline_join_early_run := pipeline_report_reads
pipeline_join_early_fault := s/^      host_read.joined := false;/      host_read.joined := true;/
pipeline_join_early_expect := host read returns a collided word

pipeline_held_blocks_run := pipeline_forced_reads
pipeline_held_blocks_fault := s/ & !host_read.hold;$$/;/
pipeline_held_blocks_expect := lane request ungranted without a host grant

pipeline_host_ignored_run := pipeline_report_reads
pipeline_host_ignored_fault := s/ & (lanes_idle(k) | forced) then/ \& lanes_idle(k) then/; s/^      elsif any_request & !forced then/      elsif any_request then/
pipeline_host_ignored_expect := forced host read neither held nor granted

.PHONY: model model-faults model-rumur $(addprefix model-,$(MODEL_RUNS)) $(addprefix model-fault-,$(MODEL_FAULTS))

model: $(addprefix model-,$(MODEL_RUNS)) model-faults

model-rumur:
	@command -v rumur > /dev/null || { apt-get update -qq && DEBIAN_FRONTEND=noninteractive \
	  apt-get install -y -qq --no-install-recommends rumur; } > /dev/null 2>&1 || true
	@command -v rumur > /dev/null || { echo "model: FAIL (rumur not installed, Debian package rumur)"; exit 1; }

$(addprefix model-,$(MODEL_RUNS)): model-%: model-rumur
	@mkdir -p $(MODEL_BUILD)/$*
	@sed '$($*_size)' $(MODEL_SRC)/$($*_model) > $(MODEL_BUILD)/$*/$*.m
	@MODEL_THREADS=$(MODEL_THREADS) MODEL_TIMEOUT=$(MODEL_TIMEOUT) \
	  $(MODEL_CHECK) $* $(MODEL_BUILD)/$*/$*.m pass '$($*_options)' $(if $($*_size),$(MODEL_SRC)/$($*_model))

model-faults: $(addprefix model-fault-,$(MODEL_FAULTS))

$(addprefix model-fault-,$(MODEL_FAULTS)): model-fault-%: model-rumur
	@mkdir -p $(MODEL_BUILD)/fault_$*
	@sed '$($($*_run)_size)' $(MODEL_SRC)/$($($*_run)_model) > $(MODEL_BUILD)/fault_$*/sized.m
	@sed '$($*_fault)' $(MODEL_BUILD)/fault_$*/sized.m > $(MODEL_BUILD)/fault_$*/fault_$*.m
	@MODEL_THREADS=1 MODEL_TIMEOUT=$(MODEL_TIMEOUT) \
	  $(MODEL_CHECK) fault_$* $(MODEL_BUILD)/fault_$*/fault_$*.m '$($*_expect)' '$($($*_run)_options)' $(MODEL_BUILD)/fault_$*/sized.m
