include flow/config.mk
include tools/tools.mk
-include formal/model.mk

export PLATFORM_DIR THREADS

RTL := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
CONSTRAINTS := constraints/func.sdc constraints/shift.sdc constraints/crossings.tcl
SYNTH := build/synth
FLOW := build/flow
CONFIG := signoff/$(DESIGN).toml

.PHONY: all versions synth place route_global clock_tree route final picture early check bench mutants ci FORCE $(STAGES)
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
final: $(FLOW)/$(FINAL).odb

# PICTURES
$(FLOW)/layout.png: $(FLOW)/$(GLOBAL_ROUTED).odb flow/picture.tcl
	QT_QPA_PLATFORM=offscreen STAGE_DEF=$(FLOW)/$(GLOBAL_ROUTED).def PICTURE=$@ CONGESTION=$(FLOW)/congestion.png \
	    openroad -gui -exit flow/picture.tcl > $(FLOW)/picture.log 2>&1 || { tail -20 $(FLOW)/picture.log; exit 1; }

picture: $(FLOW)/layout.png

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

check: $(FLOW)/$(PLACED).odb
	LAYOUT_DEF=$(FLOW)/$(PLACED).def SCAN_REPORT=$(FLOW)/$(STITCHED).scan $(LAYOUT_CHECK)
	@for case in tests/cases/layout_*; do \
	    log=$(FLOW)/$$(basename $$case).log; \
	    LAYOUT_DEF=$$case/layout.def SCAN_REPORT=$$case/chains.scan $(LAYOUT_CHECK) > $$log 2>&1; \
	    if ! grep -q '^LAYOUT CHECK FAIL' $$log; then echo "$$case: the layout check did not reject it"; exit 1; fi; \
	    grep -h '^FAIL' $$log | sed "s|^|$$case: |"; \
	done

# BENCH
# The bench runs on the RTL under sign-off; mutants follow once it passes.
bench:
	signoff run $(CONFIG) --only lock,design,bench

mutants: bench
	signoff run $(CONFIG) --only mutants

ci: bench mutants final picture early check
