# Timing ECO to 1.0 GHz in numbered rounds on the routed base, the bank first

# The base's folders can be given as copies of them
ECO_BANK_BASE ?= build/layout/mmc_bank
ECO_TOP_BASE ?= build/layout/mmc
ECO_BANK_DIR ?= build/layout/mmc_bank_1g
ECO_TOP_DIR ?= build/layout/mmc_1g
ECO_LIMIT_PCT := 4

ECO_SCRIPTS := $(wildcard flow/eco/*.tcl) flow/lib/corners.tcl flow/lib/checks.tcl flow/lib/report.tcl flow/lib/corner_figures.tcl
eco_rounds = $(shell ls eco/$(1)/round*.tcl 2> /dev/null | sed 's/.*round\([0-9]*\)\.tcl/\1/' | sort -n)
ECO_BANK_ROUNDS := $(call eco_rounds,mmc_bank)
ECO_TOP_ROUNDS := $(call eco_rounds,mmc)

# Rounds are numbered from 1 without gaps, and each starts from the one before
eco_previous = $(if $(filter 1,$(1)),,$(shell echo $$(($(1) - 1))))

.PHONY: eco eco-bank eco-top eco-bank-rounds eco-top-rounds eco-bank-views eco-changes-case eco-equiv-case eco-hold-case

eco: eco-bank eco-top

# One round: the level's changes on the database before, then the round's checks.
# $(call eco_round,LEVEL,BASE,DIR,ROUND,PREVIOUS,BANK_VIEWS,LAST,BOXES)
define eco_round
$(3)/round$(4).odb: $(if $(5),$(3)/round$(5).checked,$(2)/final.odb $(2)/final.spef) eco/$(1)/round$(4).tcl $(ECO_SCRIPTS) $(if $(6),$(6)/mmc_bank_SS.lib $(6)/mmc_bank_FF.lib)
	@mkdir -p $(3)
	ECO_LEVEL=$(1) ECO_DIR=$(3) ECO_ROUND=$(4) ECO_BANK_VIEWS=$(6) \
	  ECO_START=$(if $(5),$(3)/round$(5).odb,$(2)/final.odb) ECO_START_SPEF=$(if $(5),$(3)/round$(5).spef,$(2)/final.spef) \
	  $(PNR) flow/eco/round.tcl > $(3)/round$(4).log 2>&1 || { tail -40 $(3)/round$(4).log; exit 1; }
	@grep -h '^eco: ' $(3)/round$(4).log

$(3)/round$(4).def $(3)/round$(4).v $(3)/round$(4).spef $(3)/round$(4).changes.txt: $(3)/round$(4).odb ;

# Timing in both modes, the count of changed instances and the proof against the frozen netlist
$(3)/round$(4).checked: $(3)/round$(4).odb scripts/eco_changes.py tools/equiv_netlists.sh tools/equiv_netlists.yaml
	@rm -f $$@
	for mode in func shift; do \
	  ECO_LEVEL=$(1) ECO_DIR=$(3) ECO_MODE=$$$$mode ECO_BANK_VIEWS=$(6) ECO_START=$(3)/round$(4).odb $(if $(7),ECO_SETUP_MET=1) \
	    $(PNR) flow/eco/timing.tcl > $(3)/round$(4).$$$$mode.log 2>&1 || { tail -20 $(3)/round$(4).$$$$mode.log; exit 1; }; \
	  grep -h '^timing: ' $(3)/round$(4).$$$$mode.log; \
	done
	python3 scripts/eco_changes.py $(1) $(2)/final.def $(3)/round$(4).def $(if $(5),--previous $(3)/round$(5).def) \
	  --limit-pct $(ECO_LIMIT_PCT) > $(3)/reports/round$(4).count.txt; status=$$$$?; cat $(3)/reports/round$(4).count.txt; exit $$$$status
	$$(call prove_netlists_equal,$(1),$(2)/final.v,$(3)/round$(4).v,$(3)/equiv/round$(4),$(8))
	@touch $$@
endef

# The level's last round becomes its final layout
# $(call eco_final,DIR,LAST)
define eco_final
$(1)/final.odb: $(1)/round$(2).checked
	cp $(1)/round$(2).odb $$@
	cp $(1)/round$(2).def $(1)/final.def
	cp $(1)/round$(2).v $(1)/final.v
	cp $(1)/round$(2).spef $(1)/final.spef

$(1)/final.def $(1)/final.v $(1)/final.spef: $(1)/final.odb ;
endef

# Bank
ECO_BANK_LAST := $(lastword $(ECO_BANK_ROUNDS))
$(foreach round,$(ECO_BANK_ROUNDS),$(eval $(call eco_round,mmc_bank,$(ECO_BANK_BASE),$(ECO_BANK_DIR),$(round),$(call eco_previous,$(round)),,$(filter $(ECO_BANK_LAST),$(round)),)))
$(eval $(call eco_final,$(ECO_BANK_DIR),$(ECO_BANK_LAST)))

ECO_BANK_VIEWS := $(ECO_BANK_DIR)/views/mmc_bank.lef $(ECO_BANK_DIR)/views/mmc_bank.v $(ECO_BANK_DIR)/views/mmc_bank.spef \
  $(foreach corner,$(VIEW_CORNERS),$(ECO_BANK_DIR)/views/mmc_bank_$(corner).lib)

eco-bank-rounds: $(foreach round,$(ECO_BANK_ROUNDS),$(ECO_BANK_DIR)/round$(round).checked)
eco-bank-views: $(ECO_BANK_VIEWS)
eco-bank: eco-bank-rounds eco-changes-case eco-equiv-case eco-hold-case $(ECO_BANK_DIR)/final.gds eco-bank-views

# The checks must refuse a bad round: one with every small RVT inverter resized, which is
# over the limit, a netlist with one AND2 turned into an OR2, and a round that takes out
# hold buffers.
ECO_CASES := $(ECO_BANK_DIR)/cases

eco-changes-case: $(ECO_BANK_DIR)/round$(ECO_BANK_LAST).def
	@mkdir -p $(ECO_CASES)
	sed -f tests/cases/eco_changes_inverters_resized.sed $< > $(ECO_CASES)/inverters_resized.def
	! python3 scripts/eco_changes.py mmc_bank $(ECO_BANK_BASE)/final.def $(ECO_CASES)/inverters_resized.def > $(ECO_CASES)/inverters_resized.txt
	grep 'changed since the base, over 4%' $(ECO_CASES)/inverters_resized.txt

eco-equiv-case: $(ECO_BANK_DIR)/round$(ECO_BANK_LAST).v
	@mkdir -p $(ECO_CASES)
	sed -f tests/cases/eco_equiv_gate_swapped.sed $< > $(ECO_CASES)/gate_swapped.v
	! cmp -s $< $(ECO_CASES)/gate_swapped.v
	$(call refute_netlists_equal,mmc_bank,$(ECO_BANK_BASE)/final.v,$(ECO_CASES)/gate_swapped.v,$(ECO_CASES)/gate_swapped)

eco-hold-case: $(ECO_BANK_BASE)/final.odb $(ECO_BANK_BASE)/final.spef
	@mkdir -p $(ECO_CASES)/hold
	ECO_LEVEL=mmc_bank ECO_DIR=$(ECO_CASES)/hold ECO_ROUND=1 ECO_SCRIPT=tests/cases/eco_hold_buffers_removed.tcl \
	  ECO_START=$(ECO_BANK_BASE)/final.odb ECO_START_SPEF=$(ECO_BANK_BASE)/final.spef \
	  $(PNR) flow/eco/round.tcl > $(ECO_CASES)/hold/round1.log 2>&1 || { tail -20 $(ECO_CASES)/hold/round1.log; exit 1; }
	! ECO_LEVEL=mmc_bank ECO_DIR=$(ECO_CASES)/hold ECO_MODE=func ECO_START=$(ECO_CASES)/hold/round1.odb \
	  $(PNR) flow/eco/timing.tcl > $(ECO_CASES)/hold/func.log 2>&1
	grep 'negative hold slack at FF' $(ECO_CASES)/hold/func.log

$(ECO_BANK_DIR)/final.gds: $(ECO_BANK_DIR)/final.def flow/lib/gds.py
	python3 flow/lib/gds.py --def $< --tech $(PLATFORM_DIR)/KLayout/asap7.lyt \
	  --lef $(CELL_LEFS) $(MEMORY_LEFS) --gds $(CELL_GDS) --empty 'fakeram_.*' \
	  --top mmc_bank --out $@ > $(ECO_BANK_DIR)/gds.log 2>&1 || { tail -20 $(ECO_BANK_DIR)/gds.log; exit 1; }
	@grep -h '^gds: ' $(ECO_BANK_DIR)/gds.log

# One session a corner, as for the base's views
$(ECO_BANK_DIR)/views/mmc_bank_%.lib: $(ECO_BANK_DIR)/final.odb $(ECO_BANK_DIR)/final.spef flow/mmc_bank/views.tcl
	$(call layout_stage,flow/mmc_bank/views.tcl,$(ECO_BANK_DIR)/views_$*.log,BANK_BUILD=$(ECO_BANK_DIR) CORNER=$*)

$(ECO_BANK_DIR)/views/mmc_bank.lef $(ECO_BANK_DIR)/views/mmc_bank.v $(ECO_BANK_DIR)/views/mmc_bank.spef: $(ECO_BANK_DIR)/views/mmc_bank_SS.lib

# Top, timed with the revision's bank views
ECO_TOP_LAST := $(lastword $(ECO_TOP_ROUNDS))
$(foreach round,$(ECO_TOP_ROUNDS),$(eval $(call eco_round,mmc,$(ECO_TOP_BASE),$(ECO_TOP_DIR),$(round),$(call eco_previous,$(round)),$(ECO_BANK_DIR)/views,$(filter $(ECO_TOP_LAST),$(round)),$(ECO_BANK_BASE)/views/mmc_bank_SS.lib)))
$(eval $(call eco_final,$(ECO_TOP_DIR),$(ECO_TOP_LAST)))

eco-top-rounds: $(foreach round,$(ECO_TOP_ROUNDS),$(ECO_TOP_DIR)/round$(round).checked)
eco-top: eco-bank eco-top-rounds $(ECO_TOP_DIR)/final.gds

$(ECO_TOP_DIR)/top_only.gds: $(ECO_TOP_DIR)/final.def $(ECO_BANK_DIR)/views/mmc_bank.lef flow/lib/gds.py
	python3 flow/lib/gds.py --def $< --tech $(PLATFORM_DIR)/KLayout/asap7.lyt \
	  --lef $(CELL_LEFS) $(MEMORY_LEFS) $(abspath $(ECO_BANK_DIR)/views/mmc_bank.lef) --gds $(CELL_GDS) \
	  --empty 'fakeram_.*|mmc_bank' --top mmc --out $@ > $(ECO_TOP_DIR)/gds.log 2>&1 || { tail -20 $(ECO_TOP_DIR)/gds.log; exit 1; }
	@grep -h '^gds: ' $(ECO_TOP_DIR)/gds.log

$(ECO_TOP_DIR)/final.gds: $(ECO_TOP_DIR)/top_only.gds $(ECO_BANK_DIR)/final.gds flow/lib/merge_blocks.py
	python3 flow/lib/merge_blocks.py --gds $< --blocks $(ECO_BANK_DIR)/final.gds --out $@ >> $(ECO_TOP_DIR)/gds.log 2>&1 || { tail -20 $(ECO_TOP_DIR)/gds.log; exit 1; }
	@grep -h '^merge: ' $(ECO_TOP_DIR)/gds.log
