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

# CI rebuilds the layouts of releases 1.2 to 1.6, on which release 1.7's ECO stands, and holds
# their DEF and GDS to the recorded digests; their own checks run in their sign-off targets.
ci: bench mutants unit_control unit_gating unit_datapath unit_config final gate picture early check equiv \
    eco_final eco13_final eco14_final eco15_final eco16_final release_digests formal_col_mixed formal_col_mixed_bad_input \
    eco17_bench eco17_checks eco17_mutants_new eco17_final eco17_spares eco17_gate eco17_check eco17_patterns \
    eco17_equiv eco17_difference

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

# RELEASE 1.2 ECO
# A functional ECO on the final layout of release 1.1, which the rules above rebuild. make applies
# the patches in eco/ to a copy of the RTL and the bench, synthesizes the patched RTL, cuts from
# it the cones of the changed read-data bits and carries them into the layout with the revision's
# tie cells and the spare cells. The ECO's stages leave their databases in build/eco/flow.
ECO := build/eco
ECO_SRC := $(ECO)/src
ECO_FLOW := $(ECO)/flow
ECO_PATCHES := eco/rtl.patch eco/tb.patch
ECO_CONFIG := signoff/$(DESIGN)_eco.toml
ECO_PORTS := $(foreach bit,$(shell seq 0 15),ahb_hrdata[$(bit)])
ECO_LEFS := $(foreach vt,L SL R,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
    $(PLATFORM_DIR)/lef/fakeram_256x64.lef $(PLATFORM_DIR)/lef/fakeregfile_64x64.lef
ECO_RTL = $(shell python3 -c 'import json; print(" ".join(json.load(open("$(ECO)/design.json"))["files"]))')

.PHONY: eco_source eco_synth eco eco_final

# PATCHED SOURCES
$(ECO)/src.sha: design.json $(RTL) $(wildcard tb/*.sv tb/macros/*.sv) $(ECO_PATCHES) eco/design.py FORCE
	$(digest)

$(ECO)/design.json: $(ECO)/src.sha
	rm -rf $(ECO_SRC) && mkdir -p $(ECO_SRC) && cp -r rtl tb design.json $(ECO_SRC)/
	for patch in $(ECO_PATCHES); do patch -d $(ECO_SRC) -p1 -s < $$patch || exit 1; done
	python3 eco/design.py $(ECO_SRC) > $@

eco_source: $(ECO)/design.json

# SYNTHESIS OF THE PATCHED RTL
$(ECO)/synth/inputs.sha: $(ECO)/src.sha $(ECO)/design.json tools/synth_eco.tcl $(CONSTRAINTS) FORCE
	$(digest)

$(ECO)/synth/$(DESIGN).v: $(ECO)/synth/inputs.sha
	$(ECO_SYNTHESIS) $@ $(ECO_RTL) > $(ECO)/synth/synth.log 2>&1 || { tail -20 $(ECO)/synth/synth.log; exit 1; }
	@grep -E '^(cells|registers|area|worst slack)' $(ECO)/synth/synth.log

eco_synth: $(ECO)/synth/$(DESIGN).v

# CONES AND SPARE SITES
$(ECO)/cone.tcl: $(ECO)/synth/$(DESIGN).v scripts/eco_cone.py
	python3 scripts/eco_cone.py $< $(addprefix --port ,$(ECO_PORTS)) --keep u_ahb_regs.u_revision. \
	    $(addprefix --lef ,$(ECO_LEFS)) > $@.tmp
	@mv $@.tmp $@

$(ECO)/spare_sites.tsv: $(FLOW)/$(FINAL).odb scripts/spare_sites.py
	@mkdir -p $(@D)
	python3 scripts/spare_sites.py --def $(FLOW)/$(FINAL).def > $@.tmp
	@mv $@.tmp $@

# LAYOUT
# The patch stage starts from release 1.1's final database; fill and the final stage then run the
# scripts of release 1.1 on it.
$(ECO_FLOW)/1_patch.sha: $(FLOW)/$(FINAL).odb $(ECO)/cone.tcl $(ECO)/spare_sites.tsv eco/layout.tcl flow/config.tcl \
    $(CONSTRAINTS) FORCE
	$(digest)

$(ECO_FLOW)/1_patch.odb: $(ECO_FLOW)/1_patch.sha
	ECO_CONE=$(ECO)/cone.tcl SPARE_SITES=$(ECO)/spare_sites.tsv STAGE_IN=$(FLOW)/$(FINAL).odb STAGE_OUT=$(ECO_FLOW)/1_patch \
	    STAGE_SDC=constraints/func.sdc $(LAYOUT) eco/layout.tcl > $(ECO_FLOW)/1_patch.log 2>&1 \
	    || { tail -20 $(ECO_FLOW)/1_patch.log; exit 1; }
	@grep -E '^(eco:|slack )' $(ECO_FLOW)/1_patch.log || true

$(ECO_FLOW)/2_fill.sha: $(ECO_FLOW)/1_patch.odb flow/fill.tcl flow/config.tcl $(CONSTRAINTS) FORCE
	$(digest)

$(ECO_FLOW)/2_fill.odb: $(ECO_FLOW)/2_fill.sha
	STAGE_IN=$(ECO_FLOW)/1_patch.odb STAGE_OUT=$(ECO_FLOW)/2_fill STAGE_SDC=constraints/func.sdc \
	    $(LAYOUT) flow/fill.tcl > $(ECO_FLOW)/2_fill.log 2>&1 || { tail -20 $(ECO_FLOW)/2_fill.log; exit 1; }

$(ECO_FLOW)/3_final.sha: $(ECO_FLOW)/2_fill.odb flow/final.tcl flow/config.tcl $(CONSTRAINTS) FORCE
	$(digest)

$(ECO_FLOW)/3_final.odb: $(ECO_FLOW)/3_final.sha
	STAGE_IN=$(ECO_FLOW)/2_fill.odb STAGE_OUT=$(ECO_FLOW)/3_final STAGE_SDC=constraints/func.sdc \
	    $(LAYOUT) flow/final.tcl > $(ECO_FLOW)/3_final.log 2>&1 || { tail -20 $(ECO_FLOW)/3_final.log; exit 1; }
	@grep -E '^slack ' $(ECO_FLOW)/3_final.log || true

$(ECO_FLOW)/3_final.gds: $(ECO_FLOW)/3_final.odb flow/stream.py
	STAGE_DEF=$(ECO_FLOW)/3_final.def GDS=$@ python3 flow/stream.py > $(ECO_FLOW)/stream.log 2>&1 \
	    || { tail -20 $(ECO_FLOW)/stream.log; exit 1; }
	@tail -1 $(ECO_FLOW)/stream.log

eco: $(ECO_FLOW)/1_patch.odb
eco_final: $(ECO_FLOW)/3_final.odb $(ECO_FLOW)/3_final.gds

# CHECKS OF THE ECO
# The lint, four-state and round-latency checks on the patched RTL and bench; the spare coverage
# and the revision's tie cells on the ECO layout, both of which must fail on release 1.1's
# layout, as it has neither; the patched bench and its coverage under sign-off.
ECO_BENCH_FILES = $(MACRO_MODELS) $(ECO_SRC)/tb/cxe_tb_pkg.sv $(ECO_SRC)/tb/sucrose_cxe_tb.sv
ECO_EXTRACTED := $(ECO_FLOW)/3_final_extracted.spef

.PHONY: eco_checks eco_spares eco_bench eco_mutants eco_gate eco_check eco_own_checks signoff_eco

eco_checks: $(ECO)/design.json
	$(MAKE) --no-print-directory lint xcheck round_latency RTL="$(ECO_RTL)" CHECKS=$(ECO)/checks \
	    BENCH_FILES="$(ECO_BENCH_FILES)"

eco_spares: $(ECO_FLOW)/3_final.odb $(ECO)/design.json
	python3 scripts/spare_coverage.py --def $(ECO_FLOW)/3_final.def
	python3 scripts/revision_ties.py --def $(ECO_FLOW)/3_final.def --rtl $(ECO_SRC)/rtl/cxe_ahb_regs.sv
	@if python3 scripts/spare_coverage.py --def $(FLOW)/$(FINAL).def > $(ECO)/spares_release_1_1.log 2>&1; then \
	    echo "the spare coverage check passed release 1.1's layout, which has no spares"; exit 1; fi
	@tail -1 $(ECO)/spares_release_1_1.log
	@if python3 scripts/revision_ties.py --def $(FLOW)/$(FINAL).def --rtl $(ECO_SRC)/rtl/cxe_ahb_regs.sv \
	    > $(ECO)/ties_release_1_1.log 2>&1; then \
	    echo "the revision tie check passed release 1.1's layout, which has no revision ties"; exit 1; fi
	@tail -1 $(ECO)/ties_release_1_1.log

eco_bench: $(ECO)/design.json
	signoff run $(ECO_CONFIG) --only lock,design,bench,coverage --out build/signoff/eco_bench

eco_mutants: eco_bench
	signoff run $(ECO_CONFIG) --only mutants --out build/signoff/eco_mutants

# The floorplan and scan rules of the layout check hold for the ECO's routed layout too. Its
# spare flops with set and reset count among the synchronizer flops, none of which may be in a
# chain.
eco_check: $(ECO_FLOW)/3_final.odb
	LAYOUT_DEF=$(ECO_FLOW)/1_patch.def SCAN_REPORT=$(SCAN_REPORT) $(LAYOUT_CHECK)

# LAYOUT GATE OF THE ECO
# As for release 1.1: router violations and negative slack of the ECO layout fail unless the
# pending list names them.
$(ECO_EXTRACTED): $(ECO_FLOW)/3_final.odb flow/extract.tcl
	STAGE_DEF=$(ECO_FLOW)/3_final.def SPEF=$@.tmp openroad -exit flow/extract.tcl > $(ECO_FLOW)/extract.log 2>&1 \
	    || { tail -20 $(ECO_FLOW)/extract.log; exit 1; }
	@mv $@.tmp $@

ECO_TIMING_LOGS := $(foreach run,$(TIMING_RUNS),$(ECO_FLOW)/timing_$(run).log)

$(ECO_FLOW)/timing_%.log: $(ECO_FLOW)/3_final.odb $(ECO_EXTRACTED) flow/timing.tcl $(CONSTRAINTS)
	STAGE_IN=$(ECO_FLOW)/3_final.odb SPEF=$(ECO_EXTRACTED) STAGE_SDC=constraints/$(word 1,$(subst _, ,$*)).sdc \
	    CORNER=$(word 2,$(subst _, ,$*)) THREADS=2 $(LAYOUT) flow/timing.tcl > $@.tmp 2>&1 || { tail -20 $@.tmp; exit 1; }
	@mv $@.tmp $@

eco_gate: $(ECO_FLOW)/3_final.odb $(ECO_TIMING_LOGS)
	@violations=$$(grep -c '^violation type' $(ECO_FLOW)/1_patch.drc || true); \
	echo "router violations: $$violations"; \
	if [ "$$violations" -gt 0 ] && ! grep -qs '^$(DESIGN)-eco:routing:' $(PENDING); then \
	    echo "router violations that $(PENDING) does not list"; exit 1; fi
	@for log in $(ECO_TIMING_LOGS); do \
	    if ! grep -q '^worst slack min' $$log || ! grep -q '^slack ' $$log; then echo "$$log: no slack report"; exit 1; fi; \
	    grep -E '^(slack|worst slack)' $$log | sed "s|^|eco $$(basename $$log .log): |"; \
	done
	@if awk '$$1 == "slack" && $$4 < 0 { found = 1 } END { exit !found }' $(ECO_TIMING_LOGS) \
	    && ! grep -qs '^$(DESIGN)-eco:slack:setup/' $(PENDING); then \
	    echo "negative setup slack that $(PENDING) does not list"; exit 1; fi
	@if awk '/^worst slack min/ && $$4 < 0 { found = 1 } END { exit !found }' $(ECO_TIMING_LOGS) \
	    && ! grep -qs '^$(DESIGN)-eco:slack:hold/' $(PENDING); then \
	    echo "negative hold slack that $(PENDING) does not list"; exit 1; fi

# SIGN-OFF OF THE ECO
# Our own checks on the ECO layout, as for release 1.1, and the whole sign-off of its
# configuration (SIGNOFF_FLAGS=--record renews its row of runs/signoff.csv).
eco_own_checks: $(ECO_FLOW)/3_final.odb $(ECO_EXTRACTED)
	python3 scripts/utilization.py --def $(ECO_FLOW)/3_final.def
	python3 scripts/vt_share.py $(ECO_FLOW)/3_final.def
	python3 scripts/gray_bus_report.py --def $(ECO_FLOW)/3_final.def --spef $(ECO_EXTRACTED) --out $(ECO)/checks/gray_bus
	python3 scripts/clock_trees.py --def $(ECO_FLOW)/3_final.def --spef $(ECO_EXTRACTED) --out $(ECO)/checks/clock_trees
	$(MAKE) --no-print-directory scan_shift SCAN_DEF=$(ECO_FLOW)/3_final.def CHECKS=$(ECO)/checks

signoff_eco: eco_final eco_spares eco_checks eco_own_checks
	signoff run $(ECO_CONFIG) $(SIGNOFF_FLAGS)

# HAND-OFF VIEWS OF THE ECO
# The same views as for release 1.1, written from the ECO layout into build/eco/handoff, each in
# a session of its own. The scan chains are release 1.1's, which the ECO leaves as they are.
ECO_HANDOFF := $(ECO)/handoff
ECO_VIEW = NETLIST=$(ECO)/synth/$(DESIGN).v STAGE_IN=$(ECO_FLOW)/3_final.odb SPEF=$(ECO_EXTRACTED) \
    HANDOFF=$(ECO_HANDOFF) DESIGN=$(DESIGN) $(LAYOUT) flow/views.tcl
ECO_VIEW_INPUTS = $(ECO_FLOW)/3_final.odb $(ECO_EXTRACTED) flow/views.tcl flow/config.tcl

.PHONY: eco_handoff

$(ECO_HANDOFF)/timing/func.sdc: $(CONSTRAINTS)
	@mkdir -p $(@D)
	sed '/^set_driving_cell/d' constraints/func.sdc > $@
	cp constraints/crossings.tcl $(@D)/

$(ECO_HANDOFF)/$(DESIGN)_%.lib: $(ECO_VIEW_INPUTS) $(ECO_HANDOFF)/timing/func.sdc
	VIEW=liberty CORNER=$$(echo $* | tr a-z A-Z) STAGE_SDC=$(ECO_HANDOFF)/timing/func.sdc $(ECO_VIEW) \
	    > $(ECO_HANDOFF)/timing/$*.log 2>&1 || { tail -20 $(ECO_HANDOFF)/timing/$*.log; exit 1; }

$(ECO_HANDOFF)/$(DESIGN)_%.sdc: $(ECO_VIEW_INPUTS) $(CONSTRAINTS)
	@mkdir -p $(ECO_HANDOFF)/timing
	VIEW=sdc CORNER=SS MODE=$* STAGE_SDC=constraints/$*.sdc $(ECO_VIEW) > $(ECO_HANDOFF)/timing/$*.log 2>&1 \
	    || { tail -20 $(ECO_HANDOFF)/timing/$*.log; exit 1; }

$(ECO_HANDOFF)/$(DESIGN).lef $(ECO_HANDOFF)/$(DESIGN).v &: $(ECO_VIEW_INPUTS) $(CONSTRAINTS)
	@mkdir -p $(ECO_HANDOFF)/timing
	VIEW=abstract CORNER=SS STAGE_SDC=constraints/func.sdc $(ECO_VIEW) > $(ECO_HANDOFF)/timing/abstract.log 2>&1 \
	    || { tail -20 $(ECO_HANDOFF)/timing/abstract.log; exit 1; }

$(ECO_HANDOFF)/$(DESIGN).gds: $(ECO_FLOW)/3_final.gds
	@mkdir -p $(@D)
	cp $< $@

$(ECO_HANDOFF)/$(DESIGN).spef: $(ECO_EXTRACTED)
	@mkdir -p $(@D)
	cp $< $@

eco_handoff: $(ECO_HANDOFF)/$(DESIGN).gds $(ECO_HANDOFF)/$(DESIGN).lef $(ECO_HANDOFF)/$(DESIGN).v \
    $(ECO_HANDOFF)/$(DESIGN).spef $(ECO_HANDOFF)/$(DESIGN)_func.sdc $(ECO_HANDOFF)/$(DESIGN)_shift.sdc \
    $(foreach corner,$(CORNERS),$(ECO_HANDOFF)/$(DESIGN)_$(corner).lib) eco_own_checks eco_checks
	@mkdir -p $(ECO_HANDOFF)/constraints
	cp $(CONSTRAINTS) $(ECO_HANDOFF)/constraints/
	cp $(ECO)/checks/gray_bus/gray_bus_report.txt $(ECO_HANDOFF)/gray_bus_report.txt
	cp $(FLOW)/$(ORDERED).scan $(ECO_HANDOFF)/$(DESIGN).scan
	grep '^FIGURE round_latency_cycles' $(ECO)/checks/latency/sim.log > $(ECO_HANDOFF)/round_latency.txt
	@ls -l $(ECO_HANDOFF)

# PICTURE OF THE ECO
$(ECO_FLOW)/routed.png: $(ECO_FLOW)/3_final.odb flow/picture.tcl
	QT_QPA_PLATFORM=offscreen STAGE_DEF=$(ECO_FLOW)/3_final.def PICTURE=$@ \
	    openroad -gui -exit flow/picture.tcl > $(ECO_FLOW)/routed_picture.log 2>&1 || { tail -20 $(ECO_FLOW)/routed_picture.log; exit 1; }

eco_picture: $(ECO_FLOW)/routed.png
	convert $< -resize 480x -colors 64 $(ECO_FLOW)/routed_480.png
	convert $< -resize 960x -colors 64 $(ECO_FLOW)/routed_960.png

.PHONY: eco_picture

# RELEASE 1.3 ECO
# A metal-only ECO on the final layout of release 1.2, which the rules above rebuild. make applies
# release 1.3's patches after release 1.2's to a copy of the RTL and the bench and synthesizes the
# result for the equivalence proof. The layout stages wire the spare cells that eco/metal_1_3.tcl
# names, route the changed nets in a session where every other net's wires are held, and splice
# those nets' wires into the patched layout. No cell is added, removed, moved or resized.
ECO13 := build/eco13
ECO13_SRC := $(ECO13)/src
ECO13_FLOW := $(ECO13)/flow
ECO13_PLAN := eco/metal_1_3.tcl
ECO13_PATCHES := $(ECO_PATCHES) eco/rtl_1_3.patch eco/tb_1_3.patch
ECO13_CONFIG := signoff/$(DESIGN)_eco13.toml
ECO13_RTL = $(shell python3 -c 'import json; print(" ".join(json.load(open("$(ECO13)/design.json"))["files"]))')

.PHONY: eco13_source eco13_synth eco13 eco13_final

# PATCHED SOURCES
$(ECO13)/src.sha: design.json $(RTL) $(wildcard tb/*.sv tb/macros/*.sv) $(ECO13_PATCHES) eco/design.py FORCE
	$(digest)

$(ECO13)/design.json: $(ECO13)/src.sha
	rm -rf $(ECO13_SRC) && mkdir -p $(ECO13_SRC) && cp -r rtl tb design.json $(ECO13_SRC)/
	for patch in $(ECO13_PATCHES); do patch -d $(ECO13_SRC) -p1 -s < $$patch || exit 1; done
	python3 eco/design.py $(ECO13_SRC) > $@

eco13_source: $(ECO13)/design.json

# SYNTHESIS OF THE PATCHED RTL
# Its netlist is not placed. Sign-off compares the ECO's netlist with it, and its stages are the
# hints of the equivalence proof.
$(ECO13)/synth/inputs.sha: $(ECO13)/src.sha $(ECO13)/design.json tools/synth_eco.tcl $(CONSTRAINTS) FORCE
	$(digest)

$(ECO13)/synth/$(DESIGN).v: $(ECO13)/synth/inputs.sha
	$(ECO_SYNTHESIS) $@ $(ECO13_RTL) > $(ECO13)/synth/synth.log 2>&1 || { tail -20 $(ECO13)/synth/synth.log; exit 1; }
	@grep -E '^(cells|registers|area|worst slack)' $(ECO13)/synth/synth.log

eco13_synth: $(ECO13)/synth/$(DESIGN).v

# LAYOUT
# 1_patch changes connections only and lists the nets that change and the spares used; 2_route
# routes those nets with every other net held as fixed wiring; 3_splice.def is the patched layout
# with their new wires; 4_final is that layout read back, written as database, DEF and netlist, and
# extracted.
$(ECO13_FLOW)/1_patch.sha: $(ECO_FLOW)/3_final.odb $(ECO13_PLAN) eco/metal_patch.tcl flow/config.tcl $(CONSTRAINTS) FORCE
	$(digest)

$(ECO13_FLOW)/1_patch.odb: $(ECO13_FLOW)/1_patch.sha
	ECO_PLAN=$(ECO13_PLAN) STAGE_IN=$(ECO_FLOW)/3_final.odb STAGE_OUT=$(ECO13_FLOW)/1_patch STAGE_SDC=constraints/func.sdc \
	    $(LAYOUT) eco/metal_patch.tcl > $(ECO13_FLOW)/1_patch.log 2>&1 || { tail -20 $(ECO13_FLOW)/1_patch.log; exit 1; }
	@grep -E '^eco:' $(ECO13_FLOW)/1_patch.log

$(ECO13_FLOW)/2_route.sha: $(ECO13_FLOW)/1_patch.odb eco/metal_route.tcl flow/config.tcl $(CONSTRAINTS) FORCE
	$(digest)

$(ECO13_FLOW)/2_route.def: $(ECO13_FLOW)/2_route.sha
	ECO_NETS=$(ECO13_FLOW)/1_patch.nets.tsv STAGE_IN=$(ECO13_FLOW)/1_patch.odb STAGE_OUT=$(ECO13_FLOW)/2_route \
	    STAGE_SDC=constraints/func.sdc $(LAYOUT) eco/metal_route.tcl > $(ECO13_FLOW)/2_route.log 2>&1 \
	    || { tail -20 $(ECO13_FLOW)/2_route.log; exit 1; }
	@grep -E '^eco:' $(ECO13_FLOW)/2_route.log

$(ECO13_FLOW)/3_splice.def: $(ECO13_FLOW)/2_route.def scripts/def_splice.py
	python3 scripts/def_splice.py --start $(ECO_FLOW)/3_final.def --patched $(ECO13_FLOW)/1_patch.def \
	    --routed $(ECO13_FLOW)/2_route.def --nets $(ECO13_FLOW)/1_patch.nets.tsv --out $@.tmp
	@mv $@.tmp $@

$(ECO13_FLOW)/4_final.odb: $(ECO13_FLOW)/3_splice.def eco/metal_final.tcl flow/config.tcl $(CONSTRAINTS)
	STAGE_DEF=$< STAGE_OUT=$(ECO13_FLOW)/4_final STAGE_SDC=constraints/func.sdc $(LAYOUT) eco/metal_final.tcl \
	    > $(ECO13_FLOW)/4_final.log 2>&1 || { tail -20 $(ECO13_FLOW)/4_final.log; exit 1; }
	@grep -E '^slack ' $(ECO13_FLOW)/4_final.log || true

$(ECO13_FLOW)/4_final.gds: $(ECO13_FLOW)/4_final.odb flow/stream.py
	STAGE_DEF=$(ECO13_FLOW)/4_final.def GDS=$@ python3 flow/stream.py > $(ECO13_FLOW)/stream.log 2>&1 \
	    || { tail -20 $(ECO13_FLOW)/stream.log; exit 1; }
	@tail -1 $(ECO13_FLOW)/stream.log

eco13: $(ECO13_FLOW)/1_patch.odb
eco13_final: $(ECO13_FLOW)/4_final.odb $(ECO13_FLOW)/4_final.gds

# CHECKS OF THE ECO
# Lint, four-state and round latency on the patched RTL; the spares and the revision's ties, whose
# check must fail on release 1.2's layout, where bit 0 is still on its tie-low cell; the layers of
# the GDS, where a moved cell must fail the comparison.
ECO13_BENCH_FILES = $(MACRO_MODELS) $(ECO13_SRC)/tb/cxe_tb_pkg.sv $(ECO13_SRC)/tb/sucrose_cxe_tb.sv
ECO13_EXTRACTED := $(ECO13_FLOW)/4_final_extracted.spef
ECO13_FROZEN_LAYERS := base V0 V7 M8 V8 M9

.PHONY: eco13_checks eco13_spares eco13_layers eco13_layers_bad_input eco13_bench eco13_mutants eco13_gate \
    eco13_check eco13_own_checks signoff_eco13

eco13_checks: $(ECO13)/design.json
	$(MAKE) --no-print-directory lint xcheck round_latency RTL="$(ECO13_RTL)" CHECKS=$(ECO13)/checks \
	    BENCH_FILES="$(ECO13_BENCH_FILES)"

eco13_spares: $(ECO13_FLOW)/4_final.odb $(ECO13)/design.json
	python3 scripts/spare_coverage.py --def $(ECO13_FLOW)/4_final.def --used $(ECO13_FLOW)/1_patch.spares.tsv
	python3 scripts/revision_ties.py --def $(ECO13_FLOW)/4_final.def --rtl $(ECO13_SRC)/rtl/cxe_ahb_regs.sv
	@if python3 scripts/revision_ties.py --def $(ECO_FLOW)/3_final.def --rtl $(ECO13_SRC)/rtl/cxe_ahb_regs.sv \
	    > $(ECO13)/ties_release_1_2.log 2>&1; then \
	    echo "the revision tie check passed release 1.2's layout against revision 0x0003"; exit 1; fi
	@tail -1 $(ECO13)/ties_release_1_2.log

eco13_layers: $(ECO13_FLOW)/4_final.gds $(ECO_FLOW)/3_final.gds
	python3 scripts/gds_layers.py --before $(ECO_FLOW)/3_final.gds --after $(ECO13_FLOW)/4_final.gds \
	    --frozen $(ECO13_FROZEN_LAYERS) --out $(ECO13)/layers.tsv

eco13_layers_bad_input: $(ECO_FLOW)/3_final.gds
	python3 scripts/gds_move_cell.py --input $(ECO_FLOW)/3_final.gds --output $(ECO13)/moved_cell.gds
	@if python3 scripts/gds_layers.py --before $(ECO_FLOW)/3_final.gds --after $(ECO13)/moved_cell.gds \
	    --frozen $(ECO13_FROZEN_LAYERS) > $(ECO13)/layers_moved_cell.log 2>&1; then \
	    echo "the layer comparison passed a GDS with a moved cell"; exit 1; fi
	@grep -E '^(FAIL|moved)' $(ECO13)/layers_moved_cell.log

eco13_bench: $(ECO13)/design.json $(ECO13)/synth/$(DESIGN).v
	signoff run $(ECO13_CONFIG) --only lock,design,bench,coverage --out build/signoff/eco13_bench

eco13_mutants: eco13_bench
	signoff run $(ECO13_CONFIG) --only mutants --out build/signoff/eco13_mutants

eco13_check: $(ECO13_FLOW)/4_final.odb
	LAYOUT_DEF=$(ECO13_FLOW)/4_final.def SCAN_REPORT=$(SCAN_REPORT) $(LAYOUT_CHECK)

# LAYOUT GATE OF THE ECO
$(ECO13_EXTRACTED): $(ECO13_FLOW)/4_final.odb flow/extract.tcl
	STAGE_DEF=$(ECO13_FLOW)/4_final.def SPEF=$@.tmp openroad -exit flow/extract.tcl > $(ECO13_FLOW)/extract.log 2>&1 \
	    || { tail -20 $(ECO13_FLOW)/extract.log; exit 1; }
	@mv $@.tmp $@

ECO13_TIMING_LOGS := $(foreach run,$(TIMING_RUNS),$(ECO13_FLOW)/timing_$(run).log)

$(ECO13_FLOW)/timing_%.log: $(ECO13_FLOW)/4_final.odb $(ECO13_EXTRACTED) flow/timing.tcl $(CONSTRAINTS)
	STAGE_IN=$(ECO13_FLOW)/4_final.odb SPEF=$(ECO13_EXTRACTED) STAGE_SDC=constraints/$(word 1,$(subst _, ,$*)).sdc \
	    CORNER=$(word 2,$(subst _, ,$*)) THREADS=2 $(LAYOUT) flow/timing.tcl > $@.tmp 2>&1 || { tail -20 $@.tmp; exit 1; }
	@mv $@.tmp $@

eco13_gate: $(ECO13_FLOW)/4_final.odb $(ECO13_TIMING_LOGS)
	@test -f $(ECO13_FLOW)/2_route.drc || { echo "no router report"; exit 1; }
	@violations=$$(grep -c '^violation type' $(ECO13_FLOW)/2_route.drc || true); \
	echo "router violations: $$violations"; \
	if [ "$$violations" -gt 0 ] && ! grep -qs '^$(DESIGN)-eco13:routing:' $(PENDING); then \
	    echo "router violations that $(PENDING) does not list"; exit 1; fi
	@for log in $(ECO13_TIMING_LOGS); do \
	    if ! grep -q '^worst slack min' $$log || ! grep -q '^slack ' $$log; then echo "$$log: no slack report"; exit 1; fi; \
	    grep -E '^(slack|worst slack)' $$log | sed "s|^|eco13 $$(basename $$log .log): |"; \
	done
	@if awk '$$1 == "slack" && $$4 < 0 { found = 1 } END { exit !found }' $(ECO13_TIMING_LOGS) \
	    && ! grep -qs '^$(DESIGN)-eco13:slack:setup/' $(PENDING); then \
	    echo "negative setup slack that $(PENDING) does not list"; exit 1; fi
	@if awk '/^worst slack min/ && $$4 < 0 { found = 1 } END { exit !found }' $(ECO13_TIMING_LOGS) \
	    && ! grep -qs '^$(DESIGN)-eco13:slack:hold/' $(PENDING); then \
	    echo "negative hold slack that $(PENDING) does not list"; exit 1; fi

# SIGN-OFF OF THE ECO
eco13_own_checks: $(ECO13_FLOW)/4_final.odb $(ECO13_EXTRACTED)
	python3 scripts/utilization.py --def $(ECO13_FLOW)/4_final.def
	python3 scripts/vt_share.py $(ECO13_FLOW)/4_final.def
	python3 scripts/gray_bus_report.py --def $(ECO13_FLOW)/4_final.def --spef $(ECO13_EXTRACTED) --out $(ECO13)/checks/gray_bus
	python3 scripts/clock_trees.py --def $(ECO13_FLOW)/4_final.def --spef $(ECO13_EXTRACTED) --out $(ECO13)/checks/clock_trees
	$(MAKE) --no-print-directory scan_shift SCAN_DEF=$(ECO13_FLOW)/4_final.def CHECKS=$(ECO13)/checks

signoff_eco13: eco13_synth eco13_final eco13_spares eco13_checks eco13_mutants_new eco13_own_checks eco13_layers \
    eco13_layers_bad_input
	signoff run $(ECO13_CONFIG) $(SIGNOFF_FLAGS)

# PICTURE OF THE ECO
$(ECO13_FLOW)/routed.png: $(ECO13_FLOW)/4_final.odb flow/picture.tcl
	QT_QPA_PLATFORM=offscreen STAGE_DEF=$(ECO13_FLOW)/4_final.def PICTURE=$@ \
	    openroad -gui -exit flow/picture.tcl > $(ECO13_FLOW)/routed_picture.log 2>&1 || { tail -20 $(ECO13_FLOW)/routed_picture.log; exit 1; }

.PHONY: eco13_picture
eco13_picture: $(ECO13_FLOW)/routed.png
	convert $< -resize 480x -colors 64 $(ECO13_FLOW)/routed_480.png
	convert $< -resize 960x -colors 64 $(ECO13_FLOW)/routed_960.png

# TIMING OF THE CHANGED PATHS
.PHONY: eco13_paths
eco13_paths: $(ECO13_FLOW)/4_final.odb $(ECO13_EXTRACTED) $(ECO_EXTRACTED) scripts/eco_paths.tcl scripts/eco_paths.py
	@mkdir -p $(ECO13)/checks/paths
	for corner in SS FF; do \
	    STAGE_IN=$(ECO13_FLOW)/4_final.odb SPEF=$(ECO13_EXTRACTED) CORNER=$$corner THREADS=2 ECO_PLAN=$(ECO13_PLAN) \
	    ECO_SPARES=$(ECO13_FLOW)/1_patch.spares.tsv ECO_NETS=$(ECO13_FLOW)/1_patch.nets.tsv REPORT=$(ECO13)/checks/paths/$$corner.tsv \
	    $(LAYOUT) scripts/eco_paths.tcl > $(ECO13)/checks/paths/$$corner.log 2>&1 \
	    || { tail -20 $(ECO13)/checks/paths/$$corner.log; exit 1; }; \
	done
	for corner in SS FF; do \
	    STAGE_IN=$(ECO_FLOW)/3_final.odb SPEF=$(ECO_EXTRACTED) CORNER=$$corner THREADS=2 ECO_PLAN=$(ECO13_PLAN) BEFORE=1 \
	    ECO_SPARES=$(ECO13_FLOW)/1_patch.spares.tsv ECO_NETS=$(ECO13_FLOW)/1_patch.nets.tsv REPORT=$(ECO13)/checks/paths/before_$$corner.tsv \
	    $(LAYOUT) scripts/eco_paths.tcl > $(ECO13)/checks/paths/before_$$corner.log 2>&1 \
	    || { tail -20 $(ECO13)/checks/paths/before_$$corner.log; exit 1; }; \
	done
	python3 scripts/eco_paths.py --after $(ECO13)/checks/paths/SS.tsv $(ECO13)/checks/paths/FF.tsv \
	    --before $(ECO13)/checks/paths/before_SS.tsv $(ECO13)/checks/paths/before_FF.tsv

# HAND-OFF VIEWS OF RELEASE 1.3
# The same views as for release 1.2, written from the release 1.3 layout into build/eco13/handoff,
# each in a session of its own. The scan chains are release 1.1's, which neither ECO changes.
ECO13_HANDOFF := $(ECO13)/handoff
ECO13_VIEW = NETLIST=$(ECO13)/synth/$(DESIGN).v STAGE_IN=$(ECO13_FLOW)/4_final.odb SPEF=$(ECO13_EXTRACTED) \
    HANDOFF=$(ECO13_HANDOFF) DESIGN=$(DESIGN) $(LAYOUT) flow/views.tcl
ECO13_VIEW_INPUTS = $(ECO13_FLOW)/4_final.odb $(ECO13_EXTRACTED) flow/views.tcl flow/config.tcl

.PHONY: eco13_handoff

$(ECO13_HANDOFF)/timing/func.sdc: $(CONSTRAINTS)
	@mkdir -p $(@D)
	sed '/^set_driving_cell/d' constraints/func.sdc > $@
	cp constraints/crossings.tcl $(@D)/

$(ECO13_HANDOFF)/$(DESIGN)_%.lib: $(ECO13_VIEW_INPUTS) $(ECO13_HANDOFF)/timing/func.sdc
	VIEW=liberty CORNER=$$(echo $* | tr a-z A-Z) STAGE_SDC=$(ECO13_HANDOFF)/timing/func.sdc $(ECO13_VIEW) \
	    > $(ECO13_HANDOFF)/timing/$*.log 2>&1 || { tail -20 $(ECO13_HANDOFF)/timing/$*.log; exit 1; }

$(ECO13_HANDOFF)/$(DESIGN)_%.sdc: $(ECO13_VIEW_INPUTS) $(CONSTRAINTS)
	@mkdir -p $(ECO13_HANDOFF)/timing
	VIEW=sdc CORNER=SS MODE=$* STAGE_SDC=constraints/$*.sdc $(ECO13_VIEW) > $(ECO13_HANDOFF)/timing/$*.log 2>&1 \
	    || { tail -20 $(ECO13_HANDOFF)/timing/$*.log; exit 1; }

$(ECO13_HANDOFF)/$(DESIGN).lef $(ECO13_HANDOFF)/$(DESIGN).v &: $(ECO13_VIEW_INPUTS) $(CONSTRAINTS)
	@mkdir -p $(ECO13_HANDOFF)/timing
	VIEW=abstract CORNER=SS STAGE_SDC=constraints/func.sdc $(ECO13_VIEW) > $(ECO13_HANDOFF)/timing/abstract.log 2>&1 \
	    || { tail -20 $(ECO13_HANDOFF)/timing/abstract.log; exit 1; }

$(ECO13_HANDOFF)/$(DESIGN).gds: $(ECO13_FLOW)/4_final.gds
	@mkdir -p $(@D)
	cp $< $@

$(ECO13_HANDOFF)/$(DESIGN).spef: $(ECO13_EXTRACTED)
	@mkdir -p $(@D)
	cp $< $@

eco13_handoff: $(ECO13_HANDOFF)/$(DESIGN).gds $(ECO13_HANDOFF)/$(DESIGN).lef $(ECO13_HANDOFF)/$(DESIGN).v \
    $(ECO13_HANDOFF)/$(DESIGN).spef $(ECO13_HANDOFF)/$(DESIGN)_func.sdc $(ECO13_HANDOFF)/$(DESIGN)_shift.sdc \
    $(foreach corner,$(CORNERS),$(ECO13_HANDOFF)/$(DESIGN)_$(corner).lib) eco13_own_checks eco13_checks
	@mkdir -p $(ECO13_HANDOFF)/constraints
	cp $(CONSTRAINTS) $(ECO13_HANDOFF)/constraints/
	cp $(ECO13)/checks/gray_bus/gray_bus_report.txt $(ECO13_HANDOFF)/gray_bus_report.txt
	cp $(FLOW)/$(ORDERED).scan $(ECO13_HANDOFF)/$(DESIGN).scan
	grep '^FIGURE round_latency_cycles' $(ECO13)/checks/latency/sim.log > $(ECO13_HANDOFF)/round_latency.txt
	@ls -l $(ECO13_HANDOFF)

# DRC WINDOWS OVER THE CHANGED NETS
# How much of the rerouted wiring lies in the windows that the last whole sign-off's DRC sampled.
.PHONY: eco13_drc_windows
eco13_drc_windows: $(ECO13_FLOW)/4_final.odb
	python3 scripts/drc_windows.py --drc build/signoff/$(DESIGN)-eco13/drc --def $(ECO13_FLOW)/4_final.def \
	    --nets $(ECO13_FLOW)/1_patch.nets.tsv

# RELEASE 1.4 ECO
# A functional ECO on the final layout of release 1.3, which the rules above rebuild. make applies
# release 1.4's patches after release 1.3's to a copy of the RTL and the bench and synthesizes the
# result. The endpoints whose logic differs from release 1.3's synthesis get their cones from the
# new netlist, new registers come with theirs, the revision moves by its tie cells, and groups of
# stronger spares go in; fill and the final stage then run as for release 1.2.
ECO14 := build/eco14
ECO14_SRC := $(ECO14)/src
ECO14_FLOW := $(ECO14)/flow
ECO14_PATCHES := $(ECO13_PATCHES) eco/rtl_1_4.patch eco/tb_1_4.patch
ECO14_CONFIG := signoff/$(DESIGN)_eco14.toml
ECO14_RTL = $(shell python3 -c 'import json; print(" ".join(json.load(open("$(ECO14)/design.json"))["files"]))')
ECO_LIBS := $(foreach vt,LVT SLVT RVT,$(foreach group,AO_$(vt)_SS_nldm_211120.lib.gz INVBUF_$(vt)_SS_nldm_220122.lib.gz \
    OA_$(vt)_SS_nldm_211120.lib.gz SIMPLE_$(vt)_SS_nldm_211120.lib.gz,$(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_$(group)))
ECO14_SETUP_MARGIN := 20
ECO14_NEAR := u_engine.scoreboard.:4 u_engine.grant_table.:4 u_engine.parser.:3

.PHONY: eco14_source eco14_synth eco14 eco14_final

# PATCHED SOURCES
$(ECO14)/src.sha: design.json $(RTL) $(wildcard tb/*.sv tb/macros/*.sv) $(ECO14_PATCHES) eco/design.py FORCE
	$(digest)

$(ECO14)/design.json: $(ECO14)/src.sha
	rm -rf $(ECO14_SRC) && mkdir -p $(ECO14_SRC) && cp -r rtl tb design.json $(ECO14_SRC)/
	for patch in $(ECO14_PATCHES); do patch -d $(ECO14_SRC) -p1 -s < $$patch || exit 1; done
	python3 eco/design.py $(ECO14_SRC) > $@

eco14_source: $(ECO14)/design.json

# SYNTHESIS OF THE PATCHED RTL
$(ECO14)/synth/inputs.sha: $(ECO14)/src.sha $(ECO14)/design.json tools/synth_eco.tcl $(CONSTRAINTS) FORCE
	$(digest)

$(ECO14)/synth/$(DESIGN).v: $(ECO14)/synth/inputs.sha
	$(ECO_SYNTHESIS) $@ $(ECO14_RTL) > $(ECO14)/synth/synth.log 2>&1 || { tail -20 $(ECO14)/synth/synth.log; exit 1; }
	@grep -E '^(cells|registers|area|worst slack)' $(ECO14)/synth/synth.log

eco14_synth: $(ECO14)/synth/$(DESIGN).v

# CHANGED ENDPOINTS, CONES AND SPARE SITES
$(ECO14)/endpoints.tsv: $(ECO13)/synth/$(DESIGN).v $(ECO14)/synth/$(DESIGN).v scripts/eco_endpoints.py scripts/eco_cone.py
	python3 scripts/eco_endpoints.py --old $(ECO13)/synth/$(DESIGN).v --new $(ECO14)/synth/$(DESIGN).v \
	    --ties u_ahb_regs.u_revision. $(addprefix --lef ,$(ECO_LEFS)) $(addprefix --lib ,$(ECO_LIBS)) > $@.tmp
	@mv $@.tmp $@

# The cones are cut against release 1.3's routed netlist: what it already computes is reused,
# and a net that one new gate can replace takes the changed logic behind it. The scan outputs,
# which the patched RTL ties low, stay as the chains drive them.
$(ECO14)/cone.tcl: $(ECO14)/endpoints.tsv $(ECO13_FLOW)/4_final.odb scripts/eco_cone.py
	python3 scripts/eco_cone.py $(ECO14)/synth/$(DESIGN).v --endpoints $< --ties u_ahb_regs.u_revision. \
	    --prefix eco14_ --skip 'scan_out*' --partial --match $(ECO13_FLOW)/4_final.v $(addprefix --lef ,$(ECO_LEFS)) \
	    $(addprefix --lib ,$(ECO_LIBS)) > $@.tmp 2> $(ECO14)/cone.log || { cat $(ECO14)/cone.log; exit 1; }
	@cat $(ECO14)/cone.log
	@mv $@.tmp $@

$(ECO14)/spare_sites.tsv: $(ECO)/spare_sites.tsv $(ECO13_FLOW)/4_final.odb scripts/strong_spare_sites.py
	python3 scripts/strong_spare_sites.py --sites $(ECO)/spare_sites.tsv --def $(ECO13_FLOW)/4_final.def --first 62 \
	    $(addprefix --near ,$(ECO14_NEAR)) > $@.tmp
	@mv $@.tmp $@

# LAYOUT
$(ECO14_FLOW)/1_patch.sha: $(ECO13_FLOW)/4_final.odb $(ECO14)/cone.tcl $(ECO14)/spare_sites.tsv eco/functional.tcl \
    $(ECO14_REPAIR_HOOK) flow/config.tcl $(CONSTRAINTS) FORCE
	$(digest)

$(ECO14_FLOW)/1_patch.odb: $(ECO14_FLOW)/1_patch.sha
	ECO_PREFIX=eco14_ ECO_CONE=$(ECO14)/cone.tcl SPARE_SITES=$(ECO14)/spare_sites.tsv SETUP_MARGIN=$(ECO14_SETUP_MARGIN) REPAIR_HOOK=$(ECO14_REPAIR_HOOK) \
	    STAGE_IN=$(ECO13_FLOW)/4_final.odb STAGE_OUT=$(ECO14_FLOW)/1_patch STAGE_SDC=constraints/func.sdc \
	    $(LAYOUT) eco/functional.tcl > $(ECO14_FLOW)/1_patch.log 2>&1 || { tail -20 $(ECO14_FLOW)/1_patch.log; exit 1; }
	@grep -E '^(eco:|slack )' $(ECO14_FLOW)/1_patch.log || true

$(ECO14_FLOW)/2_fill.sha: $(ECO14_FLOW)/1_patch.odb flow/fill.tcl flow/config.tcl $(CONSTRAINTS) FORCE
	$(digest)

$(ECO14_FLOW)/2_fill.odb: $(ECO14_FLOW)/2_fill.sha
	STAGE_IN=$(ECO14_FLOW)/1_patch.odb STAGE_OUT=$(ECO14_FLOW)/2_fill STAGE_SDC=constraints/func.sdc \
	    $(LAYOUT) flow/fill.tcl > $(ECO14_FLOW)/2_fill.log 2>&1 || { tail -20 $(ECO14_FLOW)/2_fill.log; exit 1; }

$(ECO14_FLOW)/3_final.sha: $(ECO14_FLOW)/2_fill.odb flow/final.tcl flow/config.tcl $(CONSTRAINTS) FORCE
	$(digest)

$(ECO14_FLOW)/3_final.odb: $(ECO14_FLOW)/3_final.sha
	STAGE_IN=$(ECO14_FLOW)/2_fill.odb STAGE_OUT=$(ECO14_FLOW)/3_final STAGE_SDC=constraints/func.sdc \
	    $(LAYOUT) flow/final.tcl > $(ECO14_FLOW)/3_final.log 2>&1 || { tail -20 $(ECO14_FLOW)/3_final.log; exit 1; }
	@grep -E '^slack ' $(ECO14_FLOW)/3_final.log || true

$(ECO14_FLOW)/3_final.gds: $(ECO14_FLOW)/3_final.odb flow/stream.py
	STAGE_DEF=$(ECO14_FLOW)/3_final.def GDS=$@ python3 flow/stream.py > $(ECO14_FLOW)/stream.log 2>&1 \
	    || { tail -20 $(ECO14_FLOW)/stream.log; exit 1; }
	@tail -1 $(ECO14_FLOW)/stream.log

eco14: $(ECO14_FLOW)/1_patch.odb
eco14_final: $(ECO14_FLOW)/3_final.odb $(ECO14_FLOW)/3_final.gds

# CHECKS OF THE ECO
# Lint, four-state and round latency on the patched RTL; every spare kind, old and new, and the
# revision's ties, whose check must fail on release 1.3's layout; the patched bench.
ECO14_BENCH_FILES = $(MACRO_MODELS) $(ECO14_SRC)/tb/cxe_tb_pkg.sv $(ECO14_SRC)/tb/sucrose_cxe_tb.sv
ECO14_EXTRACTED := $(ECO14_FLOW)/3_final_extracted.spef

.PHONY: eco14_checks eco14_spares eco14_bench eco14_mutants eco14_gate eco14_check eco14_own_checks signoff_eco14

eco14_checks: $(ECO14)/design.json
	$(MAKE) --no-print-directory lint xcheck round_latency RTL="$(ECO14_RTL)" CHECKS=$(ECO14)/checks \
	    BENCH_FILES="$(ECO14_BENCH_FILES)"

eco14_spares: $(ECO14_FLOW)/3_final.odb $(ECO14)/design.json
	python3 scripts/spare_coverage.py --strong --def $(ECO14_FLOW)/3_final.def --used $(ECO14_FLOW)/1_patch.spares.tsv
	python3 scripts/revision_ties.py --def $(ECO14_FLOW)/3_final.def --rtl $(ECO14_SRC)/rtl/cxe_ahb_regs.sv
	@if python3 scripts/revision_ties.py --def $(ECO13_FLOW)/4_final.def --rtl $(ECO14_SRC)/rtl/cxe_ahb_regs.sv \
	    > $(ECO14)/ties_release_1_3.log 2>&1; then \
	    echo "the revision tie check passed release 1.3's layout against revision 0x0004"; exit 1; fi
	@tail -1 $(ECO14)/ties_release_1_3.log
	@if python3 scripts/spare_coverage.py --strong --def $(ECO13_FLOW)/4_final.def > $(ECO14)/spares_release_1_3.log 2>&1; then \
	    echo "the spare coverage check passed release 1.3's layout, which has no stronger spares"; exit 1; fi
	@tail -1 $(ECO14)/spares_release_1_3.log

eco14_bench: $(ECO14)/design.json $(ECO14)/synth/$(DESIGN).v
	signoff run $(ECO14_CONFIG) --only lock,design,bench,coverage --out build/signoff/eco14_bench

eco14_mutants: eco14_bench
	signoff run $(ECO14_CONFIG) --only mutants --out build/signoff/eco14_mutants

eco14_check: $(ECO14_FLOW)/3_final.odb
	UNSCANNED=eco/unscanned_1_4.txt LAYOUT_DEF=$(ECO14_FLOW)/1_patch.def SCAN_REPORT=$(SCAN_REPORT) $(LAYOUT_CHECK)

# EXCLUSIVE COLUMN FLAGS
# The parser qualifies its start column with !col_mixed, which changes nothing while the deskew
# stage never raises col_start and col_mixed together. Yosys proves that on the patched deskew
# stage by induction. The step holds from any state, so the zero start only serves the base case.
# The bad input also marks a full start column mixed, and its proof must find a counterexample.
DESKEW_PROOF := $(ECO14)/checks/formal

# $(call deskew_proof,DESKEW_SOURCE,LOG)
deskew_proof = yosys -q -l $(2) -p 'read_slang $(ECO14_SRC)/rtl/cxe_pkg.sv $(1) formal/clock_gate_stub.sv \
    formal/deskew_exclusive.sv --top deskew_exclusive; proc; flatten; opt; \
    sat -set-init-zero -tempinduct -maxsteps 8 -prove start_and_mixed 0 -verify -show-inputs' > /dev/null 2>&1

.PHONY: formal_col_mixed formal_col_mixed_bad_input

formal_col_mixed: $(ECO14)/design.json
	@mkdir -p $(DESKEW_PROOF)
	@$(call deskew_proof,$(ECO14_SRC)/rtl/cxe_deskew.sv,$(DESKEW_PROOF)/col_mixed.log) \
	    || { grep -E '^(ERROR|SAT temporal)' $(DESKEW_PROOF)/col_mixed.log; exit 1; }
	@grep -q '^Induction step proven: SUCCESS' $(DESKEW_PROOF)/col_mixed.log \
	    || { echo "formal_col_mixed: no induction proof in $(DESKEW_PROOF)/col_mixed.log"; exit 1; }
	@echo "formal_col_mixed: col_start and col_mixed are never raised together"

formal_col_mixed_bad_input: $(ECO14)/design.json
	@mkdir -p $(DESKEW_PROOF)
	@sed 's/col_mixed <= take && ((|start && !(&start)) || |error_block);/col_mixed <= take \&\& (|start || |error_block);/' \
	    $(ECO14_SRC)/rtl/cxe_deskew.sv > $(DESKEW_PROOF)/cxe_deskew_bad.sv
	@grep -qF 'col_mixed <= take && (|start || |error_block);' $(DESKEW_PROOF)/cxe_deskew_bad.sv \
	    || { echo "formal_col_mixed_bad_input: the col_mixed line was not found"; exit 1; }
	@if $(call deskew_proof,$(DESKEW_PROOF)/cxe_deskew_bad.sv,$(DESKEW_PROOF)/col_mixed_bad_input.log); then \
	    echo "formal_col_mixed_bad_input: the proof passed a deskew stage that marks full start columns mixed"; exit 1; fi
	@grep -h '^SAT temporal induction proof finished - model found for base case: FAIL' \
	    $(DESKEW_PROOF)/col_mixed_bad_input.log \
	    || { echo "formal_col_mixed_bad_input: the proof failed for another reason"; exit 1; }

# LAYOUT GATE OF THE ECO
$(ECO14_EXTRACTED): $(ECO14_FLOW)/3_final.odb flow/extract.tcl
	STAGE_DEF=$(ECO14_FLOW)/3_final.def SPEF=$@.tmp openroad -exit flow/extract.tcl > $(ECO14_FLOW)/extract.log 2>&1 \
	    || { tail -20 $(ECO14_FLOW)/extract.log; exit 1; }
	@mv $@.tmp $@

ECO14_TIMING_LOGS := $(foreach run,$(TIMING_RUNS),$(ECO14_FLOW)/timing_$(run).log)

$(ECO14_FLOW)/timing_%.log: $(ECO14_FLOW)/3_final.odb $(ECO14_EXTRACTED) flow/timing.tcl $(CONSTRAINTS)
	STAGE_IN=$(ECO14_FLOW)/3_final.odb SPEF=$(ECO14_EXTRACTED) STAGE_SDC=constraints/$(word 1,$(subst _, ,$*)).sdc \
	    CORNER=$(word 2,$(subst _, ,$*)) THREADS=2 $(LAYOUT) flow/timing.tcl > $@.tmp 2>&1 || { tail -20 $@.tmp; exit 1; }
	@mv $@.tmp $@

eco14_gate: $(ECO14_FLOW)/3_final.odb $(ECO14_TIMING_LOGS)
	@test -f $(ECO14_FLOW)/1_patch.drc || { echo "no router report"; exit 1; }
	@violations=$$(grep -c '^violation type' $(ECO14_FLOW)/1_patch.drc || true); \
	echo "router violations: $$violations"; \
	if [ "$$violations" -gt 0 ] && ! grep -qs '^$(DESIGN)-eco14:routing:' $(PENDING); then \
	    echo "router violations that $(PENDING) does not list"; exit 1; fi
	@for log in $(ECO14_TIMING_LOGS); do \
	    if ! grep -q '^worst slack min' $$log || ! grep -q '^slack ' $$log; then echo "$$log: no slack report"; exit 1; fi; \
	    grep -E '^(slack|worst slack)' $$log | sed "s|^|eco14 $$(basename $$log .log): |"; \
	done
	@if awk '$$1 == "slack" && $$4 < 0 { found = 1 } END { exit !found }' $(ECO14_TIMING_LOGS) \
	    && ! grep -qs '^$(DESIGN)-eco14:slack:setup/' $(PENDING); then \
	    echo "negative setup slack that $(PENDING) does not list"; exit 1; fi
	@if awk '/^worst slack min/ && $$4 < 0 { found = 1 } END { exit !found }' $(ECO14_TIMING_LOGS) \
	    && ! grep -qs '^$(DESIGN)-eco14:slack:hold/' $(PENDING); then \
	    echo "negative hold slack that $(PENDING) does not list"; exit 1; fi

# SIGN-OFF OF THE ECO
eco14_own_checks: $(ECO14_FLOW)/3_final.odb $(ECO14_EXTRACTED)
	python3 scripts/utilization.py --def $(ECO14_FLOW)/3_final.def
	python3 scripts/vt_share.py $(ECO14_FLOW)/3_final.def
	python3 scripts/gray_bus_report.py --def $(ECO14_FLOW)/3_final.def --spef $(ECO14_EXTRACTED) --out $(ECO14)/checks/gray_bus
	python3 scripts/clock_trees.py --def $(ECO14_FLOW)/3_final.def --spef $(ECO14_EXTRACTED) --out $(ECO14)/checks/clock_trees
	$(MAKE) --no-print-directory scan_shift SCAN_DEF=$(ECO14_FLOW)/3_final.def CHECKS=$(ECO14)/checks

signoff_eco14: eco14_synth eco14_final eco14_spares eco14_checks eco14_mutants_new eco14_check eco14_own_checks \
    formal_col_mixed formal_col_mixed_bad_input
	signoff run $(ECO14_CONFIG) $(SIGNOFF_FLAGS)

# PICTURE OF THE ECO
$(ECO14_FLOW)/routed.png: $(ECO14_FLOW)/3_final.odb flow/picture.tcl
	QT_QPA_PLATFORM=offscreen STAGE_DEF=$(ECO14_FLOW)/3_final.def PICTURE=$@ \
	    openroad -gui -exit flow/picture.tcl > $(ECO14_FLOW)/routed_picture.log 2>&1 || { tail -20 $(ECO14_FLOW)/routed_picture.log; exit 1; }

.PHONY: eco14_picture
eco14_picture: $(ECO14_FLOW)/routed.png
	convert $< -resize 960x -colors 64 $(ECO14_FLOW)/routed_960.png

# TIMING OF THE CHANGED PATHS
# The worst setup at SS and hold at FF of each changed end, before (release 1.3's layout) and
# after the ECO.
.PHONY: eco14_paths
eco14_paths: $(ECO14_FLOW)/3_final.odb $(ECO14_EXTRACTED) $(ECO13_EXTRACTED) scripts/eco14_paths.tcl
	@mkdir -p $(ECO14)/checks/paths
	for corner in SS FF; do \
	    STAGE_IN=$(ECO14_FLOW)/3_final.odb SPEF=$(ECO14_EXTRACTED) CORNER=$$corner THREADS=2 ECO_CONE=$(ECO14)/cone.tcl \
	    STAGE_SDC=constraints/func.sdc REPORT=$(ECO14)/checks/paths/after_$$corner.tsv $(LAYOUT) scripts/eco14_paths.tcl \
	    > $(ECO14)/checks/paths/after_$$corner.log 2>&1 || { tail -20 $(ECO14)/checks/paths/after_$$corner.log; exit 1; }; \
	    STAGE_IN=$(ECO13_FLOW)/4_final.odb SPEF=$(ECO13_EXTRACTED) CORNER=$$corner THREADS=2 ECO_CONE=$(ECO14)/cone.tcl \
	    STAGE_SDC=constraints/func.sdc REPORT=$(ECO14)/checks/paths/before_$$corner.tsv $(LAYOUT) scripts/eco14_paths.tcl \
	    > $(ECO14)/checks/paths/before_$$corner.log 2>&1 || { tail -20 $(ECO14)/checks/paths/before_$$corner.log; exit 1; }; \
	done
	@for corner in SS FF; do paste $(ECO14)/checks/paths/before_$$corner.tsv $(ECO14)/checks/paths/after_$$corner.tsv \
	    | awk -F'\t' 'NR > 1 { printf "%-60s %s %s before %8s after %8s\n", $$1, $$3, $$4, $$5, $$11 }'; done

# DIGESTS OF THE RELEASES
# The final DEF and GDS of releases 1.1 to 1.6, as this checkout rebuilds them, against the
# committed record; a release whose files differ must be signed off again.
RELEASE_FILES := 1.1 $(FLOW)/$(FINAL).def 1.1 $(FLOW)/$(FINAL).gds 1.2 $(ECO_FLOW)/3_final.def 1.2 $(ECO_FLOW)/3_final.gds \
    1.3 $(ECO13_FLOW)/4_final.def 1.3 $(ECO13_FLOW)/4_final.gds 1.4 $(ECO14_FLOW)/3_final.def 1.4 $(ECO14_FLOW)/3_final.gds \
    1.5 build/eco15/flow/3_final.def 1.5 build/eco15/flow/3_final.gds 1.6 build/eco16/flow/3_final.def \
    1.6 build/eco16/flow/3_final.gds
RELEASE_DIGEST_ARGS = $(shell set -- $(RELEASE_FILES); while [ $$# -gt 0 ]; do echo "--file $$1 $$2"; shift 2; done)

.PHONY: release_digests release_digests_record
release_digests: $(filter build/%,$(RELEASE_FILES)) scripts/release_digests.py
	python3 scripts/release_digests.py $(RELEASE_DIGEST_ARGS) --record runs/release_digests.tsv

release_digests_record: $(filter build/%,$(RELEASE_FILES)) scripts/release_digests.py
	python3 scripts/release_digests.py $(RELEASE_DIGEST_ARGS) > runs/release_digests.tsv.body
	@echo "runs/release_digests.tsv.body written; put the record's header over it"

# HAND-OFF VIEWS OF RELEASE 1.4
# The same views as for release 1.3, written from the release 1.4 layout into build/eco14/handoff,
# each corner in a session of its own. The scan chains are release 1.1's, which no ECO changes;
# the flops that release 1.4 adds outside them are listed beside the scan report.
ECO14_HANDOFF := $(ECO14)/handoff
ECO14_VIEW = NETLIST=$(ECO14)/synth/$(DESIGN).v STAGE_IN=$(ECO14_FLOW)/3_final.odb SPEF=$(ECO14_EXTRACTED) \
    HANDOFF=$(ECO14_HANDOFF) DESIGN=$(DESIGN) $(LAYOUT) flow/views.tcl
ECO14_VIEW_INPUTS = $(ECO14_FLOW)/3_final.odb $(ECO14_EXTRACTED) flow/views.tcl flow/config.tcl

.PHONY: eco14_handoff

$(ECO14_HANDOFF)/timing/func.sdc: $(CONSTRAINTS)
	@mkdir -p $(@D)
	sed '/^set_driving_cell/d' constraints/func.sdc > $@
	cp constraints/crossings.tcl $(@D)/

$(ECO14_HANDOFF)/$(DESIGN)_%.lib: $(ECO14_VIEW_INPUTS) $(ECO14_HANDOFF)/timing/func.sdc
	VIEW=liberty CORNER=$$(echo $* | tr a-z A-Z) STAGE_SDC=$(ECO14_HANDOFF)/timing/func.sdc $(ECO14_VIEW) \
	    > $(ECO14_HANDOFF)/timing/$*.log 2>&1 || { tail -20 $(ECO14_HANDOFF)/timing/$*.log; exit 1; }

$(ECO14_HANDOFF)/$(DESIGN)_%.sdc: $(ECO14_VIEW_INPUTS) $(CONSTRAINTS)
	@mkdir -p $(ECO14_HANDOFF)/timing
	VIEW=sdc CORNER=SS MODE=$* STAGE_SDC=constraints/$*.sdc $(ECO14_VIEW) > $(ECO14_HANDOFF)/timing/$*.log 2>&1 \
	    || { tail -20 $(ECO14_HANDOFF)/timing/$*.log; exit 1; }

$(ECO14_HANDOFF)/$(DESIGN).lef $(ECO14_HANDOFF)/$(DESIGN).v &: $(ECO14_VIEW_INPUTS) $(CONSTRAINTS)
	@mkdir -p $(ECO14_HANDOFF)/timing
	VIEW=abstract CORNER=SS STAGE_SDC=constraints/func.sdc $(ECO14_VIEW) > $(ECO14_HANDOFF)/timing/abstract.log 2>&1 \
	    || { tail -20 $(ECO14_HANDOFF)/timing/abstract.log; exit 1; }

$(ECO14_HANDOFF)/$(DESIGN).gds: $(ECO14_FLOW)/3_final.gds
	@mkdir -p $(@D)
	cp $< $@

$(ECO14_HANDOFF)/$(DESIGN).spef: $(ECO14_EXTRACTED)
	@mkdir -p $(@D)
	cp $< $@

eco14_handoff: $(ECO14_HANDOFF)/$(DESIGN).gds $(ECO14_HANDOFF)/$(DESIGN).lef $(ECO14_HANDOFF)/$(DESIGN).v \
    $(ECO14_HANDOFF)/$(DESIGN).spef $(ECO14_HANDOFF)/$(DESIGN)_func.sdc $(ECO14_HANDOFF)/$(DESIGN)_shift.sdc \
    $(foreach corner,$(CORNERS),$(ECO14_HANDOFF)/$(DESIGN)_$(corner).lib) eco14_own_checks eco14_checks
	@mkdir -p $(ECO14_HANDOFF)/constraints
	cp $(CONSTRAINTS) $(ECO14_HANDOFF)/constraints/
	cp $(ECO14)/checks/gray_bus/gray_bus_report.txt $(ECO14_HANDOFF)/gray_bus_report.txt
	cp $(FLOW)/$(ORDERED).scan $(ECO14_HANDOFF)/$(DESIGN).scan
	cp eco/unscanned_1_4.txt $(ECO14_HANDOFF)/$(DESIGN).unscanned
	grep '^FIGURE round_latency_cycles' $(ECO14)/checks/latency/sim.log > $(ECO14_HANDOFF)/round_latency.txt
	@ls -l $(ECO14_HANDOFF)

# DRC WINDOWS OVER THE CHANGED NETS
.PHONY: eco14_drc_windows
eco14_drc_windows: $(ECO14_FLOW)/3_final.odb
	python3 scripts/drc_windows.py --drc build/signoff/$(DESIGN)-eco14/drc --def $(ECO14_FLOW)/3_final.def \
	    --nets $(ECO14_FLOW)/1_patch.nets.tsv

# RELEASE 1.5 ECO
# A functional ECO on the final layout of release 1.4, which the rules above rebuild, made in the
# same way as release 1.4's: make applies release 1.5's patches after release 1.4's to a copy of
# the RTL and the bench, the endpoints whose logic differs from release 1.4's synthesis get their
# cones from the new netlist, and the revision moves by its tie cells. No spares are added.
ECO15 := build/eco15
ECO15_SRC := $(ECO15)/src
ECO15_FLOW := $(ECO15)/flow
ECO15_PATCHES := $(ECO14_PATCHES) eco/rtl_1_5.patch eco/tb_1_5.patch
ECO15_CONFIG := signoff/$(DESIGN)_eco15.toml
ECO15_RTL = $(shell python3 -c 'import json; print(" ".join(json.load(open("$(ECO15)/design.json"))["files"]))')
ECO15_SETUP_MARGIN := 20
ECO15_CUT_SALTS := cut1 cut2 cut3
ECO15_SALTS := one two three four

.PHONY: eco15_source eco15_synth eco15 eco15_final

# PATCHED SOURCES
$(ECO15)/src.sha: design.json $(RTL) $(wildcard tb/*.sv tb/macros/*.sv) $(ECO15_PATCHES) eco/design.py FORCE
	$(digest)

$(ECO15)/design.json: $(ECO15)/src.sha
	rm -rf $(ECO15_SRC) && mkdir -p $(ECO15_SRC) && cp -r rtl tb design.json $(ECO15_SRC)/
	for patch in $(ECO15_PATCHES); do patch -d $(ECO15_SRC) -p1 -s < $$patch || exit 1; done
	python3 eco/design.py $(ECO15_SRC) > $@

eco15_source: $(ECO15)/design.json

# SYNTHESIS OF THE PATCHED RTL
$(ECO15)/synth/inputs.sha: $(ECO15)/src.sha $(ECO15)/design.json tools/synth_eco.tcl $(CONSTRAINTS) FORCE
	$(digest)

$(ECO15)/synth/$(DESIGN).v: $(ECO15)/synth/inputs.sha
	$(ECO_SYNTHESIS) $@ $(ECO15_RTL) > $(ECO15)/synth/synth.log 2>&1 || { tail -20 $(ECO15)/synth/synth.log; exit 1; }
	@grep -E '^(cells|registers|area|worst slack)' $(ECO15)/synth/synth.log

eco15_synth: $(ECO15)/synth/$(DESIGN).v

# CHANGED ENDPOINTS, CONES AND SPARE SITES
$(ECO15)/endpoints.tsv: $(ECO14)/synth/$(DESIGN).v $(ECO15)/synth/$(DESIGN).v scripts/eco_endpoints.py scripts/eco_cone.py
	python3 scripts/eco_endpoints.py --old $(ECO14)/synth/$(DESIGN).v --new $(ECO15)/synth/$(DESIGN).v \
	    --ties u_ahb_regs.u_revision. $(addprefix --lef ,$(ECO_LEFS)) $(addprefix --lib ,$(ECO_LIBS)) > $@.tmp
	@mv $@.tmp $@

# The cones are cut against release 1.4's routed netlist: what it already computes is reused,
# and a net that one new gate can replace takes the changed logic behind it. Three more sets of
# patterns find the endpoints whose change only a rare input shows (the scrub pointer's carry, for
# one), which then get cones of their own. The scan outputs, which the patched RTL ties low, stay
# as the chains drive them.
$(ECO15)/cone.tcl: $(ECO15)/endpoints.tsv $(ECO14_FLOW)/3_final.odb scripts/eco_cone.py
	python3 scripts/eco_cone.py $(ECO15)/synth/$(DESIGN).v --endpoints $< --ties u_ahb_regs.u_revision. \
	    --prefix eco15_ --skip 'scan_out*' --partial $(addprefix --extra-salt ,$(ECO15_CUT_SALTS)) \
	    --match $(ECO14_FLOW)/3_final.v $(addprefix --lef ,$(ECO_LEFS)) \
	    $(addprefix --lib ,$(ECO_LIBS)) > $@.tmp 2> $(ECO15)/cone.log || { cat $(ECO15)/cone.log; exit 1; }
	@cat $(ECO15)/cone.log
	@mv $@.tmp $@

$(ECO15)/spare_sites.tsv:
	@mkdir -p $(@D)
	echo "# release 1.5 adds no spare group" > $@

# LAYOUT
$(ECO15_FLOW)/1_patch.sha: $(ECO14_FLOW)/3_final.odb $(ECO15)/cone.tcl $(ECO15)/spare_sites.tsv eco/functional.tcl \
    $(ECO15_REPAIR_HOOK) flow/config.tcl $(CONSTRAINTS) FORCE
	$(digest)

$(ECO15_FLOW)/1_patch.odb: $(ECO15_FLOW)/1_patch.sha
	ECO_PREFIX=eco15_ ECO_CONE=$(ECO15)/cone.tcl SPARE_SITES=$(ECO15)/spare_sites.tsv SETUP_MARGIN=$(ECO15_SETUP_MARGIN) REPAIR_HOOK=$(ECO15_REPAIR_HOOK) \
	    STAGE_IN=$(ECO14_FLOW)/3_final.odb STAGE_OUT=$(ECO15_FLOW)/1_patch STAGE_SDC=constraints/func.sdc \
	    $(LAYOUT) eco/functional.tcl > $(ECO15_FLOW)/1_patch.log 2>&1 || { tail -20 $(ECO15_FLOW)/1_patch.log; exit 1; }
	@grep -E '^(eco:|slack )' $(ECO15_FLOW)/1_patch.log || true

$(ECO15_FLOW)/2_fill.sha: $(ECO15_FLOW)/1_patch.odb flow/fill.tcl flow/config.tcl $(CONSTRAINTS) FORCE
	$(digest)

$(ECO15_FLOW)/2_fill.odb: $(ECO15_FLOW)/2_fill.sha
	STAGE_IN=$(ECO15_FLOW)/1_patch.odb STAGE_OUT=$(ECO15_FLOW)/2_fill STAGE_SDC=constraints/func.sdc \
	    $(LAYOUT) flow/fill.tcl > $(ECO15_FLOW)/2_fill.log 2>&1 || { tail -20 $(ECO15_FLOW)/2_fill.log; exit 1; }

$(ECO15_FLOW)/3_final.sha: $(ECO15_FLOW)/2_fill.odb flow/final.tcl flow/config.tcl $(CONSTRAINTS) FORCE
	$(digest)

$(ECO15_FLOW)/3_final.odb: $(ECO15_FLOW)/3_final.sha
	STAGE_IN=$(ECO15_FLOW)/2_fill.odb STAGE_OUT=$(ECO15_FLOW)/3_final STAGE_SDC=constraints/func.sdc \
	    $(LAYOUT) flow/final.tcl > $(ECO15_FLOW)/3_final.log 2>&1 || { tail -20 $(ECO15_FLOW)/3_final.log; exit 1; }
	@grep -E '^slack ' $(ECO15_FLOW)/3_final.log || true

$(ECO15_FLOW)/3_final.gds: $(ECO15_FLOW)/3_final.odb flow/stream.py
	STAGE_DEF=$(ECO15_FLOW)/3_final.def GDS=$@ python3 flow/stream.py > $(ECO15_FLOW)/stream.log 2>&1 \
	    || { tail -20 $(ECO15_FLOW)/stream.log; exit 1; }
	@tail -1 $(ECO15_FLOW)/stream.log

eco15: $(ECO15_FLOW)/1_patch.odb
eco15_final: $(ECO15_FLOW)/3_final.odb $(ECO15_FLOW)/3_final.gds

# CHECKS OF THE ECO
# Lint, four-state and round latency on the patched RTL; every spare kind that is still free, and
# the revision's ties, whose check must fail on release 1.4's layout; the patched bench.
ECO15_BENCH_FILES = $(MACRO_MODELS) $(ECO15_SRC)/tb/cxe_tb_pkg.sv $(ECO15_SRC)/tb/sucrose_cxe_tb.sv
ECO15_EXTRACTED := $(ECO15_FLOW)/3_final_extracted.spef

.PHONY: eco15_checks eco15_spares eco15_bench eco15_mutants eco15_gate eco15_check eco15_own_checks signoff_eco15

eco15_checks: $(ECO15)/design.json
	$(MAKE) --no-print-directory lint xcheck round_latency RTL="$(ECO15_RTL)" CHECKS=$(ECO15)/checks \
	    BENCH_FILES="$(ECO15_BENCH_FILES)"

eco15_spares: $(ECO15_FLOW)/3_final.odb $(ECO15)/design.json
	python3 scripts/spare_coverage.py --strong --def $(ECO15_FLOW)/3_final.def --used $(ECO15_FLOW)/1_patch.spares.tsv
	python3 scripts/revision_ties.py --def $(ECO15_FLOW)/3_final.def --rtl $(ECO15_SRC)/rtl/cxe_ahb_regs.sv
	@if python3 scripts/revision_ties.py --def $(ECO14_FLOW)/3_final.def --rtl $(ECO15_SRC)/rtl/cxe_ahb_regs.sv \
	    > $(ECO15)/ties_release_1_4.log 2>&1; then \
	    echo "the revision tie check passed release 1.4's layout against revision 0x0005"; exit 1; fi
	@tail -1 $(ECO15)/ties_release_1_4.log

eco15_bench: $(ECO15)/design.json $(ECO15)/synth/$(DESIGN).v
	signoff run $(ECO15_CONFIG) --only lock,design,bench,coverage --out build/signoff/eco15_bench

eco15_mutants: eco15_bench
	signoff run $(ECO15_CONFIG) --only mutants --out build/signoff/eco15_mutants

eco15_check: $(ECO15_FLOW)/3_final.odb
	UNSCANNED=eco/unscanned_1_5.txt LAYOUT_DEF=$(ECO15_FLOW)/1_patch.def SCAN_REPORT=$(SCAN_REPORT) $(LAYOUT_CHECK)

# LAYOUT GATE OF THE ECO
$(ECO15_EXTRACTED): $(ECO15_FLOW)/3_final.odb flow/extract.tcl
	STAGE_DEF=$(ECO15_FLOW)/3_final.def SPEF=$@.tmp openroad -exit flow/extract.tcl > $(ECO15_FLOW)/extract.log 2>&1 \
	    || { tail -20 $(ECO15_FLOW)/extract.log; exit 1; }
	@mv $@.tmp $@

ECO15_TIMING_LOGS := $(foreach run,$(TIMING_RUNS),$(ECO15_FLOW)/timing_$(run).log)

$(ECO15_FLOW)/timing_%.log: $(ECO15_FLOW)/3_final.odb $(ECO15_EXTRACTED) flow/timing.tcl $(CONSTRAINTS)
	STAGE_IN=$(ECO15_FLOW)/3_final.odb SPEF=$(ECO15_EXTRACTED) STAGE_SDC=constraints/$(word 1,$(subst _, ,$*)).sdc \
	    CORNER=$(word 2,$(subst _, ,$*)) THREADS=2 $(LAYOUT) flow/timing.tcl > $@.tmp 2>&1 || { tail -20 $@.tmp; exit 1; }
	@mv $@.tmp $@

eco15_gate: $(ECO15_FLOW)/3_final.odb $(ECO15_TIMING_LOGS)
	@test -f $(ECO15_FLOW)/1_patch.drc || { echo "no router report"; exit 1; }
	@violations=$$(grep -c '^violation type' $(ECO15_FLOW)/1_patch.drc || true); \
	echo "router violations: $$violations"; \
	if [ "$$violations" -gt 0 ] && ! grep -qs '^$(DESIGN)-eco15:routing:' $(PENDING); then \
	    echo "router violations that $(PENDING) does not list"; exit 1; fi
	@for log in $(ECO15_TIMING_LOGS); do \
	    if ! grep -q '^worst slack min' $$log || ! grep -q '^slack ' $$log; then echo "$$log: no slack report"; exit 1; fi; \
	    grep -E '^(slack|worst slack)' $$log | sed "s|^|eco15 $$(basename $$log .log): |"; \
	done
	@if awk '$$1 == "slack" && $$4 < 0 { found = 1 } END { exit !found }' $(ECO15_TIMING_LOGS) \
	    && ! grep -qs '^$(DESIGN)-eco15:slack:setup/' $(PENDING); then \
	    echo "negative setup slack that $(PENDING) does not list"; exit 1; fi
	@if awk '/^worst slack min/ && $$4 < 0 { found = 1 } END { exit !found }' $(ECO15_TIMING_LOGS) \
	    && ! grep -qs '^$(DESIGN)-eco15:slack:hold/' $(PENDING); then \
	    echo "negative hold slack that $(PENDING) does not list"; exit 1; fi

# ROUTED NETLIST AGAINST THE PATCHED SYNTHESIS
# The cones are cut and matched on a few sets of random patterns, which can miss a difference that
# only a rare input shows. The routed netlist's register inputs and output ports are compared with
# the patched RTL's synthesis on four other sets, where only the scan outputs (tied low in the RTL,
# driven by the chains in the layout) may differ. Release 1.4's layout against the same synthesis
# must show the changed ends. The equivalence proof stays the judge.
ECO15_PATTERNS = python3 scripts/eco_endpoints.py --new $(ECO15)/synth/$(DESIGN).v --ties u_ahb_regs.u_revision. \
    $(addprefix --lef ,$(ECO_LEFS)) $(addprefix --lib ,$(ECO_LIBS))

.PHONY: eco15_patterns
eco15_patterns: $(ECO15_FLOW)/3_final.odb $(ECO15)/synth/$(DESIGN).v scripts/eco_endpoints.py
	@mkdir -p $(ECO15)/checks/patterns
	@pids=; for salt in $(ECO15_SALTS); do \
	    $(ECO15_PATTERNS) --salt $$salt --old $(ECO15_FLOW)/3_final.v > $(ECO15)/checks/patterns/$$salt.tsv \
	        2> $(ECO15)/checks/patterns/$$salt.log & pids="$$pids $$!"; \
	done; status=0; for pid in $$pids; do wait $$pid || status=1; done; \
	[ $$status = 0 ] || { cat $(ECO15)/checks/patterns/*.log; exit 1; }
	@for salt in $(ECO15_SALTS); do \
	    file=$(ECO15)/checks/patterns/$$salt.tsv; \
	    grep -q '^# kind' $$file || { echo "eco15_patterns: $$file has no result"; exit 1; }; \
	    wrong=$$(awk -F'\t' '($$1 == "changed" && $$2 !~ /^scan_out\[/) || $$1 == "added"' $$file); \
	    echo "patterns $$salt: $$(echo "$$wrong" | grep -c . || true) ends differ beside the scan outputs"; \
	    [ -z "$$wrong" ] || { echo "$$wrong" | head -20; exit 1; }; \
	done
	@$(ECO15_PATTERNS) --salt one --old $(ECO14_FLOW)/3_final.v > $(ECO15)/checks/patterns/release_1_4.tsv \
	    2> $(ECO15)/checks/patterns/release_1_4.log
	@awk -F'\t' '($$1 == "changed" && $$2 !~ /^scan_out\[/) || $$1 == "added"' $(ECO15)/checks/patterns/release_1_4.tsv \
	    | grep -q . || { echo "eco15_patterns: release 1.4's layout shows no changed end"; exit 1; }
	@echo "patterns release 1.4: $$(awk -F'\t' '($$1 == "changed" && $$2 !~ /^scan_out\[/) || $$1 == "added"' \
	    $(ECO15)/checks/patterns/release_1_4.tsv | wc -l) ends differ beside the scan outputs, as they must"

# SIGN-OFF OF THE ECO
eco15_own_checks: $(ECO15_FLOW)/3_final.odb $(ECO15_EXTRACTED)
	python3 scripts/utilization.py --def $(ECO15_FLOW)/3_final.def
	python3 scripts/vt_share.py $(ECO15_FLOW)/3_final.def
	python3 scripts/gray_bus_report.py --def $(ECO15_FLOW)/3_final.def --spef $(ECO15_EXTRACTED) --out $(ECO15)/checks/gray_bus
	python3 scripts/clock_trees.py --def $(ECO15_FLOW)/3_final.def --spef $(ECO15_EXTRACTED) --out $(ECO15)/checks/clock_trees
	$(MAKE) --no-print-directory scan_shift SCAN_DEF=$(ECO15_FLOW)/3_final.def CHECKS=$(ECO15)/checks

signoff_eco15: eco15_synth eco15_final eco15_spares eco15_checks eco15_mutants_new eco15_check eco15_patterns eco15_own_checks \
    formal_col_mixed formal_col_mixed_bad_input
	signoff run $(ECO15_CONFIG) $(SIGNOFF_FLAGS)

# PICTURE OF THE ECO
$(ECO15_FLOW)/routed.png: $(ECO15_FLOW)/3_final.odb flow/picture.tcl
	QT_QPA_PLATFORM=offscreen STAGE_DEF=$(ECO15_FLOW)/3_final.def PICTURE=$@ \
	    openroad -gui -exit flow/picture.tcl > $(ECO15_FLOW)/routed_picture.log 2>&1 || { tail -20 $(ECO15_FLOW)/routed_picture.log; exit 1; }

.PHONY: eco15_picture
eco15_picture: $(ECO15_FLOW)/routed.png
	convert $< -resize 960x -colors 64 $(ECO15_FLOW)/routed_960.png

# TIMING OF THE CHANGED PATHS
# The worst setup at SS and hold at FF of each changed end, before (release 1.4's layout) and
# after the ECO.
.PHONY: eco15_paths
eco15_paths: $(ECO15_FLOW)/3_final.odb $(ECO15_EXTRACTED) $(ECO14_EXTRACTED) scripts/eco14_paths.tcl
	@mkdir -p $(ECO15)/checks/paths
	for corner in SS FF; do \
	    STAGE_IN=$(ECO15_FLOW)/3_final.odb SPEF=$(ECO15_EXTRACTED) CORNER=$$corner THREADS=2 ECO_CONE=$(ECO15)/cone.tcl \
	    STAGE_SDC=constraints/func.sdc REPORT=$(ECO15)/checks/paths/after_$$corner.tsv $(LAYOUT) scripts/eco14_paths.tcl \
	    > $(ECO15)/checks/paths/after_$$corner.log 2>&1 || { tail -20 $(ECO15)/checks/paths/after_$$corner.log; exit 1; }; \
	    STAGE_IN=$(ECO14_FLOW)/3_final.odb SPEF=$(ECO14_EXTRACTED) CORNER=$$corner THREADS=2 ECO_CONE=$(ECO15)/cone.tcl \
	    STAGE_SDC=constraints/func.sdc REPORT=$(ECO15)/checks/paths/before_$$corner.tsv $(LAYOUT) scripts/eco14_paths.tcl \
	    > $(ECO15)/checks/paths/before_$$corner.log 2>&1 || { tail -20 $(ECO15)/checks/paths/before_$$corner.log; exit 1; }; \
	done
	@for corner in SS FF; do paste $(ECO15)/checks/paths/before_$$corner.tsv $(ECO15)/checks/paths/after_$$corner.tsv \
	    | awk -F'\t' 'NR > 1 { printf "%-60s %s %s before %8s after %8s\n", $$1, $$3, $$4, $$5, $$11 }'; done

# HAND-OFF VIEWS OF RELEASE 1.5
# The same views as for release 1.4, written from the release 1.5 layout into build/eco15/handoff,
# each corner in a session of its own. The scan chains are release 1.1's, which no ECO changes;
# the flops that release 1.5 adds outside them are listed beside the scan report.
ECO15_HANDOFF := $(ECO15)/handoff
ECO15_VIEW = NETLIST=$(ECO15)/synth/$(DESIGN).v STAGE_IN=$(ECO15_FLOW)/3_final.odb SPEF=$(ECO15_EXTRACTED) \
    HANDOFF=$(ECO15_HANDOFF) DESIGN=$(DESIGN) $(LAYOUT) flow/views.tcl
ECO15_VIEW_INPUTS = $(ECO15_FLOW)/3_final.odb $(ECO15_EXTRACTED) flow/views.tcl flow/config.tcl

.PHONY: eco15_handoff

$(ECO15_HANDOFF)/timing/func.sdc: $(CONSTRAINTS)
	@mkdir -p $(@D)
	sed '/^set_driving_cell/d' constraints/func.sdc > $@
	cp constraints/crossings.tcl $(@D)/

$(ECO15_HANDOFF)/$(DESIGN)_%.lib: $(ECO15_VIEW_INPUTS) $(ECO15_HANDOFF)/timing/func.sdc
	VIEW=liberty CORNER=$$(echo $* | tr a-z A-Z) STAGE_SDC=$(ECO15_HANDOFF)/timing/func.sdc $(ECO15_VIEW) \
	    > $(ECO15_HANDOFF)/timing/$*.log 2>&1 || { tail -20 $(ECO15_HANDOFF)/timing/$*.log; exit 1; }

$(ECO15_HANDOFF)/$(DESIGN)_%.sdc: $(ECO15_VIEW_INPUTS) $(CONSTRAINTS)
	@mkdir -p $(ECO15_HANDOFF)/timing
	VIEW=sdc CORNER=SS MODE=$* STAGE_SDC=constraints/$*.sdc $(ECO15_VIEW) > $(ECO15_HANDOFF)/timing/$*.log 2>&1 \
	    || { tail -20 $(ECO15_HANDOFF)/timing/$*.log; exit 1; }

$(ECO15_HANDOFF)/$(DESIGN).lef $(ECO15_HANDOFF)/$(DESIGN).v &: $(ECO15_VIEW_INPUTS) $(CONSTRAINTS)
	@mkdir -p $(ECO15_HANDOFF)/timing
	VIEW=abstract CORNER=SS STAGE_SDC=constraints/func.sdc $(ECO15_VIEW) > $(ECO15_HANDOFF)/timing/abstract.log 2>&1 \
	    || { tail -20 $(ECO15_HANDOFF)/timing/abstract.log; exit 1; }

$(ECO15_HANDOFF)/$(DESIGN).gds: $(ECO15_FLOW)/3_final.gds
	@mkdir -p $(@D)
	cp $< $@

$(ECO15_HANDOFF)/$(DESIGN).spef: $(ECO15_EXTRACTED)
	@mkdir -p $(@D)
	cp $< $@

eco15_handoff: $(ECO15_HANDOFF)/$(DESIGN).gds $(ECO15_HANDOFF)/$(DESIGN).lef $(ECO15_HANDOFF)/$(DESIGN).v \
    $(ECO15_HANDOFF)/$(DESIGN).spef $(ECO15_HANDOFF)/$(DESIGN)_func.sdc $(ECO15_HANDOFF)/$(DESIGN)_shift.sdc \
    $(foreach corner,$(CORNERS),$(ECO15_HANDOFF)/$(DESIGN)_$(corner).lib) eco15_own_checks eco15_checks
	@mkdir -p $(ECO15_HANDOFF)/constraints
	cp $(CONSTRAINTS) $(ECO15_HANDOFF)/constraints/
	cp $(ECO15)/checks/gray_bus/gray_bus_report.txt $(ECO15_HANDOFF)/gray_bus_report.txt
	cp $(FLOW)/$(ORDERED).scan $(ECO15_HANDOFF)/$(DESIGN).scan
	cp eco/unscanned_1_5.txt $(ECO15_HANDOFF)/$(DESIGN).unscanned
	grep '^FIGURE round_latency_cycles' $(ECO15)/checks/latency/sim.log > $(ECO15_HANDOFF)/round_latency.txt
	@ls -l $(ECO15_HANDOFF)

# DRC WINDOWS OVER THE CHANGED NETS
.PHONY: eco15_drc_windows
eco15_drc_windows: $(ECO15_FLOW)/3_final.odb
	python3 scripts/drc_windows.py --drc build/signoff/$(DESIGN)-eco15/drc --def $(ECO15_FLOW)/3_final.def \
	    --nets $(ECO15_FLOW)/1_patch.nets.tsv
# RELEASE 1.6 ECO
# A functional ECO on the final layout of release 1.5, which the rules above rebuild, made in the
# same way as release 1.5's: make applies release 1.6's patches after release 1.5's to a copy of
# the RTL and the bench, the endpoints whose logic differs from release 1.5's synthesis get their
# cones from the new netlist, and the revision moves by its tie cells. No spares are added.
# Synthesis reads the patched RTL alone, so a change of the bench patch leaves the layout as it is.
ECO16 := build/eco16
ECO16_SRC := $(ECO16)/src
ECO16_FLOW := $(ECO16)/flow
ECO16_PATCHES := $(ECO15_PATCHES) eco/rtl_1_6.patch eco/tb_1_6.patch
ECO16_CONFIG := signoff/$(DESIGN)_eco16.toml
ECO16_RTL = $(shell python3 -c 'import json; print(" ".join(json.load(open("$(ECO16)/design.json"))["files"]))')
ECO16_SETUP_MARGIN := 20
ECO16_CUT_SALTS := cut1 cut2 cut3
ECO16_SALTS := one two three four

.PHONY: eco16_source eco16_synth eco16 eco16_final

# PATCHED SOURCES
$(ECO16)/src.sha: design.json $(RTL) $(wildcard tb/*.sv tb/macros/*.sv) $(ECO16_PATCHES) eco/design.py FORCE
	$(digest)

$(ECO16)/design.json: $(ECO16)/src.sha
	rm -rf $(ECO16_SRC) && mkdir -p $(ECO16_SRC) && cp -r rtl tb design.json $(ECO16_SRC)/
	for patch in $(ECO16_PATCHES); do patch -d $(ECO16_SRC) -p1 -s < $$patch || exit 1; done
	python3 eco/design.py $(ECO16_SRC) > $@

eco16_source: $(ECO16)/design.json

# SYNTHESIS OF THE PATCHED RTL
ECO16_RTL_PATCHES := $(filter eco/rtl%,$(ECO16_PATCHES))

$(ECO16)/synth/inputs.sha: design.json $(RTL) $(ECO16_RTL_PATCHES) tools/synth_eco.tcl $(CONSTRAINTS) FORCE
	$(digest)

$(ECO16)/synth/$(DESIGN).v: | $(ECO16)/design.json

$(ECO16)/synth/$(DESIGN).v: $(ECO16)/synth/inputs.sha
	$(ECO_SYNTHESIS) $@ $(ECO16_RTL) > $(ECO16)/synth/synth.log 2>&1 || { tail -20 $(ECO16)/synth/synth.log; exit 1; }
	@grep -E '^(cells|registers|area|worst slack)' $(ECO16)/synth/synth.log

eco16_synth: $(ECO16)/synth/$(DESIGN).v

# CHANGED ENDPOINTS, CONES AND SPARE SITES
$(ECO16)/endpoints.tsv: $(ECO15)/synth/$(DESIGN).v $(ECO16)/synth/$(DESIGN).v scripts/eco_endpoints.py scripts/eco_cone.py
	python3 scripts/eco_endpoints.py --old $(ECO15)/synth/$(DESIGN).v --new $(ECO16)/synth/$(DESIGN).v \
	    --ties u_ahb_regs.u_revision. $(addprefix --lef ,$(ECO_LEFS)) $(addprefix --lib ,$(ECO_LIBS)) > $@.tmp
	@mv $@.tmp $@

# The cones are cut against release 1.5's routed netlist: what it already computes is reused,
# and a net that one new gate can replace takes the changed logic behind it. Three more sets of
# patterns find the endpoints whose change only a rare input shows, which then get cones of their
# own, and every reused net and replacement must hold on them too, since one that only the first
# set supports can set endpoints wrong. The scan outputs, which the patched RTL ties low, stay as
# the chains drive them.
$(ECO16)/cone.tcl: $(ECO16)/endpoints.tsv $(ECO15_FLOW)/3_final.odb scripts/eco_cone.py
	python3 scripts/eco_cone.py $(ECO16)/synth/$(DESIGN).v --endpoints $< --ties u_ahb_regs.u_revision. \
	    --prefix eco16_ --skip 'scan_out*' --partial --check-salts $(addprefix --extra-salt ,$(ECO16_CUT_SALTS)) \
	    --match $(ECO15_FLOW)/3_final.v $(addprefix --lef ,$(ECO_LEFS)) \
	    $(addprefix --lib ,$(ECO_LIBS)) > $@.tmp 2> $(ECO16)/cone.log || { cat $(ECO16)/cone.log; exit 1; }
	@cat $(ECO16)/cone.log
	@mv $@.tmp $@

$(ECO16)/spare_sites.tsv:
	@mkdir -p $(@D)
	echo "# release 1.6 adds no spare group" > $@

# LAYOUT
$(ECO16_FLOW)/1_patch.sha: $(ECO15_FLOW)/3_final.odb $(ECO16)/cone.tcl $(ECO16)/spare_sites.tsv eco/functional.tcl \
    $(ECO16_REPAIR_HOOK) flow/config.tcl $(CONSTRAINTS) FORCE
	$(digest)

$(ECO16_FLOW)/1_patch.odb: $(ECO16_FLOW)/1_patch.sha
	ECO_PREFIX=eco16_ ECO_CONE=$(ECO16)/cone.tcl SPARE_SITES=$(ECO16)/spare_sites.tsv SETUP_MARGIN=$(ECO16_SETUP_MARGIN) REPAIR_HOOK=$(ECO16_REPAIR_HOOK) \
	    STAGE_IN=$(ECO15_FLOW)/3_final.odb STAGE_OUT=$(ECO16_FLOW)/1_patch STAGE_SDC=constraints/func.sdc \
	    $(LAYOUT) eco/functional.tcl > $(ECO16_FLOW)/1_patch.log 2>&1 || { tail -20 $(ECO16_FLOW)/1_patch.log; exit 1; }
	@grep -E '^(eco:|slack )' $(ECO16_FLOW)/1_patch.log || true

$(ECO16_FLOW)/2_fill.sha: $(ECO16_FLOW)/1_patch.odb flow/fill.tcl flow/config.tcl $(CONSTRAINTS) FORCE
	$(digest)

$(ECO16_FLOW)/2_fill.odb: $(ECO16_FLOW)/2_fill.sha
	STAGE_IN=$(ECO16_FLOW)/1_patch.odb STAGE_OUT=$(ECO16_FLOW)/2_fill STAGE_SDC=constraints/func.sdc \
	    $(LAYOUT) flow/fill.tcl > $(ECO16_FLOW)/2_fill.log 2>&1 || { tail -20 $(ECO16_FLOW)/2_fill.log; exit 1; }

$(ECO16_FLOW)/3_final.sha: $(ECO16_FLOW)/2_fill.odb flow/final.tcl flow/config.tcl $(CONSTRAINTS) FORCE
	$(digest)

$(ECO16_FLOW)/3_final.odb: $(ECO16_FLOW)/3_final.sha
	STAGE_IN=$(ECO16_FLOW)/2_fill.odb STAGE_OUT=$(ECO16_FLOW)/3_final STAGE_SDC=constraints/func.sdc \
	    $(LAYOUT) flow/final.tcl > $(ECO16_FLOW)/3_final.log 2>&1 || { tail -20 $(ECO16_FLOW)/3_final.log; exit 1; }
	@grep -E '^slack ' $(ECO16_FLOW)/3_final.log || true

$(ECO16_FLOW)/3_final.gds: $(ECO16_FLOW)/3_final.odb flow/stream.py
	STAGE_DEF=$(ECO16_FLOW)/3_final.def GDS=$@ python3 flow/stream.py > $(ECO16_FLOW)/stream.log 2>&1 \
	    || { tail -20 $(ECO16_FLOW)/stream.log; exit 1; }
	@tail -1 $(ECO16_FLOW)/stream.log

eco16: $(ECO16_FLOW)/1_patch.odb
eco16_final: $(ECO16_FLOW)/3_final.odb $(ECO16_FLOW)/3_final.gds

# CHECKS OF THE ECO
# Lint, four-state and round latency on the patched RTL; every spare kind that is still free, and
# the revision's ties, whose check must fail on release 1.5's layout; the patched bench.
ECO16_BENCH_FILES = $(MACRO_MODELS) $(ECO16_SRC)/tb/cxe_tb_pkg.sv $(ECO16_SRC)/tb/sucrose_cxe_tb.sv
ECO16_EXTRACTED := $(ECO16_FLOW)/3_final_extracted.spef

.PHONY: eco16_checks eco16_spares eco16_bench eco16_mutants eco16_gate eco16_check eco16_own_checks signoff_eco16

eco16_checks: $(ECO16)/design.json
	$(MAKE) --no-print-directory lint xcheck round_latency RTL="$(ECO16_RTL)" CHECKS=$(ECO16)/checks \
	    BENCH_FILES="$(ECO16_BENCH_FILES)"

eco16_spares: $(ECO16_FLOW)/3_final.odb $(ECO16)/design.json
	python3 scripts/spare_coverage.py --strong --def $(ECO16_FLOW)/3_final.def --used $(ECO16_FLOW)/1_patch.spares.tsv
	python3 scripts/revision_ties.py --def $(ECO16_FLOW)/3_final.def --rtl $(ECO16_SRC)/rtl/cxe_ahb_regs.sv
	@if python3 scripts/revision_ties.py --def $(ECO15_FLOW)/3_final.def --rtl $(ECO16_SRC)/rtl/cxe_ahb_regs.sv \
	    > $(ECO16)/ties_release_1_5.log 2>&1; then \
	    echo "the revision tie check passed release 1.5's layout against revision 0x0006"; exit 1; fi
	@tail -1 $(ECO16)/ties_release_1_5.log

eco16_bench: $(ECO16)/design.json $(ECO16)/synth/$(DESIGN).v
	signoff run $(ECO16_CONFIG) --only lock,design,bench,coverage --out build/signoff/eco16_bench

eco16_mutants: eco16_bench
	signoff run $(ECO16_CONFIG) --only mutants --out build/signoff/eco16_mutants

eco16_check: $(ECO16_FLOW)/3_final.odb
	UNSCANNED=eco/unscanned_1_6.txt LAYOUT_DEF=$(ECO16_FLOW)/1_patch.def SCAN_REPORT=$(SCAN_REPORT) $(LAYOUT_CHECK)

# LAYOUT GATE OF THE ECO
$(ECO16_EXTRACTED): $(ECO16_FLOW)/3_final.odb flow/extract.tcl
	STAGE_DEF=$(ECO16_FLOW)/3_final.def SPEF=$@.tmp openroad -exit flow/extract.tcl > $(ECO16_FLOW)/extract.log 2>&1 \
	    || { tail -20 $(ECO16_FLOW)/extract.log; exit 1; }
	@mv $@.tmp $@

ECO16_TIMING_LOGS := $(foreach run,$(TIMING_RUNS),$(ECO16_FLOW)/timing_$(run).log)

$(ECO16_FLOW)/timing_%.log: $(ECO16_FLOW)/3_final.odb $(ECO16_EXTRACTED) flow/timing.tcl $(CONSTRAINTS)
	STAGE_IN=$(ECO16_FLOW)/3_final.odb SPEF=$(ECO16_EXTRACTED) STAGE_SDC=constraints/$(word 1,$(subst _, ,$*)).sdc \
	    CORNER=$(word 2,$(subst _, ,$*)) THREADS=2 $(LAYOUT) flow/timing.tcl > $@.tmp 2>&1 || { tail -20 $@.tmp; exit 1; }
	@mv $@.tmp $@

eco16_gate: $(ECO16_FLOW)/3_final.odb $(ECO16_TIMING_LOGS)
	@test -f $(ECO16_FLOW)/1_patch.drc || { echo "no router report"; exit 1; }
	@violations=$$(grep -c '^violation type' $(ECO16_FLOW)/1_patch.drc || true); \
	echo "router violations: $$violations"; \
	if [ "$$violations" -gt 0 ] && ! grep -qs '^$(DESIGN)-eco16:routing:' $(PENDING); then \
	    echo "router violations that $(PENDING) does not list"; exit 1; fi
	@for log in $(ECO16_TIMING_LOGS); do \
	    if ! grep -q '^worst slack min' $$log || ! grep -q '^slack ' $$log; then echo "$$log: no slack report"; exit 1; fi; \
	    grep -E '^(slack|worst slack)' $$log | sed "s|^|eco16 $$(basename $$log .log): |"; \
	done
	@if awk '$$1 == "slack" && $$4 < 0 { found = 1 } END { exit !found }' $(ECO16_TIMING_LOGS) \
	    && ! grep -qs '^$(DESIGN)-eco16:slack:setup/' $(PENDING); then \
	    echo "negative setup slack that $(PENDING) does not list"; exit 1; fi
	@if awk '/^worst slack min/ && $$4 < 0 { found = 1 } END { exit !found }' $(ECO16_TIMING_LOGS) \
	    && ! grep -qs '^$(DESIGN)-eco16:slack:hold/' $(PENDING); then \
	    echo "negative hold slack that $(PENDING) does not list"; exit 1; fi

# ROUTED NETLIST AGAINST THE PATCHED SYNTHESIS
# The cones are cut and matched on a few sets of random patterns, which can miss a difference that
# only a rare input shows. The routed netlist's register inputs and output ports are compared with
# the patched RTL's synthesis on four other sets, where only the scan outputs (tied low in the RTL,
# driven by the chains in the layout) may differ. Release 1.5's layout against the same synthesis
# must show the changed ends. The equivalence proof stays the judge.
ECO16_PATTERNS = python3 scripts/eco_endpoints.py --new $(ECO16)/synth/$(DESIGN).v --ties u_ahb_regs.u_revision. \
    $(addprefix --lef ,$(ECO_LEFS)) $(addprefix --lib ,$(ECO_LIBS))

.PHONY: eco16_patterns
eco16_patterns: $(ECO16_FLOW)/3_final.odb $(ECO16)/synth/$(DESIGN).v scripts/eco_endpoints.py
	@mkdir -p $(ECO16)/checks/patterns
	@pids=; for salt in $(ECO16_SALTS); do \
	    $(ECO16_PATTERNS) --salt $$salt --old $(ECO16_FLOW)/3_final.v > $(ECO16)/checks/patterns/$$salt.tsv \
	        2> $(ECO16)/checks/patterns/$$salt.log & pids="$$pids $$!"; \
	done; status=0; for pid in $$pids; do wait $$pid || status=1; done; \
	[ $$status = 0 ] || { cat $(ECO16)/checks/patterns/*.log; exit 1; }
	@for salt in $(ECO16_SALTS); do \
	    file=$(ECO16)/checks/patterns/$$salt.tsv; \
	    grep -q '^# kind' $$file || { echo "eco16_patterns: $$file has no result"; exit 1; }; \
	    wrong=$$(awk -F'\t' '($$1 == "changed" && $$2 !~ /^scan_out\[/) || $$1 == "added"' $$file); \
	    echo "patterns $$salt: $$(echo "$$wrong" | grep -c . || true) ends differ beside the scan outputs"; \
	    [ -z "$$wrong" ] || { echo "$$wrong" | head -20; exit 1; }; \
	done
	@$(ECO16_PATTERNS) --salt one --old $(ECO15_FLOW)/3_final.v > $(ECO16)/checks/patterns/release_1_5.tsv \
	    2> $(ECO16)/checks/patterns/release_1_5.log
	@awk -F'\t' '($$1 == "changed" && $$2 !~ /^scan_out\[/) || $$1 == "added"' $(ECO16)/checks/patterns/release_1_5.tsv \
	    | grep -q . || { echo "eco16_patterns: release 1.5's layout shows no changed end"; exit 1; }
	@echo "patterns release 1.5: $$(awk -F'\t' '($$1 == "changed" && $$2 !~ /^scan_out\[/) || $$1 == "added"' \
	    $(ECO16)/checks/patterns/release_1_5.tsv | wc -l) ends differ beside the scan outputs, as they must"

# SIGN-OFF OF THE ECO
eco16_own_checks: $(ECO16_FLOW)/3_final.odb $(ECO16_EXTRACTED)
	python3 scripts/utilization.py --def $(ECO16_FLOW)/3_final.def
	python3 scripts/vt_share.py $(ECO16_FLOW)/3_final.def
	python3 scripts/gray_bus_report.py --def $(ECO16_FLOW)/3_final.def --spef $(ECO16_EXTRACTED) --out $(ECO16)/checks/gray_bus
	python3 scripts/clock_trees.py --def $(ECO16_FLOW)/3_final.def --spef $(ECO16_EXTRACTED) --out $(ECO16)/checks/clock_trees
	$(MAKE) --no-print-directory scan_shift SCAN_DEF=$(ECO16_FLOW)/3_final.def CHECKS=$(ECO16)/checks

signoff_eco16: eco16_synth eco16_final eco16_spares eco16_checks eco16_mutants_new eco16_check eco16_patterns eco16_own_checks \
    formal_col_mixed formal_col_mixed_bad_input
	signoff run $(ECO16_CONFIG) $(SIGNOFF_FLAGS)

# PICTURE OF THE ECO
$(ECO16_FLOW)/routed.png: $(ECO16_FLOW)/3_final.odb flow/picture.tcl
	QT_QPA_PLATFORM=offscreen STAGE_DEF=$(ECO16_FLOW)/3_final.def PICTURE=$@ \
	    openroad -gui -exit flow/picture.tcl > $(ECO16_FLOW)/routed_picture.log 2>&1 || { tail -20 $(ECO16_FLOW)/routed_picture.log; exit 1; }

.PHONY: eco16_picture
eco16_picture: $(ECO16_FLOW)/routed.png
	convert $< -resize 960x -colors 64 $(ECO16_FLOW)/routed_960.png

# TIMING OF THE CHANGED PATHS
# The worst setup at SS and hold at FF of each changed end, before (release 1.5's layout) and
# after the ECO.
.PHONY: eco16_paths
eco16_paths: $(ECO16_FLOW)/3_final.odb $(ECO16_EXTRACTED) $(ECO15_EXTRACTED) scripts/eco14_paths.tcl
	@mkdir -p $(ECO16)/checks/paths
	for corner in SS FF; do \
	    STAGE_IN=$(ECO16_FLOW)/3_final.odb SPEF=$(ECO16_EXTRACTED) CORNER=$$corner THREADS=2 ECO_CONE=$(ECO16)/cone.tcl \
	    STAGE_SDC=constraints/func.sdc REPORT=$(ECO16)/checks/paths/after_$$corner.tsv $(LAYOUT) scripts/eco14_paths.tcl \
	    > $(ECO16)/checks/paths/after_$$corner.log 2>&1 || { tail -20 $(ECO16)/checks/paths/after_$$corner.log; exit 1; }; \
	    STAGE_IN=$(ECO15_FLOW)/3_final.odb SPEF=$(ECO15_EXTRACTED) CORNER=$$corner THREADS=2 ECO_CONE=$(ECO16)/cone.tcl \
	    STAGE_SDC=constraints/func.sdc REPORT=$(ECO16)/checks/paths/before_$$corner.tsv $(LAYOUT) scripts/eco14_paths.tcl \
	    > $(ECO16)/checks/paths/before_$$corner.log 2>&1 || { tail -20 $(ECO16)/checks/paths/before_$$corner.log; exit 1; }; \
	done
	@for corner in SS FF; do paste $(ECO16)/checks/paths/before_$$corner.tsv $(ECO16)/checks/paths/after_$$corner.tsv \
	    | awk -F'\t' 'NR > 1 { printf "%-60s %s %s before %8s after %8s\n", $$1, $$3, $$4, $$5, $$11 }'; done

# HAND-OFF VIEWS OF RELEASE 1.6
# The same views as for release 1.5, written from the release 1.6 layout into build/eco16/handoff,
# each corner in a session of its own. The scan chains are release 1.1's, which no ECO changes;
# the flops that release 1.6 adds outside them are listed beside the scan report.
ECO16_HANDOFF := $(ECO16)/handoff
ECO16_VIEW = NETLIST=$(ECO16)/synth/$(DESIGN).v STAGE_IN=$(ECO16_FLOW)/3_final.odb SPEF=$(ECO16_EXTRACTED) \
    HANDOFF=$(ECO16_HANDOFF) DESIGN=$(DESIGN) $(LAYOUT) flow/views.tcl
ECO16_VIEW_INPUTS = $(ECO16_FLOW)/3_final.odb $(ECO16_EXTRACTED) flow/views.tcl flow/config.tcl

.PHONY: eco16_handoff

$(ECO16_HANDOFF)/timing/func.sdc: $(CONSTRAINTS)
	@mkdir -p $(@D)
	sed '/^set_driving_cell/d' constraints/func.sdc > $@
	cp constraints/crossings.tcl $(@D)/

$(ECO16_HANDOFF)/$(DESIGN)_%.lib: $(ECO16_VIEW_INPUTS) $(ECO16_HANDOFF)/timing/func.sdc
	VIEW=liberty CORNER=$$(echo $* | tr a-z A-Z) STAGE_SDC=$(ECO16_HANDOFF)/timing/func.sdc $(ECO16_VIEW) \
	    > $(ECO16_HANDOFF)/timing/$*.log 2>&1 || { tail -20 $(ECO16_HANDOFF)/timing/$*.log; exit 1; }

$(ECO16_HANDOFF)/$(DESIGN)_%.sdc: $(ECO16_VIEW_INPUTS) $(CONSTRAINTS)
	@mkdir -p $(ECO16_HANDOFF)/timing
	VIEW=sdc CORNER=SS MODE=$* STAGE_SDC=constraints/$*.sdc $(ECO16_VIEW) > $(ECO16_HANDOFF)/timing/$*.log 2>&1 \
	    || { tail -20 $(ECO16_HANDOFF)/timing/$*.log; exit 1; }

$(ECO16_HANDOFF)/$(DESIGN).lef $(ECO16_HANDOFF)/$(DESIGN).v &: $(ECO16_VIEW_INPUTS) $(CONSTRAINTS)
	@mkdir -p $(ECO16_HANDOFF)/timing
	VIEW=abstract CORNER=SS STAGE_SDC=constraints/func.sdc $(ECO16_VIEW) > $(ECO16_HANDOFF)/timing/abstract.log 2>&1 \
	    || { tail -20 $(ECO16_HANDOFF)/timing/abstract.log; exit 1; }

$(ECO16_HANDOFF)/$(DESIGN).gds: $(ECO16_FLOW)/3_final.gds
	@mkdir -p $(@D)
	cp $< $@

$(ECO16_HANDOFF)/$(DESIGN).spef: $(ECO16_EXTRACTED)
	@mkdir -p $(@D)
	cp $< $@

eco16_handoff: $(ECO16_HANDOFF)/$(DESIGN).gds $(ECO16_HANDOFF)/$(DESIGN).lef $(ECO16_HANDOFF)/$(DESIGN).v \
    $(ECO16_HANDOFF)/$(DESIGN).spef $(ECO16_HANDOFF)/$(DESIGN)_func.sdc $(ECO16_HANDOFF)/$(DESIGN)_shift.sdc \
    $(foreach corner,$(CORNERS),$(ECO16_HANDOFF)/$(DESIGN)_$(corner).lib) eco16_own_checks eco16_checks
	@mkdir -p $(ECO16_HANDOFF)/constraints
	cp $(CONSTRAINTS) $(ECO16_HANDOFF)/constraints/
	cp $(ECO16)/checks/gray_bus/gray_bus_report.txt $(ECO16_HANDOFF)/gray_bus_report.txt
	cp $(FLOW)/$(ORDERED).scan $(ECO16_HANDOFF)/$(DESIGN).scan
	cp eco/unscanned_1_6.txt $(ECO16_HANDOFF)/$(DESIGN).unscanned
	grep '^FIGURE round_latency_cycles' $(ECO16)/checks/latency/sim.log > $(ECO16_HANDOFF)/round_latency.txt
	@ls -l $(ECO16_HANDOFF)

# DRC WINDOWS OVER THE CHANGED NETS
.PHONY: eco16_drc_windows
eco16_drc_windows: $(ECO16_FLOW)/3_final.odb
	python3 scripts/drc_windows.py --drc build/signoff/$(DESIGN)-eco16/drc --def $(ECO16_FLOW)/3_final.def \
	    --nets $(ECO16_FLOW)/1_patch.nets.tsv

# RELEASE 1.7 ECO
# A functional ECO on the final layout of release 1.6, which the rules above rebuild, made in the
# same way as release 1.6's: make applies release 1.7's patches after release 1.6's to a copy of
# the RTL and the bench, the endpoints whose logic differs from release 1.6's synthesis get their
# cones from the new netlist, and the revision moves by its tie cells. No spares are added.
# Synthesis reads the patched RTL alone, so a change of the bench patch leaves the layout as it is.
ECO17 := build/eco17
ECO17_SRC := $(ECO17)/src
ECO17_FLOW := $(ECO17)/flow
ECO17_PATCHES := $(ECO16_PATCHES) eco/rtl_1_7.patch eco/tb_1_7.patch
ECO17_CONFIG := signoff/$(DESIGN)_eco17.toml
ECO17_RTL = $(shell python3 -c 'import json; print(" ".join(json.load(open("$(ECO17)/design.json"))["files"]))')
ECO17_SETUP_MARGIN := 20
ECO17_CUT_SALTS := cut1 cut2 cut3
ECO17_SALTS := one two three four

.PHONY: eco17_source eco17_synth eco17 eco17_final

# PATCHED SOURCES
$(ECO17)/src.sha: design.json $(RTL) $(wildcard tb/*.sv tb/macros/*.sv) $(ECO17_PATCHES) eco/design.py FORCE
	$(digest)

$(ECO17)/design.json: $(ECO17)/src.sha
	rm -rf $(ECO17_SRC) && mkdir -p $(ECO17_SRC) && cp -r rtl tb design.json $(ECO17_SRC)/
	for patch in $(ECO17_PATCHES); do patch -d $(ECO17_SRC) -p1 -s < $$patch || exit 1; done
	python3 eco/design.py $(ECO17_SRC) > $@

eco17_source: $(ECO17)/design.json

# SYNTHESIS OF THE PATCHED RTL
ECO17_RTL_PATCHES := $(filter eco/rtl%,$(ECO17_PATCHES))

$(ECO17)/synth/inputs.sha: design.json $(RTL) $(ECO17_RTL_PATCHES) tools/synth_eco.tcl $(CONSTRAINTS) FORCE
	$(digest)

$(ECO17)/synth/$(DESIGN).v: | $(ECO17)/design.json

$(ECO17)/synth/$(DESIGN).v: $(ECO17)/synth/inputs.sha
	$(ECO_SYNTHESIS) $@ $(ECO17_RTL) > $(ECO17)/synth/synth.log 2>&1 || { tail -20 $(ECO17)/synth/synth.log; exit 1; }
	@grep -E '^(cells|registers|area|worst slack)' $(ECO17)/synth/synth.log

eco17_synth: $(ECO17)/synth/$(DESIGN).v

# CHANGED ENDPOINTS, CONES AND SPARE SITES
$(ECO17)/endpoints.tsv: $(ECO16)/synth/$(DESIGN).v $(ECO17)/synth/$(DESIGN).v scripts/eco_endpoints.py scripts/eco_cone.py
	python3 scripts/eco_endpoints.py --old $(ECO16)/synth/$(DESIGN).v --new $(ECO17)/synth/$(DESIGN).v \
	    --ties u_ahb_regs.u_revision. $(addprefix --lef ,$(ECO_LEFS)) $(addprefix --lib ,$(ECO_LIBS)) > $@.tmp
	@mv $@.tmp $@

# The cones are cut against release 1.6's routed netlist: what it already computes is reused,
# and a net that one new gate can replace takes the changed logic behind it. Three more sets of
# patterns find the endpoints whose change only a rare input shows, and every reused net and
# replacement must hold on them too, since one that only the first set supports can set
# endpoints wrong. Release 1.7's change reaches the grant table's 3,456 entry registers, each of
# which differs only for its own row and round, so most of them show on the further sets alone:
# those are judged there again after the replacements (--recheck-extra), and only the ones that
# still differ get cones of their own. The scan outputs, which the patched RTL ties low, stay as
# the chains drive them.
$(ECO17)/cone.tcl: $(ECO17)/endpoints.tsv $(ECO16_FLOW)/3_final.odb scripts/eco_cone.py
	python3 scripts/eco_cone.py $(ECO17)/synth/$(DESIGN).v --endpoints $< --ties u_ahb_regs.u_revision. \
	    --prefix eco17_ --skip 'scan_out*' --partial --check-salts --recheck-extra \
	    $(addprefix --extra-salt ,$(ECO17_CUT_SALTS)) \
	    --match $(ECO16_FLOW)/3_final.v $(addprefix --lef ,$(ECO_LEFS)) \
	    $(addprefix --lib ,$(ECO_LIBS)) > $@.tmp 2> $(ECO17)/cone.log || { cat $(ECO17)/cone.log; exit 1; }
	@cat $(ECO17)/cone.log
	@mv $@.tmp $@

$(ECO17)/spare_sites.tsv:
	@mkdir -p $(@D)
	echo "# release 1.7 adds no spare group" > $@

# LAYOUT
$(ECO17_FLOW)/1_patch.sha: $(ECO16_FLOW)/3_final.odb $(ECO17)/cone.tcl $(ECO17)/spare_sites.tsv eco/functional.tcl \
    $(ECO17_REPAIR_HOOK) flow/config.tcl $(CONSTRAINTS) FORCE
	$(digest)

$(ECO17_FLOW)/1_patch.odb: $(ECO17_FLOW)/1_patch.sha
	ECO_PREFIX=eco17_ ECO_CONE=$(ECO17)/cone.tcl SPARE_SITES=$(ECO17)/spare_sites.tsv SETUP_MARGIN=$(ECO17_SETUP_MARGIN) REPAIR_HOOK=$(ECO17_REPAIR_HOOK) \
	    STAGE_IN=$(ECO16_FLOW)/3_final.odb STAGE_OUT=$(ECO17_FLOW)/1_patch STAGE_SDC=constraints/func.sdc \
	    $(LAYOUT) eco/functional.tcl > $(ECO17_FLOW)/1_patch.log 2>&1 || { tail -20 $(ECO17_FLOW)/1_patch.log; exit 1; }
	@grep -E '^(eco:|slack )' $(ECO17_FLOW)/1_patch.log || true

$(ECO17_FLOW)/2_fill.sha: $(ECO17_FLOW)/1_patch.odb flow/fill.tcl flow/config.tcl $(CONSTRAINTS) FORCE
	$(digest)

$(ECO17_FLOW)/2_fill.odb: $(ECO17_FLOW)/2_fill.sha
	STAGE_IN=$(ECO17_FLOW)/1_patch.odb STAGE_OUT=$(ECO17_FLOW)/2_fill STAGE_SDC=constraints/func.sdc \
	    $(LAYOUT) flow/fill.tcl > $(ECO17_FLOW)/2_fill.log 2>&1 || { tail -20 $(ECO17_FLOW)/2_fill.log; exit 1; }

$(ECO17_FLOW)/3_final.sha: $(ECO17_FLOW)/2_fill.odb flow/final.tcl flow/config.tcl $(CONSTRAINTS) FORCE
	$(digest)

$(ECO17_FLOW)/3_final.odb: $(ECO17_FLOW)/3_final.sha
	STAGE_IN=$(ECO17_FLOW)/2_fill.odb STAGE_OUT=$(ECO17_FLOW)/3_final STAGE_SDC=constraints/func.sdc \
	    $(LAYOUT) flow/final.tcl > $(ECO17_FLOW)/3_final.log 2>&1 || { tail -20 $(ECO17_FLOW)/3_final.log; exit 1; }
	@grep -E '^slack ' $(ECO17_FLOW)/3_final.log || true

$(ECO17_FLOW)/3_final.gds: $(ECO17_FLOW)/3_final.odb flow/stream.py
	STAGE_DEF=$(ECO17_FLOW)/3_final.def GDS=$@ python3 flow/stream.py > $(ECO17_FLOW)/stream.log 2>&1 \
	    || { tail -20 $(ECO17_FLOW)/stream.log; exit 1; }
	@tail -1 $(ECO17_FLOW)/stream.log

eco17: $(ECO17_FLOW)/1_patch.odb
eco17_final: $(ECO17_FLOW)/3_final.odb $(ECO17_FLOW)/3_final.gds

# CHECKS OF THE ECO
# Lint, four-state and round latency on the patched RTL; every spare kind that is still free, and
# the revision's ties, whose check must fail on release 1.6's layout; the patched bench.
ECO17_BENCH_FILES = $(MACRO_MODELS) $(ECO17_SRC)/tb/cxe_tb_pkg.sv $(ECO17_SRC)/tb/sucrose_cxe_tb.sv
ECO17_EXTRACTED := $(ECO17_FLOW)/3_final_extracted.spef

.PHONY: eco17_checks eco17_spares eco17_bench eco17_mutants eco17_gate eco17_check eco17_own_checks signoff_eco17

eco17_checks: $(ECO17)/design.json
	$(MAKE) --no-print-directory lint xcheck round_latency RTL="$(ECO17_RTL)" CHECKS=$(ECO17)/checks \
	    BENCH_FILES="$(ECO17_BENCH_FILES)"

eco17_spares: $(ECO17_FLOW)/3_final.odb $(ECO17)/design.json
	python3 scripts/spare_coverage.py --strong --def $(ECO17_FLOW)/3_final.def --used $(ECO17_FLOW)/1_patch.spares.tsv
	python3 scripts/revision_ties.py --def $(ECO17_FLOW)/3_final.def --rtl $(ECO17_SRC)/rtl/cxe_ahb_regs.sv
	@if python3 scripts/revision_ties.py --def $(ECO16_FLOW)/3_final.def --rtl $(ECO17_SRC)/rtl/cxe_ahb_regs.sv \
	    > $(ECO17)/ties_release_1_6.log 2>&1; then \
	    echo "the revision tie check passed release 1.6's layout against revision 0x0007"; exit 1; fi
	@tail -1 $(ECO17)/ties_release_1_6.log

eco17_bench: $(ECO17)/design.json $(ECO17)/synth/$(DESIGN).v
	signoff run $(ECO17_CONFIG) --only lock,design,bench,coverage --out build/signoff/eco17_bench

eco17_mutants: eco17_bench
	signoff run $(ECO17_CONFIG) --only mutants --out build/signoff/eco17_mutants

eco17_check: $(ECO17_FLOW)/3_final.odb
	UNSCANNED=eco/unscanned_1_7.txt LAYOUT_DEF=$(ECO17_FLOW)/1_patch.def SCAN_REPORT=$(SCAN_REPORT) $(LAYOUT_CHECK)

# LAYOUT GATE OF THE ECO
$(ECO17_EXTRACTED): $(ECO17_FLOW)/3_final.odb flow/extract.tcl
	STAGE_DEF=$(ECO17_FLOW)/3_final.def SPEF=$@.tmp openroad -exit flow/extract.tcl > $(ECO17_FLOW)/extract.log 2>&1 \
	    || { tail -20 $(ECO17_FLOW)/extract.log; exit 1; }
	@mv $@.tmp $@

ECO17_TIMING_LOGS := $(foreach run,$(TIMING_RUNS),$(ECO17_FLOW)/timing_$(run).log)

$(ECO17_FLOW)/timing_%.log: $(ECO17_FLOW)/3_final.odb $(ECO17_EXTRACTED) flow/timing.tcl $(CONSTRAINTS)
	STAGE_IN=$(ECO17_FLOW)/3_final.odb SPEF=$(ECO17_EXTRACTED) STAGE_SDC=constraints/$(word 1,$(subst _, ,$*)).sdc \
	    CORNER=$(word 2,$(subst _, ,$*)) THREADS=2 $(LAYOUT) flow/timing.tcl > $@.tmp 2>&1 || { tail -20 $@.tmp; exit 1; }
	@mv $@.tmp $@

eco17_gate: $(ECO17_FLOW)/3_final.odb $(ECO17_TIMING_LOGS)
	@test -f $(ECO17_FLOW)/1_patch.drc || { echo "no router report"; exit 1; }
	@violations=$$(grep -c '^violation type' $(ECO17_FLOW)/1_patch.drc || true); \
	echo "router violations: $$violations"; \
	if [ "$$violations" -gt 0 ] && ! grep -qs '^$(DESIGN)-eco17:routing:' $(PENDING); then \
	    echo "router violations that $(PENDING) does not list"; exit 1; fi
	@for log in $(ECO17_TIMING_LOGS); do \
	    if ! grep -q '^worst slack min' $$log || ! grep -q '^slack ' $$log; then echo "$$log: no slack report"; exit 1; fi; \
	    grep -E '^(slack|worst slack)' $$log | sed "s|^|eco17 $$(basename $$log .log): |"; \
	done
	@if awk '$$1 == "slack" && $$4 < 0 { found = 1 } END { exit !found }' $(ECO17_TIMING_LOGS) \
	    && ! grep -qs '^$(DESIGN)-eco17:slack:setup/' $(PENDING); then \
	    echo "negative setup slack that $(PENDING) does not list"; exit 1; fi
	@if awk '/^worst slack min/ && $$4 < 0 { found = 1 } END { exit !found }' $(ECO17_TIMING_LOGS) \
	    && ! grep -qs '^$(DESIGN)-eco17:slack:hold/' $(PENDING); then \
	    echo "negative hold slack that $(PENDING) does not list"; exit 1; fi

# ROUTED NETLIST AGAINST THE PATCHED SYNTHESIS
# The cones are cut and matched on a few sets of random patterns, which can miss a difference that
# only a rare input shows. The routed netlist's register inputs and output ports are compared with
# the patched RTL's synthesis on four other sets, where only the scan outputs (tied low in the RTL,
# driven by the chains in the layout) may differ. Release 1.6's layout against the same synthesis
# must show the changed ends. The equivalence proof stays the judge.
ECO17_PATTERNS = python3 scripts/eco_endpoints.py --new $(ECO17)/synth/$(DESIGN).v --ties u_ahb_regs.u_revision. \
    $(addprefix --lef ,$(ECO_LEFS)) $(addprefix --lib ,$(ECO_LIBS))

.PHONY: eco17_patterns
eco17_patterns: $(ECO17_FLOW)/3_final.odb $(ECO17)/synth/$(DESIGN).v scripts/eco_endpoints.py
	@mkdir -p $(ECO17)/checks/patterns
	@pids=; for salt in $(ECO17_SALTS); do \
	    $(ECO17_PATTERNS) --salt $$salt --old $(ECO17_FLOW)/3_final.v > $(ECO17)/checks/patterns/$$salt.tsv \
	        2> $(ECO17)/checks/patterns/$$salt.log & pids="$$pids $$!"; \
	done; status=0; for pid in $$pids; do wait $$pid || status=1; done; \
	[ $$status = 0 ] || { cat $(ECO17)/checks/patterns/*.log; exit 1; }
	@for salt in $(ECO17_SALTS); do \
	    file=$(ECO17)/checks/patterns/$$salt.tsv; \
	    grep -q '^# kind' $$file || { echo "eco17_patterns: $$file has no result"; exit 1; }; \
	    wrong=$$(awk -F'\t' '($$1 == "changed" && $$2 !~ /^scan_out\[/) || $$1 == "added"' $$file); \
	    echo "patterns $$salt: $$(echo "$$wrong" | grep -c . || true) ends differ beside the scan outputs"; \
	    [ -z "$$wrong" ] || { echo "$$wrong" | head -20; exit 1; }; \
	done
	@$(ECO17_PATTERNS) --salt one --old $(ECO16_FLOW)/3_final.v > $(ECO17)/checks/patterns/release_1_6.tsv \
	    2> $(ECO17)/checks/patterns/release_1_6.log
	@awk -F'\t' '($$1 == "changed" && $$2 !~ /^scan_out\[/) || $$1 == "added"' $(ECO17)/checks/patterns/release_1_6.tsv \
	    | grep -q . || { echo "eco17_patterns: release 1.6's layout shows no changed end"; exit 1; }
	@echo "patterns release 1.6: $$(awk -F'\t' '($$1 == "changed" && $$2 !~ /^scan_out\[/) || $$1 == "added"' \
	    $(ECO17)/checks/patterns/release_1_6.tsv | wc -l) ends differ beside the scan outputs, as they must"

# SIGN-OFF OF THE ECO
eco17_own_checks: $(ECO17_FLOW)/3_final.odb $(ECO17_EXTRACTED)
	python3 scripts/utilization.py --def $(ECO17_FLOW)/3_final.def
	python3 scripts/vt_share.py $(ECO17_FLOW)/3_final.def
	python3 scripts/gray_bus_report.py --def $(ECO17_FLOW)/3_final.def --spef $(ECO17_EXTRACTED) --out $(ECO17)/checks/gray_bus
	python3 scripts/clock_trees.py --def $(ECO17_FLOW)/3_final.def --spef $(ECO17_EXTRACTED) --out $(ECO17)/checks/clock_trees
	$(MAKE) --no-print-directory scan_shift SCAN_DEF=$(ECO17_FLOW)/3_final.def CHECKS=$(ECO17)/checks

signoff_eco17: eco17_synth eco17_final eco17_spares eco17_checks eco17_mutants_new eco17_check eco17_patterns eco17_own_checks \
    formal_col_mixed formal_col_mixed_bad_input
	signoff run $(ECO17_CONFIG) $(SIGNOFF_FLAGS)

# PICTURE OF THE ECO
$(ECO17_FLOW)/routed.png: $(ECO17_FLOW)/3_final.odb flow/picture.tcl
	QT_QPA_PLATFORM=offscreen STAGE_DEF=$(ECO17_FLOW)/3_final.def PICTURE=$@ \
	    openroad -gui -exit flow/picture.tcl > $(ECO17_FLOW)/routed_picture.log 2>&1 || { tail -20 $(ECO17_FLOW)/routed_picture.log; exit 1; }

.PHONY: eco17_picture
eco17_picture: $(ECO17_FLOW)/routed.png
	convert $< -resize 960x -colors 64 $(ECO17_FLOW)/routed_960.png

# TIMING OF THE CHANGED PATHS
# The worst setup at SS and hold at FF of each changed end, before (release 1.6's layout) and
# after the ECO.
.PHONY: eco17_paths
eco17_paths: $(ECO17_FLOW)/3_final.odb $(ECO17_EXTRACTED) $(ECO16_EXTRACTED) scripts/eco14_paths.tcl
	@mkdir -p $(ECO17)/checks/paths
	for corner in SS FF; do \
	    STAGE_IN=$(ECO17_FLOW)/3_final.odb SPEF=$(ECO17_EXTRACTED) CORNER=$$corner THREADS=2 ECO_CONE=$(ECO17)/cone.tcl \
	    STAGE_SDC=constraints/func.sdc REPORT=$(ECO17)/checks/paths/after_$$corner.tsv $(LAYOUT) scripts/eco14_paths.tcl \
	    > $(ECO17)/checks/paths/after_$$corner.log 2>&1 || { tail -20 $(ECO17)/checks/paths/after_$$corner.log; exit 1; }; \
	    STAGE_IN=$(ECO16_FLOW)/3_final.odb SPEF=$(ECO16_EXTRACTED) CORNER=$$corner THREADS=2 ECO_CONE=$(ECO17)/cone.tcl \
	    STAGE_SDC=constraints/func.sdc REPORT=$(ECO17)/checks/paths/before_$$corner.tsv $(LAYOUT) scripts/eco14_paths.tcl \
	    > $(ECO17)/checks/paths/before_$$corner.log 2>&1 || { tail -20 $(ECO17)/checks/paths/before_$$corner.log; exit 1; }; \
	done
	@for corner in SS FF; do paste $(ECO17)/checks/paths/before_$$corner.tsv $(ECO17)/checks/paths/after_$$corner.tsv \
	    | awk -F'\t' 'NR > 1 { printf "%-60s %s %s before %8s after %8s\n", $$1, $$3, $$4, $$5, $$11 }'; done

# HAND-OFF VIEWS OF RELEASE 1.7
# The same views as for release 1.6, written from the release 1.7 layout into build/eco17/handoff,
# each corner in a session of its own. The scan chains are release 1.1's, which no ECO changes;
# the flops that release 1.7 adds outside them are listed beside the scan report.
ECO17_HANDOFF := $(ECO17)/handoff
ECO17_VIEW = NETLIST=$(ECO17)/synth/$(DESIGN).v STAGE_IN=$(ECO17_FLOW)/3_final.odb SPEF=$(ECO17_EXTRACTED) \
    HANDOFF=$(ECO17_HANDOFF) DESIGN=$(DESIGN) $(LAYOUT) flow/views.tcl
ECO17_VIEW_INPUTS = $(ECO17_FLOW)/3_final.odb $(ECO17_EXTRACTED) flow/views.tcl flow/config.tcl

.PHONY: eco17_handoff

$(ECO17_HANDOFF)/timing/func.sdc: $(CONSTRAINTS)
	@mkdir -p $(@D)
	sed '/^set_driving_cell/d' constraints/func.sdc > $@
	cp constraints/crossings.tcl $(@D)/

$(ECO17_HANDOFF)/$(DESIGN)_%.lib: $(ECO17_VIEW_INPUTS) $(ECO17_HANDOFF)/timing/func.sdc
	VIEW=liberty CORNER=$$(echo $* | tr a-z A-Z) STAGE_SDC=$(ECO17_HANDOFF)/timing/func.sdc $(ECO17_VIEW) \
	    > $(ECO17_HANDOFF)/timing/$*.log 2>&1 || { tail -20 $(ECO17_HANDOFF)/timing/$*.log; exit 1; }

$(ECO17_HANDOFF)/$(DESIGN)_%.sdc: $(ECO17_VIEW_INPUTS) $(CONSTRAINTS)
	@mkdir -p $(ECO17_HANDOFF)/timing
	VIEW=sdc CORNER=SS MODE=$* STAGE_SDC=constraints/$*.sdc $(ECO17_VIEW) > $(ECO17_HANDOFF)/timing/$*.log 2>&1 \
	    || { tail -20 $(ECO17_HANDOFF)/timing/$*.log; exit 1; }

$(ECO17_HANDOFF)/$(DESIGN).lef $(ECO17_HANDOFF)/$(DESIGN).v &: $(ECO17_VIEW_INPUTS) $(CONSTRAINTS)
	@mkdir -p $(ECO17_HANDOFF)/timing
	VIEW=abstract CORNER=SS STAGE_SDC=constraints/func.sdc $(ECO17_VIEW) > $(ECO17_HANDOFF)/timing/abstract.log 2>&1 \
	    || { tail -20 $(ECO17_HANDOFF)/timing/abstract.log; exit 1; }

$(ECO17_HANDOFF)/$(DESIGN).gds: $(ECO17_FLOW)/3_final.gds
	@mkdir -p $(@D)
	cp $< $@

$(ECO17_HANDOFF)/$(DESIGN).spef: $(ECO17_EXTRACTED)
	@mkdir -p $(@D)
	cp $< $@

eco17_handoff: $(ECO17_HANDOFF)/$(DESIGN).gds $(ECO17_HANDOFF)/$(DESIGN).lef $(ECO17_HANDOFF)/$(DESIGN).v \
    $(ECO17_HANDOFF)/$(DESIGN).spef $(ECO17_HANDOFF)/$(DESIGN)_func.sdc $(ECO17_HANDOFF)/$(DESIGN)_shift.sdc \
    $(foreach corner,$(CORNERS),$(ECO17_HANDOFF)/$(DESIGN)_$(corner).lib) eco17_own_checks eco17_checks
	@mkdir -p $(ECO17_HANDOFF)/constraints
	cp $(CONSTRAINTS) $(ECO17_HANDOFF)/constraints/
	cp $(ECO17)/checks/gray_bus/gray_bus_report.txt $(ECO17_HANDOFF)/gray_bus_report.txt
	cp $(FLOW)/$(ORDERED).scan $(ECO17_HANDOFF)/$(DESIGN).scan
	cp eco/unscanned_1_7.txt $(ECO17_HANDOFF)/$(DESIGN).unscanned
	grep '^FIGURE round_latency_cycles' $(ECO17)/checks/latency/sim.log > $(ECO17_HANDOFF)/round_latency.txt
	@ls -l $(ECO17_HANDOFF)

# DRC WINDOWS OVER THE CHANGED NETS
.PHONY: eco17_drc_windows
eco17_drc_windows: $(ECO17_FLOW)/3_final.odb
	python3 scripts/drc_windows.py --drc build/signoff/$(DESIGN)-eco17/drc --def $(ECO17_FLOW)/3_final.def \
	    --nets $(ECO17_FLOW)/1_patch.nets.tsv
