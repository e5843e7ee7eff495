HANDOFF_EXCEPTION_MODES = func shift
HANDOFF_NETLIST ?= $(HANDOFF)/fpe.v

.PHONY: handoff-exceptions handoff-exceptions-check handoff-exceptions-broken \
	$(addprefix handoff-exceptions-check-,$(HANDOFF_EXCEPTION_MODES))

handoff-exceptions: $(foreach mode,$(HANDOFF_EXCEPTION_MODES),$(HANDOFF)/fpe_$(mode)_exceptions.sdc)

$(HANDOFF)/fpe_%_exceptions.sdc: $(HANDOFF_ODB) constraints/%.sdc $(HANDOFF_KIT) flow/handoff_exceptions.tcl
	. $(HANDOFF_KIT) && HANDOFF_ODB=$(HANDOFF_ODB) HANDOFF_SDC=constraints/$*.sdc \
		HANDOFF_WORK=$(HANDOFF_WORK) HANDOFF_EXCEPTIONS=$@ \
		$(call handoff_run,handoff_exceptions.tcl,exceptions_$*,$@)

# The check reads the netlist in a top of two instances, one session a mode.
# It prints its pass and FAIL lines, and the end of the log if it stops.
handoff_exceptions_check = . $(HANDOFF_KIT) && HANDOFF_NETLIST=$(HANDOFF_NETLIST) HANDOFF_EXCEPTIONS=$(1) \
	HANDOFF_CHECK_WORK=$(HANDOFF_WORK)/$(2) $(3) \
	sta -no_splash -exit -threads 1 flow/handoff_exceptions_check.tcl > $(HANDOFF_WORK)/$(2).log 2>&1; \
	status=$$?; grep -E '^(pass|FAIL) ' $(HANDOFF_WORK)/$(2).log; \
	[ $$status -eq 0 ] || { tail -n 5 $(HANDOFF_WORK)/$(2).log; exit 1; }

handoff-exceptions-check: $(addprefix handoff-exceptions-check-,$(HANDOFF_EXCEPTION_MODES)) handoff-exceptions-broken

$(addprefix handoff-exceptions-check-,$(HANDOFF_EXCEPTION_MODES)): handoff-exceptions-check-%: \
		$(HANDOFF)/fpe_%_exceptions.sdc $(HANDOFF_NETLIST) $(HANDOFF_KIT) flow/handoff_exceptions_check.tcl
	$(call handoff_exceptions_check,$<,exceptions_check_$*)

# a copy with the first name of the functional file altered must fail
HANDOFF_BROKEN = $(HANDOFF_WORK)/exceptions_broken/fpe_func_exceptions.sdc

handoff-exceptions-broken: $(HANDOFF)/fpe_func_exceptions.sdc $(HANDOFF_NETLIST) $(HANDOFF_KIT) \
		flow/handoff_exceptions_check.tcl
	mkdir -p $(dir $(HANDOFF_BROKEN))
	sed '0,/get_pins {/s//get_pins {altered_/' $< > $(HANDOFF_BROKEN)
	! cmp -s $< $(HANDOFF_BROKEN)
	$(call handoff_exceptions_check,$(HANDOFF_BROKEN),exceptions_check_broken,HANDOFF_EXPECT_FAILURE=1)
