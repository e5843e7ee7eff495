PYTHON ?= python3
BUILD ?= build
UNITS_BUILD = $(BUILD)/units
UNITS = fft128 bank_write_queue cdc_fifo

# UNITS_RTL points the benches at another copy of the rtl folder
UNITS_RTL ?= rtl

.PHONY: units $(addprefix units-,$(UNITS))

# every bench runs, and the target fails if any of them does
units:
	@status=0; \
	for bench in $(UNITS); do \
	  UNITS_BUILD=$(UNITS_BUILD) UNITS_RTL=$(UNITS_RTL) PYTHON=$(PYTHON) tests/units/run.sh $$bench || status=1; \
	done; \
	exit $$status

$(addprefix units-,$(UNITS)): units-%:
	@UNITS_BUILD=$(UNITS_BUILD) UNITS_RTL=$(UNITS_RTL) PYTHON=$(PYTHON) tests/units/run.sh $*
