# The project's own sign-off checks, on each level's final layout and on the RTL
include tools/simulation.mk

CHECKS_DIR := build/checks
CHECK_BANK_DIR ?= build/layout/mmc_bank
CHECK_TOP_DIR ?= build/layout/mmc
MEMORY_MODELS := tb/models/fakeram_256x128.sv tb/models/fakeram_32x46.sv
OWN_CHECKS := scan-shift-bank scan-shift-top scan-shift-case xcheck xcheck-case targets-bank targets-top targets-case

.PHONY: own-checks $(OWN_CHECKS)

# Every check runs, whatever failed before it, and the last line counts them.
# The checks read both levels' final layouts, which a parallel make builds first.
own-checks: $(CHECK_BANK_DIR)/final.v $(CHECK_BANK_DIR)/final.def $(CHECK_BANK_DIR)/views/mmc_bank.lef \
            $(CHECK_TOP_DIR)/final.v $(CHECK_TOP_DIR)/final.def
	@failed=""; \
	for check in $(OWN_CHECKS); do \
	  start=$$(date +%s); \
	  if $(MAKE) --no-print-directory $$check; then result=passed; else result=FAILED; failed="$$failed $$check"; fi; \
	  echo "own-checks: $$check $$result in $$(( $$(date +%s) - start )) s"; \
	done; \
	if [ -n "$$failed" ]; then echo "own-checks failed:$$failed"; exit 1; fi; \
	echo "own-checks: all $(words $(OWN_CHECKS)) passed"

# Scan shift through every chain, on the final netlists
scan-shift-bank:
	THREADS=$(THREADS) python3 scripts/scan_shift.py mmc_bank $(CHECK_BANK_DIR)/final.v \
	  --memories $(MEMORY_MODELS) --out $(CHECKS_DIR)/scan/mmc_bank

scan-shift-top:
	THREADS=$(THREADS) python3 scripts/scan_shift.py mmc $(CHECK_TOP_DIR)/final.v --block $(CHECK_BANK_DIR)/final.v \
	  --memories $(MEMORY_MODELS) --out $(CHECKS_DIR)/scan/mmc

# The simulation must refuse a bank whose third chain is cut at its input
scan-shift-case:
	@mkdir -p $(CHECKS_DIR)/scan/cut
	sed -f tests/cases/scan_chain_cut.sed $(CHECK_BANK_DIR)/final.v > $(CHECKS_DIR)/scan/cut/mmc_bank.v
	! THREADS=$(THREADS) python3 scripts/scan_shift.py mmc_bank $(CHECKS_DIR)/scan/cut/mmc_bank.v \
	  --memories $(MEMORY_MODELS) --out $(CHECKS_DIR)/scan/cut > $(CHECKS_DIR)/scan/cut.txt
	grep '^chain 2: FAIL' $(CHECKS_DIR)/scan/cut.txt
	grep '^SCAN FAIL: 1 of 4 chains' $(CHECKS_DIR)/scan/cut.txt

# Four-state simulation of the top's RTL: no handshake output unknown after reset
XCHECK_FILES = $(TOP_SOURCES) $(MEMORY_MODELS) tb/cells/icg_cell_model.sv tb/xcheck/mmc_xcheck_tb.sv

xcheck:
	@mkdir -p $(CHECKS_DIR)/xcheck
	printf '%s\n' $(XCHECK_FILES) > $(CHECKS_DIR)/xcheck/files.f
	$(call simulate,$(CHECKS_DIR)/xcheck/files.f,mmc_xcheck_tb,$(CHECKS_DIR)/xcheck/run.log)
	@grep -h '^xcheck: \|unknown in\|^XCHECK' $(CHECKS_DIR)/xcheck/run.log
	@test "$$(grep '^XCHECK' $(CHECKS_DIR)/xcheck/run.log)" = "XCHECK PASS: 11 outputs known in every cycle"

# The simulation must refuse a copy of the RTL whose write response valid has lost its reset
XCHECK_CASE_DIR := $(CHECKS_DIR)/xcheck/bvalid_without_reset

xcheck-case:
	@mkdir -p $(XCHECK_CASE_DIR)
	sed -f tests/cases/xcheck_bvalid_without_reset.sed rtl/top/mmc_axi_slave.sv > $(XCHECK_CASE_DIR)/mmc_axi_slave.sv
	! cmp -s rtl/top/mmc_axi_slave.sv $(XCHECK_CASE_DIR)/mmc_axi_slave.sv
	printf '%s\n' $(patsubst rtl/top/mmc_axi_slave.sv,$(XCHECK_CASE_DIR)/mmc_axi_slave.sv,$(XCHECK_FILES)) > $(XCHECK_CASE_DIR)/files.f
	$(call simulate,$(XCHECK_CASE_DIR)/files.f,mmc_xcheck_tb,$(XCHECK_CASE_DIR)/run.log)
	grep '^axil_bvalid unknown' $(XCHECK_CASE_DIR)/run.log
	grep '^XCHECK FAIL' $(XCHECK_CASE_DIR)/run.log

# Targets of the specification that sign-off does not measure, on the final DEFs
targets-bank:
	python3 scripts/check_targets.py mmc_bank $(CHECK_BANK_DIR)/final.def --floorplan $(CHECK_BANK_DIR)

targets-top:
	python3 scripts/check_targets.py mmc $(CHECK_TOP_DIR)/final.def --lef $(CHECK_BANK_DIR)/views/mmc_bank.lef

# The check must refuse a top whose bank 3 stands 96 um from bank 2
targets-case:
	@mkdir -p $(CHECKS_DIR)/targets
	sed -f tests/cases/targets_bank_moved_east.sed $(CHECK_TOP_DIR)/final.def > $(CHECKS_DIR)/targets/bank_moved_east.def
	! python3 scripts/check_targets.py mmc $(CHECKS_DIR)/targets/bank_moved_east.def \
	  --lef $(CHECK_BANK_DIR)/views/mmc_bank.lef > $(CHECKS_DIR)/targets/bank_moved_east.txt
	grep 'channel between u_bank2 and u_bank3' $(CHECKS_DIR)/targets/bank_moved_east.txt
