# ============================================================================
# Makefile   Synthesis, layout and checks of the Sangay-TSN chip
# ============================================================================

SHELL          := /bin/bash
TOP            ?= sangay_chip
NUM_TC         ?= 4
THREADS        ?= 6
FLOW_HOME      ?= /opt/orfs/flow

CHIP    ?= build/chip
SYNTH   := $(CHIP)/synth
LAYOUT  := $(CHIP)/layout
SOURCES ?= rtl/sangay_pkg.sv $(filter-out rtl/sangay_pkg.sv,$(sort $(wildcard rtl/*.sv)))

SYNTH_NETLIST := $(SYNTH)/$(TOP).v
CONSTRAINTS   := $(wildcard constraints/*.sdc)
FLOW_COMMON   := flow/setup.tcl flow/settings.tcl flow/macros.tcl constraints/flow.sdc \
                 constraints/func_timing.sdc tools/tools.mk
CONFIG        := signoff/$(TOP).toml

.DEFAULT_GOAL := place

include tools/tools.mk

.PHONY: synth floorplan pdn place place-report image early eqcheck check-floorplan check-floorplan-selftest xcheck xcheck-selftest \
        bench ci signoff

# ----------------------------------------------------------------------------
# Stages
# ----------------------------------------------------------------------------

# A stage runs again only when the content of its inputs or its settings
# changed since its last run: $(1) name, $(2) command, $(3) settings.
define when_changed
	@mkdir -p $(@D)
	@digest=$$( { sha256sum $^; echo "$(3)"; } | sha256sum | cut -d' ' -f1 ); \
	if [ -f $@ ] && [ "$$(cat $@.digest 2>/dev/null)" = "$$digest" ]; then \
	    echo "$(1): inputs unchanged"; touch $@; \
	else \
	    rm -f $@.digest; echo "$(1): running"; \
	    { $(2); } && echo "$$digest" > $@.digest; \
	fi
endef

synth: $(SYNTH_NETLIST)
$(SYNTH_NETLIST): $(SOURCES) $(CONSTRAINTS) tools/synth.tcl tools/tools.mk
	$(call when_changed,synth,$(call synthesize,$@,$(SYNTH)),$(TOP) $(NUM_TC) $(SOURCES))

floorplan: $(LAYOUT)/floorplan.odb
$(LAYOUT)/floorplan.odb: $(SYNTH_NETLIST) $(FLOW_COMMON) flow/floorplan.tcl flow/scan.tcl
	$(call when_changed,floorplan,$(call layout,floorplan,),$(TOP))

pdn: $(LAYOUT)/pdn.odb
$(LAYOUT)/pdn.odb: $(LAYOUT)/floorplan.odb $(FLOW_COMMON) flow/pdn.tcl
	$(call when_changed,pdn,$(call layout,pdn,$<),$(TOP))

place: $(LAYOUT)/place.odb
$(LAYOUT)/place.odb: $(LAYOUT)/pdn.odb $(FLOW_COMMON) flow/place.tcl flow/scan.tcl
	$(call when_changed,place,$(call layout,place,$<),$(TOP))

# Timing of one mode and congestion of the placed design, for reading
MODE ?= func
place-report: place
	@$(call layout,report,$(LAYOUT)/place.odb,$(MODE))
	@grep '^report:' $(LAYOUT)/report.log

# Picture of the placed design
image: place
	env IMAGE_DEF=$(LAYOUT)/place.def IMAGE_PNG=$(LAYOUT)/place.png QT_QPA_PLATFORM=offscreen \
	    openroad -exit -no_splash flow/image.tcl > $(LAYOUT)/image.log 2>&1

# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------

bench:
	signoff run $(CONFIG) -j $(THREADS) --only lock,design,bench,mutants --out build/ci/bench

early: place
	signoff run $(CONFIG) -j $(THREADS) --early $(LAYOUT)/place.def

eqcheck: place
	@$(call equivalence,$(CHIP)/equivalence,$(LAYOUT)/place.v,$(SYNTH))

check-floorplan: place
	python3 scripts/check_floorplan.py --def $(LAYOUT)/place.def --report $(LAYOUT)/floorplan_check.txt

# Each case spoils one target, and the check must fail on it with a fault
# that the unspoiled design does not show
check-floorplan-selftest: place
	@python3 scripts/check_floorplan.py --def $(LAYOUT)/place.def \
	    --report $(LAYOUT)/selftest_base.txt > /dev/null || true
	@status=0; for case in tests/cases/floorplan_*.tcl; do \
	    name=$$(basename $$case .tcl); \
	    if python3 scripts/check_floorplan.py --def $(LAYOUT)/place.def --case $$case \
	           --report $(LAYOUT)/selftest_$$name.txt > /dev/null; then \
	        echo "FAIL $$name: the check passed"; status=1; \
	    elif new=$$(grep '^FAIL ' $(LAYOUT)/selftest_$$name.txt | \
	                grep -vxF -f <(grep '^FAIL ' $(LAYOUT)/selftest_base.txt)) && \
	         [ -n "$$new" ]; then \
	        echo "ok   $$name: $$(echo "$$new" | wc -l) new, $$(echo "$$new" | head -1)"; \
	    else \
	        echo "FAIL $$name: no fault beyond those of the design itself"; status=1; \
	    fi; \
	done; exit $$status

# ----------------------------------------------------------------------------
# Continuous integration
# ----------------------------------------------------------------------------

CI_STEPS := bench xcheck xcheck-selftest synth floorplan pdn place eqcheck early check-floorplan \
            check-floorplan-selftest

ci:
	@passed=0; failed=0; \
	for step in $(CI_STEPS); do \
	    echo "=== $$step"; \
	    if $(MAKE) --no-print-directory $$step; then passed=$$((passed + 1)); \
	    else failed=$$((failed + 1)); echo "=== $$step FAILED"; fi; \
	done; \
	echo "$$passed passed, $$failed failed"; \
	[ $$failed -eq 0 ]

# ----------------------------------------------------------------------------
# Other
# ----------------------------------------------------------------------------

# The protocol models' own rules
-include models/model.mk

# Runs what exists of the sign-off; clock tree, routing and GDS are not yet
# in the flow, so this cannot pass.
signoff: place
	signoff run $(CONFIG) -j $(THREADS)
