FLOW_HOME ?= /opt/orfs/flow
FLOW_BUILD ?= $(CURDIR)/build/flow
FLOW_VARIANT ?= base
FLOW_CORES ?= 4
FLOW_LATE_CORES ?= 8
FLOW_RESULTS = $(FLOW_BUILD)/results/asap7/fpe/$(FLOW_VARIANT)
FLOW_PLATFORM = $(FLOW_BUILD)/platform/asap7
FLOW_EARLY_DB ?= 3_place.odb

# Thread counts are fixed because placement, the clock tree and repair
# depend on them, and runs must repeat exactly. Placement keeps the count
# that CI uses.
FLOW_MAKE = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(CURDIR)/flow/config.mk \
	FLOW_BUILD=$(FLOW_BUILD) \
	FLOW_VARIANT=$(FLOW_VARIANT) \
	NUM_CORES=$(FLOW_CORES)
FLOW_LATE_MAKE = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(CURDIR)/flow/config.mk \
	FLOW_BUILD=$(FLOW_BUILD) \
	FLOW_VARIANT=$(FLOW_VARIANT) \
	NUM_CORES=$(FLOW_LATE_CORES)

# Stages rerun when the content of their inputs changes, not their dates.
FLOW_STAMPS = $(FLOW_BUILD)/stamps/$(FLOW_VARIANT)
FLOW_STAGE = FLOW_STAMP_SETTINGS="cores $(FLOW_CORES) $(FLOW_LATE_CORES)" \
	$(PYTHON) flow/stage.py $(FLOW_STAMPS)
FLOW_SOURCES = design.json $(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
FLOW_EARLY_INPUTS = flow/config.mk flow/setup_platform.sh constraints/func.sdc $(FLOW_SOURCES)
FLOW_LATE_INPUTS = flow/config_late.mk

.PHONY: platform synth floorplan place cts grt route eco finish flow ci-place early

platform:
	flow/setup_platform.sh $(FLOW_PLATFORM)

synth: platform
	$(FLOW_STAGE) synth - $(FLOW_RESULTS)/1_synth.odb -- $(FLOW_EARLY_INPUTS) -- \
		$(FLOW_MAKE) do-yosys-canonicalize do-yosys do-1_synth

floorplan: synth
	$(FLOW_STAGE) floorplan synth $(FLOW_RESULTS)/2_floorplan.odb -- \
		flow/outline.tcl flow/floorplan.tcl flow/scan_replace.tcl flow/pins.tcl flow/pdn.tcl flow/constraints.tcl -- \
		$(FLOW_MAKE) do-floorplan

place: floorplan
	$(FLOW_STAGE) place floorplan $(FLOW_RESULTS)/3_place.odb -- \
		flow/global_place.tcl flow/detail_place.tcl -- \
		$(FLOW_MAKE) do-place

cts: place
	$(FLOW_STAGE) cts place $(FLOW_RESULTS)/4_cts.odb -- $(FLOW_LATE_INPUTS) \
		flow/clock_tree.tcl flow/scan_stitch.tcl flow/clock_prep.tcl flow/clock_balance.tcl flow/post_cts.tcl -- \
		$(FLOW_LATE_MAKE) do-cts

grt: cts
	$(FLOW_STAGE) grt cts $(FLOW_RESULTS)/5_1_grt.odb -- $(FLOW_LATE_INPUTS) \
		flow/constraints.tcl flow/global_route.tcl flow/global_route_post.tcl -- \
		$(FLOW_LATE_MAKE) do-5_1_grt

route: grt
	$(FLOW_STAGE) route grt $(FLOW_RESULTS)/5_3_fillcell.odb -- $(FLOW_LATE_INPUTS) -- \
		$(FLOW_LATE_MAKE) do-5_2_route do-5_3_fillcell do-5_route.sdc

# the clock distribution nets with wire below M6 away from their pins, before
# the repair (the ECO stage's input) and after it (for the log)
ECO_CLOCK_NETS = openroad -python -exit -no_splash -no_init $(CURDIR)/flow/eco_clock_nets.py
FLOW_LOGS = $(FLOW_BUILD)/logs/asap7/fpe/$(FLOW_VARIANT)

# The last violations are repaired on the routed database, which the
# finishing stage then reads as 5_route.odb.
# If the repair cannot be routed, the routed database goes on with the
# threshold-voltage swaps alone (or unrepaired, if the stage failed before
# them) and eco_failed.txt says so, which the own checks report as a failure, so that
# sign-off still judges the layout.
eco: route
	$(FLOW_STAGE) eco route $(FLOW_RESULTS)/5_route.odb -- $(FLOW_LATE_INPUTS) flow/eco_extract.tcl flow/eco.tcl \
		flow/eco_swaps.tcl flow/eco_hold.tcl flow/eco_clock_nets.py flow/clock_layers.py -- \
		sh -c 'rm -f $(FLOW_RESULTS)/eco_failed.txt $(FLOW_RESULTS)/5_4_eco_clock_nets.txt $(FLOW_RESULTS)/5_4_eco_swapped.odb \
			$(FLOW_RESULTS)/5_4_eco_after.spef; \
		$(FLOW_LATE_MAKE) run RUN_SCRIPT=$(CURDIR)/flow/eco_extract.tcl RUN_LOG_NAME_STEM=5_4_eco_extract \
		&& $(ECO_CLOCK_NETS) --odb $(FLOW_RESULTS)/5_3_fillcell.odb --def $(FLOW_RESULTS)/5_4_eco_clock_nets.def \
			--out $(FLOW_RESULTS)/5_4_eco_clock_nets.txt > $(FLOW_LOGS)/5_4_eco_clock_nets.log 2>&1 \
		&& $(FLOW_LATE_MAKE) run RUN_SCRIPT=$(CURDIR)/flow/eco.tcl RUN_LOG_NAME_STEM=5_4_eco \
		&& $(FLOW_LATE_MAKE) run RUN_SCRIPT=$(CURDIR)/flow/eco_hold.tcl RUN_LOG_NAME_STEM=5_4_eco_hold \
		&& $(ECO_CLOCK_NETS) --odb $(FLOW_RESULTS)/5_route.odb --def $(FLOW_RESULTS)/5_4_eco_clock_nets_after.def \
			--out $(FLOW_RESULTS)/5_4_eco_clock_nets_after.txt > $(FLOW_LOGS)/5_4_eco_clock_nets_after.log 2>&1 \
		|| if [ -f $(FLOW_RESULTS)/5_4_eco_swapped.odb ]; then \
			cp $(FLOW_RESULTS)/5_4_eco_swapped.odb $(FLOW_RESULTS)/5_route.odb \
			&& echo "the ECO stage failed in its routing, see 5_4_eco.log; the routed database went on with the threshold-voltage swaps alone" > $(FLOW_RESULTS)/eco_failed.txt; \
		else \
			cp $(FLOW_RESULTS)/5_3_fillcell.odb $(FLOW_RESULTS)/5_route.odb \
			&& echo "the ECO stage failed, see 5_4_eco.log; the routed database went on unrepaired" > $(FLOW_RESULTS)/eco_failed.txt; \
		fi'

finish: eco
	$(FLOW_STAGE) finish eco $(FLOW_RESULTS)/6_final.odb $(FLOW_RESULTS)/6_final.gds $(FLOW_RESULTS)/6_final.v -- \
		$(FLOW_LATE_INPUTS) flow/final_report.tcl -- \
		$(FLOW_LATE_MAKE) do-finish do-gds

flow: finish

ci-place: floorplan
	$(FLOW_STAGE) ci-place floorplan $(FLOW_RESULTS)/3_3_place_gp.odb -- flow/global_place.tcl -- \
		$(FLOW_MAKE) do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp
	openroad -python -exit -no_splash -no_init flow/check_floorplan.py \
		--results $(FLOW_RESULTS) --platform $(FLOW_PLATFORM) --odb 3_3_place_gp.odb

# CI judges the database that ci-place leaves (FLOW_EARLY_DB=3_3_place_gp.odb).
early:
	signoff run signoff/fpe.toml -j 2 --early $(FLOW_RESULTS)/$(FLOW_EARLY_DB) --out $(FLOW_BUILD)/early
