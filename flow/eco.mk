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

# The 1,050 MHz revision: rounds on the 1.0 GHz revision's final layouts, frozen against the base
#
# Round 1 starts from the 1.0 GHz revision's final database; the change count, the proof and
# the stage's bad-input cases read the base's final DEF and netlist, so the count holds the
# 1.0 GHz changes too. The rounds live in eco/mmc_bank_1050 and eco/mmc_1050, while the level
# name of the stage and the proof stays mmc_bank or mmc. Their parasitics come from OpenROAD's
# extractor and their timing from OpenROAD's timer, one mode and corner a session, both as
# sign-off has them (flow/eco/extract.tcl, flow/eco/reading.tcl); the 1.0 GHz rounds above
# keep the stage's own, with which they were released.
ECO_1050_PERIOD := 952.381
ECO_BANK_1050_DIR ?= build/layout/mmc_bank_1050
ECO_TOP_1050_DIR ?= build/layout/mmc_1050
ECO_BANK_1050_ROUNDS := $(call eco_rounds,mmc_bank_1050)
ECO_TOP_1050_ROUNDS := $(call eco_rounds,mmc_1050)
TIMER ?= openroad -no_init -no_splash -exit -threads $(THREADS)
ECO_READ_SCRIPTS := flow/eco/extract.tcl flow/eco/reading.tcl flow/lib/lefs.tcl
ECO_LIBERTY := build/eco/liberty
ECO_READ_CORNERS := SS FF

.PHONY: eco-1050 eco-bank-1050 eco-top-1050 eco-bank-1050-rounds eco-top-1050-rounds eco-bank-1050-views \
  eco-1050-changes-case eco-1050-hold-case eco-top-1050-unchanged-1g

eco-1050: eco-bank-1050 eco-top-1050

# Run-time copies of the kit's sequential views without the clock gates' conditions on their
# clock arcs, for OpenROAD's timer: with them, a gate whose enable or test enable is held at 1
# passes no clock edge, and its registers go untimed.
$(ECO_LIBERTY)/%.lib: $(PLATFORM_DIR)/lib/NLDM/%.lib
	@mkdir -p $(@D)
	sed 's/^\( *\)when : "(ENA) + (!ENA \* SE)";$$/\1/' $< > $@.new
	@test $$(grep -c 'when : "(ENA) + (!ENA \* SE)"' $@.new) -eq 0
	@mv $@.new $@

ECO_LIBERTY_FILES := $(foreach vt,LVT RVT SLVT,$(foreach corner,$(ECO_READ_CORNERS),$(ECO_LIBERTY)/asap7sc7p5t_SEQ_$(vt)_$(corner)_nldm_220123.lib))

# Extraction of a level's DEF: $(call eco_extract,LEVEL,DEF,BANK_VIEWS,LOG)
define eco_extract
	ECO_LEVEL=$(1) READ_DEF=$(2) ECO_BANK_VIEWS=$(3) EXTRACT_OUT=$@ \
	  $(TIMER) flow/eco/extract.tcl > $(4) 2>&1 || { tail -20 $(4); exit 1; }
	@grep -h '^extract: ' $(4)
endef

# Timing of a round, one session a mode and corner, the four side by side; hold must be met at
# FF in every round and setup at SS in the last: $(call eco_read,LEVEL,DIR,NAME,BANK_VIEWS,LAST)
define eco_read
	@mkdir -p $(2)/reports
	@status=0; jobs=""; \
	for mode in func shift; do for corner in $(ECO_READ_CORNERS); do \
	  ECO_LEVEL=$(1) READ_DEF=$(2)/$(3).def READ_SPEF=$(2)/$(3).spef READ_MODE=$$mode READ_CORNER=$$corner \
	    ECO_PERIOD_PS=$(ECO_1050_PERIOD) ECO_BANK_VIEWS=$(4) READ_LIBERTY=$(ECO_LIBERTY) \
	    READ_OUT=$(2)/reports/$(3).$$mode.$$corner.txt $(if $(5),READ_SETUP_MET=1) \
	    $(TIMER) flow/eco/reading.tcl > $(2)/reports/$(3).$$mode.$$corner.log 2>&1 & \
	  jobs="$$jobs $$!:$$mode.$$corner"; \
	done; done; \
	for job in $$jobs; do \
	  if ! wait $${job%%:*}; then status=1; tail -20 $(2)/reports/$(3).$${job#*:}.log; fi; \
	  grep -h '^reading: ' $(2)/reports/$(3).$${job#*:}.log; \
	done; \
	exit $$status
endef

# One round: $(call eco_round_1050,LEVEL,ROUNDS,BASE,START,DIR,ROUND,PREVIOUS,BANK_VIEWS,LAST,BOXES)
define eco_round_1050
$(5)/round$(6).odb: $(if $(7),$(5)/round$(7).checked,$(4)/final.odb $(5)/start.spef) eco/$(2)/round$(6).tcl $(ECO_SCRIPTS) $(if $(8),$(8)/mmc_bank_SS.lib $(8)/mmc_bank_FF.lib)
	@mkdir -p $(5)
	ECO_LEVEL=$(1) ECO_ROUNDS=eco/$(2) ECO_DIR=$(5) ECO_ROUND=$(6) ECO_BANK_VIEWS=$(8) ECO_PERIOD_PS=$(ECO_1050_PERIOD) \
	  ECO_EXTRACTION=outside \
	  ECO_START=$(if $(7),$(5)/round$(7).odb,$(4)/final.odb) ECO_START_SPEF=$(if $(7),$(5)/round$(7).spef,$(5)/start.spef) \
	  $(PNR) flow/eco/round.tcl > $(5)/round$(6).log 2>&1 || { tail -40 $(5)/round$(6).log; exit 1; }
	@grep -h '^eco: ' $(5)/round$(6).log

$(5)/round$(6).def $(5)/round$(6).v $(5)/round$(6).changes.txt: $(5)/round$(6).odb ;

$(5)/round$(6).spef: $(5)/round$(6).odb $(ECO_READ_SCRIPTS)
	$$(call eco_extract,$(1),$(5)/round$(6).def,$(8),$(5)/round$(6).extract.log)

$(5)/round$(6).checked: $(5)/round$(6).spef $(ECO_READ_SCRIPTS) $(ECO_LIBERTY_FILES) scripts/eco_changes.py tools/equiv_netlists.sh tools/equiv_netlists.yaml
	@rm -f $$@
	$$(call eco_read,$(1),$(5),round$(6),$(8),$(9))
	python3 scripts/eco_changes.py $(1) $(3)/final.def $(5)/round$(6).def --previous $(if $(7),$(5)/round$(7).def,$(4)/final.def) \
	  --limit-pct $(ECO_LIMIT_PCT) > $(5)/reports/round$(6).count.txt; status=$$$$?; cat $(5)/reports/round$(6).count.txt; exit $$$$status
	$$(call prove_netlists_equal,$(1),$(3)/final.v,$(5)/round$(6).v,$(5)/equiv/round$(6),$(10))
	@touch $$@
endef

# The last round becomes the final layout, with its parasitics as extracted
define eco_final_1050
$(1)/final.odb: $(1)/round$(2).checked
	cp $(1)/round$(2).odb $$@
	cp $(1)/round$(2).def $(1)/final.def
	cp $(1)/round$(2).v $(1)/final.v
	cp $(1)/round$(2).spef $(1)/final.spef

$(1)/final.def $(1)/final.v $(1)/final.spef: $(1)/final.odb ;
endef

# Bank
ECO_BANK_1050_LAST := $(lastword $(ECO_BANK_1050_ROUNDS))

$(ECO_BANK_1050_DIR)/start.spef: $(ECO_BANK_DIR)/final.def $(ECO_READ_SCRIPTS)
	@mkdir -p $(@D)
	$(call eco_extract,mmc_bank,$<,,$(ECO_BANK_1050_DIR)/start.extract.log)

$(foreach round,$(ECO_BANK_1050_ROUNDS),$(eval $(call eco_round_1050,mmc_bank,mmc_bank_1050,$(ECO_BANK_BASE),$(ECO_BANK_DIR),$(ECO_BANK_1050_DIR),$(round),$(call eco_previous,$(round)),,$(filter $(ECO_BANK_1050_LAST),$(round)),)))
$(eval $(call eco_final_1050,$(ECO_BANK_1050_DIR),$(ECO_BANK_1050_LAST)))

ECO_BANK_1050_VIEWS := $(ECO_BANK_1050_DIR)/views/mmc_bank.lef $(ECO_BANK_1050_DIR)/views/mmc_bank.v $(ECO_BANK_1050_DIR)/views/mmc_bank.spef \
  $(foreach corner,$(VIEW_CORNERS),$(ECO_BANK_1050_DIR)/views/mmc_bank_$(corner).lib)

eco-bank-1050-rounds: $(foreach round,$(ECO_BANK_1050_ROUNDS),$(ECO_BANK_1050_DIR)/round$(round).checked)
eco-bank-1050-views: $(ECO_BANK_1050_VIEWS)
eco-bank-1050: eco-bank-1050-rounds eco-1050-changes-case eco-1050-hold-case $(ECO_BANK_1050_DIR)/final.gds eco-bank-1050-views

# The count must refuse a change list that is within 4% of the base's instances when counted
# from the 1.0 GHz revision, and over it once the 1.0 GHz changes count too.
ECO_1050_CASES := $(ECO_BANK_1050_DIR)/cases

eco-1050-changes-case: $(ECO_BANK_1050_DIR)/final.def $(ECO_BANK_DIR)/final.def
	@mkdir -p $(ECO_1050_CASES)
	python3 tests/cases/eco_changes_past_1g.py $(ECO_BANK_BASE)/final.def $(ECO_BANK_DIR)/final.def \
	  $(ECO_BANK_1050_DIR)/final.def $(ECO_1050_CASES)/past_1g.def
	python3 scripts/eco_changes.py mmc_bank $(ECO_BANK_DIR)/final.def $(ECO_1050_CASES)/past_1g.def > $(ECO_1050_CASES)/past_1g.from_1g.txt
	! python3 scripts/eco_changes.py mmc_bank $(ECO_BANK_BASE)/final.def $(ECO_1050_CASES)/past_1g.def > $(ECO_1050_CASES)/past_1g.txt
	grep 'changed since the base, over 4%' $(ECO_1050_CASES)/past_1g.txt

# The timing of the rounds must refuse a round that takes out hold buffers, read as the
# rounds read it, from the 1.0 GHz bank.
eco-1050-hold-case: $(ECO_BANK_DIR)/final.odb $(ECO_BANK_1050_DIR)/start.spef $(ECO_READ_SCRIPTS) $(ECO_LIBERTY_FILES)
	@mkdir -p $(ECO_1050_CASES)/hold
	ECO_LEVEL=mmc_bank ECO_DIR=$(ECO_1050_CASES)/hold ECO_ROUND=1 ECO_SCRIPT=tests/cases/eco_hold_buffers_removed.tcl \
	  ECO_PERIOD_PS=$(ECO_1050_PERIOD) ECO_EXTRACTION=outside \
	  ECO_START=$(ECO_BANK_DIR)/final.odb ECO_START_SPEF=$(ECO_BANK_1050_DIR)/start.spef \
	  $(PNR) flow/eco/round.tcl > $(ECO_1050_CASES)/hold/round1.log 2>&1 || { tail -20 $(ECO_1050_CASES)/hold/round1.log; exit 1; }
	ECO_LEVEL=mmc_bank READ_DEF=$(ECO_1050_CASES)/hold/round1.def EXTRACT_OUT=$(ECO_1050_CASES)/hold/round1.spef \
	  $(TIMER) flow/eco/extract.tcl > $(ECO_1050_CASES)/hold/extract.log 2>&1 || { tail -20 $(ECO_1050_CASES)/hold/extract.log; exit 1; }
	! ECO_LEVEL=mmc_bank READ_DEF=$(ECO_1050_CASES)/hold/round1.def READ_SPEF=$(ECO_1050_CASES)/hold/round1.spef \
	  READ_MODE=func READ_CORNER=FF ECO_PERIOD_PS=$(ECO_1050_PERIOD) READ_LIBERTY=$(ECO_LIBERTY) \
	  READ_OUT=$(ECO_1050_CASES)/hold/func.FF.txt $(TIMER) flow/eco/reading.tcl > $(ECO_1050_CASES)/hold/func.FF.log 2>&1
	grep 'negative hold slack at FF' $(ECO_1050_CASES)/hold/func.FF.log

$(ECO_BANK_1050_DIR)/final.gds: $(ECO_BANK_1050_DIR)/final.def flow/lib/gds.py
	python3 flow/lib/gds.py --def $< --tech $(PLATFORM_DIR)/KLayout/asap7.lyt \
	  --lef $(CELL_LEFS) $(MEMORY_LEFS) --gds $(CELL_GDS) --empty 'fakeram_.*' \
	  --top mmc_bank --out $@ > $(ECO_BANK_1050_DIR)/gds.log 2>&1 || { tail -20 $(ECO_BANK_1050_DIR)/gds.log; exit 1; }
	@grep -h '^gds: ' $(ECO_BANK_1050_DIR)/gds.log

$(ECO_BANK_1050_DIR)/views/mmc_bank_%.lib: $(ECO_BANK_1050_DIR)/final.odb $(ECO_BANK_1050_DIR)/final.spef flow/mmc_bank/views.tcl
	$(call layout_stage,flow/mmc_bank/views.tcl,$(ECO_BANK_1050_DIR)/views_$*.log,BANK_BUILD=$(ECO_BANK_1050_DIR) CORNER=$*)

$(ECO_BANK_1050_DIR)/views/mmc_bank.lef $(ECO_BANK_1050_DIR)/views/mmc_bank.v $(ECO_BANK_1050_DIR)/views/mmc_bank.spef: $(ECO_BANK_1050_DIR)/views/mmc_bank_SS.lib

# Top, timed with the revision's bank views
ECO_TOP_1050_LAST := $(lastword $(ECO_TOP_1050_ROUNDS))

$(ECO_TOP_1050_DIR)/start.spef: $(ECO_TOP_DIR)/final.def $(ECO_BANK_DIR)/views/mmc_bank.lef $(ECO_READ_SCRIPTS)
	@mkdir -p $(@D)
	$(call eco_extract,mmc,$<,$(ECO_BANK_DIR)/views,$(ECO_TOP_1050_DIR)/start.extract.log)

$(foreach round,$(ECO_TOP_1050_ROUNDS),$(eval $(call eco_round_1050,mmc,mmc_1050,$(ECO_TOP_BASE),$(ECO_TOP_DIR),$(ECO_TOP_1050_DIR),$(round),$(call eco_previous,$(round)),$(ECO_BANK_1050_DIR)/views,$(filter $(ECO_TOP_1050_LAST),$(round)),$(ECO_BANK_BASE)/views/mmc_bank_SS.lib)))
$(eval $(call eco_final_1050,$(ECO_TOP_1050_DIR),$(ECO_TOP_1050_LAST)))

eco-top-1050-rounds: $(foreach round,$(ECO_TOP_1050_ROUNDS),$(ECO_TOP_1050_DIR)/round$(round).checked)

# The 1.0 GHz top's DEF and parasitics must come out of the new rounds as they went in: their
# hashes are taken before round 1 and checked after the last round.
$(ECO_TOP_1050_DIR)/1g_before.sha256: $(ECO_TOP_DIR)/final.def $(ECO_TOP_DIR)/final.spef
	@mkdir -p $(@D)
	sha256sum $^ > $@

$(ECO_TOP_1050_DIR)/round1.odb: $(ECO_TOP_1050_DIR)/1g_before.sha256

eco-top-1050: eco-bank-1050 eco-top-1050-rounds $(ECO_TOP_1050_DIR)/final.gds
	sha256sum -c $(ECO_TOP_1050_DIR)/1g_before.sha256 > $(ECO_TOP_1050_DIR)/1g_after.txt; \
	  status=$$?; cat $(ECO_TOP_1050_DIR)/1g_after.txt; exit $$status

$(ECO_TOP_1050_DIR)/top_only.gds: $(ECO_TOP_1050_DIR)/final.def $(ECO_BANK_1050_DIR)/views/mmc_bank.lef flow/lib/gds.py
	python3 flow/lib/gds.py --def $< --tech $(PLATFORM_DIR)/KLayout/asap7.lyt \
	  --lef $(CELL_LEFS) $(MEMORY_LEFS) $(abspath $(ECO_BANK_1050_DIR)/views/mmc_bank.lef) --gds $(CELL_GDS) \
	  --empty 'fakeram_.*|mmc_bank' --top mmc --out $@ > $(ECO_TOP_1050_DIR)/gds.log 2>&1 || { tail -20 $(ECO_TOP_1050_DIR)/gds.log; exit 1; }
	@grep -h '^gds: ' $(ECO_TOP_1050_DIR)/gds.log

$(ECO_TOP_1050_DIR)/final.gds: $(ECO_TOP_1050_DIR)/top_only.gds $(ECO_BANK_1050_DIR)/final.gds flow/lib/merge_blocks.py
	python3 flow/lib/merge_blocks.py --gds $< --blocks $(ECO_BANK_1050_DIR)/final.gds --out $@ >> $(ECO_TOP_1050_DIR)/gds.log 2>&1 || { tail -20 $(ECO_TOP_1050_DIR)/gds.log; exit 1; }
	@grep -h '^merge: ' $(ECO_TOP_1050_DIR)/gds.log

# The rounds' reading against sign-off's, on the 1.0 GHz revision's final layouts and the
# sign-off runs of mmc_bank_1g and mmc_1g (design review S4): setup at SS and hold at FF in
# both modes, on each level's 20 worst endpoints, within 2 ps.
CORRELATION_DIR := build/eco/correlation
CORRELATION_SIGNOFF ?= build/signoff
CORRELATION_READS := func.SS func.FF shift.SS shift.FF

.PHONY: eco-correlation eco-correlation-case

$(CORRELATION_DIR)/mmc_bank/final.spef: $(ECO_BANK_DIR)/final.def $(ECO_READ_SCRIPTS)
	@mkdir -p $(@D)
	$(call eco_extract,mmc_bank,$<,,$(@D)/extract.log)

$(CORRELATION_DIR)/mmc/final.spef: $(ECO_TOP_DIR)/final.def $(ECO_BANK_DIR)/views/mmc_bank.lef $(ECO_READ_SCRIPTS)
	@mkdir -p $(@D)
	$(call eco_extract,mmc,$<,$(ECO_BANK_DIR)/views,$(@D)/extract.log)

# One reading: $(call correlation_read,LEVEL,LAYOUT_DIR)
define correlation_read
$(CORRELATION_DIR)/$(1)/final.%.txt: $(CORRELATION_DIR)/$(1)/final.spef $(ECO_READ_SCRIPTS) $(ECO_LIBERTY_FILES)
	ECO_LEVEL=$(1) READ_DEF=$(2)/final.def READ_SPEF=$(CORRELATION_DIR)/$(1)/final.spef \
	  READ_MODE=$$(word 1,$$(subst ., ,$$*)) READ_CORNER=$$(word 2,$$(subst ., ,$$*)) \
	  ECO_PERIOD_PS=1000 ECO_BANK_VIEWS=$(ECO_BANK_DIR)/views READ_LIBERTY=$(ECO_LIBERTY) READ_ENDPOINTS=40 READ_OUT=$$@ \
	  $(TIMER) flow/eco/reading.tcl > $$(basename $$@).log 2>&1 || { tail -20 $$(basename $$@).log; exit 1; }
	@grep -h '^reading: ' $$(basename $$@).log
endef
$(eval $(call correlation_read,mmc_bank,$(ECO_BANK_DIR)))
$(eval $(call correlation_read,mmc,$(ECO_TOP_DIR)))

# Setup at SS and hold at FF of one level against its sign-off run: $(call correlate,LEVEL,RUN)
correlate = $(foreach mode,func shift,max:$(CORRELATION_DIR)/$(1)/final.$(mode).SS.txt:$(CORRELATION_SIGNOFF)/$(2)/timing/$(mode)/SS/sta.tsv \
  min:$(CORRELATION_DIR)/$(1)/final.$(mode).FF.txt:$(CORRELATION_SIGNOFF)/$(2)/timing/$(mode)/FF/sta.tsv)

eco-correlation: $(foreach level,mmc_bank mmc,$(foreach read,$(CORRELATION_READS),$(CORRELATION_DIR)/$(level)/final.$(read).txt))
	python3 scripts/eco_correlation.py $(call correlate,mmc_bank,mmc_bank_1g) > $(CORRELATION_DIR)/mmc_bank.txt; \
	  status=$$?; tail -1 $(CORRELATION_DIR)/mmc_bank.txt; \
	  python3 scripts/eco_correlation.py $(call correlate,mmc,mmc_1g) > $(CORRELATION_DIR)/mmc.txt || status=1; \
	  tail -1 $(CORRELATION_DIR)/mmc.txt; exit $$status

# The comparison must refuse a reading 3 ps kinder than sign-off's at one endpoint
eco-correlation-case: $(CORRELATION_DIR)/mmc_bank/final.func.SS.txt
	awk -F'\t' 'BEGIN { OFS = "\t" } /^max/ && !done { $$2 = sprintf("%.2f", $$2 + 3); done = 1 } { print }' $< \
	  > $(CORRELATION_DIR)/mmc_bank/kinder.func.SS.txt
	! python3 scripts/eco_correlation.py max:$(CORRELATION_DIR)/mmc_bank/kinder.func.SS.txt:$(CORRELATION_SIGNOFF)/mmc_bank_1g/timing/func/SS/sta.tsv \
	  > $(CORRELATION_DIR)/mmc_bank/kinder.txt
	grep -q 'over 2 ps' $(CORRELATION_DIR)/mmc_bank/kinder.txt
	tail -1 $(CORRELATION_DIR)/mmc_bank/kinder.txt

# Maps of the instances changed since the base in the 1,050 MHz revision's levels, for runs/
.PHONY: eco-1050-maps
eco-1050-maps: runs/mmc_1050_changes.png runs/mmc_bank_1050_changes.png

runs/mmc_1050_changes.png: $(ECO_TOP_BASE)/final.def $(ECO_TOP_1050_DIR)/final.def flow/eco/change_map.py
	python3 flow/eco/change_map.py $(ECO_TOP_BASE)/final.def $(ECO_TOP_1050_DIR)/final.def \
	  --lef $(ECO_BANK_BASE)/views/mmc_bank.lef --title "mmc_1050 since the base" --out $@

runs/mmc_bank_1050_changes.png: $(ECO_BANK_BASE)/final.def $(ECO_BANK_1050_DIR)/final.def flow/eco/change_map.py
	python3 flow/eco/change_map.py $(ECO_BANK_BASE)/final.def $(ECO_BANK_1050_DIR)/final.def \
	  --lef $(MEMORY_LEFS) --width 900 --title "mmc_bank_1050 since the base" --out $@
