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

.PHONY: synth floorplan pdn place cts groute route eco final gds report read-path read-path-selftest \
        current-density current-density-selftest signal-layers signal-layers-selftest power-sources scan-sim-final signoff-run place-report image early eqcheck check-floorplan check-floorplan-selftest xcheck xcheck-selftest \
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
$(LAYOUT)/place.odb: $(LAYOUT)/pdn.odb $(FLOW_COMMON) flow/place.tcl flow/scan.tcl \
                      flow/repair_settings.tcl tools/place_opt.tcl
	$(call when_changed,place,$(call layout,place,$<),$(TOP))

REPAIR_COMMON := $(FLOW_COMMON) flow/repair_settings.tcl

cts: $(LAYOUT)/cts.odb
$(LAYOUT)/cts.odb: $(LAYOUT)/place.odb $(REPAIR_COMMON) flow/cts.tcl
	$(call when_changed,cts,$(call layout,cts,$<),$(TOP))

groute: $(LAYOUT)/groute.odb
$(LAYOUT)/groute.odb: $(LAYOUT)/cts.odb $(REPAIR_COMMON) flow/groute.tcl
	$(call when_changed,groute,$(call layout,groute,$<),$(TOP))

route: $(LAYOUT)/route.odb
$(LAYOUT)/route.odb: $(LAYOUT)/groute.odb $(REPAIR_COMMON) flow/route.tcl
	$(call when_changed,route,$(call layout,route,$<),$(TOP))

# The last violations are repaired on the routed database
eco: $(LAYOUT)/eco.odb
$(LAYOUT)/eco.odb: $(LAYOUT)/route.odb $(REPAIR_COMMON) tools/eco.tcl
	$(call when_changed,eco,$(call routed_repair,$<),$(TOP))

final: $(LAYOUT)/final.odb
$(LAYOUT)/final.odb: $(LAYOUT)/eco.odb $(REPAIR_COMMON) flow/final.tcl
	$(call when_changed,final,$(call layout,final,$<),$(TOP))

# Seal ring of the kit's own generator, as large as the die
KLAYOUT_KIT := $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout
$(LAYOUT)/sealring.gds: $(LAYOUT)/final.odb
	read width height < $(LAYOUT)/die.txt && \
	env PDK=ihp-sg13g2 KLAYOUT_PATH=$(KLAYOUT_KIT) klayout -n sg13g2 -zz \
	    -r $(KLAYOUT_KIT)/tech/scripts/sealring.py -rd width=$$width -rd height=$$height \
	    -rd output=$@ > $(LAYOUT)/sealring.log 2>&1 || { tail $(LAYOUT)/sealring.log; exit 1; }

gds: $(LAYOUT)/final.gds
# The kit's SRAM layouts with sub-cells named per macro, as run-time views
SRAM_LAYOUTS := $(foreach macro,$(SYNTH_MACROS),$(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/gds/$(macro).gds)
$(LAYOUT)/macro_views.stamp: scripts/unique_macro_cells.py
	@mkdir -p $(LAYOUT)
	$(PYTHON_EXE) scripts/unique_macro_cells.py --output-dir $(LAYOUT)/macro_views $(SRAM_LAYOUTS)
	@touch $@

$(LAYOUT)/unfilled.gds: $(LAYOUT)/final.odb $(LAYOUT)/sealring.gds $(LAYOUT)/macro_views.stamp \
                        $(FLOW_COMMON) tools/gds.tcl
	$(call when_changed,stream,$(call stream,$<,$(LAYOUT)/sealring.gds,$@),$(TOP))

# Density fill of the kit's fill rules, drawn outside the cells
fill_layout = $(PYTHON_EXE) scripts/fill.py --input $(1) --output $(2) --report $(LAYOUT)/fill.txt \
    --keepout-def $(LAYOUT)/final.def \
    > $(LAYOUT)/fill.log 2>&1 || { tail $(LAYOUT)/fill.log; exit 1; }

$(LAYOUT)/final.gds: $(LAYOUT)/unfilled.gds $(LAYOUT)/final.def scripts/fill.py
	$(call when_changed,fill,$(call fill_layout,$<,$@),$(TOP))

# Timing of one mode and stage, and the congestion of a placed one, for reading
MODE  ?= func
STAGE ?= place
report: $(LAYOUT)/$(STAGE).odb
	@$(call layout,report,$(LAYOUT)/$(STAGE).odb,$(MODE))
	@grep '^report:' $(LAYOUT)/report.log

place-report: place
	@$(MAKE) --no-print-directory report STAGE=place

# Picture of the placed design
image: place
	env IMAGE_DEF=$(LAYOUT)/place.def IMAGE_PNG=$(LAYOUT)/place.png QT_QPA_PLATFORM=offscreen \
	    openroad -exit -no_splash flow/image.tcl > $(LAYOUT)/image.log 2>&1

# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------

bench:
	signoff run $(CONFIG) -j $(THREADS) --only lock,design,bench,coverage,mutants --out build/ci/bench

early: place
	signoff run $(CONFIG) -j $(THREADS) --early $(LAYOUT)/place.def

eqcheck: place
	@$(call equivalence,$(CHIP)/equivalence,$(LAYOUT)/place.v,$(SYNTH))

check-floorplan: place
	python3 scripts/check_floorplan.py --def $(LAYOUT)/place.def --scan-def $(LAYOUT)/place_scan.def --report $(LAYOUT)/floorplan_check.txt

# Each case spoils one target, and the check must fail on it with a fault
# that the unspoiled design does not show
check-floorplan-selftest: place
	@python3 scripts/check_floorplan.py --def $(LAYOUT)/place.def --scan-def $(LAYOUT)/place_scan.def \
	    --report $(LAYOUT)/selftest_base.txt > /dev/null || true
	@status=0; for case in tests/cases/floorplan_*.tcl; do \
	    name=$$(basename $$case .tcl); \
	    if python3 scripts/check_floorplan.py --def $(LAYOUT)/place.def --scan-def $(LAYOUT)/place_scan.def --case $$case \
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

# Every register step of the buffer read through each bank meets setup on the
# routed layout, so the read takes its five cycles from the farthest bank too
read-path: final
	@$(call layout,read_path,$(LAYOUT)/final.odb,func)
	@grep '^read_path:' $(LAYOUT)/read_path.log

# The same check with a clock that leaves 1 ns must fail
read-path-selftest: final
	@export READ_PATH_SDC=tests/cases/read_path_tight_clock.sdc; \
	if ( $(call layout,read_path,$(LAYOUT)/final.odb,func) ) > /dev/null 2>&1; then \
	    echo "FAIL read-path-selftest: the check passed with 1 ns of period"; exit 1; \
	else \
	    echo "ok   read-path-selftest: $$(grep -m1 'FAIL' $(LAYOUT)/read_path.log)"; \
	fi

# No signal wire above the routing layers. The sign-off's own item also
# counts the ports' pins on the bond pads, which lie on TopMetal2.
SIGNAL_LAYERS := Metal1 Metal2 Metal3 Metal4 Metal5
signal-layers:
	python3 scripts/check_signal_layers.py --def $(LAYOUT)/final.def --layers $(SIGNAL_LAYERS)

# A wire on TopMetal1 must fail the same check
signal-layers-selftest:
	@mkdir -p $(CHIP); if python3 scripts/check_signal_layers.py --def tests/cases/signal_layers_topmetal.def \
	        --layers $(SIGNAL_LAYERS) > $(CHIP)/signal_layers_selftest.txt 2>&1; then \
	    echo "FAIL signal-layers-selftest: the check passed a wire on TopMetal1"; exit 1; \
	else \
	    echo "ok   signal-layers-selftest: $$(grep -m1 '^FAIL' $(CHIP)/signal_layers_selftest.txt)"; \
	fi

# Current density of the supply grid
IR_CURRENTS    ?= build/signoff/$(TOP)/ir
# The sign-off keeps its own copy of the layout that it solved
DENSITY_DEF    ?= $(dir $(IR_CURRENTS))layout/final.def
DENSITY_WORK   ?= $(CHIP)/current_density
DENSITY_VIEWS   = $(FLOW_HOME)/platforms/ihp-sg13g2/lef
DENSITY_MACROS  = RM_IHPSG13_1P_512x16_c2_bm_bist RM_IHPSG13_1P_512x32_c2_bm_bist \
                  RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_1024x64_c2_bm_bist \
                  RM_IHPSG13_2P_1024x32_c2_bm_bist

# Technology first, then the views that the layout was made from: the
# platform's copy of a macro where there is one, as the flow takes them
DENSITY_LEFS    = $(addprefix $(DENSITY_VIEWS)/,sg13g2_tech.lef sg13g2_stdcell.lef sg13g2_io.lef \
                      bondpad_70x70.lef) \
                  $(foreach macro,$(DENSITY_MACROS),$(firstword $(wildcard $(DENSITY_VIEWS)/$(macro).lef) \
                      $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lef/$(macro).lef))
density_check   = python3 scripts/check_current_density.py --lef $(DENSITY_LEFS)

# Every wire piece and via of the grid that the sign-off's drop analysis
# solved, against the technology LEF's limits. Run it after the sign-off and
# before the layout is made again: currents of another layout match no shape.
current-density:
	@mkdir -p $(DENSITY_WORK)
	$(density_check) --def $(DENSITY_DEF) --currents $(IR_CURRENTS) --report $(DENSITY_WORK)/report.txt

# Each case gives currents on the small grid of current_density_grid.def
# and names the layers that must fail, as NET/LAYER. The check must fail on
# exactly those, and pass where none is named.
current-density-selftest:
	@mkdir -p $(DENSITY_WORK)
	@status=0; for case in tests/cases/current_density_*/case.toml; do \
	    name=$$(basename $$(dirname $$case)); \
	    currents=$$(sed -n 's/^currents *= *"\(.*\)"/\1/p' $$case); \
	    scale=$$(sed -n 's/^scale *= *//p' $$case); \
	    expected=$$(sed -n 's/^fail *= *"\(.*\)"/\1/p' $$case | tr ' ' '\n' | sed '/^$$/d' | sort); \
	    report=$(DENSITY_WORK)/$$name.txt; \
	    rm -f $$report; \
	    $(density_check) --def tests/cases/current_density_grid.def --currents $$currents \
	        --scale $$scale --report $$report > /dev/null 2>&1; \
	    result=$$?; \
	    found=$$(grep -s '^FAIL ' $$report | awk '{sub(":", "", $$3); print $$2 "/" $$3}' | sort -u); \
	    if [ ! -s $$report ]; then \
	        echo "FAIL $$name: the check wrote no report"; status=1; \
	    elif [ "$$found" != "$$expected" ]; then \
	        echo "FAIL $$name: failed on [$$(echo $$found)], not on [$$(echo $$expected)]"; status=1; \
	    elif [ $$result -ne $$([ -n "$$expected" ] && echo 1 || echo 0) ]; then \
	        echo "FAIL $$name: exit status $$result"; status=1; \
	    else \
	        echo "ok   $$name: $$(tail -1 $$report | cut -d, -f1), on [$$(echo $$found)]"; \
	    fi; \
	done; exit $$status

# ----------------------------------------------------------------------------
# Continuous integration
# ----------------------------------------------------------------------------

CI_STEPS := bench xcheck xcheck-selftest synth floorplan pdn place eqcheck early check-floorplan \
            check-floorplan-selftest scan-sim scan-sim-selftest current-density-selftest signal-layers-selftest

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

# The whole chip from a clean checkout to GDS, the sign-off run on it, and
# the project's own checks that the sign-off command does not make. Every
# step runs, and the target fails if any of them failed.
SIGNOFF_STEPS := power-sources scan-sim-final read-path read-path-selftest signal-layers signoff-run \
                 current-density current-density-selftest

signoff: gds
	@passed=0; failed=0; \
	for step in $(SIGNOFF_STEPS); do \
	    echo "=== $$step"; \
	    if $(MAKE) --no-print-directory $$step; then passed=$$((passed + 1)); \
	    else failed=$$((failed + 1)); echo "=== $$step FAILED"; fi; \
	done; \
	echo "$$passed passed, $$failed failed"; \
	[ $$failed -eq 0 ]

power-sources:
	python3 scripts/check_power_sources.py --flow $(LAYOUT)/power_sources.txt --config $(CONFIG)

scan-sim-final:
	$(MAKE) --no-print-directory scan-sim NETLIST=$(LAYOUT)/final.v

signoff-run:
	signoff run $(CONFIG) -j $(THREADS)
