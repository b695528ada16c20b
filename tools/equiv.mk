# EQUIVALENCE
# eqcheck proves the netlist of the last layout stage equal to the RTL. It refuses a path through a
# symbolic link and inputs in its own working folder, so it runs in the real folder behind
# build/equiv, with its inputs in in/ below it.
ifndef DESIGN
include flow/config.mk
endif
RTL ?= $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
SYNTH ?= build/synth
FLOW ?= build/flow

EQUIV := build/equiv
EQUIV_STAGE := $(lastword $(STAGES))
EQUIV_HINTS ?= $(SYNTH)/$(DESIGN).stages
EQUIV_RTL ?= $(RTL)
EQUIV_THREADS := 4
EQUIV_WALL_S := 900

# Every clock of both modes, with the scan path held off by scan_en.
EQUIV_CLOCKS := core_clk rx_clk0 rx_clk1 rx_clk2 rx_clk3 hclk test_clk
EQUIV_CONSTANTS := scan_en: 0

# The RTL ties scan_out low, and the chains stitched in layout drive it.
EQUIV_REMOVED_PORTS := scan_out

# Slow-corner libraries, as synthesis reads them
EQUIV_LIB_DIR := $(realpath $(PLATFORM_DIR))/lib/NLDM
EQUIV_LIBS := $(foreach vt,LVT SLVT RVT,$(addprefix $(EQUIV_LIB_DIR)/asap7sc7p5t_,AO_$(vt)_SS_nldm_211120.lib.gz \
    INVBUF_$(vt)_SS_nldm_220122.lib.gz OA_$(vt)_SS_nldm_211120.lib.gz SEQ_$(vt)_SS_nldm_220123.lib \
    SIMPLE_$(vt)_SS_nldm_211120.lib.gz)) $(EQUIV_LIB_DIR)/fakeram_256x64.lib $(EQUIV_LIB_DIR)/fakeregfile_64x64.lib
EQUIV_LEFS := $(foreach vt,L SL R,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)

.PHONY: equiv equiv_bad_input equiv_force

# JOB
# golden_x is free, so an x of the RTL is never taken as a value that suits the netlist; the RTL
# reads no array past its end (no SV-276 at synthesis). control_rule is off because the design
# has several clocks, so glitches and crossings are left to the crossing checks.
equiv_comma := ,
equiv_quoted = $(subst ' ','$(equiv_comma) ',$(patsubst %,'%',$(1)))
define equiv_job
input_paths:
  - ['in/ref.v', 'in/ref.v.boxes']
  - ['$(1)', 'in/ref.v.boxes']
verilog_design1_top: '$(DESIGN)'
verilog_design2_top: '$(DESIGN)'
liberty_files: [$(call equiv_quoted,$(EQUIV_LIBS))]
mode: replace
golden_x: free
coarse_cells: true
no_guess: true
clock: [$(call equiv_quoted,$(EQUIV_CLOCKS))]
control_rule: off
constants: {$(EQUIV_CONSTANTS)}
hints: ['in/stages']
threads: $(EQUIV_THREADS)
budget_wall_s: $(EQUIV_WALL_S)
report_json: '$(2)/report.json'
log_file: '$(2)/eqcheck.log'
endef

# $(call equiv_run,JOB,OUT) leaves eqcheck's exit code in status, and 5 if it could not start.
equiv_run = status=5; start=$$(date +%s); cd $$(readlink -f $(EQUIV)) && rm -rf $(2) && mkdir $(2) \
    && { eqcheck --config $(1) > $(2)/run.log 2>&1; status=$$?; }; \
    grep -sh 'Verdict:' $(2)/run.log | sed 's/^.*Verdict: //'; echo "equivalence: exit $$status in $$(( $$(date +%s) - start )) s"

# REFERENCE
# The digest changes with the content and the list of the RTL files, and only then.
$(EQUIV)/rtl.sha: $(EQUIV_RTL) equiv_force
	@mkdir -p $(@D)
	@sha256sum $(EQUIV_RTL) | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(EQUIV)/in/ref.v: $(EQUIV)/rtl.sha tools/equiv.mk
	@mkdir -p $(@D)
	gatesyn ref --top $(DESIGN) $(addprefix --lib ,$(EQUIV_LIBS)) $(addprefix --remove-port ,$(EQUIV_REMOVED_PORTS)) \
	    --threads $(EQUIV_THREADS) --findings $(EQUIV)/ref.findings -o $@ $(EQUIV_RTL) > $(EQUIV)/ref.log 2>&1 \
	    || { tail -20 $(EQUIV)/ref.log; exit 1; }

# NETLIST
# The full netlist of the routed layout, and a copy without the removed ports for the proof
$(EQUIV)/netlist.v: $(FLOW)/$(EQUIV_STAGE).odb tools/equiv.tcl
	@mkdir -p $(@D)
	PLATFORM_DIR=$(PLATFORM_DIR) EQUIV_DEF=$(FLOW)/$(EQUIV_STAGE).def EQUIV_NETLIST=$@ openroad -exit -no_init tools/equiv.tcl > $(EQUIV)/netlist.log 2>&1 \
	    || { tail -20 $(EQUIV)/netlist.log; exit 1; }
	@grep -h '^physical cells' $(EQUIV)/netlist.log

$(EQUIV)/in/net.v: $(EQUIV)/netlist.v tools/equiv.py
	@mkdir -p $(@D)
	python3 tools/equiv.py $< $@ $(addprefix --remove-port ,$(EQUIV_REMOVED_PORTS)) $(EQUIV_NAMES)

# HINTS
# Synthesis writes its inner stages beside the netlist. Without them the proof finds no answer
# within the budget.
$(EQUIV)/in/stages/hints.lec: $(SYNTH)/$(DESIGN).v
	@test -f $(EQUIV_HINTS)/hints.lec || { echo "equivalence: no $(EQUIV_HINTS)/hints.lec; synthesis must run with -stages"; exit 1; }
	rm -rf $(@D)
	@mkdir -p $(dir $(@D))
	cp -r $(EQUIV_HINTS) $(@D)

# PROOF
EQUIV_INPUTS := $(EQUIV)/in/ref.v $(EQUIV)/in/net.v $(EQUIV)/in/stages/hints.lec

equiv: $(EQUIV_INPUTS)
	$(file >$(EQUIV)/job.yaml,$(call equiv_job,in/net.v,out))
	@$(call equiv_run,job.yaml,out); exit $$status

# BAD INPUT
# The proof must fail on a copy of the netlist in which one gate behind an output bit has another
# function, and it must fail with a difference at that bit (exit 1), not for want of an answer.
$(EQUIV)/in/net_changed_gate.v: $(EQUIV)/in/net.v tests/cases/equiv_changed_gate.py
	python3 tests/cases/equiv_changed_gate.py $< $@ --port 'ahb_hrdata[0]' $(addprefix --lef ,$(EQUIV_LEFS))

equiv_bad_input: $(EQUIV_INPUTS) $(EQUIV)/in/net_changed_gate.v
	$(file >$(EQUIV)/job_changed_gate.yaml,$(call equiv_job,in/net_changed_gate.v,out_changed_gate))
	@$(call equiv_run,job_changed_gate.yaml,out_changed_gate); \
	    if [ $$status -ne 1 ]; then echo "equivalence gave exit $$status on the changed gate, not 1"; exit 1; fi; \
	    grep -q 'Found difference for PO: ahb_hrdata\[0\]' out_changed_gate/run.log \
	    || { echo "equivalence failed the changed gate at another point"; exit 1; }

# RELEASE 1.2 ECO
# Every run takes the RTL from the patched copy. eco_equiv proves the ECO layout equal to the
# patched RTL, with the stages of the patched RTL's synthesis as hints: with release 1.1's, whose
# stages hold the old revision, it found no answer in 900 s, and with these it took 37 s. The other
# two hold release 1.1's routed netlist against the patched RTL, with release 1.1's hints:
# eco_same against a copy whose revision keeps release 1.1's value, which must pass, so the patch
# changes no other logic; eco_difference against the patch as it is, which must fail (exit 1) at a
# read-data bit whose revision value changes.
ECO_EQUIV_RTL = $(shell python3 -c 'import json; print(" ".join(json.load(open("build/eco/design.json"))["files"]))')
ECO_EQUIV = EQUIV_HINTS=build/synth/$(DESIGN).stages
ECO_CHANGED_BITS := ahb_hrdata[0] ahb_hrdata[1]
ECO_SAME_REGS := build/eco/same/cxe_ahb_regs.sv

.PHONY: eco_equiv eco_same eco_difference

eco_equiv: build/eco/design.json
	@mkdir -p build/eco/equiv
	$(MAKE) --no-print-directory -f tools/equiv.mk equiv EQUIV_RTL="$(ECO_EQUIV_RTL)" EQUIV=build/eco/equiv \
	    FLOW=build/eco/flow EQUIV_STAGE=3_final SYNTH=build/eco/synth EQUIV_HINTS=build/eco/synth/$(DESIGN).stages

$(ECO_SAME_REGS): build/eco/design.json
	@mkdir -p $(@D)
	sed "s/REVISION = 16'h0002;/REVISION = 16'h0001;/" build/eco/src/rtl/cxe_ahb_regs.sv > $@
	@grep -q "REVISION = 16'h0001;" $@ || { echo "eco_same: no revision value to set in $@"; rm $@; exit 1; }

eco_same: $(ECO_SAME_REGS)
	@mkdir -p build/eco/same
	$(MAKE) --no-print-directory -f tools/equiv.mk equiv $(ECO_EQUIV) EQUIV=build/eco/same \
	    EQUIV_RTL="$(subst build/eco/src/rtl/cxe_ahb_regs.sv,$(ECO_SAME_REGS),$(ECO_EQUIV_RTL))"

eco_difference: build/eco/design.json
	@mkdir -p build/eco/difference
	@$(MAKE) --no-print-directory -f tools/equiv.mk equiv $(ECO_EQUIV) EQUIV_RTL="$(ECO_EQUIV_RTL)" EQUIV=build/eco/difference \
	    > build/eco/difference/make.log 2>&1; \
	    status=$$(sed -n 's/^equivalence: exit \([0-9]*\) in .*/\1/p' build/eco/difference/make.log); \
	    found=$$(grep -ho 'Found difference for PO: [^ ]*' build/eco/difference/out/run.log | sed 's/.*PO: //' | sort -u); \
	    echo "equivalence: exit $$status, first difference at: $$found"; \
	    if [ "$$status" != 1 ]; then echo "equivalence gave exit $$status, not 1"; exit 1; fi; \
	    [ -n "$$found" ] || { echo "no difference reported"; exit 1; }; \
	    for bit in $$found; do \
	        case " $(ECO_CHANGED_BITS) " in *" $$bit "*) ;; *) echo "$$bit is not a changed bit"; exit 1;; esac; \
	    done

# RELEASE 1.3 ECO
# eco13_equiv proves the metal-only ECO's routed netlist equal to release 1.3's RTL, with the
# stages of that RTL's synthesis as hints. eco13_difference holds release 1.2's routed netlist
# against release 1.3's RTL, which must fail (exit 1), and only at the points that the ECO fixes.
ECO13_EQUIV_RTL = $(shell python3 -c 'import json; print(" ".join(json.load(open("build/eco13/design.json"))["files"]))')
ECO13_CHANGED_POINTS := ahb_hreadyout ahb_hresp irq ahb_hrdata[0] \
    u_engine.scoreboard.waiting u_engine.parser.err_crc u_engine.parser.err_unexpected \
    u_engine.parser.err_truncated u_engine.parser.err_lane

.PHONY: eco13_equiv eco13_difference

eco13_equiv: build/eco13/design.json build/eco13/synth/$(DESIGN).v
	@mkdir -p build/eco13/equiv
	$(MAKE) --no-print-directory -f tools/equiv.mk equiv EQUIV_RTL="$(ECO13_EQUIV_RTL)" EQUIV=build/eco13/equiv \
	    FLOW=build/eco13/flow EQUIV_STAGE=4_final SYNTH=build/eco13/synth EQUIV_HINTS=build/eco13/synth/$(DESIGN).stages

eco13_difference: build/eco13/design.json build/eco13/synth/$(DESIGN).v
	@mkdir -p build/eco13/difference
	@$(MAKE) --no-print-directory -f tools/equiv.mk equiv EQUIV_RTL="$(ECO13_EQUIV_RTL)" EQUIV=build/eco13/difference \
	    FLOW=build/eco/flow EQUIV_STAGE=3_final SYNTH=build/eco13/synth EQUIV_HINTS=build/eco13/synth/$(DESIGN).stages \
	    > build/eco13/difference/make.log 2>&1; \
	    status=$$(sed -n 's/^equivalence: exit \([0-9]*\) in .*/\1/p' build/eco13/difference/make.log); \
	    found=$$(grep -ho 'Found difference for [A-Za-z]*: [^ ]*' build/eco13/difference/out/run.log | sed 's/.*: //' | sort -u); \
	    echo "equivalence: exit $$status, differences at:" $$found; \
	    if [ "$$status" != 1 ]; then echo "equivalence gave exit $$status, not 1"; exit 1; fi; \
	    [ -n "$$found" ] || { echo "no difference reported"; exit 1; }; \
	    for point in $$found; do \
	        case " $(ECO13_CHANGED_POINTS) " in *" $$point "*) ;; *) echo "$$point is not a fixed point"; exit 1;; esac; \
	    done

# RELEASE 1.4 ECO
# eco14_equiv proves the functional ECO's routed netlist equal to release 1.4's RTL, with the
# stages of that RTL's synthesis as hints. eco14_difference holds release 1.3's routed netlist
# against release 1.4's RTL, which must fail (exit 1), and only at points that the ECO changes;
# the tool reports the first difference alone.
ECO14_EQUIV_RTL = $(shell python3 -c 'import json; print(" ".join(json.load(open("build/eco14/design.json"))["files"]))')
ECO14_CHANGED_POINTS := ahb_hrdata?[012]? irq u_ahb_regs.irq_status* u_ahb_regs.*toggle_seen* u_cfg_cdc.*toggle* \
    u_cfg_cdc.*_event* u_cfg_cdc.*_previous* u_engine.parser.state* u_engine.scoreboard.waiting* \
    u_rx_path.u_deskew.lane_event* u_engine.grant_table.entry_* u_engine.grant_table.last_commit* \
    u_engine.event_counters.unexpected_count* u_engine.operation_control.error* u_engine.scoreboard.grant_held*

.PHONY: eco14_equiv eco14_difference

eco14_equiv: build/eco14/design.json build/eco14/synth/$(DESIGN).v
	@mkdir -p build/eco14/equiv
	$(MAKE) --no-print-directory -f tools/equiv.mk equiv EQUIV_RTL="$(ECO14_EQUIV_RTL)" EQUIV=build/eco14/equiv \
	    FLOW=build/eco14/flow EQUIV_STAGE=3_final SYNTH=build/eco14/synth EQUIV_HINTS=build/eco14/synth/$(DESIGN).stages \
	    EQUIV_NAMES="--names-like build/eco14/synth/$(DESIGN).v"

eco14_difference: build/eco14/design.json build/eco14/synth/$(DESIGN).v
	@mkdir -p build/eco14/difference
	@$(MAKE) --no-print-directory -f tools/equiv.mk equiv EQUIV_RTL="$(ECO14_EQUIV_RTL)" EQUIV=build/eco14/difference \
	    FLOW=build/eco13/flow EQUIV_STAGE=4_final SYNTH=build/eco14/synth EQUIV_HINTS=build/eco14/synth/$(DESIGN).stages \
	    EQUIV_NAMES="--names-like build/eco14/synth/$(DESIGN).v" > build/eco14/difference/make.log 2>&1; \
	    status=$$(sed -n 's/^equivalence: exit \([0-9]*\) in .*/\1/p' build/eco14/difference/make.log); \
	    found=$$(grep -ho 'Found difference for [A-Za-z]*: [^ ]*' build/eco14/difference/out/run.log | sed 's/.*: //' | sort -u); \
	    echo "equivalence: exit $$status, differences at:" $$found; \
	    if [ "$$status" != 1 ]; then echo "equivalence gave exit $$status, not 1"; exit 1; fi; \
	    [ -n "$$found" ] || { echo "no difference reported"; exit 1; }; \
	    for point in $$found; do \
	        known=0; for pattern in $(ECO14_CHANGED_POINTS); do case "$$point" in $$pattern) known=1;; esac; done; \
	        [ $$known = 1 ] || { echo "$$point is not a changed point"; exit 1; }; \
	    done

# RELEASE 1.5 ECO
# The same two proofs for release 1.5: its routed netlist against its RTL, and release 1.4's routed
# netlist against it, which must fail at a point that release 1.5 changes.
ECO15_EQUIV_RTL = $(shell python3 -c 'import json; print(" ".join(json.load(open("build/eco15/design.json"))["files"]))')
ECO15_CHANGED_POINTS := ahb_hrdata?[0]? u_engine.parser.* u_engine.grant_table.* u_engine.table_rst_n* \
    u_engine.operation_control.op_id* u_engine.event_counters.* u_engine.scoreboard.*

.PHONY: eco15_equiv eco15_difference

eco15_equiv: build/eco15/design.json build/eco15/synth/$(DESIGN).v
	@mkdir -p build/eco15/equiv
	$(MAKE) --no-print-directory -f tools/equiv.mk equiv EQUIV_RTL="$(ECO15_EQUIV_RTL)" EQUIV=build/eco15/equiv \
	    FLOW=build/eco15/flow EQUIV_STAGE=3_final SYNTH=build/eco15/synth EQUIV_HINTS=build/eco15/synth/$(DESIGN).stages \
	    EQUIV_NAMES="--names-like build/eco15/synth/$(DESIGN).v"

eco15_difference: build/eco15/design.json build/eco15/synth/$(DESIGN).v
	@mkdir -p build/eco15/difference
	@$(MAKE) --no-print-directory -f tools/equiv.mk equiv EQUIV_RTL="$(ECO15_EQUIV_RTL)" EQUIV=build/eco15/difference \
	    FLOW=build/eco14/flow EQUIV_STAGE=3_final SYNTH=build/eco15/synth EQUIV_HINTS=build/eco15/synth/$(DESIGN).stages \
	    EQUIV_NAMES="--names-like build/eco15/synth/$(DESIGN).v" > build/eco15/difference/make.log 2>&1; \
	    status=$$(sed -n 's/^equivalence: exit \([0-9]*\) in .*/\1/p' build/eco15/difference/make.log); \
	    found=$$(grep -ho 'Found difference for [A-Za-z]*: [^ ]*' build/eco15/difference/out/run.log | sed 's/.*: //' | sort -u); \
	    echo "equivalence: exit $$status, differences at:" $$found; \
	    if [ "$$status" != 1 ]; then echo "equivalence gave exit $$status, not 1"; exit 1; fi; \
	    [ -n "$$found" ] || { echo "no difference reported"; exit 1; }; \
	    for point in $$found; do \
	        known=0; for pattern in $(ECO15_CHANGED_POINTS); do case "$$point" in $$pattern) known=1;; esac; done; \
	        [ $$known = 1 ] || { echo "$$point is not a changed point"; exit 1; }; \
	    done

# RELEASE 1.6 ECO
# The same two proofs for release 1.6: its routed netlist against its RTL, and release 1.5's routed
# netlist against it, which must fail at a point that release 1.6 changes.
ECO16_EQUIV_RTL = $(shell python3 -c 'import json; print(" ".join(json.load(open("build/eco16/design.json"))["files"]))')
ECO16_CHANGED_POINTS := ahb_hrdata?[01]? u_engine.parser.* u_engine.grant_table.* u_engine.table_rst_n* \
    u_engine.operation_control.op_id* u_engine.event_counters.* u_engine.scoreboard.*

.PHONY: eco16_equiv eco16_difference

eco16_equiv: build/eco16/design.json build/eco16/synth/$(DESIGN).v
	@mkdir -p build/eco16/equiv
	$(MAKE) --no-print-directory -f tools/equiv.mk equiv EQUIV_RTL="$(ECO16_EQUIV_RTL)" EQUIV=build/eco16/equiv \
	    FLOW=build/eco16/flow EQUIV_STAGE=3_final SYNTH=build/eco16/synth EQUIV_HINTS=build/eco16/synth/$(DESIGN).stages \
	    EQUIV_NAMES="--names-like build/eco16/synth/$(DESIGN).v"

eco16_difference: build/eco16/design.json build/eco16/synth/$(DESIGN).v
	@mkdir -p build/eco16/difference
	@$(MAKE) --no-print-directory -f tools/equiv.mk equiv EQUIV_RTL="$(ECO16_EQUIV_RTL)" EQUIV=build/eco16/difference \
	    FLOW=build/eco15/flow EQUIV_STAGE=3_final SYNTH=build/eco16/synth EQUIV_HINTS=build/eco16/synth/$(DESIGN).stages \
	    EQUIV_NAMES="--names-like build/eco16/synth/$(DESIGN).v" > build/eco16/difference/make.log 2>&1; \
	    status=$$(sed -n 's/^equivalence: exit \([0-9]*\) in .*/\1/p' build/eco16/difference/make.log); \
	    found=$$(grep -ho 'Found difference for [A-Za-z]*: [^ ]*' build/eco16/difference/out/run.log | sed 's/.*: //' | sort -u); \
	    echo "equivalence: exit $$status, differences at:" $$found; \
	    if [ "$$status" != 1 ]; then echo "equivalence gave exit $$status, not 1"; exit 1; fi; \
	    [ -n "$$found" ] || { echo "no difference reported"; exit 1; }; \
	    for point in $$found; do \
	        known=0; for pattern in $(ECO16_CHANGED_POINTS); do case "$$point" in $$pattern) known=1;; esac; done; \
	        [ $$known = 1 ] || { echo "$$point is not a changed point"; exit 1; }; \
	    done

# RELEASE 1.7 ECO
# The same two proofs for release 1.7: its routed netlist against its RTL, and release 1.6's routed
# netlist against it, which must fail at a point that release 1.7 changes.
ECO17_EQUIV_RTL = $(shell python3 -c 'import json; print(" ".join(json.load(open("build/eco17/design.json"))["files"]))')
ECO17_CHANGED_POINTS := ahb_hrdata?[01]? u_engine.operation_control.* u_engine.grant_table.* u_engine.event_counters.* \
    u_cfg_cdc.*

.PHONY: eco17_equiv eco17_difference

eco17_equiv: build/eco17/design.json build/eco17/synth/$(DESIGN).v
	@mkdir -p build/eco17/equiv
	$(MAKE) --no-print-directory -f tools/equiv.mk equiv EQUIV_RTL="$(ECO17_EQUIV_RTL)" EQUIV=build/eco17/equiv \
	    FLOW=build/eco17/flow EQUIV_STAGE=3_final SYNTH=build/eco17/synth EQUIV_HINTS=build/eco17/synth/$(DESIGN).stages \
	    EQUIV_NAMES="--names-like build/eco17/synth/$(DESIGN).v"

eco17_difference: build/eco17/design.json build/eco17/synth/$(DESIGN).v
	@mkdir -p build/eco17/difference
	@$(MAKE) --no-print-directory -f tools/equiv.mk equiv EQUIV_RTL="$(ECO17_EQUIV_RTL)" EQUIV=build/eco17/difference \
	    FLOW=build/eco16/flow EQUIV_STAGE=3_final SYNTH=build/eco17/synth EQUIV_HINTS=build/eco17/synth/$(DESIGN).stages \
	    EQUIV_NAMES="--names-like build/eco17/synth/$(DESIGN).v" > build/eco17/difference/make.log 2>&1; \
	    status=$$(sed -n 's/^equivalence: exit \([0-9]*\) in .*/\1/p' build/eco17/difference/make.log); \
	    found=$$(grep -ho 'Found difference for [A-Za-z]*: [^ ]*' build/eco17/difference/out/run.log | sed 's/.*: //' | sort -u); \
	    echo "equivalence: exit $$status, differences at:" $$found; \
	    if [ "$$status" != 1 ]; then echo "equivalence gave exit $$status, not 1"; exit 1; fi; \
	    [ -n "$$found" ] || { echo "no difference reported"; exit 1; }; \
	    for point in $$found; do \
	        known=0; for pattern in $(ECO17_CHANGED_POINTS); do case "$$point" in $$pattern) known=1;; esac; done; \
	        [ $$known = 1 ] || { echo "$$point is not a changed point"; exit 1; }; \
	    done
