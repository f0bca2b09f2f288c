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
        current-density current-density-selftest signal-layers signal-layers-selftest power-sources scan-sim-final signoff-run place-report image early equivalence check-floorplan check-floorplan-selftest xcheck xcheck-selftest \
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

equivalence: place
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
	@grep '^read_path:' $(LAYOUT)/read_path.log | tee $(LAYOUT)/read_path.txt

# The same check with a clock that leaves 1 ns must fail
read-path-selftest: final
	@export READ_PATH_SDC=tests/cases/read_path_tight_clock.sdc; \
	if ( $(call layout,read_path,$(LAYOUT)/final.odb,func) ) > /dev/null 2>&1; then \
	    echo "FAIL read-path-selftest: the check passed with 1 ns of period"; exit 1; \
	else \
	    echo "ok   read-path-selftest: $$(grep -m1 'FAIL' $(LAYOUT)/read_path.log)"; \
	fi

# The buffer read from the farthest bank into the farthest egress port,
# simulated on the final netlist with the routed delays of the slow corner,
# beside each register step's slack at both corners. The delays come from the
# sign-off's parasitics, so the sign-off must have run on this layout.
READ_LATENCY_LIMIT ?= 7
read_latency_pair   = $$(sed -n 's/^$(1) //p' $(READ_LATENCY_WORK)/pair.txt)

.PHONY: read-latency read-latency-selftest

read-latency: final
	@mkdir -p $(READ_LATENCY_WORK)
	@python3 scripts/read_latency.py layout --def $(LAYOUT)/final.def --report $(SIGNOFF_RESULTS)/report.json
	@$(call read_latency_layout)
	@python3 scripts/read_latency.py probes --netlist $(LAYOUT)/final.v \
	    --port $(call read_latency_pair,port) --bank $(call read_latency_pair,bank) \
	    --models $(KIT_MODELS) --probes $(READ_LATENCY_WORK)/read_latency_probes.svh \
	    --stubs $(READ_LATENCY_WORK)/layout_cells.v
	@$(call read_latency_simulate,$(READ_LATENCY_LIMIT),$(READ_LATENCY_WORK)/run,$(READ_LATENCY_WORK)/final_slow.sdf); \
	status=$$?; grep -E '^(BENCH|FIGURE)|rror' $(READ_LATENCY_WORK)/run.log | head -20; \
	[ $$status -eq 0 ] && grep -q '^BENCH PASS' $(READ_LATENCY_WORK)/run.log
	@$(call read_latency_tables,$(READ_LATENCY_WORK)/run)
	@python3 scripts/read_latency.py annotation --table $(READ_LATENCY_WORK)/run.annotation
	@python3 scripts/read_latency.py violations --table $(READ_LATENCY_WORK)/run.violations \
	    --port $(call read_latency_pair,port) \
	    --after-ns $$(sed -n 's/^BENCH reset released at \([0-9]*\) ns/\1/p' $(READ_LATENCY_WORK)/run.log)

# Each case must fail one check of the run, on the fault that it names and
# on no other: a limit below the read's cycles (.toml), the SDF with one
# bank's access made longer than the period (.sed), a violation on the read
# path (.violations), an annotation that left most wires without their
# delays (.annotation) and a sign-off record of another layout (.json)
read-latency-selftest:
	@for file in pair.txt final_slow.sdf read_latency_probes.svh layout_cells.v; do \
	    [ -f $(READ_LATENCY_WORK)/$$file ] || \
	        { echo "FAIL read-latency-selftest: no $$file, make read-latency first"; exit 1; }; \
	done
	@status=0; for case in tests/cases/read_latency_*; do \
	    name=$$(basename $${case%.*}); \
	    output=$(READ_LATENCY_WORK)/selftest_$$name; \
	    fault=$$(sed -n 's/^\(#\|\) *"\?fault"\? *[:=] *"\?\([^"]*\)"\?,\?$$/\2/p' $$case); \
	    case $$case in \
	        *.toml) limit=$$(sed -n 's/^limit *= *//p' $$case); \
	                $(call read_latency_simulate,$$limit,$$output,$(READ_LATENCY_WORK)/final_slow.sdf);; \
	        *.sed)  sed -f $$case $(READ_LATENCY_WORK)/final_slow.sdf > $(READ_LATENCY_WORK)/selftest_$$name.sdf; \
	                $(call read_latency_simulate,$(READ_LATENCY_LIMIT),$$output,$(READ_LATENCY_WORK)/selftest_$$name.sdf);; \
	        *.violations) python3 scripts/read_latency.py violations --table $$case --port 0 \
	                          --after-ns 200 > $$output.log;; \
	        *.annotation) python3 scripts/read_latency.py annotation --table $$case > $$output.log;; \
	        *.json) python3 scripts/read_latency.py layout --def $(LAYOUT)/final.def --report $$case > $$output.log;; \
	    esac; \
	    result=$$?; \
	    found=$$(grep -E '^(BENCH|read_latency:) FAIL' $$output.log | grep -v ' errors$$'); \
	    other=$$(echo "$$found" | grep -v -e "$$fault" | head -1); \
	    if [ $$result -eq 0 ]; then \
	        echo "FAIL $$name: the check passed"; status=1; \
	    elif [ -z "$$fault" ] || ! echo "$$found" | grep -q -e "$$fault"; then \
	        echo "FAIL $$name: no fault on '$$fault'"; status=1; \
	    elif [ -n "$$other" ]; then \
	        echo "FAIL $$name: also $$other"; status=1; \
	    else \
	        echo "ok   $$name: $$(echo "$$found" | grep -m1 -e "$$fault")"; \
	    fi; \
	done; exit $$status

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
# Mutant proofs
# ----------------------------------------------------------------------------

# A mutant of the sign-off command's draw that changes no output, proved so on
# the unit that holds it (scripts/mutant_proof.py). The command's own proof of
# all-modules mutant 13 runs under fixed CPU limits and can end undecided on a
# slow host (signoff/pending), so this one stands in for it. The self-test
# cases change the same logic so that an output differs, and the proof must
# fail on each of them.
MUTANT_PROOF_WORK    := build/mutant_proof
MUTANT_PROOF_SECONDS ?= 600

.PHONY: mutant-proof mutant-proof-selftest
mutant-proof:
	@mkdir -p $(MUTANT_PROOF_WORK)
	@status=0; found=0; for case in tests/cases/mutant_proof_*.txt; do \
	    case $$case in *_selftest_*) continue;; esac; \
	    found=1; \
	    python3 scripts/mutant_proof.py --case $$case --work $(MUTANT_PROOF_WORK) \
	        --seconds $(MUTANT_PROOF_SECONDS) || status=1; \
	done; \
	if [ $$found -eq 0 ]; then echo "FAIL mutant-proof: no case"; exit 1; fi; exit $$status

mutant-proof-selftest:
	@mkdir -p $(MUTANT_PROOF_WORK)
	@status=0; found=0; for case in tests/cases/mutant_proof_selftest_*.txt; do \
	    found=1; name=$$(basename $${case%.txt}); \
	    output=$$(python3 scripts/mutant_proof.py --case $$case --work $(MUTANT_PROOF_WORK) \
	                  --seconds $(MUTANT_PROOF_SECONDS)); result=$$?; \
	    if [ $$result -eq 0 ]; then \
	        echo "FAIL $$name: the proof passed"; status=1; \
	    elif ! echo "$$output" | grep -q '^FAIL .*: different; an output differs'; then \
	        echo "FAIL $$name: no difference found: $$output"; status=1; \
	    else \
	        echo "ok   $$name: $$output"; \
	    fi; \
	done; \
	if [ $$found -eq 0 ]; then echo "FAIL mutant-proof-selftest: no case"; exit 1; fi; exit $$status

# ----------------------------------------------------------------------------
# Continuous integration
# ----------------------------------------------------------------------------

# The bench runs beside the other steps, since its mutant draw takes most of
# the time. Each group logs to its own file, shown when both have ended.
CI_BENCH_STEPS := bench
CI_FLOW_STEPS  := mutant-proof mutant-proof-selftest xcheck xcheck-selftest synth floorplan pdn place \
                  equivalence early check-floorplan check-floorplan-selftest scan-sim scan-sim-selftest \
                  current-density-selftest signal-layers-selftest antenna-strict-selftest
CI_WORK        := build/ci

define ci_group
passed=0; failed=0; start=$$SECONDS; \
for step in $(1); do \
    echo "=== $$step"; \
    if $(MAKE) --no-print-directory $$step; then passed=$$((passed + 1)); \
    else failed=$$((failed + 1)); echo "=== $$step FAILED"; fi; \
done; \
echo "=== $(2): $$passed passed, $$failed failed, $$((SECONDS - start)) s"; \
echo "$$passed $$failed" > $(CI_WORK)/$(2).count
endef

ci:
	@mkdir -p $(CI_WORK); rm -f $(CI_WORK)/bench_steps.* $(CI_WORK)/flow_steps.*
	@($(call ci_group,$(CI_BENCH_STEPS),bench_steps)) > $(CI_WORK)/bench_steps.log 2>&1 & \
	($(call ci_group,$(CI_FLOW_STEPS),flow_steps)) > $(CI_WORK)/flow_steps.log 2>&1; \
	wait; \
	passed=0; failed=0; \
	for group in bench_steps flow_steps; do \
	    cat $(CI_WORK)/$$group.log; \
	    if [ -s $(CI_WORK)/$$group.count ]; then \
	        read group_passed group_failed < $(CI_WORK)/$$group.count; \
	        passed=$$((passed + group_passed)); failed=$$((failed + group_failed)); \
	    else \
	        echo "=== $$group ended without a count"; failed=$$((failed + 1)); \
	    fi; \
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
                 mutant-proof mutant-proof-selftest \
                 clock-tree clock-tree-selftest read-latency read-latency-selftest current-density current-density-selftest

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

# SIGNOFF_ARGS=--record writes the run's figures to runs/signoff.csv
SIGNOFF_ARGS ?=
signoff-run:
	signoff run $(CONFIG) -j $(THREADS) $(SIGNOFF_ARGS)

# ----------------------------------------------------------------------------
# Pad list and bonding
# ----------------------------------------------------------------------------

LAYOUT_RUN  ?= 009
BONDING_DEF ?= $(LAYOUT)/final.def
BONDING_OUT ?= $(CHIP)/bonding
PAD_LEFS     = $(addprefix $(FLOW_HOME)/platforms/ihp-sg13g2/lef/,sg13g2_io.lef bondpad_70x70.lef)
pad_inputs   = --def $(BONDING_DEF) --lef $(PAD_LEFS) --label "layout of run $(LAYOUT_RUN)"

.PHONY: pad-list bonding bonding-selftest

# The pad table and bonding diagram of doc/pads.rst, written again
pad-list:
	@mkdir -p $(BONDING_OUT)
	python3 scripts/pad_list.py $(pad_inputs) --update doc/pads.rst
	python3 scripts/bonding_diagram.py $(pad_inputs) --png doc/bonding_diagram.png \
	    --report $(BONDING_OUT)/report.txt

# Every wire against the package and wire rules of doc/pads.rst, and the
# document's pad table against the layout
bonding:
	@mkdir -p $(BONDING_OUT)
	python3 scripts/pad_list.py $(pad_inputs) --check doc/pads.rst
	python3 scripts/bonding_diagram.py $(pad_inputs) --png $(BONDING_OUT)/bonding.png \
	    --report $(BONDING_OUT)/report.txt

# Each case spoils one input and names the fault that the check must give:
# package tables (.rst), pad ring settings (.tcl) or an edit of a document
# (.sed, on the document named in the case)
bonding-selftest:
	@mkdir -p $(BONDING_OUT)
	@status=0; for case in tests/cases/bonding_*; do \
	    name=$$(basename $${case%.*}); \
	    fault=$$(sed -n 's/^\(\.\.\|#\) fault: //p' $$case); \
	    output=$(BONDING_OUT)/selftest_$$name.txt; \
	    check="scripts/bonding_diagram.py --report $(BONDING_OUT)/selftest_$$name.report"; \
	    case $$case in \
	        *.rst) check="$$check --package $$case";; \
	        *.tcl) check="$$check --settings $$case";; \
	        *.sed) document=$$(sed -n 's/^# spoils: //p' $$case); \
	               spoiled=$(BONDING_OUT)/selftest_$$name.rst; \
	               sed -f $$case $$document > $$spoiled; \
	               if [ "$$document" = doc/pads.rst ]; then check="scripts/pad_list.py --check $$spoiled"; \
	               else check="$$check --interface $$spoiled"; fi;; \
	    esac; \
	    if python3 $$check $(pad_inputs) > $$output 2>&1; then \
	        echo "FAIL $$name: the check passed"; status=1; \
	    elif [ -z "$$fault" ] || ! grep -q "^FAIL .*$$fault" $$output; then \
	        echo "FAIL $$name: no fault on '$$fault'"; status=1; \
	    else \
	        echo "ok   $$name: $$(grep "^FAIL .*$$fault" $$output | head -1)"; \
	    fi; \
	done; exit $$status

SIGNOFF_STEPS += bonding bonding-selftest

# ----------------------------------------------------------------------------
# Timing with the metal fill
# ----------------------------------------------------------------------------

# The sign-off extracts the DEF, which holds no fill. This extracts it again
# with the GDS's metal fill as grounded metal, and times every mode and corner.
FILL_TIMING      ?= $(CHIP)/fill_timing
FILL_REFERENCE   ?= build/signoff/$(TOP)/report.json
FILL_CAPACITANCE ?= $(CHIP)/fill_capacitance
FILL_RULES        = $(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules
fill_timing       = env FLOW_HOME=$(FLOW_HOME) python3 scripts/fill_timing.py --def $(LAYOUT)/final.def \
                      --rules $(FILL_RULES)

.PHONY: fill-timing fill-timing-selftest fill-capacitance

fill-timing:
	@$(fill_timing) --gds $(LAYOUT)/final.gds --work $(FILL_TIMING) \
	    $(if $(wildcard $(FILL_REFERENCE)),--reference $(FILL_REFERENCE))

# The tight clock must fail at the slow corner on the same parasitics, and
# a GDS without fill must stop the check before any timing
fill-timing-selftest:
	@mkdir -p $(FILL_TIMING); status=0; \
	$(fill_timing) --gds $(LAYOUT)/final.gds --work $(FILL_TIMING)/selftest_tight_clock \
	    --parasitics $(FILL_TIMING) --corners slow_1p08V_125C \
	    --modes func=tests/cases/fill_timing_tight_clock.sdc > $(FILL_TIMING)/selftest_tight_clock.txt 2>&1; \
	result=$$?; \
	if [ $$result -eq 0 ]; then \
	    echo "FAIL fill_timing_tight_clock: the check passed"; status=1; \
	elif ! line=$$(grep -E '^func +slow_1p08V_125C +-[0-9.]+ +[1-9]' $(FILL_TIMING)/selftest_tight_clock.txt); then \
	    echo "FAIL fill_timing_tight_clock: no negative setup slack reported"; status=1; \
	else \
	    echo "ok   fill_timing_tight_clock: $$(echo $$line)"; \
	fi; \
	if $(fill_timing) --gds $(LAYOUT)/unfilled.gds --work $(FILL_TIMING)/selftest_unfilled \
	        > $(FILL_TIMING)/selftest_unfilled.txt 2>&1; then \
	    echo "FAIL fill_timing_unfilled: the check passed"; status=1; \
	elif ! grep -q 'FAIL the fill was not written' $(FILL_TIMING)/selftest_unfilled.txt; then \
	    echo "FAIL fill_timing_unfilled: $$(tail -1 $(FILL_TIMING)/selftest_unfilled.txt)"; status=1; \
	else \
	    echo "ok   fill_timing_unfilled: $$(grep -h 'fill_def:' $(FILL_TIMING)/selftest_unfilled/fill_def.log)"; \
	fi; \
	exit $$status

# Signal capacitance added by each layer's fill, for the specification
fill-capacitance:
	@env FLOW_HOME=$(FLOW_HOME) python3 scripts/fill_capacitance.py --def $(LAYOUT)/final.def \
	    --gds $(LAYOUT)/final.gds --rules $(FILL_RULES) --work $(FILL_CAPACITANCE)

SIGNOFF_STEPS += fill-timing fill-timing-selftest

# ----------------------------------------------------------------------------
# Strict antenna check
# ----------------------------------------------------------------------------

# The sign-off does not see antennas on nets into the pads and SRAMs, whose
# views have no antenna area, and the kit's deck passes most of them. This
# runs a copy of the kit's deck without its diode credit on the final GDS.
# It takes about two hours, so it stands outside make signoff. KLayout reads
# a relative report path from the GDS's folder, so both paths are absolute.
ANTENNA_WORK  ?= $(CHIP)/antenna_strict
ANTENNA_GDS   ?= $(LAYOUT)/final.gds
ANTENNA_TOP   ?= $(TOP)
ANTENNA_DECK   = $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks/antenna.drc
antenna_check  = python3 scripts/check_antenna_strict.py

.PHONY: antenna-strict antenna-strict-selftest

antenna-strict:
	@mkdir -p $(ANTENNA_WORK)
	@python3 scripts/strict_antenna_deck.py --deck $(ANTENNA_DECK) --output $(ANTENNA_WORK)/strict.drc
	@rm -f $(ANTENNA_WORK)/antenna.lyrdb
	@klayout -b -r $(ANTENNA_WORK)/strict.drc -rd input=$(abspath $(ANTENNA_GDS)) -rd topcell=$(ANTENNA_TOP) \
	    -rd report=$(abspath $(ANTENNA_WORK))/antenna.lyrdb -rd threads=$(THREADS) > $(ANTENNA_WORK)/run.log 2>&1 || \
	    { tail -5 $(ANTENNA_WORK)/run.log; echo "FAIL antenna-strict: the deck stopped"; exit 1; }
	@if grep -q '^ERROR' $(ANTENNA_WORK)/run.log; then \
	    grep -m1 '^ERROR' $(ANTENNA_WORK)/run.log; echo "FAIL antenna-strict: the deck stopped"; exit 1; fi
	@$(antenna_check) --report $(ANTENNA_WORK)/antenna.lyrdb --summary $(ANTENNA_WORK)/summary.txt

# Each case is a report database that the check must fail on
antenna-strict-selftest:
	@mkdir -p $(ANTENNA_WORK); status=0; for case in tests/cases/antenna_strict_*.lyrdb; do \
	    name=$$(basename $$case .lyrdb); \
	    if $(antenna_check) --report $$case --summary $(ANTENNA_WORK)/$$name.txt > $(ANTENNA_WORK)/$$name.log 2>&1; then \
	        echo "FAIL $$name: the check passed"; status=1; \
	    else \
	        echo "ok   $$name: $$(tail -1 $(ANTENNA_WORK)/$$name.log)"; \
	    fi; \
	done; exit $$status

# ----------------------------------------------------------------------------
# Simulations outside the sign-off bench
# ----------------------------------------------------------------------------

.PHONY: bench-tc8 bench-extra queue-collision queue-collision-selftest

BENCH_FLAGS := --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
               -Wno-UNOPTFLAT -Wno-MODDUP -Wno-TIMESCALEMOD -Wno-ZERODLY -DFUNCTIONAL -DUNIT_DELAY= \
               --x-initial unique --x-assign unique -j $(THREADS)
BENCH_TB    := tb/rmii_phy.sv tb/spi_master.sv tb/mdio_phy.sv tb/sangay_tb.sv

# $(1) work folder, $(2) NUM_TC. The testbench sets no parameter of the
# design, so the chip's top is copied with its default NUM_TC changed.
bench_build = mkdir -p $(1) && \
    sed 's/^\(  parameter int NUM_TC = \)4$$/\1$(2)/' rtl/sangay_chip.sv > $(1)/sangay_chip.sv && \
    grep -q '^  parameter int NUM_TC = $(2)$$' $(1)/sangay_chip.sv || \
    { echo "NUM_TC $(2) not set in the copy of sangay_chip.sv"; exit 1; }; \
    verilator $(BENCH_FLAGS) --Mdir $(1)/obj --top-module sangay_tb -o bench $(KIT_MODELS) \
        $(filter-out rtl/sangay_chip.sv,$(SOURCES)) $(1)/sangay_chip.sv $(BENCH_TB) \
        > $(1)/build.log 2>&1 || { grep -m5 '%Error' $(1)/build.log; exit 1; }

# $(1) work folder, $(2) runs. Every run is made, and the target fails if any
# run failed.
bench_runs = status=0; for run in $(2); do \
        $(1)/obj/bench +test=$$run +period_ns=10 > $(1)/$$run.log 2>&1; \
        if grep -q '^BENCH PASS' $(1)/$$run.log && ! grep -q 'BENCH FAIL' $(1)/$$run.log; then \
            echo "ok   $$run"; \
        else \
            echo "FAIL $$run: $$(grep -m1 'BENCH FAIL' $(1)/$$run.log || tail -1 $(1)/$$run.log)"; status=1; \
        fi; \
    done; exit $$status

# The chip at eight traffic classes, with every run whose case holds at any
# NUM_TC and the run of the eight classes. The spi run reads MAX_SDU of class
# 5, which exists only from NUM_TC = 6 on.
TC8_WORK ?= build/bench_tc8
TC8_RUNS ?= workload twins gates multicast port_reset resets history classes8

bench-tc8:
	@$(call bench_build,$(TC8_WORK),8)
	@$(call bench_runs,$(TC8_WORK),$(TC8_RUNS))

# Runs that the sign-off bench does not hold, at the chip's NUM_TC
EXTRA_WORK ?= build/bench_extra
EXTRA_RUNS ?= fifo_hold

bench-extra:
	@$(call bench_build,$(EXTRA_WORK),$(NUM_TC))
	@$(call bench_runs,$(EXTRA_WORK),$(EXTRA_RUNS))

# The queue manager alone, driven to a link in the cycle of a release and to a
# link that waits for a returned descriptor. $(1) work folder, $(2) its source.
QUEUE_WORK ?= build/queue_collision
queue_collision = mkdir -p $(1) && \
    verilator $(BENCH_FLAGS) --assert --Mdir $(1)/obj --top-module queue_collision_tb -o bench \
        $(KIT_MODELS) rtl/sangay_pkg.sv rtl/sram_1p.sv rtl/clock_gate.sv $(2) tb/queue_collision_tb.sv \
        > $(1)/build.log 2>&1 || { grep -m5 '%Error' $(1)/build.log; exit 1; }; \
    $(1)/obj/bench > $(1)/run.log 2>&1; \
    grep -E '^(link|BENCH)' $(1)/run.log; \
    grep -q '^BENCH PASS' $(1)/run.log && ! grep -q 'BENCH FAIL' $(1)/run.log

queue-collision:
	@$(call queue_collision,$(QUEUE_WORK),rtl/queue_manager.sv)

# The same check on a queue manager that lets a link into a queue in the
# cycle of its release must fail
queue-collision-selftest:
	@rm -rf $(QUEUE_WORK)/selftest && mkdir -p $(QUEUE_WORK)/selftest/rtl && \
	cp rtl/queue_manager.sv $(QUEUE_WORK)/selftest/rtl/ && \
	patch -s -p1 -d $(QUEUE_WORK)/selftest < tests/cases/queue_collision_link_early.patch
	@if ( $(call queue_collision,$(QUEUE_WORK)/selftest,$(QUEUE_WORK)/selftest/rtl/queue_manager.sv) ) \
	        > $(QUEUE_WORK)/selftest.log 2>&1; then \
	    echo "FAIL queue-collision-selftest: the check passed with the link let in early"; exit 1; \
	else \
	    echo "ok   queue-collision-selftest: $$(grep -m1 'BENCH FAIL' $(QUEUE_WORK)/selftest.log)"; \
	fi

# ----------------------------------------------------------------------------
# Clock trees
# ----------------------------------------------------------------------------

# Insertion delay, arrival spread, SRAM skew and slew of every clock tree in
# each mode and corner, on the sign-off's own copy of the final layout and its
# parasitics, against the targets of the specification
CLOCK_TREE_WORK    ?= $(CHIP)/clock_tree
CLOCK_TREE_SIGNOFF ?= build/signoff/$(TOP)
CLOCK_TREE_TARGETS ?= flow/clock_tree_targets.txt
clock_tree = env FLOW_HOME=$(FLOW_HOME) python3 scripts/check_clock_tree.py \
                 --layout $(CLOCK_TREE_SIGNOFF)/layout/final.def \
                 --parasitics $(CLOCK_TREE_SIGNOFF)/parasitics --jobs 2

.PHONY: clock-tree clock-tree-selftest

clock-tree:
	@$(clock_tree) --targets $(CLOCK_TREE_TARGETS) --work $(CLOCK_TREE_WORK)

# Each case is a target file under which the check must fail, with a fault
# line on every pattern that the case's expect line names
clock-tree-selftest:
	@mkdir -p $(CLOCK_TREE_WORK); status=0; for case in tests/cases/clock_tree_*.txt; do \
	    name=$$(basename $$case .txt); \
	    work=$(CLOCK_TREE_WORK)/selftest_$$name; \
	    if $(clock_tree) --targets $$case --work $$work --modes func --corners typ_1p20V_25C \
	           > $$work.log 2>&1; then \
	        echo "FAIL $$name: the check passed"; status=1; continue; \
	    fi; \
	    missing=""; \
	    while read -r pattern; do \
	        grep -q "FAIL .*$$pattern" $$work/report.txt 2>/dev/null || missing="$$missing '$$pattern'"; \
	    done < <(sed -n 's/^# expect: //p' $$case | tr ';' '\n' | sed 's/^ *//; s/ *$$//; /^$$/d'); \
	    if [ -z "$$(sed -n 's/^# expect: //p' $$case)" ]; then \
	        echo "FAIL $$name: the case names no expected fault"; status=1; \
	    elif [ -n "$$missing" ]; then \
	        echo "FAIL $$name: no fault on$$missing"; status=1; \
	    else \
	        echo "ok   $$name: $$(grep -c 'FAIL' $$work/report.txt) fault lines, $$(grep -m1 'FAIL' $$work/report.txt)"; \
	    fi; \
	done; exit $$status

# ----------------------------------------------------------------------------
# Congestion map
# ----------------------------------------------------------------------------

# A stage's layout is routed again globally with the flow's layers and
# adjustments, and every gcell is drawn by its demand over capacity. The
# route of groute.odb is the routing stage's own, the chip's last global
# route; that of cts.odb is the first route of the groute stage.
CONGESTION_STAGE     ?= $(if $(filter command line environment,$(origin STAGE)),$(STAGE),groute)
CONGESTION_INPUT     ?= $(LAYOUT)/$(CONGESTION_STAGE).odb
CONGESTION_DEF       ?= $(basename $(CONGESTION_INPUT)).def
CONGESTION_SETTINGS  ?= flow/repair_settings.tcl
CONGESTION_WORK      ?= $(CHIP)/congestion
CONGESTION_PNG       ?= $(LAYOUT)/congestion.png
CONGESTION_LABEL     ?= route of $(notdir $(CONGESTION_INPUT))
# horizontal or vertical: colour by the layers of one direction alone
CONGESTION_DIRECTION ?=
CONGESTION_TABLES    := usage reserved blocked floorplan router
congestion_map        = python3 scripts/congestion_map.py $(foreach table,$(CONGESTION_TABLES), \
                            --$(table) $(1)/$(table).txt) --label "$(CONGESTION_LABEL)"

.PHONY: congestion-image congestion-image-selftest

congestion-image:
	@$(call congestion_route,$(CONGESTION_INPUT),$(CONGESTION_SETTINGS),$(CONGESTION_WORK),$(CONGESTION_DEF))
	@$(call congestion_figures,$(CONGESTION_WORK))
	@$(call congestion_map,$(CONGESTION_WORK)) --png $(CONGESTION_PNG) --report $(CONGESTION_WORK)/report.txt \
	    $(if $(CONGESTION_DIRECTION),--direction $(CONGESTION_DIRECTION))

# Each case spoils one table of the last map (the file named on its spoils
# line) and names the fault that the check must then give
congestion-image-selftest:
	@for table in $(CONGESTION_TABLES); do \
	    [ -f $(CONGESTION_WORK)/$$table.txt ] || \
	        { echo "FAIL congestion-image-selftest: no $$table.txt, make congestion-image first"; exit 1; }; \
	done
	@status=0; for case in tests/cases/congestion_*.sed; do \
	    name=$$(basename $$case .sed); \
	    spoiled=$$(sed -n 's/^# spoils: //p' $$case); \
	    fault=$$(sed -n 's/^# fault: //p' $$case); \
	    work=$(CONGESTION_WORK)/selftest_$$name; \
	    rm -rf $$work && mkdir -p $$work; \
	    for table in $(CONGESTION_TABLES); do \
	        ln -s $(abspath $(CONGESTION_WORK))/$$table.txt $$work/$$table.txt; \
	    done; \
	    rm -f $$work/$$spoiled.txt && sed -f $$case $(CONGESTION_WORK)/$$spoiled.txt > $$work/$$spoiled.txt; \
	    if $(call congestion_map,$$work) --report $$work/report.txt > $$work/output.txt 2>&1; then \
	        echo "FAIL $$name: the check passed"; status=1; \
	    elif [ -z "$$fault" ] || ! grep -q "^FAIL .*$$fault" $$work/output.txt; then \
	        echo "FAIL $$name: no fault on '$$fault'"; status=1; \
	    else \
	        echo "ok   $$name: $$(grep -m1 "^FAIL .*$$fault" $$work/output.txt)"; \
	    fi; \
	done; exit $$status

# Routed nets that cross a line, by the units that drive them and those that
# they reach. The default line is the gcell row below bank 0's top edge in
# the west flank, where global routing is tightest.
CROSSING_DEF ?= $(LAYOUT)/route.def
CROSSING_Y   ?= 1832
CROSSING_X   ?= 475 690

.PHONY: crossing-nets

crossing-nets:
	python3 scripts/crossing_nets.py --def $(CROSSING_DEF) --lef $(DENSITY_LEFS) \
	    --y $(CROSSING_Y) --x $(CROSSING_X)

# ----------------------------------------------------------------------------
# Hand-off views
# ----------------------------------------------------------------------------

# Views of the final layout for chip integration, each read back by a tool
# that uses it. The timing model's port slack must stay within
# HANDOFF_TOLERANCE (ns) of the flat netlist's at each corner.
HANDOFF           ?= $(CHIP)/handoff
HANDOFF_THREADS   ?= 4
HANDOFF_CORNERS   := slow_1p08V_125C typ_1p20V_25C fast_1p32V_m40C
HANDOFF_TOLERANCE := 0.030
HANDOFF_CHECK      = $(HANDOFF)/check
HANDOFF_MODELS     = $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF)/$(TOP)_$(corner).lib)
handoff_openroad   = env FLOW_HOME=$(FLOW_HOME) HANDOFF_TOP=$(TOP) HANDOFF_DIR=$(HANDOFF) \
                       HANDOFF_MACROS="$(SYNTH_MACROS)" HANDOFF_THREADS=$(HANDOFF_THREADS) \
                       HANDOFF_DIE=$(LAYOUT)/die.txt
handoff_gds        = klayout -b -r scripts/handoff_gds.py -rd top=$(TOP) -rd die=$(LAYOUT)/die.txt

# $(1) part, $(2) log, $(3) more settings
handoff_readback   = $(handoff_openroad) HANDOFF_PART=$(1) $(3) \
                       openroad -exit -no_splash scripts/handoff_readback.tcl > $(2) 2>&1

# $(1) corner of the flat netlist, $(2) model, $(3) flat or model, $(4) table
handoff_port_timing = $(handoff_openroad) HANDOFF_CORNER=$(1) HANDOFF_MODEL=$(2) HANDOFF_ROLE=$(3) \
                        HANDOFF_WORK=$(HANDOFF_CHECK) HANDOFF_OUTPUT=$(4) \
                        openroad -exit -no_splash scripts/handoff_port_timing.tcl > $(4).log 2>&1

# $(1) model table, $(2) flat table, $(3) report
handoff_compare    = python3 scripts/handoff_compare.py --model $(1) --flat $(2) \
                       --sdc $(HANDOFF_CHECK)/func_model.sdc --tolerance $(HANDOFF_TOLERANCE) --report $(3)

.PHONY: handoff handoff-views handoff-readback handoff-compare handoff-selftest

handoff-views: $(HANDOFF)/$(TOP).gds $(HANDOFF_CHECK)/views.stamp $(HANDOFF_MODELS)

$(HANDOFF)/$(TOP).gds: $(LAYOUT)/final.gds
	@mkdir -p $(@D)
	cp $< $@

$(HANDOFF_CHECK)/views.stamp: $(LAYOUT)/final.odb flow/handoff.tcl flow/handoff_corners.tcl \
                              flow/setup.tcl $(CONSTRAINTS) tools/tools.mk
	$(call handoff_views,handoff,views)
	@touch $@

$(HANDOFF)/$(TOP)_%.lib: $(HANDOFF_CHECK)/views.stamp flow/handoff_model.tcl
	$(call handoff_views,handoff_model,model_$*,HANDOFF_CORNER=$*)

# GDS in KLayout; abstract, models, netlists, parasitics and constraints in
# OpenROAD
handoff-readback: handoff-views
	@status=0; \
	$(handoff_gds) -rd gds=$(HANDOFF)/$(TOP).gds -rd report=$(HANDOFF_CHECK)/readback_gds.txt \
	    > $(HANDOFF_CHECK)/readback_gds.log 2>&1 || status=1; \
	for part in views supplies; do \
	    $(call handoff_readback,$$part,$(HANDOFF_CHECK)/readback_$$part.log) || status=1; \
	done; \
	grep -h '^gds:\|^FAIL' $(HANDOFF_CHECK)/readback_gds.log; \
	grep -h '^readback:' $(HANDOFF_CHECK)/readback_views.log $(HANDOFF_CHECK)/readback_supplies.log; \
	for log in views supplies; do \
	    grep -q "^readback: ok $$log" $(HANDOFF_CHECK)/readback_$$log.log || \
	        { echo "FAIL readback $$log: $$(grep -m1 -E 'Error|FAIL' $(HANDOFF_CHECK)/readback_$$log.log)"; status=1; }; \
	done; exit $$status

# Slack at every port on the model and on the flat netlist with its
# parasitics, at each corner
handoff-compare: handoff-views
	@status=0; for corner in $(HANDOFF_CORNERS); do \
	    model=$(HANDOFF_CHECK)/model_$$corner.tsv; flat=$(HANDOFF_CHECK)/flat_$$corner.tsv; \
	    rm -f $$model $$flat; \
	    $(call handoff_port_timing,$$corner,$(HANDOFF)/$(TOP)_$$corner.lib,model,$$model); \
	    $(call handoff_port_timing,$$corner,$(HANDOFF)/$(TOP)_$$corner.lib,flat,$$flat); \
	    echo "$$corner: $$($(call handoff_compare,$$model,$$flat,$(HANDOFF_CHECK)/compare_$$corner.txt))" || status=1; \
	    grep -q '^ok:' $(HANDOFF_CHECK)/compare_$$corner.txt || status=1; \
	done; exit $$status

handoff: handoff-readback handoff-compare

# A model of another corner must fail the comparison, and so must an
# abstract whose obstruction covers the pins, a netlist whose supply pins
# lead nowhere and a GDS without fill
handoff-selftest: handoff-views
	@status=0; mkdir -p $(HANDOFF_CHECK)/selftest; work=$(HANDOFF_CHECK)/selftest; \
	$(call handoff_port_timing,slow_1p08V_125C,$(HANDOFF)/$(TOP)_fast_1p32V_m40C.lib,model,$$work/model_corner.tsv); \
	[ -f $(HANDOFF_CHECK)/flat_slow_1p08V_125C.tsv ] || \
	    { echo "FAIL handoff-selftest: no flat timing, make handoff-compare first"; exit 1; }; \
	if $(call handoff_compare,$$work/model_corner.tsv,$(HANDOFF_CHECK)/flat_slow_1p08V_125C.tsv,$$work/model_corner.txt) \
	        > /dev/null; then \
	    echo "FAIL handoff_model_corner: the comparison passed the fast model at the slow corner"; status=1; \
	else \
	    echo "ok   handoff_model_corner: $$(tail -1 $$work/model_corner.txt)"; \
	fi; \
	for case in tests/cases/handoff_*.sed; do \
	    name=$$(basename $$case .sed); \
	    spoils=$$(sed -n 's/^# spoils: //p' $$case); \
	    fault=$$(sed -n 's/^# fault: //p' $$case); \
	    case $$spoils in \
	        abstract) part=views;    spoiled=$$work/$$name.lef; setting=HANDOFF_LEF=$$spoiled; \
	                  sed -f $$case $(HANDOFF)/$(TOP).lef > $$spoiled;; \
	        supplies) part=supplies; spoiled=$$work/$$name.v;   setting=HANDOFF_SUPPLY_NETLIST=$$spoiled; \
	                  sed -f $$case $(HANDOFF)/$(TOP)_supplies.v > $$spoiled;; \
	        *) echo "FAIL $$name: unknown view '$$spoils'"; status=1; continue;; \
	    esac; \
	    if $(call handoff_readback,$$part,$$work/$$name.log,$$setting); then \
	        echo "FAIL $$name: the read-back passed"; status=1; \
	    elif [ -z "$$fault" ] || ! grep -q "^readback: FAIL .*$$fault" $$work/$$name.log; then \
	        echo "FAIL $$name: no fault on '$$fault'"; status=1; \
	    else \
	        echo "ok   $$name: $$(grep -m1 "^readback: FAIL .*$$fault" $$work/$$name.log)"; \
	    fi; \
	done; \
	if $(handoff_gds) -rd gds=$(LAYOUT)/unfilled.gds -rd report=$$work/unfilled.txt > $$work/unfilled.log 2>&1; then \
	    echo "FAIL handoff_unfilled: the GDS check passed a layout without fill"; status=1; \
	else \
	    echo "ok   handoff_unfilled: $$(grep -m1 '^FAIL' $$work/unfilled.txt)"; \
	fi; \
	exit $$status

SIGNOFF_STEPS += handoff handoff-selftest
