FLOW_HOME ?= /opt/orfs/flow
FLOW_BUILD ?= $(CURDIR)/build/flow
FLOW_VARIANT ?= base
FLOW_CORES ?= 4
FLOW_RESULTS = $(FLOW_BUILD)/results/asap7/fpe/$(FLOW_VARIANT)
FLOW_PLATFORM = $(FLOW_BUILD)/platform/asap7
FLOW_EARLY_DB ?= 3_place.odb

# Thread count is fixed because global placement and repair results depend
# on it, and runs must repeat exactly.
FLOW_MAKE = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(CURDIR)/flow/config.mk \
	FLOW_BUILD=$(FLOW_BUILD) \
	FLOW_VARIANT=$(FLOW_VARIANT) \
	NUM_CORES=$(FLOW_CORES)

.PHONY: platform synth floorplan place ci-place early

platform:
	flow/setup_platform.sh $(FLOW_PLATFORM)

synth: platform
	$(FLOW_MAKE) synth

floorplan: platform
	$(FLOW_MAKE) floorplan

place: platform
	$(FLOW_MAKE) place

ci-place: platform
	$(FLOW_MAKE) $(FLOW_RESULTS)/3_3_place_gp.odb
	openroad -python -exit -no_splash -no_init flow/check_floorplan.py \
		--results $(FLOW_RESULTS) --platform $(FLOW_PLATFORM) --odb 3_3_place_gp.odb

# CI judges the database that ci-place leaves (FLOW_EARLY_DB=3_3_place_gp.odb).
early:
	signoff run signoff/fpe.toml -j 2 --early $(FLOW_RESULTS)/$(FLOW_EARLY_DB) --out $(FLOW_BUILD)/early
