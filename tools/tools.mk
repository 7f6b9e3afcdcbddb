# Tool commands of the flow. Every other make file and script refers to them only through these variables.

THREADS ?= 4

# Synthesis: runs a Tcl script, with the words after it in $argv
SYNTH = gatesyn

# Place and route: runs a Tcl script of OpenROAD commands in batch mode
PNR = laypnr -no_init -no_splash -exit -threads $(THREADS)

# Timing analysis alone, for views and flat timing
STA = sta -no_init -no_splash -exit -threads $(THREADS)

# Simulator
SIM = poppy

# Equivalence checking: runs a job file
EQUIV = eqcheck

# Synthesis of one level: $(call synthesize,LEVEL,FOLDER,SDC,BLACK_BOXES,BOX_VIEWS,SOURCES)
define synthesize
	@mkdir -p $(2)
	THREADS=$(THREADS) $(SYNTH) tools/synth.tcl $(1) $(2) $(3) '$(4)' '$(5)' $(6) > $(2)/synthesis.log 2>&1 || { tail -20 $(2)/synthesis.log; exit 1; }
	@grep -h -E '^(cells|registers|area|worst slack|total negative slack)' $(2)/results.txt
	@grep -h -o '\[FLOW-040\].*' $(2)/synthesis.log || true
endef

# Equivalence of a placed level with its RTL, scan held off: $(call prove_equal,LEVEL,DEF,STAGES,FOLDER,SOURCES)
define prove_equal
	@mkdir -p $(4)
	THREADS=$(THREADS) SYNTH='$(SYNTH)' PNR='$(PNR)' EQUIV='$(EQUIV)' tools/equiv.sh $(1) $(2) $(3) $(4) $(5) > $(4)/equivalence.log 2>&1 || { tail -20 $(4)/equivalence.log; exit 1; }
	@tail -3 $(4)/equivalence.log
endef

# The commands above must be on PATH
.PHONY: tools-present
tools-present:
	@missing=""; \
	for command in $(firstword $(SYNTH)) $(firstword $(PNR)) $(firstword $(STA)) $(firstword $(SIM)) $(firstword $(EQUIV)); do \
	  command -v $$command > /dev/null || missing="$$missing $$command"; \
	done; \
	if [ -n "$$missing" ]; then echo "not on PATH:$$missing"; exit 1; fi

# Equivalence of an ECO round's netlist with the frozen one, scan included:
# $(call prove_netlists_equal,LEVEL,FROZEN,NETLIST,FOLDER,BOX_VIEWS)
define prove_netlists_equal
	@mkdir -p $(4)
	THREADS=$(THREADS) EQUIV='$(EQUIV)' tools/equiv_netlists.sh $(1) $(2) $(3) $(4) $(5) > $(4)/equivalence.log 2>&1 || { tail -20 $(4)/equivalence.log; exit 1; }
	@tail -1 $(4)/equivalence.log
endef

# The same job on a netlist that must differ, which passes only where the checker finds a
# difference (exit 1): $(call refute_netlists_equal,LEVEL,FROZEN,NETLIST,FOLDER,BOX_VIEWS)
define refute_netlists_equal
	@mkdir -p $(4)
	THREADS=$(THREADS) EQUIV='$(EQUIV)' tools/equiv_netlists.sh $(1) $(2) $(3) $(4) $(5) > $(4)/equivalence.log 2>&1; \
	  status=$$?; tail -1 $(4)/equivalence.log; test $$status -eq 1
endef
