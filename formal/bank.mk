# bank pipeline model: make -f formal/bank.mk model-bank [BANK_BROKEN=name]
# model-bank checks the model in its two runs, model-bank-broken runs every planted fault
# below and passes only if each one is caught by its own check. The faults run on one
# verifier thread, so that the first error and its trace are always the same.

BANK_MAKEFILE := $(lastword $(MAKEFILE_LIST))
BANK_ROOT := $(abspath $(dir $(BANK_MAKEFILE))..)
BANK_MODEL := $(BANK_ROOT)/formal/murphi/bank.m
BANK_BUILD ?= $(BANK_ROOT)/build/model-bank
BANK_THREADS ?= $(shell nproc)
BANK_TIMEOUT ?= 300
BANK_BROKEN ?=

# the two runs, each a sed script on a copy of the model
BANK_RUNS := reports batches
BANK_RUN_reports := s/^  BATCHES: true;/  BATCHES: false;/; s/^  CORRECTIONS: true;/  CORRECTIONS: false;/; s/^  HOST_READS: true;/  HOST_READS: false;/
BANK_RUN_batches := s/^  REPORTS: true;/  REPORTS: false;/

# planted faults, each a sed script on a copy of the model, the run it changes and the
# check that must fail
BANK_FAULTS := dispatch-busy end-early clear-early host-ignored batch-early double-grant correction-stale \
	correction-early turn-held credit-short host-counts-row invalid-skipped judged-half-late join-early
BANK_FAULT_dispatch-busy := s/ & !computing(p);$$/;/
BANK_ON_dispatch-busy := batches
BANK_EXPECT_dispatch-busy := two lanes compute one port
BANK_FAULT_end-early := s/^        if lane.received = BANKS then$$/        if lane.issued = BANKS \& lane.requests = 0 then/; s/^        elsif lane.received = BANKS then$$/        elsif lane.issued = BANKS \& lane.requests = 0 then/
BANK_ON_end-early := batches
BANK_EXPECT_end-early := data without a read in flight
BANK_FAULT_clear-early := s/    if ports\[i\].clearing & !reading_open\[i\] then/    if ports[i].clearing then/
BANK_ON_clear-early := batches
BANK_EXPECT_clear-early := ingest cleared a half under computation
BANK_FAULT_host-ignored := s/^    forced := waiting & host_read.wait > HOST_LIMIT & !host_read.hold;/    forced := false;/
BANK_ON_host-ignored := batches
BANK_EXPECT_host-ignored := forced host read neither held nor granted
BANK_FAULT_batch-early := s/  if posted & !computing_before\[BATCH_PORT\] then/  if posted then/
BANK_ON_batch-early := batches
BANK_EXPECT_batch-early := batch applied during a computation of its port
BANK_FAULT_double-grant := s/^    return lanes\[l\].issued - lanes\[l\].requests + 1;/    return lanes[l].issued - lanes[l].requests;/; s/^    return lanes\[l\].requests = 2;/    return lanes[l].requests >= 1;/
BANK_ON_double-grant := batches
BANK_EXPECT_double-grant := read request granted twice
BANK_FAULT_correction-stale := /^          clear_correction(correction\[b\]);$$/d; s/^          data\[b\].fix := false;/          data[b].fix := data[b].fix;/; s/^        r.fix := !(host_write/        r.fix := true | !(host_write/
BANK_ON_correction-stale := batches
BANK_EXPECT_correction-stale := correction puts back an older ID/SLA word
BANK_FAULT_correction-early := s/ & correction\[b\].ready & / \& /
BANK_ON_correction-early := batches
BANK_EXPECT_correction-early := correction written with stale check bits
BANK_FAULT_turn-held := s/ + (forced ? 0 : 1)) % LANES;/ + 1) % LANES;/
BANK_ON_turn-held := batches
BANK_EXPECT_turn-held := waiting lane without the first turn
BANK_FAULT_credit-short := s/ & lane.queued + lane.issued - lane.received >= DEPTH;/ \& lane.queued >= DEPTH;/
BANK_ON_credit-short := batches
BANK_EXPECT_credit-short := write-back queue overflow
BANK_FAULT_host-counts-row := s/^  return who != HOST;$$/  return true;/
BANK_ON_host-counts-row := batches
BANK_EXPECT_host-counts-row := read counts a word written in its EBR cycle
BANK_FAULT_invalid-skipped := s/^    if writes_back(r.who) then$$/    if writes_back(r.who) \& slot_valid(r.port, b) then/
BANK_ON_invalid-skipped := batches
BANK_EXPECT_invalid-skipped := computation ended with a slot not written back
BANK_FAULT_judged-half-late := s/^    report_mem\[REPORT_PORT\]\[judged.half\]\[REPORT_SLOT\] := judged.demand;/    report_mem[REPORT_PORT][ports[REPORT_PORT].open][REPORT_SLOT] := judged.demand;/
BANK_ON_judged-half-late := reports
BANK_EXPECT_judged-half-late := report read is not the last accepted in its window
BANK_FAULT_join-early := s/^    host_read.hold := next_hold;/    host_read.hold := false;/
BANK_ON_join-early := batches
BANK_EXPECT_join-early := host read meets a write of its word

# verdict from the verifier log; rc is the exit code of timeout
define BANK_VERDICT
/error trace for the error:/ { trace = 1; next }
trace && NF { message = $$0; sub(/^[ \t]+/, "", message); trace = 0 }
/ not hit$$/ && missed == "" { missed = $$0; sub(/^[ \t]+/, "", missed) }
/No error found\./ { clean = 1 }
/states, [0-9]+ rules fired in/ { figures = $$0; sub(/^[ \t]+/, "", figures); sub(/\.$$/, "", figures) }
END {
  if (rc == 124) { print name ": FAIL (timed out after " limit " s)"; exit 1 }
  if (rc == 0 && clean && figures != "") { print name ": pass, " figures; exit 0 }
  if (message == "") message = missed
  if (message == "") message = "no verdict in the log, exit code " rc
  print name ": FAIL (" message ")" (figures != "" ? ", " figures : ""); exit 1
}
endef
export BANK_VERDICT

# $(1) folder with bank.m, $(2) name for the summary line
define bank_check
cd $(1) && rumur --quiet --threads $(BANK_THREADS) --deadlock-detection stuttering --output bank.c bank.m
cd $(1) && cc -O2 -mcx16 -pthread -o bank bank.c
cd $(1) && { timeout $(BANK_TIMEOUT) ./bank > bank.log 2>&1; echo $$? > bank.rc; }
cd $(1) && awk -v rc=$$(cat bank.rc) -v name=$(2) -v limit=$(BANK_TIMEOUT) "$$BANK_VERDICT" bank.log > bank.verdict; \
	status=$$?; cat bank.verdict; exit $$status
endef

.PHONY: model-bank model-bank-broken bank-rumur bank-expect $(addprefix model-bank-,$(BANK_RUNS))

bank-rumur:
	@command -v rumur > /dev/null || { apt-get update -qq && DEBIAN_FRONTEND=noninteractive \
	  apt-get install -y -qq --no-install-recommends rumur; } > /dev/null 2>&1 || true
	@command -v rumur > /dev/null || { echo "model-bank: FAIL (rumur not installed, apt package rumur)"; exit 1; }

ifeq ($(BANK_BROKEN),)
model-bank: $(addprefix model-bank-,$(BANK_RUNS))

$(addprefix model-bank-,$(BANK_RUNS)): model-bank-%: bank-rumur
	mkdir -p $(BANK_BUILD)/$*
	sed '$(BANK_RUN_$*)' $(BANK_MODEL) > $(BANK_BUILD)/$*/bank.m
	@$(call bank_check,$(BANK_BUILD)/$*,model-bank-$*)
else
model-bank: bank-rumur
	@test -n '$(BANK_FAULT_$(BANK_BROKEN))' || { echo "model-bank: no planted fault named $(BANK_BROKEN)"; exit 1; }
	mkdir -p $(BANK_BUILD)/broken-$(BANK_BROKEN)
	sed '$(BANK_RUN_$(BANK_ON_$(BANK_BROKEN)))' $(BANK_MODEL) > $(BANK_BUILD)/broken-$(BANK_BROKEN)/sized.m
	sed '$(BANK_FAULT_$(BANK_BROKEN))' $(BANK_BUILD)/broken-$(BANK_BROKEN)/sized.m > $(BANK_BUILD)/broken-$(BANK_BROKEN)/bank.m
	@! cmp -s $(BANK_BUILD)/broken-$(BANK_BROKEN)/sized.m $(BANK_BUILD)/broken-$(BANK_BROKEN)/bank.m || { echo "model-bank: fault $(BANK_BROKEN) changed nothing"; exit 1; }
	@$(call bank_check,$(BANK_BUILD)/broken-$(BANK_BROKEN),model-bank-$(BANK_BROKEN))
endif

# a planted fault passes only if its run fails with a verdict from the model
model-bank-broken: bank-rumur
	@for fault in $(BANK_FAULTS); do \
		rm -f $(BANK_BUILD)/broken-$$fault/bank.verdict; \
		if $(MAKE) --no-print-directory -f $(BANK_MAKEFILE) model-bank BANK_BROKEN=$$fault BANK_BUILD=$(BANK_BUILD) \
			BANK_THREADS=1 BANK_TIMEOUT=$(BANK_TIMEOUT) > /dev/null 2>&1; then \
			echo "model-bank-$$fault: FAIL (planted fault not caught)"; exit 1; \
		fi; \
		verdict=$$(cat $(BANK_BUILD)/broken-$$fault/bank.verdict 2> /dev/null); \
		case "$$verdict" in \
		*"FAIL (timed out"*|*"FAIL (no verdict"*|"") echo "model-bank-$$fault: FAIL (no check fired: $$verdict)"; exit 1;; \
		esac; \
		expect=$$($(MAKE) --no-print-directory -s -f $(BANK_MAKEFILE) bank-expect BANK_BROKEN=$$fault); \
		case "$$verdict" in \
		*"$$expect"*) echo "caught $$verdict";; \
		*) echo "model-bank-$$fault: FAIL (expected \"$$expect\", got $$verdict)"; exit 1;; \
		esac; \
	done

bank-expect:
	@echo '$(BANK_EXPECT_$(BANK_BROKEN))'
