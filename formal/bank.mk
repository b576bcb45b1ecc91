# bank pipeline model: make -f formal/bank.mk model-bank [BANK_BROKEN=name]
# model-bank-broken runs every planted fault below and passes only if each one is caught

BANK_MAKEFILE := $(lastword $(MAKEFILE_LIST))
BANK_ROOT := $(abspath $(dir $(BANK_MAKEFILE))..)
BANK_MODEL := $(BANK_ROOT)/formal/murphi/bank.m
BANK_BUILD ?= $(BANK_ROOT)/build/model-bank
BANK_THREADS ?= $(shell nproc)
BANK_TIMEOUT ?= 300
BANK_BROKEN ?=

# planted faults, each a sed script on a copy of the model
BANK_FAULTS := dispatch-busy end-early clear-early host-ignored batch-early
BANK_FAULT_dispatch-busy := s/ & !computing(p);$$/;/
BANK_FAULT_end-early := s/^        if lane.received = BANKS then$$/        if lane.issued = BANKS then/
BANK_FAULT_clear-early := s/    if ports\[i\].clearing & !reading_open\[i\] then/    if ports[i].clearing then/
BANK_FAULT_host-ignored := s/ & host_read.wait = HOST_LIMIT then/ \& false then/
BANK_FAULT_batch-early := s/  if posted & !computing_before\[BATCH_PORT\] then/  if posted then/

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

.PHONY: model-bank model-bank-broken bank-rumur

bank-rumur:
	@command -v rumur > /dev/null || { echo "model-bank: FAIL (rumur not installed, apt package rumur)"; exit 1; }

ifeq ($(BANK_BROKEN),)
model-bank: bank-rumur
	mkdir -p $(BANK_BUILD)
	cp $(BANK_MODEL) $(BANK_BUILD)/bank.m
	@$(call bank_check,$(BANK_BUILD),model-bank)
else
model-bank: bank-rumur
	@test -n '$(BANK_FAULT_$(BANK_BROKEN))' || { echo "model-bank: no planted fault named $(BANK_BROKEN)"; exit 1; }
	mkdir -p $(BANK_BUILD)/broken-$(BANK_BROKEN)
	sed '$(BANK_FAULT_$(BANK_BROKEN))' $(BANK_MODEL) > $(BANK_BUILD)/broken-$(BANK_BROKEN)/bank.m
	@! cmp -s $(BANK_MODEL) $(BANK_BUILD)/broken-$(BANK_BROKEN)/bank.m || { echo "model-bank: fault $(BANK_BROKEN) changed nothing"; exit 1; }
	@$(call bank_check,$(BANK_BUILD)/broken-$(BANK_BROKEN),model-bank-$(BANK_BROKEN))
endif

# a planted fault passes only if its run fails with a verdict from the model
model-bank-broken: bank-rumur
	@for fault in $(BANK_FAULTS); do \
		rm -f $(BANK_BUILD)/broken-$$fault/bank.verdict; \
		if $(MAKE) --no-print-directory -f $(BANK_MAKEFILE) model-bank BANK_BROKEN=$$fault > /dev/null 2>&1; then \
			echo "model-bank-$$fault: FAIL (planted fault not caught)"; exit 1; \
		fi; \
		verdict=$$(cat $(BANK_BUILD)/broken-$$fault/bank.verdict 2> /dev/null); \
		case "$$verdict" in \
		*"FAIL (timed out"*|*"FAIL (no verdict"*|"") echo "model-bank-$$fault: FAIL (no check fired: $$verdict)"; exit 1;; \
		esac; \
		echo "caught $$verdict"; \
	done
