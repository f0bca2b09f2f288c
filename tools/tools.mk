# ============================================================================
# tools.mk   Calls of gatesyn, laypnr and eqcheck for the Makefile
# ============================================================================

TOOLS          := gatesyn laypnr eqcheck poppy
EQCHECK_BUDGET ?= 3600

# Synthesis and layout repeat exactly only at a fixed thread count
STAGE_THREADS := 8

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
        SYNTH_THREADS=$(STAGE_THREADS) SYNTH_MACROS="$(SYNTH_MACROS)" \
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
    env FLOW_HOME=$(FLOW_HOME) FLOW_THREADS=$(STAGE_THREADS) FLOW_TOP=$(TOP) \
        FLOW_NETLIST=$(SYNTH_NETLIST) FLOW_RESULTS=$(LAYOUT) \
        $(if $(2),FLOW_INPUT_DB=$(2)) $(if $(3),FLOW_MODE=$(3)) \
        laypnr -exit flow/$(1).tcl > $(LAYOUT)/$(1).log 2>&1 || \
    { tail -30 $(LAYOUT)/$(1).log; exit 1; }; \
    if grep -E '$(UNMATCHED)' $(LAYOUT)/$(1).log; then \
        echo "$(1): a constraint matches nothing"; exit 1; fi

# $(1) routed database
routed_repair = env FLOW_HOME=$(FLOW_HOME) FLOW_THREADS=$(STAGE_THREADS) FLOW_TOP=$(TOP) \
        FLOW_RESULTS=$(LAYOUT) FLOW_INPUT_DB=$(1) \
        laypnr -exit tools/eco.tcl > $(LAYOUT)/eco.log 2>&1 || \
    { tail -30 $(LAYOUT)/eco.log; exit 1; }

# $(1) final database, $(2) seal ring, $(3) GDS
stream = env FLOW_HOME=$(FLOW_HOME) FLOW_THREADS=$(STAGE_THREADS) GDS_INPUT_DB=$(1) GDS_SEAL=$(2) \
        GDS_MACRO_VIEWS=$(LAYOUT)/macro_views \
        GDS_OUTPUT=$(3) laypnr -exit tools/gds.tcl > $(LAYOUT)/gds.log 2>&1 || \
    { tail -30 $(LAYOUT)/gds.log; exit 1; }

# $(1) view script under flow/, $(2) log name under $(HANDOFF)/check, $(3)
# more settings. The final database is read and the views are written to
# $(HANDOFF).
handoff_views = mkdir -p $(HANDOFF)/check && \
    env FLOW_HOME=$(FLOW_HOME) FLOW_THREADS=$(HANDOFF_THREADS) FLOW_TOP=$(TOP) \
        FLOW_INPUT_DB=$(LAYOUT)/final.odb FLOW_MACROS="$(SYNTH_MACROS)" HANDOFF_DIR=$(HANDOFF) $(3) \
        laypnr -exit flow/$(1).tcl > $(HANDOFF)/check/$(2).log 2>&1 || \
    { tail -30 $(HANDOFF)/check/$(2).log; exit 1; }; \
    if grep -E '$(UNMATCHED)' $(HANDOFF)/check/$(2).log; then \
        echo "$(2): a constraint matches nothing"; exit 1; fi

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

# The same check must fail on a chip that never sees its reset, and on one
# whose MDIO output enable has lost its reset (tests/cases), where only the
# mdio pin goes unknown; each failure must be the check's own report
XCHECK_MDIO_EDIT := tests/cases/xcheck_mdio_oe_reset_removed.sed

xcheck-selftest:
	@mkdir -p build/xcheck
	@printf '%s\n' -DFUNCTIONAL --timescale 1ns/1ps $(KIT_MODELS) $(SOURCES) tb/reset_xcheck_tb.sv > build/xcheck/files.f
	@if poppy sim -f build/xcheck/files.f --top reset_xcheck_tb --seed 1 +no_reset \
	        > build/xcheck/selftest.log 2>&1; then \
	    echo "FAIL xcheck-selftest: the check passed on a chip without reset"; exit 1; \
	elif ! grep -q 'BENCH FAIL' build/xcheck/selftest.log; then \
	    echo "FAIL xcheck-selftest: the run without reset stopped without the check's report"; \
	    tail -5 build/xcheck/selftest.log; exit 1; \
	else \
	    echo "ok   xcheck-selftest: $$(grep -m1 -E 'unknown' build/xcheck/selftest.log)"; \
	fi
	@sed -f $(XCHECK_MDIO_EDIT) rtl/mdio_master.sv > build/xcheck/mdio_master.sv
	@changed=$$(diff rtl/mdio_master.sv build/xcheck/mdio_master.sv | grep -c '^<'); \
	if [ "$$changed" -ne 1 ]; then \
	    echo "FAIL xcheck-selftest: $(XCHECK_MDIO_EDIT) removed $$changed lines, not the one reset line"; exit 1; \
	fi
	@printf '%s\n' -DFUNCTIONAL --timescale 1ns/1ps $(KIT_MODELS) \
	    $(subst rtl/mdio_master.sv,build/xcheck/mdio_master.sv,$(SOURCES)) tb/reset_xcheck_tb.sv \
	    > build/xcheck/files_mdio.f
	@if poppy sim -f build/xcheck/files_mdio.f --top reset_xcheck_tb --seed 1 \
	        > build/xcheck/selftest_mdio.log 2>&1; then \
	    echo "FAIL xcheck-selftest: the check passed with the MDIO output enable unreset"; exit 1; \
	elif ! grep -q 'unknown control output.* mdio x' build/xcheck/selftest_mdio.log; then \
	    echo "FAIL xcheck-selftest: the run with the MDIO output enable unreset did not report mdio unknown"; \
	    tail -5 build/xcheck/selftest_mdio.log; exit 1; \
	else \
	    echo "ok   xcheck-selftest: $$(grep -m1 -E 'unknown' build/xcheck/selftest_mdio.log)"; \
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

# ----------------------------------------------------------------------------
# Buffer read latency
# ----------------------------------------------------------------------------

READ_LATENCY_WORK    ?= $(CHIP)/read_latency
READ_LATENCY_THREADS ?= 2
READ_LATENCY_TIMEOUT ?= 900
SIGNOFF_RESULTS      ?= build/signoff/$(TOP)

# Farthest bank and port, step timing and the SDF of the final layout, read
# with the sign-off's parasitics of the same layout
read_latency_layout = mkdir -p $(READ_LATENCY_WORK) && \
    env FLOW_HOME=$(FLOW_HOME) FLOW_THREADS=$(READ_LATENCY_THREADS) FLOW_TOP=$(TOP) \
        FLOW_INPUT_DB=$(LAYOUT)/final.odb READ_LATENCY_RESULTS=$(READ_LATENCY_WORK) \
        READ_LATENCY_SPEF_SLOW=$(SIGNOFF_RESULTS)/parasitics/slow_1p08V_125C.spef \
        READ_LATENCY_SPEF_FAST=$(SIGNOFF_RESULTS)/parasitics/fast_1p32V_m40C.spef \
        laypnr -exit flow/read_latency.tcl > $(READ_LATENCY_WORK)/layout.log 2>&1; \
    status=$$?; grep '^read_latency:' $(READ_LATENCY_WORK)/layout.log; \
    [ $$status -eq 0 ] || { tail -20 $(READ_LATENCY_WORK)/layout.log; exit 1; }; \
    if grep -E '$(UNMATCHED)' $(READ_LATENCY_WORK)/layout.log; then \
        echo "read_latency: a constraint matches nothing"; exit 1; fi

# $(1) limit in cycles, $(2) path of the log, file list and timing-check
# report without their suffix, $(3) SDF. The netlist runs on the kit's timed models
# with the slow corner's late delays. Timing checks are written to a report
# and their notifiers rest, because the synchronizers of the asynchronous
# inputs violate them by design and would otherwise turn unknown.
read_latency_simulate = printf '%s\n' --timescale 1ns/1ps $(KIT_MODELS) $(READ_LATENCY_WORK)/layout_cells.v \
        $(LAYOUT)/final.v +incdir+$(READ_LATENCY_WORK) tb/spi_master.sv tb/rmii_phy.sv \
        tb/read_latency_tb.sv > $(2).f && \
    timeout $(READ_LATENCY_TIMEOUT) poppy sim -f $(2).f --top read_latency_tb --seed 1 \
        --threads $(READ_LATENCY_THREADS) --build-threads $(READ_LATENCY_THREADS) \
        -sdf max:read_latency_tb.dut=$(3) \
        +no_notifier -tchk_report $(2).tchk \
        +egress=$$(sed -n 's/^port //p' $(READ_LATENCY_WORK)/pair.txt) \
        +bank=$$(sed -n 's/^bank //p' $(READ_LATENCY_WORK)/pair.txt) +limit=$(1) > $(2).log 2>&1

# $(1) path as above. The simulator's annotation summary and timing-check
# report as plain tables for scripts/read_latency.py: a name with its total
# and the part applied, and a violation's time, instance, check and shortfall.
read_latency_tables = summary=$$(grep '^\[sdf\]' $(1).log); \
    { echo "\# written by tools/tools.mk from the simulator's SDF summary"; \
      echo "cells $$(echo "$$summary" | sed -n 's/.* cells \([0-9]*\)\/\([0-9]*\) matched.*/\2 \1/p')"; \
      echo "cell_arcs $$(echo "$$summary" | sed -n 's/.* IOPATH \([0-9]*\) (\([0-9]*\) applied.*/\1 \2/p')"; \
      echo "wires $$(echo "$$summary" | sed -n 's/.* INTERCONNECT\/PORT \([0-9]*\) (\([0-9]*\) applied.*/\1 \2/p')"; \
      echo "parse_errors $$(echo "$$summary" | sed -n 's/.* parse errors \([0-9]*\).*/\1/p')"; \
      echo "instances $$(echo "$$summary" | sed -n 's/.* coverage: \([0-9]*\) of \([0-9]*\) annotatable.*, \([0-9]*\) not.*/\2 \1 \3/p')"; \
    } > $(1).annotation; \
    [ -f $(1).tchk ] && { echo "\# written by tools/tools.mk from the simulator's timing-check report"; \
      tail -n +2 $(1).tchk | cut -f1,2,4,8; } > $(1).violations

# ----------------------------------------------------------------------------
# Congestion map
# ----------------------------------------------------------------------------

CONGESTION_THREADS ?= 2

# $(1) stage database or DEF, $(2) routing settings, $(3) work folder, $(4)
# the stage's DEF. The route itself, then the tracks that the router holds
# back, read off a route of one net. A database keeps the global routes of
# its stage, which the router would count in that second route, so it reads
# the DEF.
congestion_route = mkdir -p $(3) && \
    env FLOW_HOME=$(FLOW_HOME) FLOW_THREADS=$(CONGESTION_THREADS) CONGESTION_INPUT=$(1) \
        CONGESTION_SETTINGS=$(2) CONGESTION_RESULTS=$(3) \
        laypnr -exit flow/congestion_image.tcl > $(3)/route.log 2>&1 || \
    { tail -20 $(3)/route.log; exit 1; }; \
    env FLOW_HOME=$(FLOW_HOME) FLOW_THREADS=$(CONGESTION_THREADS) CONGESTION_INPUT=$(4) \
        CONGESTION_SETTINGS=$(2) CONGESTION_RESULTS=$(3) CONGESTION_RESERVE=1 \
        laypnr -exit flow/congestion_image.tcl > $(3)/reserve.log 2>&1 || \
    { tail -20 $(3)/reserve.log; exit 1; }

# $(1) work folder. The router's final report (GRT-0096), its final count of
# edges over the adjusted capacity (GRT-9010, printed only where every such
# edge has free tracks) and its last count during the route (GRT-9038), as a
# plain table for scripts/congestion_map.py
congestion_figures = { echo "\# written by tools/tools.mk from the router's log"; \
      awk '/GRT-0096/ { final = 1; next } \
           final && /^(Metal|TopMetal)/ { print "layer", $$1, $$3, $$NF } \
           final && /^Total/ { print "overflow", $$NF; final = 0 }' $(1)/route.log; \
      sed -n 's/.*GRT-9010\] \([0-9]*\) gcell edges exceed the adjusted capacity by \([0-9]*\) tracks.*/edges \1 \2/p' \
          $(1)/route.log | tail -1; \
      sed -n 's/.*GRT-9038\] Overflow[^:]*: \([0-9]*\) tracks on \([0-9]*\) gcell edges, \([0-9]*\) edges short.*/iteration \1 \2 \3/p' \
          $(1)/route.log | tail -1; \
    } > $(1)/router.txt
