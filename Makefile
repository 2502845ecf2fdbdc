# ====================================================================
# Makefile   Synthesis, layout, views and sign-off of rxw
# ====================================================================

include flow/settings.mk
include tools/tools.mk
include tools/sim.mk
include eco/final/settings.mk

SHELL   := /bin/bash
BUILD   ?= build/flow
CONFIG  ?= signoff/rxw.toml
RTL     := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
SDC     := $(wildcard constraints/*.sdc)
PICTURE := QT_QPA_PLATFORM=offscreen openroad -no_init -exit

# The final revision replaces the floorplan script and adds its inputs,
# and its last stage before the finish is a hold round of its own.
FLOORPLAN_SCRIPT ?= flow/floorplan.tcl
FLOORPLAN_INPUTS ?=
FINISH_FROM      ?= eco

.PHONY: all synth floorplan place groute cts route eco finish views update-views manifest picture early \
        check-floorplan equivalence tools-present ci signoff signoff-revision test clean FORCE
.DELETE_ON_ERROR:

all: place

# --------------------------------------------------------------------
# Content stamps
# --------------------------------------------------------------------

# A stage reruns only when the content of its inputs or settings
# changes: its stamp is rewritten only when their sums differ, so dates
# alone never start it. Each run writes a file of its own, so that the
# two revisions' flows can check the base's stamps side by side.
define stamp
	@mkdir -p $(@D)
	@new=$@.$$$$; \
	{ sha256sum $(filter-out FORCE,$^); printf '%s\n' $(foreach name,$(1),'$(name)=$($(name))'); } > $$new; \
	if cmp -s $$new $@; then rm $$new; else mv $$new $@; echo "stamp $@ changed"; fi
endef

FLOORPLAN_SETTINGS := UTILIZATION_READING UTILIZATION ASPECT CORE_MARGIN CORE_SIZE ARRANGEMENT \
                      EAST_COLUMN_WIDTH PIN_KEEPOUT CHIP_GRID_PITCH RING_PATH DETECTOR_PATH WEIGHT_PATH
PLACE_SETTINGS     := PLACE_DENSITY SCAN_CHAINS SPARE_PITCH MIN_ROUTING_LAYER MAX_ROUTING_LAYER
CTS_SETTINGS       := CTS_MAX_SKEW CTS_BUF_DISTANCE CTS_ARGS SCAN_CHAINS
ROUTE_SETTINGS     := MIN_ROUTING_LAYER MAX_ROUTING_LAYER
ECO_SETTINGS       := MIN_ROUTING_LAYER MAX_ROUTING_LAYER HOLD_MARGIN

$(BUILD)/stamps/synth: $(RTL) $(SDC) tools/synth.tcl FORCE
	$(call stamp,)

$(BUILD)/stamps/floorplan: $(BUILD)/synth/rxw.v flow/libraries.tcl flow/floorplan.tcl flow/scan_swap.tcl \
                           flow/macros.tcl flow/pins.tcl flow/pin_positions.txt flow/pockets.tcl flow/grid.tcl $(SDC) $(FLOORPLAN_INPUTS) FORCE
	$(call stamp,$(FLOORPLAN_SETTINGS))

$(BUILD)/stamps/place: $(BUILD)/floorplan/rxw.odb flow/libraries.tcl flow/place.tcl flow/scan_stitch.tcl flow/spares.tcl flow/spare_cluster.txt flow/report_timing.tcl $(SDC) FORCE
	$(call stamp,$(PLACE_SETTINGS))

$(BUILD)/stamps/groute: $(BUILD)/place/rxw.odb flow/libraries.tcl flow/global_route.tcl $(SDC) FORCE
	$(call stamp,$(ROUTE_SETTINGS))

$(BUILD)/stamps/cts: $(BUILD)/place/rxw.odb flow/libraries.tcl flow/cts.tcl flow/scan_order.tcl $(SDC) FORCE
	$(call stamp,$(CTS_SETTINGS))

$(BUILD)/stamps/route: $(BUILD)/cts/rxw.odb flow/libraries.tcl flow/route.tcl flow/fill.tcl $(SDC) FORCE
	$(call stamp,$(ROUTE_SETTINGS))

$(BUILD)/stamps/eco: $(BUILD)/route/rxw.odb flow/libraries.tcl flow/eco.tcl flow/fill.tcl $(SDC) FORCE
	$(call stamp,$(ECO_SETTINGS))

$(BUILD)/stamps/finish: $(BUILD)/$(FINISH_FROM)/rxw.odb flow/libraries.tcl flow/finish.tcl flow/merge_gds.py $(SDC) FORCE
	$(call stamp,)

FORCE:

# --------------------------------------------------------------------
# Stages
# --------------------------------------------------------------------

synth: $(BUILD)/synth/rxw.v
$(BUILD)/synth/rxw.v: $(BUILD)/stamps/synth
	mkdir -p $(BUILD)/synth
	$(SYNTHESIS) $(BUILD)/synth constraints/rxw_func.sdc $(RTL) > $(BUILD)/synth/synth.log 2>&1 \
	    || { tail -20 $(BUILD)/synth/synth.log; exit 1; }

floorplan: $(BUILD)/floorplan/rxw.odb
$(BUILD)/floorplan/rxw.odb: $(BUILD)/stamps/floorplan
	mkdir -p $(@D)
	NETLIST=$(BUILD)/synth/rxw.v STAGE_OUT=$(@D) $(LAYOUT) $(FLOORPLAN_SCRIPT) > $(@D)/floorplan.log 2>&1 \
	    || { tail -20 $(@D)/floorplan.log; exit 1; }

place: $(BUILD)/place/rxw.odb
$(BUILD)/place/rxw.odb: $(BUILD)/stamps/place
	mkdir -p $(@D)
	STAGE_IN=$(BUILD)/floorplan/rxw.odb STAGE_OUT=$(@D) $(LAYOUT) flow/place.tcl > $(@D)/place.log 2>&1 \
	    || { tail -20 $(@D)/place.log; exit 1; }
	for mode in func shift; do \
	    STAGE_IN=$@ STAGE_CLOCKS=ideal TIMING_MODE=$$mode TIMING_REPORT=$(@D)/timing_$$mode.txt \
	        $(LAYOUT) flow/report_timing.tcl > $(@D)/timing_$$mode.log 2>&1 \
	        || { tail -20 $(@D)/timing_$$mode.log; exit 1; }; \
	done
	cat $(@D)/timing_func.txt $(@D)/timing_shift.txt

groute: $(BUILD)/groute/rxw.odb
$(BUILD)/groute/rxw.odb: $(BUILD)/stamps/groute
	mkdir -p $(@D)
	STAGE_IN=$(BUILD)/place/rxw.odb STAGE_OUT=$(@D) $(LAYOUT) flow/global_route.tcl > $(@D)/groute.log 2>&1 \
	    || { tail -20 $(@D)/groute.log; exit 1; }

cts: $(BUILD)/cts/rxw.odb
$(BUILD)/cts/rxw.odb: $(BUILD)/stamps/cts
	mkdir -p $(@D)
	STAGE_IN=$(BUILD)/place/rxw.odb STAGE_OUT=$(@D) $(LAYOUT) flow/cts.tcl > $(@D)/cts.log 2>&1 \
	    || { tail -20 $(@D)/cts.log; exit 1; }

route: $(BUILD)/route/rxw.odb
$(BUILD)/route/rxw.odb: $(BUILD)/stamps/route
	mkdir -p $(@D)
	STAGE_IN=$(BUILD)/cts/rxw.odb STAGE_OUT=$(@D) $(LAYOUT) flow/route.tcl > $(@D)/route.log 2>&1 \
	    || { tail -20 $(@D)/route.log; exit 1; }

# Repair on extracted wires of the routed design, rerouted in place
eco: $(BUILD)/eco/rxw.odb
$(BUILD)/eco/rxw.odb: $(BUILD)/stamps/eco
	mkdir -p $(@D)
	STAGE_IN=$(BUILD)/route/rxw.odb STAGE_OUT=$(@D) $(LAYOUT) flow/eco.tcl > $(@D)/eco.log 2>&1 \
	    || { tail -20 $(@D)/eco.log; exit 1; }
	cat $(@D)/summary.txt

finish: $(BUILD)/finish/rxw.gds
$(BUILD)/finish/rxw.gds: $(BUILD)/stamps/finish
	mkdir -p $(@D)
	STAGE_IN=$(BUILD)/$(FINISH_FROM)/rxw.odb STAGE_OUT=$(@D) $(LAYOUT) flow/finish.tcl > $(@D)/finish.log 2>&1 \
	    || { tail -20 $(@D)/finish.log; exit 1; }
	klayout -zz -rd def_file=$(@D)/rxw.def -rd gds_file=$@ -r flow/merge_gds.py > $(@D)/merge.log 2>&1 \
	    || { tail -20 $(@D)/merge.log; exit 1; }

# --------------------------------------------------------------------
# Views and picture
# --------------------------------------------------------------------

# Each part of the views is written in a session of its own (see
# flow/views.tcl), all side by side. GDS, netlist and SPEF stay in the
# build; make update-views copies the small views into views/REVISION.
VIEW_PARTS    := slow typical fast func shift layout
VIEW_REVISION ?= base
SMALL_VIEWS   := rxw.lef rxw_slow.lib rxw_typical.lib rxw_fast.lib rxw_func.sdc rxw_shift.sdc rxw_pin_order.txt

views: $(BUILD)/views/done
$(BUILD)/views/done: $(BUILD)/finish/rxw.gds flow/views.tcl $(SDC)
	rm -rf $(@D) && mkdir -p $(@D)
	for part in $(VIEW_PARTS); do \
	    STAGE_IN=$(BUILD)/finish/rxw.odb STAGE_OUT=$(@D) VIEW_PART=$$part VIEW_REVISION=$(VIEW_REVISION) \
	        $(LAYOUT) flow/views.tcl > $(@D)/views_$$part.log 2>&1 & \
	done; \
	status=0; for part in $(VIEW_PARTS); do wait -n || status=1; done; \
	for part in $(VIEW_PARTS); do grep -q '^Error\|^\[ERROR' $(@D)/views_$$part.log && { tail -5 $(@D)/views_$$part.log; status=1; }; done; \
	exit $$status
	cp $(BUILD)/finish/rxw.gds $(@D)/
	cd $(@D) && for view in $(SMALL_VIEWS) rxw.v rxw.gds rxw_slow.spef rxw_typical.spef rxw_fast.spef; do \
	    test -s $$view || { echo "views: $$view missing"; exit 1; }; done
	touch $@

update-views: $(BUILD)/views/done
	mkdir -p views/$(VIEW_REVISION)
	cd $(BUILD)/views && cp $(SMALL_VIEWS) $(CURDIR)/views/$(VIEW_REVISION)/

# Every view of both revisions with its size and checksum, from the
# release run's build; VIEWS_COMMIT names the commit that it was built
# from, where the checkout has moved on since
manifest: $(BUILD)/views/done final-views
	python3 scripts/view_manifest.py --revision base $(BUILD)/views --revision final $(FINAL_FLOW)/views \
	    $(if $(VIEWS_COMMIT),--commit $(VIEWS_COMMIT)) --out views/MANIFEST.txt

# The routed layout, as committed in the documents: the final
# revision's in the README, the base's beside it in doc/
PICTURE_PNG ?= doc/rxw_layout_base.png

picture: $(BUILD)/finish/rxw.gds
	PICTURE_DEF=$(BUILD)/finish/rxw.def PICTURE_PNG=$(PICTURE_PNG) $(PICTURE) flow/picture.tcl \
	    > $(BUILD)/finish/picture.log 2>&1 || { tail -20 $(BUILD)/finish/picture.log; exit 1; }

# --------------------------------------------------------------------
# Checks
# --------------------------------------------------------------------

early: $(BUILD)/place/rxw.odb
	signoff run $(CONFIG) --early $(BUILD)/place/rxw.def

# The check must pass on the placed design and fail on the deliberately
# broken case beside it.
check-floorplan: $(BUILD)/place/rxw.odb
	CHECK_DEF=$(BUILD)/place/rxw.def CHECK_RECORDS=$(BUILD)/floorplan \
	    openroad -no_init -exit scripts/check_floorplan.tcl
	@if CHECK_DEF=$(BUILD)/place/rxw.def CHECK_RECORDS=$(BUILD)/floorplan CHECK_EDIT=tests/cases/floorplan_broken.tcl \
	    openroad -no_init -exit scripts/check_floorplan.tcl > $(BUILD)/place/check_broken.log 2>&1; then \
	    echo "check-floorplan: the broken case passed"; exit 1; \
	fi
	@grep "FAIL  macro_orientation" $(BUILD)/place/check_broken.log \
	    || { tail -5 $(BUILD)/place/check_broken.log; echo "check-floorplan: the broken case failed for another reason"; exit 1; }
	@echo "check-floorplan: the broken case failed as it must"

equivalence: $(BUILD)/finish/rxw.gds
	$(MAKE) -f tools/equivalence.mk proof NETLIST_DB=$(BUILD)/finish/rxw.odb RTL="$(RTL)"

ci:
	bash .ci/run

# The project's own checks run first; every one runs even after a miss,
# and the sign-off command runs last whatever they gave. SIGNOFF_ARGS
# passes options such as --record to it. make signoff does so for both
# revisions side by side, with the final one on cores of its own, adds
# the grid check, and then judges the metal-only ECO trial and runs the
# stage's cases.
OWN_CHECKS := check-floorplan scan-shift four-state vt-share clock-report spare-reach

signoff-revision: $(BUILD)/views/done
	status=0; \
	for check in $(OWN_CHECKS); do $(MAKE) $$check || { echo "own check $$check failed"; status=1; }; done; \
	signoff run $(CONFIG) $(SIGNOFF_ARGS) || status=1; \
	exit $$status

signoff:
	$(MAKE) floorplan final-start
	mkdir -p build/signoff
	status=0; \
	$(MAKE) signoff-revision > build/signoff/make_base.log 2>&1 & base=$$!; \
	$(MAKE) final-signoff-revision FLOW_CPUS=7-14 > build/signoff/make_final.log 2>&1 & final=$$!; \
	wait $$base || status=1; \
	wait $$final || status=1; \
	cat build/signoff/make_base.log build/signoff/make_final.log; \
	$(MAKE) check-grid || { echo "own check check-grid failed"; status=1; }; \
	$(MAKE) detector-pick || { echo "own check detector-pick failed"; status=1; }; \
	$(MAKE) trial-signoff || { echo "the metal-only ECO trial failed"; status=1; }; \
	$(MAKE) eco-overflow-case || { echo "own check eco-overflow-case failed"; status=1; }; \
	$(MAKE) eco-assign-case || { echo "own check eco-assign-case failed"; status=1; }; \
	$(MAKE) eco-tie-case || { echo "own check eco-tie-case failed"; status=1; }; \
	$(MAKE) eco-port-case || { echo "own check eco-port-case failed"; status=1; }; \
	exit $$status

# The bench, its coverage and its mutants have a folder of their own, so
# that they can run beside the flow and the other sign-off checks.
test:
	signoff run signoff/rxw.toml --only lock,design,bench,coverage,mutants --out build/signoff/bench

clean:
	rm -rf $(BUILD)

# --------------------------------------------------------------------
# Final revision
# --------------------------------------------------------------------

# The final revision's sources are copies of the base's with the patches
# of eco/final applied, and its layout starts from the frozen part of
# the base floorplan database: outline, rows, tracks, pins, macros,
# taps, pocket cells and grid. Every later stage runs the base's own
# scripts in a build folder of its own.
BASE_BUILD    := build/flow
FINAL         ?= build/final
FINAL_SRC     := $(FINAL)/src
FINAL_FLOW    := $(FINAL)/flow
FINAL_RTL     := $(addprefix $(FINAL_SRC)/,$(RTL))
FINAL_PATCHES := $(sort $(wildcard eco/final/*.patch))
FINAL_SOURCES := $(RTL) $(sort $(wildcard tb/* model/*.py tests/cases/*.hex))
FINAL_MAKE     = VIEW_REVISION=final FLOORPLAN_START=$(FINAL_FLOW)/start FLOORPLAN_BASE=$(BASE_BUILD)/floorplan \
                 UTILIZATION_LIMIT=$(FINAL_UTILIZATION) PICTURE_PNG=doc/rxw_layout.png \
                 $(MAKE) BUILD=$(FINAL_FLOW) CHECKS=$(FINAL)/checks CONFIG=signoff/rxw_final.toml RTL="$(FINAL_RTL)" \
                 FLOORPLAN_SCRIPT=eco/final/floorplan.tcl FINISH_FROM=hold \
                 FLOORPLAN_INPUTS="eco/final/floorplan.tcl $(FINAL_FLOW)/start/rxw.odb"
FINAL_STAGES  := synth floorplan place groute cts route eco finish early check-floorplan equivalence \
                 views update-views picture scan-shift four-state vt-share clock-report spare-reach drc-die signoff-revision

.PHONY: final-sources final-start final-test final-test-ci check-grid $(addprefix final-,$(FINAL_STAGES))

$(FINAL)/stamps/sources: $(FINAL_SOURCES) $(FINAL_PATCHES) FORCE
	$(call stamp,)

final-sources: $(FINAL_SRC)/patched
$(FINAL_SRC)/patched: $(FINAL)/stamps/sources
	rm -rf $(FINAL_SRC) && mkdir -p $(FINAL_SRC)/tests
	cp -r rtl tb model $(FINAL_SRC)/
	cp -r tests/cases $(FINAL_SRC)/tests/
	for patch in $(FINAL_PATCHES); do patch -p1 -s -d $(FINAL_SRC) < $$patch || exit 1; done
	python3 $(FINAL_SRC)/model/gen_cases.py
	touch $@

$(FINAL_FLOW)/stamps/start: $(BASE_BUILD)/floorplan/rxw.odb flow/libraries.tcl eco/final/start.tcl FORCE
	$(call stamp,)

final-start: $(FINAL_FLOW)/start/rxw.odb
$(FINAL_FLOW)/start/rxw.odb: $(FINAL_FLOW)/stamps/start
	mkdir -p $(@D)
	STAGE_IN=$(BASE_BUILD)/floorplan/rxw.odb STAGE_OUT=$(@D) $(LAYOUT) eco/final/start.tcl > $(@D)/start.log 2>&1 \
	    || { tail -20 $(@D)/start.log; exit 1; }

final-synth: final-sources
	$(FINAL_MAKE) synth

# Hold round of the final revision, between the repair and the finish
$(FINAL_FLOW)/stamps/hold: $(FINAL_FLOW)/eco/rxw.odb flow/libraries.tcl flow/fill.tcl eco/final/hold.tcl eco/final/settings.mk $(SDC) FORCE
	$(call stamp,HOLD_MARGIN SRAM_HOLD_EXTRA PORT_HOLD_EXTRA MIN_ROUTING_LAYER MAX_ROUTING_LAYER)

$(FINAL_FLOW)/hold/rxw.odb: $(FINAL_FLOW)/stamps/hold
	mkdir -p $(@D)
	STAGE_IN=$(FINAL_FLOW)/eco/rxw.odb STAGE_OUT=$(@D) $(LAYOUT) eco/final/hold.tcl > $(@D)/hold.log 2>&1 \
	    || { tail -20 $(@D)/hold.log; exit 1; }
	cat $(@D)/summary.txt

$(addprefix final-,$(filter-out synth,$(FINAL_STAGES))): final-sources final-start
	$(FINAL_MAKE) $(patsubst final-%,%,$@)

# Every supply shape of the routed final layout must equal the start
# database's, and the case with one strap moved must fail.
check-grid: final-finish
	mkdir -p $(CHECKS)/grid
	GRID_DB=$(FINAL_FLOW)/start/rxw.odb GRID_OUT=$(CHECKS)/grid/start.txt $(LAYOUT) scripts/check_grid.tcl \
	    > $(CHECKS)/grid/start.log 2>&1 || { tail -20 $(CHECKS)/grid/start.log; exit 1; }
	GRID_DB=$(FINAL_FLOW)/finish/rxw.odb GRID_OUT=$(CHECKS)/grid/final.txt GRID_REFERENCE=$(CHECKS)/grid/start.txt \
	    $(LAYOUT) scripts/check_grid.tcl > $(CHECKS)/grid/final.log 2>&1 || { tail -20 $(CHECKS)/grid/final.log; exit 1; }
	grep -E '^(PASS|FAIL)' $(CHECKS)/grid/final.log
	@echo "check-grid: tests/cases/grid_moved_strap.tcl must fail"
	if GRID_DB=$(FINAL_FLOW)/finish/rxw.odb GRID_OUT=$(CHECKS)/grid/case.txt GRID_REFERENCE=$(CHECKS)/grid/start.txt \
	    GRID_EDIT=tests/cases/grid_moved_strap.tcl $(LAYOUT) scripts/check_grid.tcl > $(CHECKS)/grid/case.log 2>&1; then \
	    echo "check-grid: the moved strap passed"; exit 1; \
	fi
	grep '^FAIL  supply shapes: 1 of' $(CHECKS)/grid/case.log \
	    || { tail -20 $(CHECKS)/grid/case.log; echo "check-grid: the case failed for another reason"; exit 1; }
	@echo "check-grid: the moved strap failed as it must"

final-test: final-sources
	signoff run signoff/rxw_final.toml --only lock,design,bench,coverage,mutants --out build/signoff/final_bench

# CI leaves the final revision's mutants to make signoff.
final-test-ci: final-sources
	signoff run signoff/rxw_final.toml --only lock,design,bench,coverage --out build/signoff/final_bench

# --------------------------------------------------------------------
# Metal-only ECO
# --------------------------------------------------------------------

# A changed RTL, given as a patch on a revision's sources, is
# synthesized and compared with the released netlist. Its changed logic
# is mapped onto the spare cells of a copy of the released routed
# database, and only the nets that the change touches are rerouted.
# ECO_FROM names the released build of a revision, or the folder of an
# earlier ECO. The trial is a test input of the stage, applied to the
# final revision, and its sign-off proves it against the changed RTL.
ECO_PATCH   ?= tests/cases/eco_trial.patch
ECO         ?= build/eco/trial
ECO_FROM    ?= $(FINAL_FLOW)
ECO_SOURCE  ?= $(FINAL_SRC)
ECO_REVISION ?= final
ECO_RTL      = $(addprefix $(ECO)/src/,$(RTL))
LIB_FOLDER  := $(FLOW_HOME)/platforms/asap7/lib/NLDM
ECO_LIBERTY := $(foreach vt,LVT SLVT,$(LIB_FOLDER)/asap7sc7p5t_SEQ_$(vt)_SS_nldm_220123.lib \
                   $(foreach family,INVBUF_$(vt)_SS_nldm_220122 SIMPLE_$(vt)_SS_nldm_211120 \
                       AO_$(vt)_SS_nldm_211120 OA_$(vt)_SS_nldm_211120,$(LIB_FOLDER)/asap7sc7p5t_$(family).lib.gz)) \
               $(LIB_FOLDER)/fakeram_256x128.lib $(LIB_FOLDER)/fakeram7_256x32.lib

.PHONY: eco-released eco-synth eco-diff eco-edit eco-route eco-gds eco-stage trial-signoff eco-overflow-case \
        eco-assign-case eco-tie-case eco-port-case

# The released database is copied once, so that the stage and the
# frozen check both start from it however the build moves on. Its GDS
# is compared with the manifest of the release.
eco-released: $(ECO)/released/rxw.odb
$(ECO)/released/rxw.odb:
	test -s $(ECO_FROM)/finish/rxw.odb || { echo "eco: no released layout in $(ECO_FROM)"; exit 1; }
	mkdir -p $(@D)
	cp $(ECO_FROM)/finish/rxw.odb $(ECO_FROM)/finish/rxw.def $(ECO_FROM)/finish/rxw.gds $(ECO_FROM)/finish/rxw.v $(@D)/
	cp $(ECO_FROM)/synth/rxw.v $(@D)/synth.v
	python3 scripts/eco_reuse.py --synth $(@D)/synth.v --layout $(@D)/rxw.v --out $(@D)/reuse.def
	sum=$$(sha256sum $(@D)/rxw.gds | cut -d' ' -f1); \
	if grep -q "^$(ECO_REVISION) *rxw.gds .* $$sum$$" views/MANIFEST.txt; then \
	    echo "released GDS equals the manifest's $(ECO_REVISION) GDS" > $(@D)/manifest.txt; \
	else \
	    echo "released GDS differs from the manifest's $(ECO_REVISION) GDS ($$sum)" > $(@D)/manifest.txt; \
	fi; cat $(@D)/manifest.txt

$(ECO)/stamps/sources: $(ECO_PATCH) FORCE
	$(call stamp,)

$(ECO)/src/patched: $(ECO)/stamps/sources $(ECO)/released/rxw.odb
	rm -rf $(ECO)/src && mkdir -p $(ECO)/src
	cp -r $(ECO_SOURCE)/rtl $(ECO)/src/
	patch -p1 -s -d $(ECO)/src < $(ECO_PATCH)
	touch $@

eco-synth: $(ECO)/synth/rxw.v
$(ECO)/synth/rxw.v: $(ECO)/src/patched
	mkdir -p $(@D)
	$(SYNTHESIS) $(@D) constraints/rxw_func.sdc $(ECO_RTL) > $(@D)/synth.log 2>&1 || { tail -20 $(@D)/synth.log; exit 1; }

# Logic is reused only from cells whose logic the released layout still
# holds: layout repair moves loads between inverters and buffers, so a
# cell of the synthesized netlist can compute another function there.
eco-diff: $(ECO)/diff/logic.v
$(ECO)/diff/logic.v: $(ECO)/synth/rxw.v scripts/eco_patch.py scripts/eco_logic.py
	rm -rf $(@D) && mkdir -p $(@D)
	python3 scripts/eco_patch.py --old $(ECO)/released/synth.v --new $(ECO)/synth/rxw.v --layout $(ECO)/released/reuse.def \
	    --liberty $(ECO_LIBERTY) --out $(@D) > $(@D)/patch.log 2>&1 || { cat $(@D)/patch.log; exit 1; }
	cat $(@D)/summary.txt
	python3 scripts/eco_logic.py --patch $(@D)/patch.v --liberty $(ECO_LIBERTY) --out $@

# The patch is mapped onto the spare kinds and given spares. Where a
# kind runs short within reach, the patch is mapped again without that
# kind, up to four times. Inverters, NAND2, NOR2 and the buffer are never
# given up, because mapping cannot do without them.
ECO_KEPT_KINDS := INVx2_ASAP7_75t_L NAND2x1_ASAP7_75t_L NOR2x1_ASAP7_75t_L BUFx2_ASAP7_75t_L

eco-edit: $(ECO)/edit/rxw.odb
$(ECO)/edit/rxw.odb: $(ECO)/diff/logic.v flow/spare_cluster.txt flow/metal_eco.tcl flow/libraries.tcl tools/eco_map.tcl
	rm -rf $(@D) && mkdir -p $(@D)
	cp flow/spare_cluster.txt $(@D)/kinds.txt
	for round in 1 2 3 4 5; do \
	    $(ECO_MAP) $(ECO)/diff/logic.v $(ECO)/diff/mapped.v $(@D)/kinds.txt > $(@D)/map_$$round.log 2>&1 \
	        || { tail -20 $(@D)/map_$$round.log; exit 1; }; \
	    grep -A12 '^=== eco_patch' $(@D)/map_$$round.log | grep '_ASAP7_'; \
	    if STAGE_IN=$(ECO)/released/rxw.odb ECO_DIFF=$(ECO)/diff STAGE_OUT=$(@D) \
	        $(LAYOUT) flow/metal_eco.tcl > $(@D)/eco_$$round.log 2>&1; then \
	        cp $(@D)/eco_$$round.log $(@D)/eco.log; cat $(@D)/summary.txt; exit 0; \
	    fi; \
	    cp $(@D)/eco_$$round.log $(@D)/eco.log; \
	    kind=$$(sed -n 's/^ECO STOP: patch cell .* needs a free \([A-Za-z0-9_]*\) within .*/\1/p' $(@D)/eco.log); \
	    if [ -z "$$kind" ] || [ $$round -eq 5 ] || echo "$(ECO_KEPT_KINDS)" | grep -qw "$$kind"; then \
	        grep -m 3 'ECO STOP\|Error' $(@D)/eco.log; tail -3 $(@D)/eco.log; exit 1; \
	    fi; \
	    echo "eco: $$kind runs short, mapping again without it"; \
	    grep -v "$$kind" $(@D)/kinds.txt > $(@D)/kinds.next && mv $(@D)/kinds.next $(@D)/kinds.txt; \
	done; exit 1

eco-route: $(ECO)/finish/rxw.odb
$(ECO)/finish/rxw.odb: $(ECO)/edit/rxw.odb flow/metal_eco_route.tcl flow/fill.tcl
	rm -rf $(@D) && mkdir -p $(@D)
	STAGE_IN=$(ECO)/edit/rxw.odb ECO_BEFORE=$(ECO)/edit/before.txt STAGE_OUT=$(@D) \
	    $(LAYOUT) flow/metal_eco_route.tcl > $(@D)/route.log 2>&1 || { grep -m 3 'ECO STOP\|Error' $(@D)/route.log; tail -5 $(@D)/route.log; exit 1; }
	cat $(@D)/summary.txt

eco-gds: $(ECO)/finish/rxw.gds
$(ECO)/finish/rxw.gds: $(ECO)/finish/rxw.odb flow/merge_gds.py scripts/eco_layers.py
	klayout -zz -rd def_file=$(ECO)/finish/rxw.def -rd gds_file=$@ -r flow/merge_gds.py > $(ECO)/finish/merge.log 2>&1 \
	    || { tail -20 $(ECO)/finish/merge.log; exit 1; }
	python3 scripts/eco_layers.py $(ECO)/released/rxw.def $(ECO)/finish/rxw.def --touched $(ECO)/edit/touched.txt \
	    --out $(ECO)/finish/layers.txt

eco-stage: $(ECO)/finish/rxw.gds

# The trial is judged by a sign-off configuration of its own, whose
# frozen check holds the base layers against the released layout.
TRIAL_CHECKS := lock,frozen,equiv,structure,placement,routing,antenna,drc,lvs,parasitics,slack,electrical,clocks,constrained

trial-signoff: final-sources
	$(MAKE) eco-stage
	signoff run signoff/rxw_trial.toml --only $(TRIAL_CHECKS) --out build/signoff/rxw_trial

# A change that needs more spares than the region holds must stop the
# stage before it changes anything.
eco-overflow-case: final-sources
	rm -rf build/eco/overflow/edit
	if $(MAKE) eco-edit ECO=build/eco/overflow ECO_PATCH=tests/cases/eco_overflow.patch > build/eco/overflow.log 2>&1; then \
	    echo "eco-overflow-case: the stage took the change"; exit 1; \
	fi
	grep 'ECO STOP: patch cell .* needs a free' build/eco/overflow.log \
	    || { tail -20 build/eco/overflow.log; echo "eco-overflow-case: the stage failed for another reason"; exit 1; }
	@echo "eco-overflow-case: the stage stopped as it must"

# The cases of single findings run in folders of their own. A case that
# must pass is judged like the trial, by the trial's sign-off configuration
# pointed at its folder: frozen base layers and equivalence to the
# resynthesized RTL.
ECO_CASE_CHECKS := lock,frozen,equiv

define eco_case_signoff
	signoff run signoff/rxw_trial.toml -D eco=$(ECO) --only $(ECO_CASE_CHECKS) --out $(ECO_SIGNOFF) \
	    > $(ECO)/signoff.log 2>&1 || { tail -20 $(ECO)/signoff.log; echo "$@: sign-off failed"; exit 1; }
	grep -E '^(PASS|FAIL|ERROR)' $(ECO)/signoff.log
	for check in frozen equiv; do grep -q "^PASS  $$check " $(ECO)/signoff.log || { echo "$@: $$check did not pass"; exit 1; }; done
endef

# A changed point fed by an existing signal must reach the layout as a
# plain connection: every patch output is an assign of a patch input,
# and no spare is used.
eco-assign-case: ECO = build/eco/assign
eco-assign-case: ECO_PATCH = tests/cases/eco_assign.patch
eco-assign-case: ECO_SIGNOFF = build/signoff/eco_assign
eco-assign-case: final-sources
	mkdir -p $(ECO)
	$(MAKE) eco-stage ECO=$(ECO) ECO_PATCH=$(ECO_PATCH) > $(ECO)/stage.log 2>&1 \
	    || { tail -20 $(ECO)/stage.log; echo "$@: the stage failed"; exit 1; }
	test -s $(ECO)/finish/rxw.gds
	outputs=$$(awk '$$1 == "output" {print $$2}' $(ECO)/diff/ports.txt | sort -u | wc -l); \
	connections=$$(grep -cE '^ *assign out_[0-9]+ = in_[0-9]+;' $(ECO)/diff/mapped.v); \
	grep '^eco: patch of' $(ECO)/edit/eco.log; \
	if [ $$connections -eq 0 ] || [ $$connections -ne $$outputs ] \
	    || ! grep -q "^eco: patch of 0 cells, $$connections plain connections" $(ECO)/edit/eco.log; then \
	    echo "$@: $$connections plain connections for $$outputs patch outputs"; exit 1; \
	fi
	$(eco_case_signoff)
	@echo "$@: the plain connections reached the layout, which equals the changed RTL"

# A constant of the patch must take a free spare low tie, whose net in
# the routed layout carries every changed pin. The check looks at the
# nets because the sign-off proof holds scan_en at 0, where the changed
# test enables read 0 before and after.
eco-tie-case: ECO = build/eco/tie
eco-tie-case: ECO_PATCH = tests/cases/eco_tie.patch
eco-tie-case: ECO_SIGNOFF = build/signoff/eco_tie
eco-tie-case: final-sources
	mkdir -p $(ECO)
	$(MAKE) eco-stage ECO=$(ECO) ECO_PATCH=$(ECO_PATCH) > $(ECO)/stage.log 2>&1 \
	    || { tail -20 $(ECO)/stage.log; echo "$@: the stage failed"; exit 1; }
	test -s $(ECO)/finish/rxw.gds
	tie=$$(awk '/^spare_[0-9]+_tielo[0-9]+ +TIELOx1_ASAP7_75t_L / {print $$1; exit}' $(ECO)/edit/spares_used.txt); \
	test -n "$$tie" || { cat $(ECO)/edit/spares_used.txt; echo "$@: no spare low tie was used"; exit 1; }; \
	grep -m 1 -F "( $$tie L )" $(ECO)/finish/rxw.def > $(ECO)/tie_net.txt || { echo "$@: $$tie drives no net"; exit 1; }; \
	cut -c1-200 $(ECO)/tie_net.txt; \
	awk -F'\t' '$$1 == "output" {print $$4, $$5}' $(ECO)/diff/ports.txt | sed 's/\[/\\[/g; s/\]/\\]/g' | \
	while read -r name pin; do \
	    grep -qF "( $$name $$pin )" $(ECO)/tie_net.txt || { echo "$@: $$name $$pin is not on the net of $$tie"; exit 1; }; \
	done
	$(eco_case_signoff)
	@echo "$@: the constant took a spare low tie, and the layout equals the changed RTL"

# A patch that reads test_mode, the one input port without a port buffer
# of its own, must stop the stage before it changes anything.
eco-port-case: ECO = build/eco/port
eco-port-case: ECO_PATCH = tests/cases/eco_port.patch
eco-port-case: final-sources
	rm -rf $(ECO)/edit
	mkdir -p $(ECO)
	if $(MAKE) eco-edit ECO=$(ECO) ECO_PATCH=$(ECO_PATCH) > $(ECO)/stage.log 2>&1; then \
	    echo "$@: the stage took the change"; exit 1; \
	fi
	grep 'ECO STOP: input port test_mode has no port buffer of its own' $(ECO)/stage.log \
	    || { tail -20 $(ECO)/stage.log; echo "$@: the stage failed for another reason"; exit 1; }
	@echo "$@: the stage stopped as it must"

# --------------------------------------------------------------------
# Project checks
# --------------------------------------------------------------------


CHECKS       ?= build/checks
SCAN_NETLIST ?= $(BUILD)/finish/rxw.v
CHAIN_LIST   ?= $(BUILD)/cts/scan_chains.txt
CLOCK_DEF    ?= $(BUILD)/finish/rxw.def
CELL_MODELS  := $(CHECKS)/cells/asap7_cells.v
MACRO_MODELS := models/fakeram_256x128.v models/fakeram7_256x32.v
SCAN_FILES    = $(CELL_MODELS) $(MACRO_MODELS) $(1) scripts/scan_shift_tb.sv
CLOCK_RUN     = CLOCK_DEF=$(CLOCK_DEF) CLOCK_SDC=constraints/rxw_func.sdc openroad -no_init -exit scripts/clock_report.tcl

.PHONY: scan-shift four-state vt-share clock-report spare-reach drc-die

$(CELL_MODELS): scripts/scan_cells.tcl
	mkdir -p $(@D)
	CELLS_OUT=$@ yosys -q -c scripts/scan_cells.tcl > $(@D)/cells.log 2>&1 || { tail -20 $(@D)/cells.log; exit 1; }

# Each chain must pass on the netlist, and each fault of the case must
# fail exactly its own chain.
scan-shift: $(BUILD)/finish/rxw.gds $(CELL_MODELS)
	mkdir -p $(CHECKS)/scan/faults
	python3 scripts/scan_chains.py --chains $(CHAIN_LIST) --count $(SCAN_CHAINS) --netlist $(SCAN_NETLIST) --out $(CHECKS)/scan/scan_chains.svh
	$(call simulate_gates,scan_shift_tb,$(CHECKS)/scan,$(call SCAN_FILES,$(SCAN_NETLIST)),$(CHECKS)/scan/shift.log) \
	    || { cat $(CHECKS)/scan/shift.log; exit 1; }
	cat $(CHECKS)/scan/shift.log
	grep -q '^scan shift: all' $(CHECKS)/scan/shift.log
	@echo "scan-shift: the faults of tests/cases/scan_faults.txt must fail their chains"
	python3 scripts/scan_faults.py --case tests/cases/scan_faults.txt --chains $(CHAIN_LIST) \
	    --netlist $(SCAN_NETLIST) --out $(CHECKS)/scan/faults/rxw.v
	if $(call simulate_gates,scan_shift_tb,$(CHECKS)/scan,$(call SCAN_FILES,$(CHECKS)/scan/faults/rxw.v),$(CHECKS)/scan/faults/shift.log); then \
	    echo "scan-shift: the faulty netlist passed"; exit 1; \
	fi
	grep '^FAIL' $(CHECKS)/scan/faults/shift.log
	diff <(sed -n 's/^FAIL  chain *\([0-9]*\) .*/\1/p' $(CHECKS)/scan/faults/shift.log) \
	     <(awk '!/^#/ && NF {print $$1}' tests/cases/scan_faults.txt | sort -n) \
	    || { echo "scan-shift: the failing chains differ from the faulted ones"; exit 1; }
	@echo "scan-shift: every faulted chain failed as it must"

# The control outputs must stay known from reset on, and the RTL with
# one clock gate no longer forced open must fail.
four-state:
	mkdir -p $(CHECKS)/four_state/case
	$(call simulate_rtl,four_state_tb,$(RTL) models/*.v scripts/four_state_tb.sv,$(CHECKS)/four_state/rtl.log) \
	    || { cat $(CHECKS)/four_state/rtl.log; exit 1; }
	cat $(CHECKS)/four_state/rtl.log
	grep -q '^four-state reset: control outputs known' $(CHECKS)/four_state/rtl.log
	@echo "four-state: the RTL edited by tests/cases/four_state_unforced_gate.sed must fail"
	rm -f $(CHECKS)/four_state/case/*.v
	for file in $(RTL); do sed -f tests/cases/four_state_unforced_gate.sed $$file > $(CHECKS)/four_state/case/$$(basename $$file); done
	if cat $(RTL) | cmp -s - <(cat $(addprefix $(CHECKS)/four_state/case/,$(notdir $(RTL)))); then \
	    echo "four-state: the case no longer changes the RTL"; exit 1; \
	fi
	if $(call simulate_rtl,four_state_tb,$(addprefix $(CHECKS)/four_state/case/,$(notdir $(RTL))) models/*.v scripts/four_state_tb.sv,$(CHECKS)/four_state/case.log); then \
	    echo "four-state: the unforced clock gate passed"; exit 1; \
	fi
	grep -m 3 'while reset is active' $(CHECKS)/four_state/case.log \
	    || { tail -20 $(CHECKS)/four_state/case.log; echo "four-state: the case failed for another reason"; exit 1; }
	@echo "four-state: the unforced clock gate failed as it must"

vt-share: $(BUILD)/finish/rxw.gds
	python3 scripts/vt_share.py $(BUILD)/place/rxw.def $(BUILD)/finish/rxw.def
	@echo "vt-share: tests/cases/vt_share_over.v must fail"
	mkdir -p $(CHECKS)
	if python3 scripts/vt_share.py tests/cases/vt_share_over.v > $(CHECKS)/vt_share_over.log; then \
	    cat $(CHECKS)/vt_share_over.log; echo "vt-share: the case passed"; exit 1; \
	fi
	grep '^FAIL  SLVT share' $(CHECKS)/vt_share_over.log
	@echo "vt-share: the case failed as it must"

# Every logic cell must have a spare of each kind within the bound, and
# the layout with the spares of tests/cases/spare_reach_removed.txt
# taken out must fail.
spare-reach: $(BUILD)/finish/rxw.gds
	mkdir -p $(CHECKS)
	python3 scripts/spare_reach.py $(BUILD)/finish/rxw.def --cluster flow/spare_cluster.txt --bound $(SPARE_BOUND) \
	    > $(CHECKS)/spare_reach.txt || { cat $(CHECKS)/spare_reach.txt; exit 1; }
	grep -v '^PASS  g_lane\|^PASS  u_' $(CHECKS)/spare_reach.txt
	@echo "spare-reach: the layout less the spares of tests/cases/spare_reach_removed.txt must fail"
	if python3 scripts/spare_reach.py $(BUILD)/finish/rxw.def --cluster flow/spare_cluster.txt --bound $(SPARE_BOUND) \
	    --remove $$(grep -v '^#' tests/cases/spare_reach_removed.txt) > $(CHECKS)/spare_reach_case.txt; then \
	    echo "spare-reach: the case passed"; exit 1; \
	fi
	grep -m 3 '^FAIL' $(CHECKS)/spare_reach_case.txt
	@echo "spare-reach: the case failed as it must"

# --------------------------------------------------------------------
# Whole-die DRC
# --------------------------------------------------------------------

# Sign-off's deck runs on a weighted draw of a fifth of the die's
# windows, and further seeds keep returning the windows with many wires.
# The flow's own deck therefore runs on the whole GDS. A marker of a rule
# that sign-off's run of the same layout did not list as a stock marker
# fails. The case of an M3 wire 10 nm wide must fail first.
#
# Only the metal and via rules of M1 to M9 and V1 to V9 run. The rules of
# the layers below stay with sign-off's draws: those layers are drawn in
# the kit's cells alone, which sign-off's LVS holds to the library's
# layouts, and over the whole die single rules of theirs ran for half an
# hour and more on one core without ending.
#
# The deck runs flat in tiles of DRC_TILE um with the deck's own 1 um
# border, on DRC_THREADS threads. In its stock hierarchical mode most
# steps run on one core, and a single M1 spacing rule took 15 minutes.
# Every metal and via rule looks at most 1 um beyond a shape, so the
# border holds each rule's whole context. DRC_PARTS copies can share the
# rules out, each with every layer definition.
DRC_DECK    := $(FLOW_HOME)/platforms/asap7/drc/asap7.lydrc
DRC_PARTS   ?= 1
DRC_THREADS ?= 7
DRC_TILE    ?= 40
DRC_STOCK   ?= build/signoff/$(basename $(notdir $(CONFIG)))/drc/violations.txt
DRC_PART_NUMBERS = $(shell seq 0 $$(( $(DRC_PARTS) - 1 )))

# Runs every part of the deck on GDS $(1), reports in $(CHECKS)/drc_die/$(2)_PART.lyrdb
define drc_parts
for part in $(DRC_PART_NUMBERS); do \
    klayout -b -r $(CHECKS)/drc_die/deck_$$part.lydrc -rd in_gds=$(abspath $(1)) \
        -rd report_file=$(abspath $(CHECKS)/drc_die/$(2)_$$part.lyrdb) > $(CHECKS)/drc_die/$(2)_$$part.log 2>&1 & \
done; \
status=0; for part in $(DRC_PART_NUMBERS); do wait -n || status=1; done; \
for part in $(DRC_PART_NUMBERS); do test -s $(CHECKS)/drc_die/$(2)_$$part.lyrdb \
    || { tail -5 $(CHECKS)/drc_die/$(2)_$$part.log; status=1; }; done; \
exit $$status
endef

drc-die: $(BUILD)/finish/rxw.gds
	rm -rf $(CHECKS)/drc_die && mkdir -p $(CHECKS)/drc_die
	sed -e 's/^threads(8)/threads($(DRC_THREADS))/' -e 's/^tiles(1000.um)/tiles($(DRC_TILE).um)/' -e '/^deep\r\?$$/d' $(DRC_DECK) \
	    | awk '/^if OFFGRID/ {tail = 1} \
	    !tail && /output\(/ && !/output\("(M[1-9]|V[1-9])\./ && !/output\(" +"/ {next} {print}' > $(CHECKS)/drc_die/deck.lydrc
	grep -q '^threads($(DRC_THREADS))' $(CHECKS)/drc_die/deck.lydrc || { echo "drc-die: the deck sets no thread count"; exit 1; }
	grep -q '^tiles($(DRC_TILE).um)' $(CHECKS)/drc_die/deck.lydrc && grep -q '^tile_borders(1.um)' $(CHECKS)/drc_die/deck.lydrc \
	    || { echo "drc-die: the deck's tiles are not set"; exit 1; }
	! grep -q '^ *\(deep\|flat\)' $(CHECKS)/drc_die/deck.lydrc || { echo "drc-die: the deck still sets a mode"; exit 1; }
	test $$(sed '/^if OFFGRID/,$$d' $(CHECKS)/drc_die/deck.lydrc | grep -c 'output(') -eq 152 \
	    || { echo "drc-die: the deck's metal and via rules have changed"; exit 1; }
	for part in $(DRC_PART_NUMBERS); do \
	    awk -v parts=$(DRC_PARTS) -v part=$$part '/^if OFFGRID/ {tail = 1} !tail && /output\(/ && rule++ % parts != part {next} {print}' \
	        $(CHECKS)/drc_die/deck.lydrc > $(CHECKS)/drc_die/deck_$$part.lydrc; \
	done
	whole=$$(sed '/^if OFFGRID/,$$d' $(CHECKS)/drc_die/deck.lydrc | grep -c 'output('); \
	dealt=$$(for part in $(DRC_PART_NUMBERS); do sed '/^if OFFGRID/,$$d' $(CHECKS)/drc_die/deck_$$part.lydrc; done | grep -c 'output('); \
	test $$whole -eq $$dealt || { echo "drc-die: $$dealt of $$whole rules dealt to the parts"; exit 1; }
	klayout -zz -rd gds=$(CHECKS)/drc_die/case.gds -r tests/cases/drc_die_narrow_m3.py
	$(call drc_parts,$(CHECKS)/drc_die/case.gds,case)
	if python3 scripts/drc_die.py $(CHECKS)/drc_die/case_*.lyrdb --stock $(DRC_STOCK) > $(CHECKS)/drc_die/case.txt; then \
	    echo "drc-die: the case passed"; exit 1; \
	fi
	grep '^FAIL  markers' $(CHECKS)/drc_die/case.txt || { cat $(CHECKS)/drc_die/case.txt; exit 1; }
	@echo "drc-die: the case failed as it must"
	$(call drc_parts,$<,rxw)
	python3 scripts/drc_die.py $(CHECKS)/drc_die/rxw_*.lyrdb --stock $(DRC_STOCK) > $(CHECKS)/drc_die/summary.txt \
	    || { cat $(CHECKS)/drc_die/summary.txt; exit 1; }
	cat $(CHECKS)/drc_die/summary.txt

# The detector's blocked pick is reachable: a model check of one lane
# must find a return sequence that makes it act, and must not find one
# in the RTL edited by tests/cases/detector_pick_no_drain.sed.
DETECTOR_PICK_SOURCES := rtl/rxw_detector.v rtl/rxw_compensator.v rtl/rxw_booth_multiply.v rtl/rxw_sram_256x128.v \
                         rtl/rxw_clock_gate.v models/ICGx1_ASAP7_75t_L.v models/fakeram_256x128.v \
                         scripts/detector_blocked_pick.sv scripts/detector_blocked_pick.sby

.PHONY: detector-pick
detector-pick:
	mkdir -p $(CHECKS)/detector_pick
	sby -f -d $(CHECKS)/detector_pick/reach scripts/detector_blocked_pick.sby > $(CHECKS)/detector_pick/reach.log 2>&1 \
	    || { tail -20 $(CHECKS)/detector_pick/reach.log; echo "detector-pick: the blocked pick was not reached"; exit 1; }
	grep -m 1 'failed assertion detector_blocked_pick\.' $(CHECKS)/detector_pick/reach.log
	@echo "detector-pick: the RTL edited by tests/cases/detector_pick_no_drain.sed must fail"
	rm -rf $(CHECKS)/detector_pick/case
	mkdir -p $(CHECKS)/detector_pick/case/rtl $(CHECKS)/detector_pick/case/models $(CHECKS)/detector_pick/case/scripts
	for file in $(DETECTOR_PICK_SOURCES); do sed -f tests/cases/detector_pick_no_drain.sed $$file > $(CHECKS)/detector_pick/case/$$file; done
	if cat $(DETECTOR_PICK_SOURCES) | cmp -s - <(cd $(CHECKS)/detector_pick/case && cat $(DETECTOR_PICK_SOURCES)); then \
	    echo "detector-pick: the case no longer changes the RTL"; exit 1; \
	fi
	if (cd $(CHECKS)/detector_pick/case && sby -f -d run scripts/detector_blocked_pick.sby) > $(CHECKS)/detector_pick/case.log 2>&1; then \
	    echo "detector-pick: the edited detector reached the blocked pick"; exit 1; \
	fi
	grep -m 1 'returned PASS' $(CHECKS)/detector_pick/case.log \
	    || { tail -20 $(CHECKS)/detector_pick/case.log; echo "detector-pick: the case failed for another reason"; exit 1; }
	@echo "detector-pick: the edited detector failed as it must"

# Three corners and the late-register case run side by side, in about
# three minutes and 10 GB.
clock-report: $(BUILD)/finish/rxw.gds
	mkdir -p $(CHECKS)/clock/case
	pids=""; \
	for corner in slow typical fast; do \
	    CLOCK_CORNER=$$corner CLOCK_WORK=$(CHECKS)/clock $(CLOCK_RUN) > $(CHECKS)/clock/$$corner.log 2>&1 & pids="$$pids $$!"; \
	done; \
	CLOCK_CORNER=slow CLOCK_WORK=$(CHECKS)/clock/case CLOCK_PARASITICS=estimate \
	    CLOCK_EDIT=tests/cases/clock_late_port_register.tcl $(CLOCK_RUN) > $(CHECKS)/clock/case/late.log 2>&1 & late=$$!; \
	status=0; \
	for pid in $$pids; do wait $$pid || status=1; done; \
	for corner in slow typical fast; do sed -n '/^clock report,/,$$p' $(CHECKS)/clock/$$corner.log; done; \
	echo "clock-report: tests/cases/clock_late_port_register.tcl must fail"; \
	if wait $$late; then \
	    echo "clock-report: the late register passed"; status=1; \
	elif grep '^FAIL  core_clk' $(CHECKS)/clock/case/late.log; then \
	    echo "clock-report: the late register failed as it must"; \
	else \
	    tail -20 $(CHECKS)/clock/case/late.log; echo "clock-report: the case failed for another reason"; status=1; \
	fi; \
	exit $$status

# --------------------------------------------------------------------
# Testbench in the simulator
# --------------------------------------------------------------------

# The sign-off command runs the bench in a two-state simulator; this runs
# every bench run four-state in the project's simulator, three at a time.
BENCH_TOP     := $(shell python3 -c 'import json; print(json.load(open("design.json"))["bench"]["top"])')
BENCH_PERIOD  := $(shell python3 -c 'import json; print(json.load(open("design.json"))["clocks"][0]["period_ns"])')
BENCH_RUNS    := $(shell python3 -c 'import json; print(" ".join(a.replace("+test=", "") for a in json.load(open("design.json"))["bench"]["plusargs"]))')

.PHONY: bench-sim
bench-sim:
	mkdir -p $(CHECKS)/bench
	python3 -c 'import glob, json; d = json.load(open("design.json")); print("\n".join(d["files"] + sorted(glob.glob("models/*.v")) + d["bench"]["files"]))' \
	    > $(CHECKS)/bench/files.f
	status=0; count=0; pids=""; \
	for run in $(BENCH_RUNS); do \
	    $(call simulate_bench,$(BENCH_TOP),$(CHECKS)/bench/files.f,+test=$$run +period_ns=$(BENCH_PERIOD),$(CHECKS)/bench/$$run.log) & pids="$$pids $$!"; \
	    count=$$((count + 1)); \
	    if [ $$((count % 3)) -eq 0 ]; then for pid in $$pids; do wait $$pid || status=1; done; pids=""; fi; \
	done; \
	for pid in $$pids; do wait $$pid || status=1; done; \
	for run in $(BENCH_RUNS); do \
	    log=$(CHECKS)/bench/$$run.log; \
	    if grep -q 'BENCH FAIL' $$log || [ "$$($(call bench_last_line,$$log))" != "BENCH PASS" ]; then \
	        echo "FAIL  $$run (see $$log)"; grep -m 5 'BENCH FAIL' $$log; status=1; \
	    else \
	        echo "PASS  $$run"; \
	    fi; \
	done; \
	exit $$status
