ROOT ?= $(CURDIR)
DWC_DIR ?= $(ROOT)/build/dwc
PLATFORM_DIR ?= $(ROOT)/build/platform/asap7
CHECKS_DIR = $(ROOT)/scripts/checks
CHECKS_LOGS ?= $(DWC_DIR)/checks
CHECKS_MAKEFILE := $(firstword $(MAKEFILE_LIST))
CHECKS_VT := $(shell sed -n 's/^export ASAP7_USE_VT *= *//p' $(ROOT)/flow/config.mk)
CHECKS_ENV = PLATFORM_DIR=$(PLATFORM_DIR) ASAP7_USE_VT="$(CHECKS_VT)" FLOW_SCRIPTS=$(ROOT)/flow/scripts
CHECKS_OPENROAD = openroad -no_init -no_splash -exit -threads 2

# targets
# The outline is fixed at RTL freeze from 54% on the frozen netlist (53.5 to
# 54.5 held then); a netlist changed after it keeps the frozen core, and its
# utilization may lie within one point of 54%.
FROZEN_CORE = 232.416 150.120
UTILIZATION_MIN = 53
UTILIZATION_MAX = 55
ASPECT_TARGET = 1.5
ASPECT_TOLERANCE_PCT = 1
SLVT_MAX_PCT = 32
CLOCK_INSERTION_MAX = 350
CLOCK_SKEW_MAX = 80

# speed grades in MHz and the clock period of each in ps, as the flow has them
GRADES ?= 1066 1200
GRADE_PERIOD_PS_1066 ?= 938
GRADE_PERIOD_PS_1200 ?= 833

# inputs
FLOORPLAN_DB ?= $(DWC_DIR)/floorplan.odb
FINAL_DB ?= $(DWC_DIR)/final.odb
PINS_DB ?= $(FINAL_DB)
SLVT_DB ?= $(FINAL_DB)
FINAL_SPEF ?= $(DWC_DIR)/final.spef
CLOCK_DBS ?= $(FINAL_DB)
CLOCK_SDC ?= $(ROOT)/constraints/func.sdc
# CHECKS_BAD=1 gives pins, fakeram and fourstate a bad copy of their input
CHECKS_BAD ?=
HANDOFF_FILES ?= $(DWC_DIR)/synth.v $(DWC_DIR)/final.v $(DWC_DIR)/final.def $(FINAL_DB) \
	$(DWC_DIR)/final.lef $(DWC_DIR)/dwc_slow.lib $(DWC_DIR)/dwc_fast.lib $(DWC_DIR)/final.gds \
	$(wildcard $(ROOT)/constraints/*.sdc) \
	$(HANDOFF_DIR)

# A run passes only on a zero exit with its own PASS line, so a crash or a
# script stopped early counts as a failure.
# $(1) run name, $(2) verdict word, $(3) command
define own_run
	@mkdir -p $(CHECKS_LOGS)
	@{ $(if $(CHECK_GRADE),echo "grade: $(CHECK_GRADE) MHz with clk at $(GRADE_PERIOD_PS_$(CHECK_GRADE)) ps";) \
		/usr/bin/time -f '%e s' -o $(CHECKS_LOGS)/$(1).time $(3); } > $(CHECKS_LOGS)/$(1).log 2>&1; \
	status=$$?; \
	grep -E '^([a-z]+:|miss:|$(2) (PASS|FAIL))' $(CHECKS_LOGS)/$(1).log; \
	echo "$(1): $$(tail -n 1 $(CHECKS_LOGS)/$(1).time), log $(CHECKS_LOGS)/$(1).log"; \
	if [ $$status -ne 0 ] || ! grep -qx '$(2) PASS' $(CHECKS_LOGS)/$(1).log; then \
		grep -qx '$(2) FAIL' $(CHECKS_LOGS)/$(1).log || { tail -n 5 $(CHECKS_LOGS)/$(1).log; echo "$(2) FAIL"; }; \
		exit 1; \
	fi
endef

OWN_CHECKS = own-utilization own-aspect own-pins own-slvt own-clock own-fakeram own-fourstate

.PHONY: own-checks $(OWN_CHECKS) own-utilization-run own-slvt-run own-clock-run

# Both grades are judged on the one database, so utilization, SLVT share,
# insertion delay and skew are the same at each. They are run and printed
# for each grade all the same, with the grade in the run's name and log.
# $(1) check, whose -run target takes CHECK_GRADE
define grade_runs
	@failed=""; \
	for grade in $(GRADES); do \
		$(MAKE) --no-print-directory -f $(CHECKS_MAKEFILE) $(1)-run CHECK_GRADE=$$grade \
			|| failed="$$failed $(1:own-%=%)-$$grade"; \
	done; \
	[ -z "$$failed" ] || { echo "$(1:own-%=%): failed:$$failed"; exit 1; }
endef

own-checks:
	@failed=""; \
	for check in $(OWN_CHECKS); do \
		echo "== $$check"; \
		$(MAKE) --no-print-directory -f $(CHECKS_MAKEFILE) $$check || failed="$$failed $$check"; \
	done; \
	echo "own checks: $(words $(OWN_CHECKS)) run, failed:$${failed:- none}"; \
	[ -z "$$failed" ]

own-utilization:
	$(call grade_runs,own-utilization)

own-utilization-run:
	$(call own_run,utilization-$(CHECK_GRADE),UTILIZATION,env $(CHECKS_ENV) CHECK_DB=$(FLOORPLAN_DB) \
		UTILIZATION_MIN=$(UTILIZATION_MIN) UTILIZATION_MAX=$(UTILIZATION_MAX) FROZEN_CORE="$(FROZEN_CORE)" \
		$(CHECKS_OPENROAD) $(CHECKS_DIR)/utilization.tcl)

own-aspect:
	$(call own_run,aspect,ASPECT,env $(CHECKS_ENV) CHECK_DB=$(FLOORPLAN_DB) \
		ASPECT_TARGET=$(ASPECT_TARGET) ASPECT_TOLERANCE_PCT=$(ASPECT_TOLERANCE_PCT) \
		$(CHECKS_OPENROAD) $(CHECKS_DIR)/aspect.tcl)

own-pins:
	$(call own_run,pins,PINS,env $(CHECKS_ENV) CHECK_DB=$(PINS_DB) CHECK_BAD=$(CHECKS_BAD) \
		$(CHECKS_OPENROAD) $(CHECKS_DIR)/pins.tcl)

own-slvt:
	$(call grade_runs,own-slvt)

own-slvt-run:
	$(call own_run,slvt-$(CHECK_GRADE),SLVT,env $(CHECKS_ENV) CHECK_DB=$(SLVT_DB) SLVT_MAX_PCT=$(SLVT_MAX_PCT) \
		$(CHECKS_OPENROAD) $(CHECKS_DIR)/slvt.tcl)

# one session for each database, corner and grade
own-clock:
	@failed=""; \
	for db in $(CLOCK_DBS); do \
		for corner in slow fast; do \
			for grade in $(GRADES); do \
				name=$$(basename $$db .odb)-$$corner-$$grade; \
				spef=$$([ "$$db" = "$(FINAL_DB)" ] && echo "$(FINAL_SPEF)"); \
				$(MAKE) --no-print-directory -f $(CHECKS_MAKEFILE) own-clock-run CLOCK_RUN=$$name CHECK_GRADE=$$grade \
					CLOCK_RUN_DB=$$db CLOCK_RUN_CORNER=$$corner CLOCK_RUN_SPEF="$$spef" || failed="$$failed $$name"; \
			done; \
		done; \
	done; \
	[ -z "$$failed" ] || { echo "clock: failed:$$failed"; exit 1; }

own-clock-run:
	$(call own_run,clock-$(CLOCK_RUN),CLOCK,env $(CHECKS_ENV) CHECK_DB=$(CLOCK_RUN_DB) CHECK_SPEF=$(CLOCK_RUN_SPEF) \
		CLOCK_CORNER=$(CLOCK_RUN_CORNER) CLOCK_SDC=$(CLOCK_SDC) CLK_PERIOD_PS=$(GRADE_PERIOD_PS_$(CHECK_GRADE)) \
		CLOCK_INSERTION_MAX=$(CLOCK_INSERTION_MAX) CLOCK_SKEW_MAX=$(CLOCK_SKEW_MAX) \
		$(CHECKS_OPENROAD) $(CHECKS_DIR)/clock.tcl)

own-fakeram:
	$(call own_run,fakeram,FAKERAM,env $(CHECKS_ENV) python3 $(CHECKS_DIR)/fakeram.py \
		$(if $(CHECKS_BAD),--bad $(CHECKS_LOGS)/bad) $(HANDOFF_FILES))

own-fourstate:
	$(call own_run,fourstate,FOURSTATE,env $(CHECKS_ENV) python3 $(CHECKS_DIR)/fourstate.py \
		--root $(ROOT) --work $(CHECKS_LOGS)/fourstate $(if $(CHECKS_BAD),--bad))
