# views for chip integration
VIEWS := $(BACKEND)/views
VIEW_CORNERS := ss_100C_1v60 tt_025C_1v80 ff_n40C_1v95
VIEW_FILES := $(VIEWS)/$(TOP).v $(VIEWS)/$(TOP).pwr.v $(VIEWS)/$(TOP).lef \
              $(VIEW_CORNERS:%=$(VIEWS)/$(TOP)_%.lib) $(VIEW_CORNERS:%=$(VIEWS)/$(TOP)_%.spef) \
              $(VIEWS)/$(TOP)_func.sdc $(VIEWS)/$(TOP)_shift.sdc
VIEWS_ENV := env BACKEND_DIR=$(BACKEND)

.PHONY: views stage-table utilization clock-report-routed clock-report-corners project-checks signoff-1.2 scan-flush four-state \
        power-ratio latency
views: $(VIEWS)/SHA256SUMS

$(VIEWS)/inputs.sha: $(FINAL_DB) $(SRAM_LIBS) FORCE
	$(call stamp,$(FINAL_DB) flow/views.tcl flow/kit.tcl $(SETTINGS) $(SDC) $(SRAM_LIBS))

$(VIEWS)/$(TOP).v $(VIEWS)/$(TOP).pwr.v $(VIEWS)/$(TOP).lef &: $(VIEWS)/inputs.sha
	$(call run,views_layout,$(VIEWS_ENV) VIEW=layout $(OPENROAD) flow/views.tcl)
	@tail -1 $(VIEWS)/views_layout.log

# one session for each corner, since with several loaded the fast model gets the slow delays
$(VIEWS)/$(TOP)_%.lib $(VIEWS)/$(TOP)_%.spef: $(VIEWS)/inputs.sha
	$(call run,views_$*,$(VIEWS_ENV) VIEW=$* $(OPENROAD) flow/views.tcl)

# each mode's SDC as read at the slow corner
$(VIEWS)/$(TOP)_%.sdc: $(VIEWS)/$(TOP)_ss_100C_1v60.spef
	$(call run,views_$*,$(VIEWS_ENV) VIEW=$* $(OPENROAD) flow/views.tcl)

$(VIEWS)/SHA256SUMS: $(VIEW_FILES)
	$(call run,views_check,$(VIEWS_ENV) VIEW=check $(OPENROAD) flow/views.tcl)
	@tail -1 $(VIEWS)/views_check.log
	@cd $(VIEWS) && sha256sum $(notdir $(VIEW_FILES)) > $(notdir $@)

# repairs and timing by stage, for the run record
stage-table: $(FINAL_DB)
	python3 scripts/stage_table.py build

# utilization of the routed design, its cells by kind against the synthesized netlist, and
# the starting figure against 46%
UTILIZATION_DB ?= $(FINAL_DB)
UTILIZATION_NETLIST ?= $(SYNTH_NETLIST)
utilization: $(UTILIZATION_DB)
	UTILIZATION_DB=$(UTILIZATION_DB) UTILIZATION_NETLIST=$(UTILIZATION_NETLIST) $(OPENROAD) scripts/utilization.tcl

# clock limits on the routed database
clock-report-routed: $(FINAL_DB)
	CLOCK_DB=$(FINAL_DB) $(OPENROAD) scripts/clock_report.tcl

# clock figures at the typical and fast corners, each in its own session
# The limits hold at the slow corner only, so these fail only when the report cannot be made.
CLOCK_CORNERS := tt_025C_1v80 ff_n40C_1v95
CLOCK_CORNER_REPORTS := $(CLOCK_CORNERS:%=clock-report-%)
.PHONY: $(CLOCK_CORNER_REPORTS)
clock-report-corners: $(CLOCK_CORNER_REPORTS)
$(CLOCK_CORNER_REPORTS): clock-report-%: $(FINAL_DB)
	CLOCK_DB=$(FINAL_DB) CLOCK_CORNER=$* $(OPENROAD) scripts/clock_report.tcl

# shift through every chain of the final netlist
scan-flush: $(VIEWS)/SHA256SUMS
	NETLIST=$(VIEWS)/$(TOP).v SCAN_FLUSH_DIR=build/checks/scan_flush python3 scripts/scan_flush.py

# no unknown control output after reset, on the RTL and on the final netlist
four-state: $(VIEWS)/SHA256SUMS
	FOUR_STATE_DIR=build/checks/four_state python3 scripts/four_state.py rtl
	FOUR_STATE_DIR=build/checks/four_state python3 scripts/four_state.py netlist $(VIEWS)/$(TOP).v

# port-to-port latency of the transmit workload, on the RTL and on the final netlist
latency: $(VIEWS)/SHA256SUMS
	LATENCY_DIR=build/checks/latency python3 scripts/latency.py rtl
	LATENCY_DIR=build/checks/latency python3 scripts/latency.py netlist $(VIEWS)/$(TOP).v

# idle over sustained-transmit standard-cell power on the final netlist, against 15%
power-ratio: $(VIEWS)/SHA256SUMS
	POWER_DB=$(FINAL_DB) POWER_NETLIST=$(VIEWS)/$(TOP).v POWER_DIR=build/checks/power_ratio scripts/power_ratio.sh

# the project's own checks
# Every check runs whatever the others give, and the target fails if any of them failed.
PROJECT_CHECKS := clock-report clock-report-routed $(CLOCK_CORNER_REPORTS) utilization scan-flush four-state \
                  power-ratio latency
project-checks:
	@failed=""; \
	for check in $(PROJECT_CHECKS); do \
	    echo "== $$check"; \
	    $(MAKE) --no-print-directory $$check || failed="$$failed $$check"; \
	done; \
	if [ -n "$$failed" ]; then echo "project checks failed:$$failed" >&2; exit 1; fi; \
	echo "project checks passed: $(PROJECT_CHECKS)"

# the full sign-off, then the project's checks, from a clean checkout
# Sign-off's verdict is kept until the project's checks have run, and only SIGNOFF PASS passes.
SIGNOFF_FULL := build/signoff/full
SIGNOFF_JOBS := 12
SIGNOFF_FLAGS ?=
signoff-1.2:
	@start=$$(date +%s); \
	if $(MAKE) --no-print-directory gds views; then \
	    failed=""; \
	    mkdir -p $(dir $(SIGNOFF_FULL)); \
	    echo "signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) --out $(SIGNOFF_FULL)"; \
	    signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) --out $(SIGNOFF_FULL) 2>&1 | tee $(SIGNOFF_FULL).log || failed=" sign-off"; \
	    tail -1 $(SIGNOFF_FULL).log | grep -q "^SIGNOFF PASS" || failed=" sign-off"; \
	    $(MAKE) --no-print-directory project-checks || failed="$$failed project-checks"; \
	else \
	    failed=" gds-or-views"; \
	fi; \
	echo "make signoff-1.2 $$(( $$(date +%s) - start )) s" | tee -a $(BUILD)/runtimes.txt; \
	if [ -n "$$failed" ]; then echo "make signoff-1.2 failed:$$failed" >&2; exit 1; fi
