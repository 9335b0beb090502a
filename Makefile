-include model/model.mk

SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c

FLOW_WORK ?= build/flow
WORK      := $(abspath $(FLOW_WORK))
RESULTS   := $(WORK)/results
LOGS      := $(WORK)/logs
REPORTS   := $(WORK)/reports
STAMPS    := $(WORK)/stamps
PYTHON    ?= python3

VERILOG_FILES ?= $(abspath $(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))'))

# The platform sets DONT_USE_CELLS itself, so the list goes on the command line.
# DFFHQx4 has no scan twin.
DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*

# Threads of every flow step. Results repeat exactly only at the same count.
# Detailed routing and the stages after it take ROUTE_THREADS. The router
# needs about 37 GB at 12 threads, so it must run alone on the machine.
THREADS ?= 8
ROUTE_THREADS ?= 12
# A first pass may stop detailed routing early to reach GDS and sign-off with
# the router's markers still open. DRT_ITERATIONS=1 ends it after the first
# repair iteration that follows the initial route.
DRT_ITERATIONS ?=

ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(CURDIR)/flow/config.mk \
	VERILOG_FILES="$(VERILOG_FILES)" \
	WORK_HOME=$(WORK) RESULTS_DIR=$(RESULTS) LOG_DIR=$(LOGS) REPORTS_DIR=$(REPORTS) OBJECTS_DIR=$(WORK)/objects \
	DONT_USE_CELLS="$(DONT_USE)" NUM_CORES=$(THREADS) \
	$(if $(DRT_ITERATIONS),DETAILED_ROUTE_END_ITERATION=$(DRT_ITERATIONS))

# Each stage reruns only when the content of its inputs changes. Its key is a
# hash of those files and of the key of the stage before it.
key = $(shell cat $(1) | sha1sum | cut -c1-16)
# Each stage reads config.mk only down to the next stage's section.
settings = sed '/^\# $(1)/,$$d' flow/config.mk
SYNTH_KEY     := $(shell (echo "$(DONT_USE)"; $(call settings,FLOORPLAN); cat $(VERILOG_FILES) constraints/flow.sdc constraints/func.sdc) | sha1sum | cut -c1-16)
FLOORPLAN_KEY := $(shell (echo $(SYNTH_KEY); $(call settings,PLACEMENT); cat flow/pins.tcl flow/floorplan.tcl flow/pdn.tcl flow/pdn_north.tcl flow/scan.tcl) | sha1sum | cut -c1-16)
GLOBAL_KEY    := $(shell (echo $(FLOORPLAN_KEY); $(call settings,CLOCK TREE); cat flow/place_pre.tcl flow/place.tcl flow/fill.tcl flow/scan.tcl) | sha1sum | cut -c1-16)
PLACE_KEY     := $(shell echo $(GLOBAL_KEY) $(call key,flow/detail_place.tcl) | sha1sum | cut -c1-16)
CTS_KEY       := $(shell (echo $(PLACE_KEY); $(call settings,ROUTING); cat flow/cts.tcl flow/cts_repair.tcl constraints/flow.sdc constraints/func.sdc) | sha1sum | cut -c1-16)
GLOBAL_ROUTE_KEY := $(shell (echo $(CTS_KEY); $(call settings,DETAILED ROUTING); cat flow/global_route_pre.tcl flow/global_route.tcl) | sha1sum | cut -c1-16)
GRT_KEY       := $(shell (echo $(GLOBAL_ROUTE_KEY); cat flow/grt_clock.tcl flow/grt_repair.tcl flow/clock_steps.tcl flow/eco_timing.tcl constraints/flow.sdc constraints/func.sdc) | sha1sum | cut -c1-16)
ROUTE_KEY     := $(shell (echo $(GRT_KEY) $(ROUTE_THREADS) $(DRT_ITERATIONS); $(call settings,FINISHING)) | sha1sum | cut -c1-16)
ECO_KEY       := $(shell (echo $(ROUTE_KEY); cat flow/eco_load.tcl flow/eco_extract.tcl flow/eco.tcl flow/clock_steps.tcl flow/eco_timing.tcl flow/eco_route.tcl flow/eco_check.tcl constraints/flow.sdc constraints/func.sdc) | sha1sum | cut -c1-16)
# SKIP_ECO=1 finishes the detailed route as it stands, without the ECO stage.
SKIP_ECO      ?=
FINAL_KEY     := $(shell (echo $(if $(SKIP_ECO),$(ROUTE_KEY) no-eco,$(ECO_KEY)); cat flow/config.mk flow/final.tcl) | sha1sum | cut -c1-16)

fresh = [ "$$(cat $(STAMPS)/$(1) 2>/dev/null)" = "$(2)" ]

.DEFAULT_GOAL := place

.PHONY: function test-model synth floorplan global-place place cts global-route grt route eco final gds views signoff own-checks scan-shift reset-x cell-report clock-report test-own-checks ci-flow flow-checks check-floorplan test-flow early grid-estimate place-report ci

# SYNTHESIS
synth:
	@mkdir -p $(STAMPS)
	@if $(call fresh,synth,$(SYNTH_KEY)); then echo "synth: up to date"; else \
	  rm -f $(STAMPS)/synth && \
	  $(ORFS) do-yosys-canonicalize do-yosys do-1_synth && \
	  cp $(RESULTS)/1_2_yosys.v $(RESULTS)/1_synth.v && \
	  echo $(SYNTH_KEY) > $(STAMPS)/synth; fi

# FLOORPLAN
floorplan: synth
	@if $(call fresh,floorplan,$(FLOORPLAN_KEY)); then echo "floorplan: up to date"; else \
	  rm -f $(STAMPS)/floorplan && \
	  $(ORFS) do-floorplan && \
	  echo $(FLOORPLAN_KEY) > $(STAMPS)/floorplan; fi

# PLACEMENT
global-place: floorplan
	@if $(call fresh,global-place,$(GLOBAL_KEY)); then echo "global-place: up to date"; else \
	  rm -f $(STAMPS)/global-place && \
	  $(ORFS) do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp && \
	  echo $(GLOBAL_KEY) > $(STAMPS)/global-place; fi

place: global-place
	@if $(call fresh,place,$(PLACE_KEY)); then echo "place: up to date"; else \
	  rm -f $(STAMPS)/place && \
	  $(ORFS) do-3_4_place_resized do-3_5_place_dp do-3_place do-3_place.sdc && \
	  echo $(PLACE_KEY) > $(STAMPS)/place; fi

# CLOCK TREE
# The tree is built in one session and repaired in another (cts_repair.tcl).
cts: place
	@if $(call fresh,cts,$(CTS_KEY)); then echo "cts: up to date"; else \
	  rm -f $(STAMPS)/cts && \
	  $(ORFS) do-4_1_cts && \
	  $(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/cts_repair.tcl RUN_LOG_NAME_STEM=4_2_cts_repair && \
	  echo $(CTS_KEY) > $(STAMPS)/cts; fi

# ROUTING
# The flow's global route and its repair give 5_1_grt_stock.odb. The clock
# changes of grt_clock.tcl follow (5_1_grt_clock.odb), and the repair of
# grt_repair.tcl, judged on fresh estimates, writes 5_1_grt.odb, which
# detailed routing reads.
global-route: cts
	@if $(call fresh,global-route,$(GLOBAL_ROUTE_KEY)); then echo "global-route: up to date"; else \
	  rm -f $(STAMPS)/global-route && \
	  $(ORFS) do-5_1_grt && \
	  cp $(RESULTS)/5_1_grt.odb $(RESULTS)/5_1_grt_stock.odb && \
	  echo $(GLOBAL_ROUTE_KEY) > $(STAMPS)/global-route; fi

grt: global-route
	@if $(call fresh,grt,$(GRT_KEY)); then echo "grt: up to date"; else \
	  rm -f $(STAMPS)/grt && \
	  $(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/grt_clock.tcl RUN_LOG_NAME_STEM=5_1_grt_clock && \
	  $(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/grt_repair.tcl RUN_LOG_NAME_STEM=5_1_grt_repair && \
	  echo $(GRT_KEY) > $(STAMPS)/grt; fi

route: grt
	@if $(call fresh,route,$(ROUTE_KEY)); then echo "route: up to date"; else \
	  rm -f $(STAMPS)/route && \
	  $(ORFS) NUM_CORES=$(ROUTE_THREADS) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc && \
	  echo $(ROUTE_KEY) > $(STAMPS)/route; fi

# ECO
# Slew, setup and hold repair on the routed database. The stage reads the
# route before its fill cells (5_2_route.odb), and its result replaces
# 5_route.odb, which finishing reads. Extraction, repair, detailed route,
# extraction again and the timing check run in sessions of their own, so
# that the router does not share its memory with the timer's parasitics and
# reads wires that no extraction has reordered.
eco: route
	@if $(call fresh,eco,$(ECO_KEY)); then echo "eco: up to date"; else \
	  rm -f $(STAMPS)/eco && \
	  $(ORFS) NUM_CORES=$(ROUTE_THREADS) run RUN_SCRIPT=$(CURDIR)/flow/eco_extract.tcl RUN_LOG_NAME_STEM=5_4_0_eco_extract \
	    ECO_EXTRACT_ODB=5_2_route.odb ECO_EXTRACT_SPEF=5_4_eco_before.spef && \
	  $(ORFS) NUM_CORES=$(ROUTE_THREADS) run RUN_SCRIPT=$(CURDIR)/flow/eco.tcl RUN_LOG_NAME_STEM=5_4_1_eco_repair && \
	  $(ORFS) NUM_CORES=$(ROUTE_THREADS) run RUN_SCRIPT=$(CURDIR)/flow/eco_route.tcl RUN_LOG_NAME_STEM=5_4_2_eco_route && \
	  $(ORFS) NUM_CORES=$(ROUTE_THREADS) run RUN_SCRIPT=$(CURDIR)/flow/eco_extract.tcl RUN_LOG_NAME_STEM=5_4_3_eco_extract \
	    ECO_EXTRACT_ODB=5_4_eco.odb ECO_EXTRACT_SPEF=5_4_eco_after.spef && \
	  $(ORFS) NUM_CORES=$(ROUTE_THREADS) run RUN_SCRIPT=$(CURDIR)/flow/eco_check.tcl RUN_LOG_NAME_STEM=5_4_4_eco_check && \
	  cp $(RESULTS)/5_4_eco.odb $(RESULTS)/5_route.odb && \
	  echo $(ECO_KEY) > $(STAMPS)/eco; fi

# FINISHING
final: $(if $(SKIP_ECO),route,eco)
	@if $(call fresh,final,$(FINAL_KEY)); then echo "final: up to date"; else \
	  rm -f $(STAMPS)/final && \
	  $(ORFS) NUM_CORES=$(ROUTE_THREADS) do-finish && \
	  $(ORFS) NUM_CORES=$(ROUTE_THREADS) do-gds && \
	  echo $(FINAL_KEY) > $(STAMPS)/final; fi

gds: final

# HAND-OFF VIEWS
# From the final database into build/views (VIEW_LEVEL=mou_error_capture
# takes the error capture ECO's database instead). VIEWS_ONLY=1 takes the
# database as it stands and runs no flow stage. Each session has one thread,
# and at most three run at once.
VIEWS        ?= build/views
VIEW_CORNERS := SS TT FF
VIEW_LEVEL   ?= mou
VIEW_RESULTS  = $(if $(filter mou,$(VIEW_LEVEL)),$(RESULTS),$(EC_RESULTS))
VIEW_STAGE    = $(if $(filter mou,$(VIEW_LEVEL)),final,eco-error-capture)
SIGNOFF_OUT  ?= build/signoff/$(VIEW_LEVEL)
# Platform settings as the flow sees them
orfs_value    = $$(make --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(CURDIR)/flow/config.mk print-$(1) | cut -d' ' -f2-)
view_libs     = SS_LIB_FILES="$(call orfs_value,SLOW_LIB_FILES)" \
	TT_LIB_FILES="$(call orfs_value,TC_NLDM_LIB_FILES) $(call orfs_value,ADDITIONAL_LIBS)" \
	FF_LIB_FILES="$(call orfs_value,FAST_LIB_FILES)"
OPENROAD_VIEW = openroad -no_splash -threads 1 -exit
IR_MAP        = $(PYTHON) scripts/ir_map.py --voltages $(SIGNOFF_OUT)/ir --report $(SIGNOFF_OUT)/report.json \
	--limits signoff/$(VIEW_LEVEL).limits.toml --supply $(call orfs_value,TC_VOLTAGE) --output $(VIEWS)/ir

# The Liberty models come from the functional SDC without its driving cells,
# which write_timing_model would count into every arc, and without its 5% OCV
# derates, which the top applies to the models as it would to our cells. They
# are written one corner a session, since with several corners loaded every
# model takes the slow clock-to-output delays. The mode SDCs, netlists,
# abstract, pin table and GDS follow, and last the abstract is checked against
# the database's pins and the GDS.
.PHONY: pin-order ir-map test-views
views: $(if $(VIEWS_ONLY),,$(VIEW_STAGE))
	mkdir -p $(VIEWS)/liberty $(VIEWS)/spef $(VIEWS)/constraints $(VIEWS)/logs
	sed -E -e '/^set_driving_cell/d' -e '/^set_timing_derate -(early|late) [0-9.]+ -(cell|net)_delay$$/d' \
	  constraints/func.sdc > $(VIEWS)/logs/func_model.sdc
	export $(view_libs); pids=; \
	for corner in $(VIEW_CORNERS); do \
	  names=$${corner}_LIB_FILES; \
	  ODB_FILE=$(VIEW_RESULTS)/6_final.odb LIB_FILES="$${!names}" CORNER_NAME=$$corner RCX_RULES=$(call orfs_value,RCX_RULES) \
	  MODEL_SDC=$(VIEWS)/logs/func_model.sdc SPEF_FILE=$(VIEWS)/spef/mou_$$corner.spef LIBERTY_FILE=$(VIEWS)/liberty/mou_$$corner.lib \
	  $(OPENROAD_VIEW) scripts/views_corner.tcl > $(VIEWS)/logs/corner_$$corner.log 2>&1 & pids="$$pids $$!"; done; \
	status=0; for pid in $$pids; do wait $$pid || status=1; done; exit $$status
	export $(view_libs); pids=; \
	for mode in func shift; do \
	  ODB_FILE=$(VIEW_RESULTS)/6_final.odb CORNER_NAMES="$(VIEW_CORNERS)" SS_SPEF_FILE=$(VIEWS)/spef/mou_SS.spef \
	  TT_SPEF_FILE=$(VIEWS)/spef/mou_TT.spef FF_SPEF_FILE=$(VIEWS)/spef/mou_FF.spef \
	  MODE_SDC=constraints/$$mode.sdc OUTPUT_SDC=$(VIEWS)/constraints/$$mode.sdc \
	  $(OPENROAD_VIEW) scripts/views_mode.tcl > $(VIEWS)/logs/mode_$$mode.log 2>&1 & pids="$$pids $$!"; done; \
	( ODB_FILE=$(VIEW_RESULTS)/6_final.odb VIEWS_DIR=$(abspath $(VIEWS)) $(OPENROAD_VIEW) scripts/views_design.tcl && \
	  ODB_FILE=$(VIEW_RESULTS)/6_final.odb PIN_TABLE=$(VIEWS)/mou_pins.csv $(OPENROAD_VIEW) scripts/pin_order.tcl && \
	  $(PYTHON) scripts/views_gds.py --gds $(VIEW_RESULTS)/6_final.gds --output $(VIEWS)/mou.gds \
	    --layer-map $(call orfs_value,KLAYOUT_TECH_FILE) $(call orfs_value,ADDITIONAL_LEFS) ) > $(VIEWS)/logs/design.log 2>&1 & pids="$$pids $$!"; \
	status=0; for pid in $$pids; do wait $$pid || status=1; done; exit $$status
	$(PYTHON) scripts/check_lef.py --lef $(VIEWS)/mou.lef --pins $(VIEWS)/mou_pins.csv --gds $(VIEWS)/mou.gds \
	  --layer-map $(call orfs_value,KLAYOUT_TECH_FILE)
	$(IR_MAP)

# Pin table of the routed database, committed as a document
pin-order:
	mkdir -p $(VIEWS)
	ODB_FILE=$(VIEW_RESULTS)/6_final.odb PIN_TABLE=$(VIEWS)/mou_pins.csv PIN_DOC=doc/pin_order.rst \
	  DATABASE_SHA256=$$(sha256sum $(VIEW_RESULTS)/6_final.odb | cut -d' ' -f1) $(OPENROAD_VIEW) scripts/pin_order.tcl

# Static drop of each rail from the sign-off run, with its worst points
ir-map:
	$(IR_MAP)

test-views:
	PYTHONDONTWRITEBYTECODE=1 $(PYTHON) -m pytest -q -p no:cacheprovider tests/test_views.py tests/test_pin_order.py tests/test_ir_map.py

# CHECKS
# A constraint that matches nothing is an error in every stage's log.
flow-checks: global-place
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/scripts/flow_checks.tcl RUN_LOG_NAME_STEM=flow_checks
	for mode in func shift; do \
	  $(ORFS) run RUN_SCRIPT=$(CURDIR)/scripts/mode_checks.tcl MODE_SDC=$(CURDIR)/constraints/$$mode.sdc RUN_LOG_NAME_STEM=mode_$$mode || exit 1; done
	@! grep -HE "\[WARNING STA-[0-9]+\] [a-z ]+ '[^']*' not found" $(LOGS)/*.log

check-floorplan: global-place
	for stage in 2_floorplan 3_3_place_gp; do \
	  ODB_FILE=$(RESULTS)/$$stage.odb DEF_FILE=$(RESULTS)/$$stage.def openroad -no_splash -threads 8 -exit $(FLOW_HOME)/scripts/write_def.tcl > $(LOGS)/$$stage.def.log || exit 1; done
	$(PYTHON) scripts/check_floorplan.py --config flow/config.mk --floorplan-def $(RESULTS)/2_floorplan.def --placed-def $(RESULTS)/3_3_place_gp.def

test-flow: check-floorplan
	FLOW_WORK=$(WORK) PYTHONDONTWRITEBYTECODE=1 $(PYTHON) -m pytest -q -p no:cacheprovider tests/test_check_floorplan.py

# Sign-off's constraint and tap checks on the placed database
early: global-place
	signoff run signoff/mou.toml --early $(FLOW_WORK)/results/3_3_place_gp.odb

ci-flow: flow-checks check-floorplan test-flow early

# FUNCTION
# Bench, coverage and mutants on the RTL, and the reference model's tests.
function:
	signoff run signoff/mou.toml --only lock,design,bench,coverage,mutants --out build/signoff/function

test-model:
	PYTHONDONTWRITEBYTECODE=1 $(PYTHON) -m pytest -q -p no:cacheprovider tests/test_model.py

# The error capture change of release 1.1 is a patch on a copy of the RTL and
# the bench.
EC_WORK   := build/error_capture
EC_SOURCE := $(EC_WORK)/src
.PHONY: error-capture-source error-capture-function error-capture-reset-x
error-capture-source:
	rm -rf $(EC_SOURCE) && mkdir -p $(EC_SOURCE)
	cp -r rtl tb $(EC_SOURCE)/
	patch -s -p1 -d $(EC_SOURCE) < eco/error_capture/rtl.patch
	patch -s -p1 -d $(EC_SOURCE) < eco/error_capture/tb.patch

error-capture-function: error-capture-source
	signoff run signoff/mou_error_capture.toml --only lock,design,bench,coverage,mutants --out build/signoff/error_capture_function

# ERROR CAPTURE ECO
# The patched RTL is synthesized as the reference of the change. The ECO
# enters the change's own logic (eco/error_capture/eco_logic.v, bound to the
# release netlist by eco/error_capture/taps.tsv) into the finished release
# database, places it among the locked release cells, routes only the nets
# that it changed with every other net frozen as special wiring, splices
# their wires back and finishes the database in $(EC_WORK). The tap table
# names instances of release 1.0's netlist, so these stages run on release
# 1.0's database (commit 331dd94) and are not part of make signoff or CI.
EC_ABS     := $(abspath $(EC_WORK))
EC_RESULTS := $(EC_ABS)/results
EC_STAMPS  := $(EC_ABS)/stamps
EC_VERILOG  = $(abspath $(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("eco/error_capture/design.json"))["files"]))'))
EC_ORFS     = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(CURDIR)/flow/config.mk VERILOG_FILES="$(EC_VERILOG)" \
	WORK_HOME=$(EC_ABS) RESULTS_DIR=$(EC_RESULTS) LOG_DIR=$(EC_ABS)/logs REPORTS_DIR=$(EC_ABS)/reports OBJECTS_DIR=$(EC_ABS)/objects \
	DONT_USE_CELLS="$(DONT_USE)"
EC_SOURCE_KEY = $(shell cat rtl/*.sv eco/error_capture/rtl.patch | sha1sum | cut -c1-16)
EC_SYNTH_KEY  = $(shell (echo "$(DONT_USE)" $(EC_SOURCE_KEY); $(call settings,FLOORPLAN); cat constraints/flow.sdc constraints/func.sdc) | sha1sum | cut -c1-16)
EC_PLACE_KEY  = $(shell (echo $(FINAL_KEY) $(ROUTE_THREADS); cat eco/error_capture/eco_logic.v eco/error_capture/taps.tsv \
	  $(addprefix flow/error_capture/,synth_patch.tcl insert.py place.tcl hookup.py access.tcl)) | sha1sum | cut -c1-16)
EC_ROUTE_KEY  = $(shell (echo $(EC_PLACE_KEY); cat $(addprefix flow/error_capture/,freeze_nets.py route.tcl blockers.py splice_nets.py)) | sha1sum | cut -c1-16)
EC_ECO_KEY    = $(shell (echo $(EC_ROUTE_KEY); cat $(addprefix flow/error_capture/,names.py refill.py finish.tcl)) | sha1sum | cut -c1-16)
ec_fresh = [ "$$(cat $(EC_STAMPS)/$(1) 2>/dev/null)" = "$(2)" ]
OPENROAD_PY = openroad -python -no_splash -exit

.PHONY: error-capture-synth eco-error-capture-place eco-error-capture-route eco-error-capture
error-capture-synth: error-capture-source
	@mkdir -p $(EC_STAMPS)
	@if $(call ec_fresh,synth,$(EC_SYNTH_KEY)); then echo "error-capture-synth: up to date"; else \
	  rm -f $(EC_STAMPS)/synth && \
	  $(EC_ORFS) NUM_CORES=$(THREADS) do-yosys-canonicalize do-yosys do-1_synth && \
	  cp $(EC_RESULTS)/1_2_yosys.v $(EC_RESULTS)/1_synth.v && \
	  echo $(EC_SYNTH_KEY) > $(EC_STAMPS)/synth; fi

# Stage 1: the change entered, placed and hooked up, with pin access
eco-error-capture-place: final error-capture-synth
	@if $(call ec_fresh,place,$(EC_PLACE_KEY)); then echo "eco-error-capture-place: up to date"; else \
	  rm -f $(EC_STAMPS)/place $(EC_STAMPS)/route $(EC_STAMPS)/eco && mkdir -p $(EC_ABS)/logs $(EC_ABS)/objects $(EC_ABS)/reports && \
	  EC_LIB_FILES="$(call orfs_value,LIB_FILES)" EC_DONT_USE="$(DONT_USE)" EC_PATCH_SOURCE=eco/error_capture/eco_logic.v \
	  EC_PATCH_STAT=$(EC_ABS)/reports/patch_stat.txt EC_PATCH_JSON=$(EC_ABS)/objects/patch.json EC_PATCH_NETLIST=$(EC_RESULTS)/patch.v \
	    yosys -c flow/error_capture/synth_patch.tcl > $(EC_ABS)/logs/7_0_patch.log && \
	  $(OPENROAD_PY) flow/error_capture/insert.py --input $(RESULTS)/6_final.odb --output $(EC_RESULTS)/7_1_insert.odb \
	    --patch $(EC_ABS)/objects/patch.json --taps eco/error_capture/taps.tsv --changes $(EC_ABS)/objects/changes.json > $(EC_ABS)/logs/7_1_insert.log && \
	  EC_PLACE_INPUT=$(EC_RESULTS)/7_1_insert.odb EC_PLACE_CELLS=$(EC_ABS)/objects/changes_cells.txt EC_PLACE_OUTPUT=$(EC_RESULTS)/7_2_place.odb EC_PLACE_FIGURES=$(EC_ABS)/objects/place_figures.tcl \
	    openroad -no_splash -threads $(ROUTE_THREADS) -exit flow/error_capture/place.tcl > $(EC_ABS)/logs/7_2_place.log && \
	  $(OPENROAD_PY) flow/error_capture/hookup.py --input $(EC_RESULTS)/7_2_place.odb --output $(EC_RESULTS)/7_3_hookup.odb \
	    --taps eco/error_capture/taps.tsv --changes $(EC_ABS)/objects/changes.json --nets $(EC_ABS)/objects/free_nets.txt > $(EC_ABS)/logs/7_3_hookup.log && \
	  cp $(RESULTS)/6_final.sdc $(EC_RESULTS)/6_final.sdc && \
	  $(EC_ORFS) NUM_CORES=$(ROUTE_THREADS) run RUN_SCRIPT=$(CURDIR)/flow/error_capture/access.tcl RUN_LOG_NAME_STEM=7_4_access \
	    EC_ACCESS_INPUT=7_3_hookup.odb EC_ACCESS_OUTPUT=7_4_access.odb && \
	  echo $(EC_PLACE_KEY) > $(EC_STAMPS)/place; fi

# Stage 2: changed nets routed with the rest frozen, then spliced back.
# Nets whose wires cross a new cell are freed by geometry; short rounds name
# in their last markers the frozen nets that block the changed ones, until a
# round names no new one; the full route then runs with them free.
eco-error-capture-route: eco-error-capture-place
	@if $(call ec_fresh,route,$(EC_ROUTE_KEY)); then echo "eco-error-capture-route: up to date"; else \
	  rm -f $(EC_STAMPS)/route $(EC_STAMPS)/eco && \
	  cp $(EC_ABS)/objects/free_nets.txt $(EC_ABS)/objects/routed_nets_0.txt && \
	  for round in 1 2 3; do \
	    $(OPENROAD_PY) flow/error_capture/freeze_nets.py --input $(EC_RESULTS)/7_4_access.odb --output $(EC_RESULTS)/7_5_frozen.odb \
	      --nets $(EC_ABS)/objects/routed_nets_$$((round - 1)).txt --changed $(EC_ABS)/objects/free_nets.txt --cells $(EC_ABS)/objects/changes_cells.txt \
	      --free-out $(EC_ABS)/objects/routed_nets_free.txt > $(EC_ABS)/logs/7_5_freeze_$$round.log && \
	    rm -f $(EC_ABS)/reports/7_6_round$${round}_drc.rpt* && \
	    $(EC_ORFS) NUM_CORES=$(ROUTE_THREADS) run RUN_SCRIPT=$(CURDIR)/flow/error_capture/route.tcl RUN_LOG_NAME_STEM=7_6_route_round$$round \
	      EC_ROUTE_INPUT=7_5_frozen.odb EC_ROUTE_OUTPUT=7_6_route_round.odb EC_ROUTE_END_ITER=3 EC_ROUTE_DRC=7_6_round$${round}_drc.rpt && \
	    $(PYTHON) flow/error_capture/blockers.py --report $(EC_ABS)/reports/7_6_round$${round}_drc.rpt --nets $(EC_ABS)/objects/routed_nets_free.txt \
	      --output $(EC_ABS)/objects/routed_nets_$$round.txt > $(EC_ABS)/logs/7_7_blockers_$$round.log || exit 1; \
	    cp $(EC_ABS)/objects/routed_nets_$$round.txt $(EC_ABS)/objects/routed_nets_blockers.txt; \
	    if cmp -s $(EC_ABS)/objects/routed_nets_$$round.txt $(EC_ABS)/objects/routed_nets_free.txt; then break; fi; \
	  done && \
	  $(OPENROAD_PY) flow/error_capture/freeze_nets.py --input $(EC_RESULTS)/7_4_access.odb --output $(EC_RESULTS)/7_7_frozen.odb \
	    --nets $(EC_ABS)/objects/routed_nets_blockers.txt --changed $(EC_ABS)/objects/free_nets.txt --cells $(EC_ABS)/objects/changes_cells.txt \
	    --free-out $(EC_ABS)/objects/routed_nets_final.txt > $(EC_ABS)/logs/7_7_freeze.log && \
	  $(EC_ORFS) NUM_CORES=$(ROUTE_THREADS) run RUN_SCRIPT=$(CURDIR)/flow/error_capture/route.tcl RUN_LOG_NAME_STEM=7_8_route \
	    EC_ROUTE_INPUT=7_7_frozen.odb EC_ROUTE_OUTPUT=7_8_route_frozen.odb EC_ROUTE_DRC=7_8_route_drc.rpt && \
	  $(OPENROAD_PY) flow/error_capture/splice_nets.py --input $(EC_RESULTS)/7_4_access.odb --routed $(EC_RESULTS)/7_8_route_frozen.odb \
	    --output $(EC_RESULTS)/7_9_splice.odb --nets $(EC_ABS)/objects/routed_nets_final.txt > $(EC_ABS)/logs/7_9_splice.log && \
	  echo $(EC_ROUTE_KEY) > $(EC_STAMPS)/route; fi

# Stage 3: fill, supplies, report and GDS
eco-error-capture: eco-error-capture-route
	@if $(call ec_fresh,eco,$(EC_ECO_KEY)); then echo "eco-error-capture: up to date"; else \
	  rm -f $(EC_STAMPS)/eco && \
	  $(OPENROAD_PY) flow/error_capture/names.py --input $(EC_RESULTS)/7_9_splice.odb --output $(EC_RESULTS)/7_10_names.odb \
	    --cells $(EC_ABS)/objects/changes_cells.txt --cells-out $(EC_ABS)/objects/changes_cells_final.txt > $(EC_ABS)/logs/7_10_names.log && \
	  $(OPENROAD_PY) flow/error_capture/refill.py --input $(EC_RESULTS)/7_10_names.odb --release $(RESULTS)/6_final.odb \
	    --output $(EC_RESULTS)/7_11_refill.odb --masters "$(call orfs_value,FILL_CELLS)" > $(EC_ABS)/logs/7_11_refill.log && \
	  $(EC_ORFS) NUM_CORES=$(ROUTE_THREADS) run RUN_SCRIPT=$(CURDIR)/flow/error_capture/finish.tcl RUN_LOG_NAME_STEM=7_12_finish \
	    EC_FINISH_INPUT=$(EC_RESULTS)/7_11_refill.odb && \
	  cp $(EC_RESULTS)/6_final.sdc $(EC_RESULTS)/6_1_fill.sdc && \
	  $(EC_ORFS) NUM_CORES=$(ROUTE_THREADS) do-6_report do-gds && \
	  echo $(EC_ECO_KEY) > $(EC_STAMPS)/eco; fi

# Records of the change: pictures of the new cells and routed nets, and the
# worst slack of the endpoints that the change reaches, before and after,
# from the two sign-off runs
.PHONY: error-capture-image error-capture-timing
error-capture-image:
	ODB_FILE=$(EC_RESULTS)/6_final.odb CELLS_FILE=$(EC_ABS)/objects/changes_cells_final.txt NETS_FILE=$(EC_ABS)/objects/routed_nets_final.txt \
	  RESOLUTION=0.25 IMAGE_FILE=$(EC_ABS)/reports/error_capture_eco.png AREA_IMAGE_FILE=$(EC_ABS)/reports/error_capture_eco_capture.png \
	  QT_QPA_PLATFORM=offscreen openroad -no_splash -threads 4 -exit flow/error_capture/image.tcl > $(EC_ABS)/logs/image.log

error-capture-timing:
	$(PYTHON) flow/error_capture/compare_timing.py --before build/signoff/mou --after build/signoff/mou_error_capture

error-capture-reset-x: error-capture-source
	$(PYTHON) scripts/reset_x_check.py --design eco/error_capture/design.json \
	  --testbench $(EC_SOURCE)/tb/reset_x_tb.sv --work $(EC_WORK)/reset_x

ci: function error-capture-function test-model test-own-checks test-views reset-x error-capture-reset-x ci-flow

# OWN CHECKS
# Targets that sign-off does not measure, on the final database and netlist
FINAL_ODB ?= $(RESULTS)/6_final.odb
FINAL_SPEF ?= $(RESULTS)/6_final.spef
SCAN_NETLIST ?= $(RESULTS)/6_final.v
scan-shift:
	$(PYTHON) scripts/scan_shift.py $(SCAN_NETLIST)

reset-x:
	$(PYTHON) scripts/reset_x_check.py

cell-report:
	ODB_FILE=$(FINAL_ODB) openroad -no_splash -threads 4 -exit scripts/cell_report.tcl

# Insertion delay and skew at the port registers, one corner a session
clock-report:
	for corner in slow fast; do \
	  ODB_FILE=$(FINAL_ODB) SPEF_FILE=$(FINAL_SPEF) SDC_FILE=constraints/func.sdc CORNER_NAME=$$corner \
	  LIB_FILES="$$($(ORFS) print-$${corner^^}_LIB_FILES | cut -d' ' -f2-)" \
	  openroad -no_splash -threads 4 -exit scripts/clock_report.tcl || exit 1; done

own-checks: scan-shift reset-x cell-report clock-report

# The same checks on the error capture ECO's database
EC_OWN = SCAN_NETLIST=$(EC_RESULTS)/6_final.v FINAL_ODB=$(EC_RESULTS)/6_final.odb FINAL_SPEF=$(EC_RESULTS)/6_final.spef
.PHONY: error-capture-own-checks
error-capture-own-checks: error-capture-reset-x
	$(MAKE) --no-print-directory $(EC_OWN) scan-shift cell-report clock-report

test-own-checks:
	PYTHONDONTWRITEBYTECODE=1 $(PYTHON) -m pytest -q -p no:cacheprovider tests/test_scan_shift.py tests/test_reset_x.py tests/test_own_reports.py

# SIGN-OFF
# The whole flow to GDS, the sign-off command on it, and the own checks
signoff: final
	status=0; signoff run signoff/mou.toml --out build/signoff/mou || status=$$?; \
	$(MAKE) --no-print-directory own-checks && exit $$status

# REPORTS
# Timing at both corners, cell use and a global route of the placed design,
# and a picture of it without the supply wiring.
REPORT_STAGE ?= 3_3_place_gp
place-report: global-place
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/scripts/place_report.tcl REPORT_ODB=$(REPORT_STAGE).odb RUN_LOG_NAME_STEM=$(REPORT_STAGE)_report
	ODB_FILE=$(RESULTS)/$(REPORT_STAGE).odb IMAGE_FILE=$(REPORTS)/$(REPORT_STAGE).png RESOLUTION=0.1 QT_QPA_PLATFORM=offscreen \
	  openroad -no_splash -threads 8 -exit scripts/layout_image.tcl > $(LOGS)/$(REPORT_STAGE).png.log

# POWER GRID
# Cells and macros at a placed run's power; GRID_LOAD may give --cells-mw and --macro-mw instead.
GRID_LOAD ?= --power build/signoff/mou/power/instances.tsv --placed $(RESULTS)/6_final.odb
grid-estimate: floorplan
	$(PYTHON) scripts/grid_estimate.py --odb $(RESULTS)/2_floorplan.odb --threads $(THREADS) $(GRID_LOAD)