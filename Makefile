include tools/tools.mk
-include flow/layout.mk
-include protocol/model.mk
-include scripts/checks.mk
-include flow/handoff.mk
-include flow/eco.mk

.DEFAULT_GOAL := ci
.PHONY: signoff-bank-1g signoff-top-1g index-checks bench-cases ci model synth-bank synth-top bench mutants early early-bank early-top equiv-bank check-floorplan layout-bank signoff signoff-bank signoff-top FORCE

# Sources, in the order that the design descriptions give
# A pattern that matches nothing is passed on as it stands, so that the tool reading it fails.
files_of = $(shell python3 -c 'import glob, json, sys; print(" ".join(f for p in json.load(open(sys.argv[1]))["files"] for f in (sorted(glob.glob(p)) or [p])))' $(1))
BANK_SOURCES := $(call files_of,designs/mmc_bank.json)
TOP_SOURCES := $(call files_of,designs/mmc.json)

# Layouts, from the flow's stages
BANK_DIR ?= build/layout/mmc_bank
TOP_DIR ?= build/layout/mmc
BANK_PLACED_DEF ?= $(BANK_DIR)/placed.def
BANK_VIEW_SLOW ?= $(BANK_DIR)/views/mmc_bank_SS.lib

# Content stamps
# A stage reruns when the hash of its inputs changes, whatever their dates.
%.sha256: FORCE
	@mkdir -p $(@D)
	@sha256sum $(STAMPED) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

FORCE:

# Synthesis
synth-bank: build/synth/mmc_bank/mmc_bank.v
synth-top: build/synth/mmc/mmc.v

build/synth/mmc_bank/inputs.sha256: STAMPED = $(BANK_SOURCES) constraints/mmc_bank.func.sdc tools/synth.tcl
build/synth/mmc_bank/mmc_bank.v: build/synth/mmc_bank/inputs.sha256
	$(call synthesize,mmc_bank,$(@D),constraints/mmc_bank.func.sdc,,,$(BANK_SOURCES))

# The top takes the bank as a black box timed by the routed bank's slow view, so a clean
# build and an incremental one synthesize the same top.
build/synth/mmc/inputs.sha256: STAMPED = $(TOP_SOURCES) $(BANK_VIEW_SLOW) constraints/mmc.func.sdc tools/synth.tcl
build/synth/mmc/inputs.sha256: $(BANK_VIEW_SLOW)
build/synth/mmc/mmc.v: build/synth/mmc/inputs.sha256
	$(call synthesize,mmc,$(@D),constraints/mmc.func.sdc,mmc_bank,$(BANK_VIEW_SLOW),$(TOP_SOURCES))

# The early constraint check of the top needs no routed bank: a black box without timing.
build/synth/mmc-early/inputs.sha256: STAMPED = $(TOP_SOURCES) constraints/mmc.func.sdc tools/synth.tcl
build/synth/mmc-early/mmc.v: build/synth/mmc-early/inputs.sha256
	$(call synthesize,mmc,$(@D),constraints/mmc.func.sdc,mmc_bank,,$(TOP_SOURCES))

# Testbench on the RTL
# Every bench run passes, so CI also measures coverage and draws mutants.
BENCH_CHECKS := lock,design,bench,coverage,mutants

bench:
	signoff run signoff/mmc.toml --only $(BENCH_CHECKS) --out build/signoff/ci-top -j $(THREADS)

mutants:
	signoff run signoff/mmc.toml --only mutants --out build/signoff/mutants-top -j $(THREADS)

# Bank layout through placement and repair
layout-bank: $(BANK_PLACED_DEF)

$(BANK_PLACED_DEF): $(BANK_DIR)/placed.odb ;

# Constraints against the limits, before routing
early: early-bank early-top

early-bank: $(BANK_PLACED_DEF)
	signoff run signoff/mmc_bank.toml --early $(BANK_PLACED_DEF) --out build/signoff/early-bank -j $(THREADS)

early-top: build/synth/mmc-early/mmc.v
	signoff run signoff/mmc.toml --early build/synth/mmc-early/mmc.v --out build/signoff/early-top -j $(THREADS)

# Equivalence of the placed bank with its RTL
equiv-bank: $(BANK_PLACED_DEF) build/synth/mmc_bank/mmc_bank.v
	$(call prove_equal,mmc_bank,$(BANK_PLACED_DEF),build/synth/mmc_bank/stages,build/equiv/mmc_bank,$(BANK_SOURCES))

# Floorplan and scan targets of the placed bank, and the check's refusal of a misplaced pin
check-floorplan: bank-check bank-check-case

# Sign-off of every level from its final layout, each revision's bank before its top, whose
# check of the levels reads the bank's report. SIGNOFF_THREADS sets the sign-off command's
# threads apart from the layout flow's, whose results hold at a fixed THREADS, and
# SIGNOFF_FLAGS passes flags to every level's run (--release for a release). Two tops are
# signed off side by side at most, as many as the machine's memory holds at once: the base's
# and the 1.0 GHz revision's, then the 1,050 MHz revision's once the base's has ended.
SIGNOFF_THREADS ?= $(THREADS)
SIGNOFF_FLAGS ?=

signoff: signoff-bank signoff-top signoff-bank-1g signoff-top-1g signoff-bank-1050 signoff-top-1050 own-checks bench-cases

signoff-bank: build/synth/mmc_bank/mmc_bank.v $(BANK_DIR)/final.def $(BANK_DIR)/final.gds
	signoff run signoff/mmc_bank.toml $(SIGNOFF_FLAGS) -j $(SIGNOFF_THREADS)

signoff-top: signoff-bank build/synth/mmc/mmc.v $(TOP_DIR)/final.def $(TOP_DIR)/final.gds signoff/mmc.bumps.toml
	signoff run signoff/mmc.toml $(SIGNOFF_FLAGS) -j $(SIGNOFF_THREADS)

# Index checks bound into the bank, which the sign-off command's bench may not hold, on both benches
# Throughput on streams spread across banks. The spread run fails under 1.8 lookups per cycle,
# which the design misses (README, Open items), so this target is outside make ci.
.PHONY: throughput throughput-sweep
throughput:
	THREADS=$(THREADS) tb/simulate.sh top build/throughput . spread

# Every arrangement with port 0's level-0 stream from bank 0, split over six processes
SWEEP_PARTS := 0 1 2 3 4 5

throughput-sweep:
	@rm -rf build/throughput-sweep
	for part in $(SWEEP_PARTS); do \
	  PLUSARGS="+sweep_all +sweep_part=$$part +sweep_parts=$(words $(SWEEP_PARTS))" THREADS=2 \
	    tb/simulate.sh top build/throughput-sweep/$$part . workload > build/throughput-sweep.$$part.txt 2>&1 & \
	done; wait
	cat build/throughput-sweep.*.txt
	grep -h '^arrangement ' build/throughput-sweep/*/test=workload.log | sort -k3 -n > build/throughput-sweep.txt
	awk '{ n++; if ($$3 < 1.8) low++ } END { printf "sweep: %d arrangements, %d under 1.8\n", n, low }' build/throughput-sweep.txt
	head -5 build/throughput-sweep.txt

index-checks:
	tb/simulate.sh top build/tests/index-top
	tb/simulate.sh bank build/tests/index-bank . 1 2 3

# Bad inputs that the benches must refuse, each on a patched copy of the RTL
bench-cases:
	tb/run_cases.sh build/tests/cases

# The 1.0 GHz revision, from the ECO rounds on the signed-off base
signoff-bank-1g: signoff-bank eco-bank
	signoff run signoff/mmc_bank_1g.toml $(SIGNOFF_FLAGS) -j $(SIGNOFF_THREADS)

signoff-top-1g: signoff-bank-1g eco-top signoff/mmc.bumps.toml
	signoff run signoff/mmc_1g.toml $(SIGNOFF_FLAGS) -j $(SIGNOFF_THREADS)

# The 1,050 MHz revision, from further ECO rounds on the 1.0 GHz revision. make signoff-1050
# signs off its two levels and its flat timing alone; make signoff holds them with the other
# revisions (design review, release 1.2 plan review, S5).
.PHONY: signoff-1050 signoff-bank-1050 signoff-top-1050
signoff-1050: signoff-bank-1050 signoff-top-1050 flat-timing-1050

signoff-bank-1050: eco-bank-1050
	signoff run signoff/mmc_bank_1050.toml $(SIGNOFF_FLAGS) -j $(SIGNOFF_THREADS)

signoff-top-1050: signoff-bank-1050 eco-top-1050 signoff/mmc.bumps.toml | $(if $(filter signoff,$(MAKECMDGOALS)),signoff-top)
	signoff run signoff/mmc_1050.toml $(SIGNOFF_FLAGS) -j $(SIGNOFF_THREADS)

# Protocol models
ifeq ($(wildcard protocol/model.mk),)
model:
	@echo "protocol/model.mk is missing, so no model can run"; exit 1
endif

# Continuous integration
# Every step runs, whatever failed before it, and the last line counts them.
CI_STEPS := bench index-checks reset-crossings reset-crossings-case layout-bank equiv-bank early check-floorplan

ci:
	@passed=0; failed=0; begin=$$(date +%s); \
	for step in $(CI_STEPS); do \
	  start=$$(date +%s); \
	  if $(MAKE) --no-print-directory $$step; then \
	    passed=$$((passed + 1)); result=passed; \
	  else \
	    failed=$$((failed + 1)); result=FAILED; \
	  fi; \
	  echo "ci: $$step $$result in $$(( $$(date +%s) - start )) s"; \
	done; \
	echo "ci: all steps in $$(( $$(date +%s) - begin )) s"; \
	echo "$$passed passed, $$failed failed"; \
	test $$failed -eq 0

# Small picture of the routed top for the README, scaled from the run's picture (ImageMagick)
readme-picture: runs/mmc_routed.png
	convert runs/mmc_routed.png -resize 760x doc/mmc_layout.png
