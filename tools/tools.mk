# ============================================================================
# tools.mk   Calls of gatesyn, laypnr and eqcheck for the Makefile
# ============================================================================

TOOLS          := gatesyn laypnr eqcheck poppy
EQCHECK_BUDGET ?= 3600

SYNTH_MACROS := RM_IHPSG13_1P_512x16_c2_bm_bist RM_IHPSG13_1P_512x32_c2_bm_bist \
                RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_1024x64_c2_bm_bist \
                RM_IHPSG13_2P_1024x32_c2_bm_bist

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------

# $(1) netlist, $(2) folder for stages, reports and log. The sources are
# copied first, so that the equivalence check reads exactly what was built.
synthesize = mkdir -p $(2) && rm -rf $(2)/sources && mkdir $(2)/sources && \
    cp $(SOURCES) $(2)/sources/ && \
    echo $(addprefix $(2)/sources/,$(notdir $(SOURCES))) > $(2)/sources.txt && \
    env SYNTH_TOP=$(TOP) SYNTH_SOURCES="$$(cat $(2)/sources.txt)" SYNTH_NETLIST=$(1) \
        SYNTH_STAGES=$(2)/stages SYNTH_REPORTS=$(2) NUM_TC=$(NUM_TC) \
        SYNTH_THREADS=$(THREADS) SYNTH_MACROS="$(SYNTH_MACROS)" \
        gatesyn tools/synth.tcl > $(2)/synth.log 2>&1 || \
    { tail -30 $(2)/synth.log; exit 1; }

# ----------------------------------------------------------------------------
# Layout
# ----------------------------------------------------------------------------

# OpenROAD's warnings for an SDC name that matches nothing, or a
# constraint left empty by one
UNMATCHED := \[WARNING STA-[0-9]+\] .*( not found| does nothing)

# $(1) stage script under flow/, $(2) input database or empty for the
# netlist, $(3) sign-off mode for reports
layout = mkdir -p $(LAYOUT) && \
    env FLOW_HOME=$(FLOW_HOME) FLOW_THREADS=$(THREADS) FLOW_TOP=$(TOP) \
        FLOW_NETLIST=$(SYNTH_NETLIST) FLOW_RESULTS=$(LAYOUT) \
        $(if $(2),FLOW_INPUT_DB=$(2)) $(if $(3),FLOW_MODE=$(3)) \
        laypnr -exit flow/$(1).tcl > $(LAYOUT)/$(1).log 2>&1 || \
    { tail -30 $(LAYOUT)/$(1).log; exit 1; }; \
    if grep -E '$(UNMATCHED)' $(LAYOUT)/$(1).log; then \
        echo "$(1): a constraint matches nothing"; exit 1; fi

# $(1) routed database
routed_repair = env FLOW_HOME=$(FLOW_HOME) FLOW_THREADS=$(THREADS) FLOW_TOP=$(TOP) \
        FLOW_RESULTS=$(LAYOUT) FLOW_INPUT_DB=$(1) \
        laypnr -exit tools/eco.tcl > $(LAYOUT)/eco.log 2>&1 || \
    { tail -30 $(LAYOUT)/eco.log; exit 1; }

# $(1) final database, $(2) seal ring, $(3) GDS
stream = env FLOW_HOME=$(FLOW_HOME) FLOW_THREADS=$(THREADS) GDS_INPUT_DB=$(1) GDS_SEAL=$(2) \
        GDS_MACRO_VIEWS=$(LAYOUT)/macro_views \
        GDS_OUTPUT=$(3) laypnr -exit tools/gds.tcl > $(LAYOUT)/gds.log 2>&1 || \
    { tail -30 $(LAYOUT)/gds.log; exit 1; }

# ----------------------------------------------------------------------------
# Equivalence
# ----------------------------------------------------------------------------

# $(1) work folder, $(2) netlist, $(3) folder of its synthesis
equivalence = env TOP=$(TOP) NUM_TC=$(NUM_TC) THREADS=$(THREADS) \
        SYNTH_MACROS="$(SYNTH_MACROS)" EQCHECK_BUDGET=$(EQCHECK_BUDGET) \
        bash tools/eqcheck/run.sh $(1) $(2) $(3)/stages $$(cat $(3)/sources.txt) > $(1).log 2>&1 || \
    { grep -v 'SV-265' $(1).log | tail -20; exit 1; }; \
    tail -1 $(1).log

# ----------------------------------------------------------------------------
# Presence
# ----------------------------------------------------------------------------

.PHONY: check-tools
check-tools:
	@for tool in $(TOOLS); do \
	    command -v $$tool > /dev/null || { echo "missing tool: $$tool"; exit 1; }; \
	done
# ----------------------------------------------------------------------------
# Four-state reset check
# ----------------------------------------------------------------------------

KIT_MODELS := $(addprefix $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/, \
                RM_IHPSG13_1P_core_behavioral_bm_bist.v RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v \
                $(addsuffix .v,$(SYNTH_MACROS))) \
              $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_io/verilog/sg13g2_io.v \
              $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/sg13g2_stdcell.v \
              $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/sg13g2_udp.v

# poppy exits 1 on $error or a failed assertion
xcheck:
	@mkdir -p build/xcheck
	@printf '%s\n' -DFUNCTIONAL --timescale 1ns/1ps $(KIT_MODELS) $(SOURCES) tb/reset_xcheck_tb.sv > build/xcheck/files.f
	@poppy sim -f build/xcheck/files.f --top reset_xcheck_tb --seed 1 > build/xcheck/run.log 2>&1; \
	status=$$?; grep -E 'unknown|BENCH|ERROR' build/xcheck/run.log | head -20; exit $$status

# The same check on a chip that never sees its reset must fail
xcheck-selftest:
	@mkdir -p build/xcheck
	@printf '%s\n' -DFUNCTIONAL --timescale 1ns/1ps $(KIT_MODELS) $(SOURCES) tb/reset_xcheck_tb.sv > build/xcheck/files.f
	@if poppy sim -f build/xcheck/files.f --top reset_xcheck_tb --seed 1 +no_reset \
	        > build/xcheck/selftest.log 2>&1; then \
	    echo "FAIL xcheck-selftest: the check passed on a chip without reset"; exit 1; \
	else \
	    echo "ok   xcheck-selftest: $$(grep -m1 -E 'unknown' build/xcheck/selftest.log)"; \
	fi

# ----------------------------------------------------------------------------
# Scan shift simulation
# ----------------------------------------------------------------------------

NETLIST      ?= $(LAYOUT)/place.v
SCAN_WORK    ?= $(CHIP)/scan
SCAN_THREADS ?= 2
SCAN_TIMEOUT ?= 600

# $(1) netlist, $(2) expected shifts, $(3) log. The netlist starts from X on
# the kit's functional models. Layout-only cells get the empty models that
# the chain trace writes.
scan_simulate = printf '%s\n' -DFUNCTIONAL -nospecify --timescale 1ns/1ps $(KIT_MODELS) \
        $(SCAN_WORK)/layout_cells.v $(1) tb/scan_shift_tb.sv > $(3:.log=.f) && \
    timeout $(SCAN_TIMEOUT) poppy sim -f $(3:.log=.f) -f $(2) --top scan_shift_tb --seed 1 \
        --threads $(SCAN_THREADS) --build-threads $(SCAN_THREADS) > $(3) 2>&1

# $(1) netlist, $(2) chain table
scan_trace = python3 scripts/scan_chains.py --netlist $(1) --models $(KIT_MODELS) --report $(2)

.PHONY: scan-sim scan-sim-selftest

# Chain lengths traced in the netlist, then the same lengths measured by
# shifting a pattern through every chain
scan-sim: $(NETLIST)
	@mkdir -p $(SCAN_WORK)
	@rm -f $(SCAN_WORK)/chains.txt $(SCAN_WORK)/chains.args $(SCAN_WORK)/run.log
	@$(call scan_trace,$(NETLIST),$(SCAN_WORK)/chains.txt) --plusargs $(SCAN_WORK)/chains.args \
	    --stubs $(SCAN_WORK)/layout_cells.v
	@$(call scan_simulate,$(NETLIST),$(SCAN_WORK)/chains.args,$(SCAN_WORK)/run.log); \
	status=$$?; grep -E 'BENCH|ERROR|rror:' $(SCAN_WORK)/run.log | head -20; \
	[ $$status -eq 0 ] && grep -q 'BENCH SCAN PASS' $(SCAN_WORK)/run.log

# Each case damages one scan connection in a copy of the netlist. The trace
# must find the fault, and the simulation, which expects the lengths of the
# intact netlist, must fail on the damaged chain and on no other.
scan-sim-selftest: scan-sim
	@mkdir -p $(SCAN_WORK)/selftest
	@status=0; for case in tests/cases/scan_*.toml; do \
	    name=$$(basename $$case .toml); \
	    work=$(SCAN_WORK)/selftest/$$name; \
	    chain=$$(sed -n 's/^chain *= *//p' $$case); \
	    rm -f $$work.v $$work.txt $$work.log; \
	    if ! python3 scripts/scan_chains.py --netlist $(NETLIST) --models $(KIT_MODELS) \
	             --case $$case --damaged $$work.v > $$work.damage; then \
	        echo "FAIL $$name: $$(tail -1 $$work.damage)"; status=1; continue; \
	    fi; \
	    $(call scan_trace,$$work.v,$$work.txt) > /dev/null; traced=$$?; \
	    $(call scan_simulate,$$work.v,$(SCAN_WORK)/chains.args,$$work.log); simulated=$$?; \
	    failing=$$(grep -oE 'BENCH chain [0-9]+ .*FAIL' $$work.log | awk '{printf "%s ", $$3}'); \
	    if [ $$traced -eq 0 ] || ! grep -q '^FAIL ' $$work.txt; then \
	        echo "FAIL $$name: the trace found no fault"; status=1; \
	    elif [ $$simulated -eq 0 ] || ! grep -q 'BENCH SCAN FAIL 1 of' $$work.log; then \
	        echo "FAIL $$name: the simulation did not fail on one chain"; status=1; \
	    elif [ "$$failing" != "$$chain " ]; then \
	        echo "FAIL $$name: chains $$failing failed, not chain $$chain alone"; status=1; \
	    else \
	        echo "ok   $$name: $$(cut -c10- $$work.damage)"; \
	        echo "     trace: $$(grep -m1 '^FAIL ' $$work.txt | cut -c6-)"; \
	        echo "     simulation: $$(grep -m1 -oE 'chain [0-9]+ shift.*FAIL' $$work.log)"; \
	    fi; \
	done; exit $$status
