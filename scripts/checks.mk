# The project's own sign-off checks, on each level's final layout and on the RTL
include tools/simulation.mk

CHECKS_DIR := build/checks
CHECK_BANK_DIR ?= build/layout/mmc_bank
CHECK_TOP_DIR ?= build/layout/mmc
MEMORY_MODELS := tb/models/fakeram_256x128.sv tb/models/fakeram_32x46.sv
OWN_CHECKS := reset-crossings reset-crossings-case scan-shift-bank scan-shift-top scan-shift-case xcheck xcheck-case targets-bank targets-top targets-case \
  flat-timing flat-timing-1g flat-timing-1050 flat-timing-case

.PHONY: own-checks $(OWN_CHECKS)

# Every check runs, whatever failed before it, and the last line counts them.
# The checks read both levels' final layouts, and flat timing those of the revisions too,
# which a parallel make builds first.
own-checks: $(CHECK_BANK_DIR)/final.v $(CHECK_BANK_DIR)/final.def $(CHECK_BANK_DIR)/views/mmc_bank.lef \
            $(CHECK_TOP_DIR)/final.v $(CHECK_TOP_DIR)/final.def \
            $(BANK_DIR)/final.spef $(TOP_DIR)/final.spef \
            $(REVISION_BANK_DIR)/final.v $(REVISION_BANK_DIR)/final.spef \
            $(REVISION_TOP_DIR)/final.v $(REVISION_TOP_DIR)/final.spef \
            $(REVISION_1050_BANK_DIR)/final.v $(REVISION_1050_BANK_DIR)/final.spef \
            $(REVISION_1050_TOP_DIR)/final.v $(REVISION_1050_TOP_DIR)/final.spef
	@failed=""; \
	for check in $(OWN_CHECKS); do \
	  start=$$(date +%s); \
	  if $(MAKE) --no-print-directory $$check; then result=passed; else result=FAILED; failed="$$failed $$check"; fi; \
	  echo "own-checks: $$check $$result in $$(( $$(date +%s) - start )) s"; \
	done; \
	if [ -n "$$failed" ]; then echo "own-checks failed:$$failed"; exit 1; fi; \
	echo "own-checks: all $(words $(OWN_CHECKS)) passed"

# Registers of one clock domain that sample the other domain's reset, on the RTL
reset-crossings:
	@mkdir -p $(CHECKS_DIR)/reset_crossings
	python3 scripts/check_reset_crossings.py --out $(CHECKS_DIR)/reset_crossings

# The check must refuse a register that samples the AXI reset synchronizer's output on a gated
# clk, and one that samples the core reset on axi_clk, and pass the synchronized path beside them
RESET_CROSSING_CASE := $(CHECKS_DIR)/reset_crossings/case

reset-crossings-case:
	@mkdir -p $(RESET_CROSSING_CASE)
	! python3 scripts/check_reset_crossings.py --top reset_crossing_case --resets rst_n axi_rst_n \
	  --files rtl/lib/mmc_reset_sync.sv rtl/lib/mmc_clock_gate.sv tests/cases/reset_crossing_sync.sv \
	  tests/cases/reset_crossing_unsynchronized.sv --out $(RESET_CROSSING_CASE) > $(RESET_CROSSING_CASE).txt
	grep '^offence: direct_flop in clk samples u_axi_sync.stage\[1\] of axi_clk' $(RESET_CROSSING_CASE).txt
	grep '^offence: axi_flop in axi_clk samples u_core_sync.stage\[2\] of clk' $(RESET_CROSSING_CASE).txt
	grep '^synchronized: u_alive_sync.stage\[0\] takes u_axi_sync.stage\[1\]' $(RESET_CROSSING_CASE).txt
	grep '^RESET CROSSING FAIL: 2 registers' $(RESET_CROSSING_CASE).txt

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

# Flat timing through the banks, each revision at its sign-off period
# The sessions run with -k and the check then reads what they left, so that a session that
# failed shows in the verdict as a missing result. Both levels' final layouts are built
# first, so that two of these checks under make -j never build one layout side by side.
flat-timing: $(TOP_DIR)/final.v $(TOP_DIR)/final.spef $(BANK_DIR)/final.v $(BANK_DIR)/final.spef
	@$(MAKE) --no-print-directory -k top-flat || echo "flat: a session of mmc failed"
	python3 scripts/check_flat.py mmc $(TOP_DIR)/flat --period $(FLAT_BASE_PERIOD)

flat-timing-1g: $(REVISION_TOP_DIR)/final.v $(REVISION_TOP_DIR)/final.spef $(REVISION_BANK_DIR)/final.v $(REVISION_BANK_DIR)/final.spef
	@$(MAKE) --no-print-directory -k top-flat-1g || echo "flat: a session of mmc_1g failed"
	python3 scripts/check_flat.py mmc_1g $(REVISION_TOP_DIR)/flat --period $(FLAT_REVISION_PERIOD)

# The 1,050 MHz revision at 952.381 ps
.PHONY: flat-timing-1050
flat-timing-1050: $(REVISION_1050_TOP_DIR)/final.v $(REVISION_1050_TOP_DIR)/final.spef $(REVISION_1050_BANK_DIR)/final.v $(REVISION_1050_BANK_DIR)/final.spef
	@$(MAKE) --no-print-directory -k top-flat-1050 || echo "flat: a session of mmc_1050 failed"
	python3 scripts/check_flat.py mmc_1050 $(REVISION_1050_TOP_DIR)/flat --period $(FLAT_1050_PERIOD)

# The check must refuse a bank whose fill data registers take their ports straight to D, past
# the port buffers and hold buffers, as a bank input budget too kind at FF would leave them
FLAT_CASE_DIR := $(CHECKS_DIR)/flat/fill_unbuffered

flat-timing-case: $(TOP_DIR)/final.v $(TOP_DIR)/final.spef $(BANK_DIR)/final.v $(BANK_DIR)/final.spef
	@mkdir -p $(FLAT_CASE_DIR)
	sed -f tests/cases/flat_fill_registers_unbuffered.sed $(BANK_DIR)/final.v > $(FLAT_CASE_DIR)/mmc_bank.v
	! cmp -s $(BANK_DIR)/final.v $(FLAT_CASE_DIR)/mmc_bank.v
	$(call flat_session,$(TOP_DIR),$(BANK_DIR),$(FLAT_CASE_DIR)/mmc_bank.v,$(FLAT_BASE_PERIOD),func_FF,$(FLAT_CASE_DIR)/func_FF.txt)
	! python3 scripts/check_flat.py mmc $(FLAT_CASE_DIR) --period $(FLAT_BASE_PERIOD) --runs func_FF > $(FLAT_CASE_DIR)/verdict.txt
	grep '^FLAT FAIL mmc: hold -[0-9.]* ps at func FF' $(FLAT_CASE_DIR)/verdict.txt
