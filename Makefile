include flow/config.mk
include tools/tools.mk
include tools/equiv.mk
include tools/checks.mk
include tools/random_start.mk
-include formal/model.mk

export PLATFORM_DIR THREADS

RTL := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
CONSTRAINTS := constraints/func.sdc constraints/shift.sdc constraints/crossings.tcl
SYNTH := build/synth
FLOW := build/flow
CONFIG := signoff/$(DESIGN).toml

.PHONY: all versions synth place route_global clock_tree route final gds handoff handoff_reports picture small_pictures early check gate bench mutants ci FORCE $(STAGES)
.DELETE_ON_ERROR:

all: final picture

versions:
	@$(TOOL_VERSIONS)

# CONTENT DIGESTS
# A digest file is rewritten only when the content of its inputs changes, so a step reruns on a
# changed input and never on a new date alone.
define digest
@mkdir -p $(@D)
@sha256sum $(filter-out FORCE,$^) | sha256sum > $@.new
@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

# SYNTHESIS
$(SYNTH)/inputs.sha: $(RTL) tools/synth.tcl $(CONSTRAINTS) FORCE
	$(digest)

$(SYNTH)/$(DESIGN).v: $(SYNTH)/inputs.sha
	$(SYNTHESIS) $@ $(RTL) > $(SYNTH)/synth.log 2>&1 || { tail -20 $(SYNTH)/synth.log; exit 1; }
	@grep -E '^(cells|registers|area|worst slack)' $(SYNTH)/synth.log

synth: $(SYNTH)/$(DESIGN).v

# LAYOUT STAGES
# flow/NAME.tcl makes stage N_NAME from the stage before it (the netlist for the first), and
# leaves N_NAME.odb, N_NAME.def and N_NAME.log in build/flow.
script = flow/$(patsubst $(firstword $(subst _, ,$(1)))_%,%,$(1)).tcl

define stage
$(FLOW)/$(1).sha: $(2) $(SYNTH)/$(DESIGN).v flow/config.tcl $(call script,$(1)) $(CONSTRAINTS) FORCE
	$$(digest)

$(FLOW)/$(1).odb: $(FLOW)/$(1).sha
	NETLIST=$(SYNTH)/$(DESIGN).v STAGE_IN=$(2) STAGE_OUT=$(FLOW)/$(1) STAGE_SDC=constraints/func.sdc \
	    $(LAYOUT) $(call script,$(1)) > $(FLOW)/$(1).log 2>&1 || { tail -20 $(FLOW)/$(1).log; exit 1; }
	@grep -E '^slack ' $(FLOW)/$(1).log || true

$(1): $(FLOW)/$(1).odb
endef

$(foreach n,$(shell seq 1 $(words $(STAGES))),$(eval $(call stage,$(word $(n),$(STAGES)),$(if $(filter 1,$(n)),,$(FLOW)/$(word $(shell expr $(n) - 1),$(STAGES)).odb))))

place: $(FLOW)/$(PLACED).odb
route_global: $(FLOW)/$(GLOBAL_ROUTED).odb
clock_tree: $(FLOW)/$(CLOCK_TREE).odb
route: $(FLOW)/$(ROUTED).odb
final: $(FLOW)/$(FINAL).odb $(FLOW)/$(FINAL).gds

# GDS
# KLayout merges the kit's cell layouts into the final DEF.
$(FLOW)/$(FINAL).gds: $(FLOW)/$(FINAL).odb flow/stream.py
	STAGE_DEF=$(FLOW)/$(FINAL).def GDS=$@ python3 flow/stream.py > $(FLOW)/stream.log 2>&1 || { tail -20 $(FLOW)/stream.log; exit 1; }
	@tail -1 $(FLOW)/stream.log

gds: $(FLOW)/$(FINAL).gds

# EXTRACTION
# The final layout's parasitics for timing, the own checks and the hand-off come from the open
# extractor with the kit's rules, as sign-off's do.
EXTRACTED := $(FLOW)/$(FINAL)_extracted.spef

$(EXTRACTED): $(FLOW)/$(FINAL).odb flow/extract.tcl
	STAGE_DEF=$(FLOW)/$(FINAL).def SPEF=$@.tmp openroad -exit flow/extract.tcl > $(FLOW)/extract.log 2>&1 \
	    || { tail -20 $(FLOW)/extract.log; exit 1; }
	@mv $@.tmp $@

# HAND-OFF VIEWS
# GDS, abstract, netlist, parasitics, the constraints of both modes, and a timing model of the
# functional mode at each corner. The timing models come from constraints without
# set_driving_cell, and each view is written in a session of its own.
HANDOFF := build/handoff
CORNERS := ss tt ff
VIEW = NETLIST=$(SYNTH)/$(DESIGN).v STAGE_IN=$(FLOW)/$(FINAL).odb SPEF=$(EXTRACTED) HANDOFF=$(HANDOFF) \
    DESIGN=$(DESIGN) $(LAYOUT) flow/views.tcl
VIEW_INPUTS = $(FLOW)/$(FINAL).odb $(EXTRACTED) flow/views.tcl flow/config.tcl

$(HANDOFF)/timing/func.sdc: $(CONSTRAINTS)
	@mkdir -p $(@D)
	sed '/^set_driving_cell/d' constraints/func.sdc > $@
	cp constraints/crossings.tcl $(@D)/

$(HANDOFF)/$(DESIGN)_%.lib: $(VIEW_INPUTS) $(HANDOFF)/timing/func.sdc
	VIEW=liberty CORNER=$$(echo $* | tr a-z A-Z) STAGE_SDC=$(HANDOFF)/timing/func.sdc $(VIEW) > $(HANDOFF)/timing/$*.log 2>&1 \
	    || { tail -20 $(HANDOFF)/timing/$*.log; exit 1; }

$(HANDOFF)/$(DESIGN)_%.sdc: $(VIEW_INPUTS) $(CONSTRAINTS)
	@mkdir -p $(HANDOFF)/timing
	VIEW=sdc CORNER=SS MODE=$* STAGE_SDC=constraints/$*.sdc $(VIEW) > $(HANDOFF)/timing/$*.log 2>&1 \
	    || { tail -20 $(HANDOFF)/timing/$*.log; exit 1; }

$(HANDOFF)/$(DESIGN).lef $(HANDOFF)/$(DESIGN).v &: $(VIEW_INPUTS) $(CONSTRAINTS)
	@mkdir -p $(HANDOFF)/timing
	VIEW=abstract CORNER=SS STAGE_SDC=constraints/func.sdc $(VIEW) > $(HANDOFF)/timing/abstract.log 2>&1 \
	    || { tail -20 $(HANDOFF)/timing/abstract.log; exit 1; }

$(HANDOFF)/$(DESIGN).gds: $(FLOW)/$(FINAL).gds
	@mkdir -p $(@D)
	cp $< $@

$(HANDOFF)/$(DESIGN).spef: $(EXTRACTED)
	@mkdir -p $(@D)
	cp $(EXTRACTED) $@

# The Gray-bus report of the routed layout, its scan chains (each chain's clock, length and
# inversion, then its flops from scan_in) and the simulated round latency go with the views, and
# so do the source constraints, which give the reason for every exception that the written SDC
# files hold without comments.
handoff_reports: gray_bus round_latency
	@mkdir -p $(HANDOFF)/constraints
	cp $(CONSTRAINTS) $(HANDOFF)/constraints/
	cp build/checks/gray_bus/gray_bus_report.txt $(HANDOFF)/gray_bus_report.txt
	cp $(FLOW)/$(ORDERED).scan $(HANDOFF)/$(DESIGN).scan
	grep '^FIGURE round_latency_cycles' build/checks/latency/sim.log > $(HANDOFF)/round_latency.txt

handoff: $(HANDOFF)/$(DESIGN).gds $(HANDOFF)/$(DESIGN).lef $(HANDOFF)/$(DESIGN).v $(HANDOFF)/$(DESIGN).spef \
    $(HANDOFF)/$(DESIGN)_func.sdc $(HANDOFF)/$(DESIGN)_shift.sdc $(foreach corner,$(CORNERS),$(HANDOFF)/$(DESIGN)_$(corner).lib) \
    handoff_reports
	@ls -l $(filter-out handoff_reports,$^) $(HANDOFF)/gray_bus_report.txt $(HANDOFF)/round_latency.txt $(HANDOFF)/$(DESIGN).scan

# PICTURES
$(FLOW)/layout.png: $(FLOW)/$(GLOBAL_ROUTED).odb flow/picture.tcl
	QT_QPA_PLATFORM=offscreen STAGE_DEF=$(FLOW)/$(GLOBAL_ROUTED).def PICTURE=$@ CONGESTION=$(FLOW)/congestion.png \
	    openroad -gui -exit flow/picture.tcl > $(FLOW)/picture.log 2>&1 || { tail -20 $(FLOW)/picture.log; exit 1; }

$(FLOW)/routed.png: $(FLOW)/$(FINAL).odb flow/picture.tcl
	QT_QPA_PLATFORM=offscreen STAGE_DEF=$(FLOW)/$(FINAL).def PICTURE=$@ \
	    openroad -gui -exit flow/picture.tcl > $(FLOW)/routed_picture.log 2>&1 || { tail -20 $(FLOW)/routed_picture.log; exit 1; }

picture: $(FLOW)/layout.png $(FLOW)/routed.png

# The README's picture (doc/layout.png) and the pictures in runs/ are reduced copies, made with
# ImageMagick outside CI.
small_pictures: $(FLOW)/routed.png $(FLOW)/layout.png
	convert $(FLOW)/routed.png -resize 480x -colors 64 $(FLOW)/routed_480.png
	convert $(FLOW)/routed.png -resize 960x -colors 64 $(FLOW)/routed_960.png
	convert $(FLOW)/layout.png -resize 960x -colors 64 $(FLOW)/placed_960.png
	convert $(FLOW)/congestion.png -resize 700x -colors 64 $(FLOW)/congestion_700.png

# CHECKS
# The early sign-off holds the constraints and taps to the locked limits, on the placed layout
# when this netlist has reached placement and else on the netlist itself. The layout check holds
# the placed layout to the floorplan and scan rules of the plan, and must reject every layout
# under tests/cases/layout_*, each of which breaks them.
early: $(SYNTH)/$(DESIGN).v
	@if [ $(FLOW)/$(PLACED).def -nt $(SYNTH)/$(DESIGN).v ]; then layout=$(FLOW)/$(PLACED).def; \
	else layout=$(SYNTH)/$(DESIGN).v; fi; \
	echo "signoff run $(CONFIG) --early $$layout"; signoff run $(CONFIG) --early $$layout

LAYOUT_CHECK = openroad -exit scripts/check_layout.tcl

check: $(FLOW)/$(PLACED).odb $(FLOW)/$(ROUTED).odb
	LAYOUT_DEF=$(FLOW)/$(PLACED).def SCAN_REPORT=$(FLOW)/$(STITCHED).scan $(LAYOUT_CHECK)
	LAYOUT_DEF=$(FLOW)/$(ROUTED).def SCAN_REPORT=$(FLOW)/$(ORDERED).scan $(LAYOUT_CHECK)
	@for case in tests/cases/layout_*; do \
	    log=$(FLOW)/$$(basename $$case).log; \
	    LAYOUT_DEF=$$case/layout.def SCAN_REPORT=$$case/chains.scan $(LAYOUT_CHECK) > $$log 2>&1; \
	    if ! grep -q '^LAYOUT CHECK FAIL' $$log; then echo "$$case: the layout check did not reject it"; exit 1; fi; \
	    grep -h '^FAIL' $$log | sed "s|^|$$case: |"; \
	done

# LAYOUT GATE
# Router violations and negative slack of the final layout fail unless tb/pending lists them,
# under the sign-off's routing and slack checks.
PENDING := tb/pending

# The final layout is timed in both modes, one corner a session, with its extracted parasitics.
TIMING_RUNS := func_SS func_FF shift_SS shift_FF
TIMING_LOGS := $(foreach run,$(TIMING_RUNS),$(FLOW)/timing_$(run).log)

$(FLOW)/timing_%.log: $(FLOW)/$(FINAL).odb $(EXTRACTED) flow/timing.tcl $(CONSTRAINTS)
	STAGE_IN=$(FLOW)/$(FINAL).odb SPEF=$(EXTRACTED) STAGE_SDC=constraints/$(word 1,$(subst _, ,$*)).sdc \
	    CORNER=$(word 2,$(subst _, ,$*)) THREADS=2 $(LAYOUT) flow/timing.tcl > $@.tmp 2>&1 || { tail -20 $@.tmp; exit 1; }
	@mv $@.tmp $@

gate: $(FLOW)/$(FINAL).odb $(TIMING_LOGS)
	@violations=$$(grep -c '^violation type' $(FLOW)/$(ROUTED).drc || true); \
	echo "router violations: $$violations"; \
	if [ "$$violations" -gt 0 ] && ! grep -qs '^$(DESIGN):routing:' $(PENDING); then \
	    echo "router violations that $(PENDING) does not list"; exit 1; fi
	@for log in $(TIMING_LOGS); do \
	    if ! grep -q '^worst slack min' $$log || ! grep -q '^slack ' $$log; then echo "$$log: no slack report"; exit 1; fi; \
	    grep -E '^(slack|worst slack)' $$log | sed "s|^|$$(basename $$log .log): |"; \
	done
	@if awk '$$1 == "slack" && $$4 < 0 { found = 1 } END { exit !found }' $(TIMING_LOGS) \
	    && ! grep -qs '^$(DESIGN):slack:setup/' $(PENDING); then \
	    echo "negative setup slack that $(PENDING) does not list"; exit 1; fi
	@if awk '/^worst slack min/ && $$4 < 0 { found = 1 } END { exit !found }' $(TIMING_LOGS) \
	    && ! grep -qs '^$(DESIGN):slack:hold/' $(PENDING); then \
	    echo "negative hold slack that $(PENDING) does not list"; exit 1; fi

# BENCH
# The bench runs on the RTL under sign-off, with its coverage since RTL freeze; mutants follow
# once it passes.
bench:
	signoff run $(CONFIG) --only lock,design,bench,coverage

mutants: bench
	signoff run $(CONFIG) --only mutants

ci: bench mutants unit_control unit_gating unit_datapath final gate picture early check equiv

# SIGN-OFF
# The whole sign-off and our own checks on the routed layout, outside CI (about 45 minutes). Each
# own check exits non-zero on a miss, and make -k runs the rest.
OWN_CHECKS := utilization vt_share gray_bus clock_trees xcheck scan_shift

utilization: $(FLOW)/$(FINAL).odb
	python3 scripts/utilization.py --def $(FLOW)/$(FINAL).def

vt_share: $(FLOW)/$(FINAL).odb
	python3 scripts/vt_share.py $(FLOW)/$(FINAL).def

gray_bus: $(FLOW)/$(FINAL).odb $(EXTRACTED)
	python3 scripts/gray_bus_report.py --def $(FLOW)/$(FINAL).def --spef $(EXTRACTED) --out build/checks/gray_bus

clock_trees: $(FLOW)/$(FINAL).odb $(EXTRACTED)
	python3 scripts/clock_trees.py --def $(FLOW)/$(FINAL).def --spef $(EXTRACTED) --out build/checks/clock_trees

signoff: final $(OWN_CHECKS)
	signoff run $(CONFIG)

.PHONY: signoff $(OWN_CHECKS)

# REPORTS
# The run record's tables: the hold cells of the routed layout by class, with sign-off's hold
# slack and power at their sinks, sign-off's worst setup and hold endpoints in each mode, and
# power by group, unit and macro clock pin.
SIGNOFF_OUT := build/signoff/$(DESIGN)

hold_cells: $(FLOW)/$(FINAL).odb
	@mkdir -p build/checks/hold_cells
	LAYOUT_DEF=$(FLOW)/$(FINAL).def FUNC_SDC=constraints/func.sdc REPORT=build/checks/hold_cells/chains.tsv \
	    openroad -exit scripts/hold_cells.tcl > build/checks/hold_cells/chains.log 2>&1 \
	    || { tail -20 build/checks/hold_cells/chains.log; exit 1; }
	python3 scripts/hold_cells.py --chains build/checks/hold_cells/chains.tsv \
	    --power $(SIGNOFF_OUT)/power/instances.tsv --timing $(SIGNOFF_OUT)/timing

worst_paths:
	python3 scripts/worst_paths.py --timing $(SIGNOFF_OUT)/timing

# Power by sign-off's groups and by unit, and each macro clock pin's power and enable rate, from
# the last sign-off's power report and workload activity.
power_report:
	python3 scripts/power_report.py --signoff $(SIGNOFF_OUT)

.PHONY: hold_cells worst_paths power_report
