# SIMULATOR
# poppy simulates in four states, and exits 1 on $error, $fatal or a failed assertion.
SIMULATOR = poppy sim --threads 2 --build-threads 2
KIT_MODELS = $(PLATFORM_DIR)/verilog/stdcell
MACRO_MODELS = tb/macros/fakeram_256x64.sv tb/macros/fakeregfile_64x64.sv
CHECKS = build/checks

.PHONY: lint xcheck scan_shift round_latency unit_control unit_gating unit_datapath checks_bad_inputs eco13_mutants_new eco14_mutants_new eco15_mutants_new eco16_mutants_new \
    eco17_mutants_new

# LINT
# poppy's lint of the RTL with the kit's cell models, where any warning fails.
lint:
	mkdir -p $(CHECKS)/lint && $(SIMULATOR) --lint-only --check full --timescale 1ns/1ps $(RTL) $(MACRO_MODELS) \
	    $(XCHECK_CELLS) --top sucrose_cxe > $(CHECKS)/lint/lint.log 2>&1 || { cat $(CHECKS)/lint/lint.log; exit 1; }
	@if grep -i warning $(CHECKS)/lint/lint.log; then exit 1; fi
	@echo "lint: no warning"

# FOUR-STATE CHECK
# The RTL instantiates a few kit cells, which take the kit's own models.
# $(call xcheck_run,DESIGN_FILES,LOG)
XCHECK_CELLS = -v $(KIT_MODELS)/asap7sc7p5t_SEQ_RVT_TT_220101.v -v $(KIT_MODELS)/asap7sc7p5t_AO_RVT_TT_201020.v \
    -v $(KIT_MODELS)/asap7sc7p5t_INVBUF_RVT_TT_201020.v -v $(KIT_MODELS)/asap7sc7p5t_SIMPLE_RVT_TT_201020.v
xcheck_run = mkdir -p $(dir $(2)) && $(SIMULATOR) --timescale 1ns/1ps $(1) $(XCHECK_CELLS) \
    tests/xcheck/sucrose_cxe_xcheck.sv --top sucrose_cxe_xcheck > $(2) 2>&1

xcheck:
	$(call xcheck_run,$(RTL) $(MACRO_MODELS),$(CHECKS)/xcheck/sim.log) \
	    || { grep -E '^(ERROR|FATAL|FIGURE)' $(CHECKS)/xcheck/sim.log; exit 1; }
	@grep -E '^(FIGURE|xcheck)' $(CHECKS)/xcheck/sim.log

# ROUND LATENCY
# The bench's uncontended run on the RTL, whose figure is handed over with the views.
BENCH_FILES = $(MACRO_MODELS) tb/cxe_tb_pkg.sv tb/sucrose_cxe_tb.sv

round_latency:
	mkdir -p $(CHECKS)/latency && $(SIMULATOR) --timescale 1ns/1ps $(RTL) $(BENCH_FILES) $(XCHECK_CELLS) \
	    --top sucrose_cxe_tb +test=latency > $(CHECKS)/latency/sim.log 2>&1 \
	    || { grep -E '^(BENCH|ERROR|FATAL)' $(CHECKS)/latency/sim.log; exit 1; }
	@grep -q '^BENCH PASS' $(CHECKS)/latency/sim.log || { grep -E '^BENCH' $(CHECKS)/latency/sim.log; exit 1; }
	@grep -E '^(FIGURE round_latency_cycles|BENCH PASS)' $(CHECKS)/latency/sim.log

# MUTANTS OF RELEASE 1.3
# Each case removes one term of release 1.3's fix, and the bench run that it names must fail.
# The runs go side by side, so each gets one thread.
MUTANT_SIMULATOR = poppy sim --threads 1 --build-threads 1 --timescale 1ns/1ps $(XCHECK_CELLS) --top sucrose_cxe_tb

eco13_mutants_new: build/eco13/design.json
	SIMULATOR="$(MUTANT_SIMULATOR)" python3 scripts/eco13_mutants.py --design build/eco13/design.json \
	    --source build/eco13/src --mutants tests/cases/eco13_mutants.txt --work build/eco13/mutants

# MUTANTS OF RELEASE 1.4
# Each case removes or reverts one term of release 1.4's change, in the same way as for release 1.3.
eco14_mutants_new: build/eco14/design.json
	SIMULATOR="$(MUTANT_SIMULATOR)" python3 scripts/eco13_mutants.py --design build/eco14/design.json \
	    --source build/eco14/src --mutants tests/cases/eco14_mutants.txt --work build/eco14/mutants

# MUTANTS OF RELEASE 1.5
eco15_mutants_new: build/eco15/design.json
	SIMULATOR="$(MUTANT_SIMULATOR)" python3 scripts/eco13_mutants.py --design build/eco15/design.json \
	    --source build/eco15/src --mutants tests/cases/eco15_mutants.txt --work build/eco15/mutants

# MUTANTS OF RELEASE 1.6
eco16_mutants_new: build/eco16/design.json
	SIMULATOR="$(MUTANT_SIMULATOR)" python3 scripts/eco13_mutants.py --design build/eco16/design.json \
	    --source build/eco16/src --mutants tests/cases/eco16_mutants.txt --work build/eco16/mutants

# MUTANTS OF RELEASE 1.7
eco17_mutants_new: build/eco17/design.json
	SIMULATOR="$(MUTANT_SIMULATOR)" python3 scripts/eco13_mutants.py --design build/eco17/design.json \
	    --source build/eco17/src --mutants tests/cases/eco17_mutants.txt --work build/eco17/mutants

# UNIT BENCH OF THE READY-SELECT
# The script runs the RTL and the cases that must fail under the simulator given here.
unit_control:
	SIMULATOR="$(SIMULATOR)" WORK=$(CHECKS)/unit/control bash tests/unit/control/run.sh

# UNIT BENCHES OF THE SRAM CLOCK GATES
# The script runs the RTL and the cases that must fail under the simulator given here, with
# the kit's clock gate model.
unit_gating:
	SIMULATOR="$(SIMULATOR)" WORK=$(CHECKS)/unit/gating bash tests/unit/gating/run.sh

# UNIT BENCH OF THE CONFIGURATION COPY
# Release 1.4's crossing: START latency, register copy delay and STARTs at an hclk reset, on the
# patched RTL and on a copy that starts on every transfer, which must fail.
unit_config: build/eco14/design.json
	SIMULATOR="$(SIMULATOR) --timescale 1ns/1ps" SOURCE=build/eco14/src \
	    CELLS="-v $(KIT_MODELS)/asap7sc7p5t_SEQ_RVT_TT_220101.v" WORK=$(CHECKS)/unit/config bash tests/unit/config/run.sh

# UNIT BENCHES OF THE DATAPATH
# The merge array, the CRC accumulator and the framer-to-parser link, each on the RTL and on a
# bad input that it must reject, with a behavioural clock gate.
unit_datapath:
	SIMULATOR="$(SIMULATOR)" WORK=$(CHECKS)/unit/datapath bash tests/unit/datapath/run.sh

# SCAN SHIFT
# The chains are read from the last layout, whose netlist is written out for the simulator.
# $(call scan_shift_run,SOURCE,REPORT,OUT)
SCAN_DEF ?= $(FLOW)/$(lastword $(STAGES)).def
SCAN_REPORT ?= $(FLOW)/8_scan_stitch.scan
scan_shift_run = mkdir -p $(3) && python3 scripts/scan_shift.py $(1) --report $(2) --out $(3) > $(3).log 2>&1 \
    && $(SIMULATOR) -nospecify -f $(3)/files.f --top scan_shift_tb +chains=$(3)/chains.hex > $(3)/sim.log 2>&1

scan_shift:
	$(call scan_shift_run,--def $(SCAN_DEF),$(SCAN_REPORT),$(CHECKS)/scan_shift) \
	    || { cat $(CHECKS)/scan_shift.log; grep -sE '^(ERROR|FATAL|FIGURE)' $(CHECKS)/scan_shift/sim.log; exit 1; }
	@grep -E '^(FIGURE|scan_shift)' $(CHECKS)/scan_shift/sim.log

# BAD INPUTS
# Each simulation must fail on its case in tests/cases, and for the reason that the case holds.
checks_bad_inputs:
	@rm -rf $(CHECKS)/cases/xcheck.log $(CHECKS)/cases/scan_shift $(CHECKS)/cases/scan_shift.log
	@if $(call xcheck_run,tests/cases/xcheck_unreset_output.v,$(CHECKS)/cases/xcheck.log); then \
	    echo "xcheck passed tests/cases/xcheck_unreset_output.v"; exit 1; fi
	@grep -h 'xcheck: tx_last unknown' $(CHECKS)/cases/xcheck.log \
	    || { echo "xcheck failed tests/cases/xcheck_unreset_output.v for another reason"; exit 1; }
	@if $(call scan_shift_run,--netlist tests/cases/scan_two_flop_chains.v,tests/cases/scan_wrong_length.scan,$(CHECKS)/cases/scan_shift); then \
	    echo "scan shift passed tests/cases/scan_wrong_length.scan"; exit 1; fi
	@grep -sh 'scan_shift: .* wrong and' $(CHECKS)/cases/scan_shift/sim.log \
	    || { echo "scan shift failed tests/cases/scan_wrong_length.scan for another reason"; exit 1; }
