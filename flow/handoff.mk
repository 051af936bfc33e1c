.PHONY: handoff handoff-check handoff-pins views-compare

# hand-off views for tile integration
HANDOFF_DIR ?= $(FLOW_BUILD)/handoff
HANDOFF_WORK ?= $(FLOW_BUILD)/handoff_work
HANDOFF_SIGNOFF ?= $(FLOW_ROOT)/build/signoff/full
HANDOFF_SCRIPTS = $(FLOW_ROOT)/scripts/handoff
# one set of extraction rules serves both corners
HANDOFF_SPEF_slow ?= $(DWC_DIR)/final.spef
HANDOFF_SPEF_fast ?= $(DWC_DIR)/final.spef
HANDOFF_MODES = func shift
HANDOFF_CORNERS = slow fast
HANDOFF_OPENROAD = openroad -no_init -no_splash -exit -threads 2
HANDOFF_STA = sta -no_init -no_splash -exit -threads 2

# Liberty views: dwc_CORNER.lib for mode func, dwc_shift_CORNER.lib for
# test mode, each with an early copy (_min) for min analysis
LIBERTY_VIEWS = $(HANDOFF_CORNERS) $(addprefix shift_,$(HANDOFF_CORNERS))
# functional views of the 1,200 MHz grade, dwc_1200_CORNER.lib, written
# only to be compared with those of 1,066 MHz (views-compare)
GRADE_VIEWS = $(addprefix 1200_,$(HANDOFF_CORNERS))
view_name = $(if $(filter func,$(1)),$(2),$(1)_$(2))
# ports that a mode's view leaves free, against its constraints
VIEW_FREE_func =
VIEW_FREE_shift = scan_en

# constraints of each grade, mode and corner, dwc_MODE_CORNER.sdc at
# 1,066 MHz and dwc_1200_MODE_CORNER.sdc at 1,200 MHz
HANDOFF_SDCS = $(foreach grade,$(GRADES),$(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS), \
	dwc_$(call grade_prefix,$(grade))$(mode)_$(corner).sdc)))

# one set of Liberty views serves both grades, once views-compare has
# found their arcs equal
HANDOFF_VIEWS = dwc.gds dwc.lef dwc.v \
	$(foreach view,$(LIBERTY_VIEWS),dwc_$(view).lib dwc_$(view)_min.lib) \
	$(foreach corner,$(HANDOFF_CORNERS),dwc_$(corner).spef) \
	$(HANDOFF_SDCS)

handoff: views-compare $(addprefix $(HANDOFF_DIR)/,$(HANDOFF_VIEWS))
	@mkdir -p $(HANDOFF_WORK)/logs
	@for file in $$(ls $(HANDOFF_DIR)); do \
		case " $(HANDOFF_VIEWS) " in *" $$file "*) ;; *) echo "removed $$file"; rm -rf $(HANDOFF_DIR)/$$file ;; esac; \
	done
	python3 $(FLOW_ROOT)/scripts/checks/fakeram.py $(HANDOFF_DIR) > $(HANDOFF_WORK)/logs/fakeram.log 2>&1 \
		|| { cat $(HANDOFF_WORK)/logs/fakeram.log; exit 1; }
	@tail -n 2 $(HANDOFF_WORK)/logs/fakeram.log
	ls -l $(HANDOFF_DIR)

# cell views of one corner
# The kit's clock gates carry a when condition on their clock arc, and
# OpenSTA passes no clock edge through a gate whose ENA or SE is held at 1,
# which leaves its registers untimed. Sign-off reads copies without the
# condition, and so do the sessions here.
corner_tag = $(if $(filter slow,$(1)),SS,FF)
handoff_libs = $(foreach vt,$(ASAP7_USE_VT), \
	$(addprefix $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_,AO_$(vt)_$(1)_nldm_211120.lib.gz \
		INVBUF_$(vt)_$(1)_nldm_220122.lib.gz OA_$(vt)_$(1)_nldm_211120.lib.gz SIMPLE_$(vt)_$(1)_nldm_211120.lib.gz) \
	$(HANDOFF_WORK)/lib/asap7sc7p5t_SEQ_$(vt)_$(1)_nldm_220123.lib) \
	$(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib
HANDOFF_LIBS = $(call handoff_libs,SS) $(call handoff_libs,FF)

$(HANDOFF_WORK)/lib/%.lib: $(PLATFORM_DIR)/lib/NLDM/%.lib
	@mkdir -p $(@D)
	grep -v 'when : "(ENA) + (!ENA \* SE)";' $< > $@

# Liberty views, one mode and corner a session
define liberty_rule
$(DWC_DIR)/dwc_$(1).lib $(DWC_DIR)/dwc_$(1)_min.lib &: $(DWC_DIR)/final.odb $(FLOW_SCRIPTS)/liberty.tcl \
		$(FLOW_ROOT)/constraints/func.sdc $(FLOW_ROOT)/constraints/shift.sdc \
		$(call handoff_libs,$(call corner_tag,$(lastword $(subst _, ,$(1)))))
	@mkdir -p $(HANDOFF_WORK)
	$(FLOW_ENV) ROOT=$(FLOW_ROOT) VIEW_NAME=$(1) VIEW_SEQ_DIR=$(HANDOFF_WORK)/lib \
		CLK_PERIOD_PS=$(GRADE_PERIOD_PS_$(call grade_of,$(1))) \
		VIEW_SLEWS_OUT=$(HANDOFF_WORK)/slews_$(1).txt $(FLOW_OPENROAD) \
		$(FLOW_SCRIPTS)/liberty.tcl > $(FLOW_LOGS)/liberty_$(1)_slews.log 2>&1 \
		|| { tail -n 30 $(FLOW_LOGS)/liberty_$(1)_slews.log; exit 1; }
	@grep '^liberty:' $(FLOW_LOGS)/liberty_$(1)_slews.log
	$(FLOW_ENV) ROOT=$(FLOW_ROOT) VIEW_NAME=$(1) VIEW_SEQ_DIR=$(HANDOFF_WORK)/lib \
		CLK_PERIOD_PS=$(GRADE_PERIOD_PS_$(call grade_of,$(1))) \
		VIEW_SLEWS=$(HANDOFF_WORK)/slews_$(1).txt $(FLOW_OPENROAD) \
		$(FLOW_SCRIPTS)/liberty.tcl > $(FLOW_LOGS)/liberty_$(1).log 2>&1 \
		|| { tail -n 30 $(FLOW_LOGS)/liberty_$(1).log; exit 1; }
	@grep '^liberty:' $(FLOW_LOGS)/liberty_$(1).log
endef
$(foreach view,$(LIBERTY_VIEWS) $(GRADE_VIEWS),$(eval $(call liberty_rule,$(view))))

# layout, netlist, Liberty and parasitics as the final stage wrote them
$(HANDOFF_DIR)/dwc.gds: $(DWC_DIR)/final.gds
	@mkdir -p $(@D)
	cp $< $@

$(HANDOFF_DIR)/dwc.v: $(DWC_DIR)/final.odb
	@mkdir -p $(@D)
	cp $(DWC_DIR)/final.v $@

$(HANDOFF_DIR)/dwc_%.lib: $(DWC_DIR)/dwc_%.lib
	@mkdir -p $(@D)
	cp $< $@

$(HANDOFF_DIR)/dwc_slow.spef $(HANDOFF_DIR)/dwc_fast.spef: $(HANDOFF_DIR)/dwc_%.spef: $(DWC_DIR)/final.odb
	@mkdir -p $(@D)
	cp $(HANDOFF_SPEF_$*) $@

# abstract
$(HANDOFF_DIR)/dwc.lef: $(DWC_DIR)/final.odb $(HANDOFF_SCRIPTS)/abstract.tcl
	@mkdir -p $(@D) $(HANDOFF_WORK)/logs
	HANDOFF_DB=$(DWC_DIR)/final.odb HANDOFF_OUT=$@ $(HANDOFF_OPENROAD) $(HANDOFF_SCRIPTS)/abstract.tcl \
		> $(HANDOFF_WORK)/logs/abstract.log 2>&1 || { rm -f $@; tail -n 20 $(HANDOFF_WORK)/logs/abstract.log; exit 1; }
	@grep '^abstract:' $(HANDOFF_WORK)/logs/abstract.log

# constraints of each grade, mode and corner, with the mean arrivals as numbers
sdc_mode = $(word 1,$(subst _, ,$(patsubst $(call grade_of,$(1))_%,%,$(1))))
sdc_corner = $(word 2,$(subst _, ,$(patsubst $(call grade_of,$(1))_%,%,$(1))))
$(HANDOFF_DIR)/dwc_%.sdc: $(DWC_DIR)/final.odb $(HANDOFF_SCRIPTS)/resolve_sdc.tcl $(FLOW_ROOT)/constraints/func.sdc \
		$(FLOW_ROOT)/constraints/shift.sdc $(HANDOFF_DIR)/dwc_slow.spef $(HANDOFF_DIR)/dwc_fast.spef $(HANDOFF_LIBS)
	@mkdir -p $(@D) $(HANDOFF_WORK)/logs
	HANDOFF_DB=$(DWC_DIR)/final.odb HANDOFF_SPEF=$(HANDOFF_DIR)/dwc_$(call sdc_corner,$*).spef \
		HANDOFF_SDC=$(FLOW_ROOT)/constraints/$(call sdc_mode,$*).sdc HANDOFF_CORNER=$(call sdc_corner,$*) \
		HANDOFF_LIBS="$(call handoff_libs,$(call corner_tag,$(call sdc_corner,$*)))" HANDOFF_OUT=$@ \
		CLK_PERIOD_PS=$(GRADE_PERIOD_PS_$(call grade_of,$*)) \
		$(HANDOFF_OPENROAD) $(HANDOFF_SCRIPTS)/resolve_sdc.tcl > $(HANDOFF_WORK)/logs/sdc_$*.log 2>&1 \
		|| { rm -f $@; grep -v STA-1212 $(HANDOFF_WORK)/logs/sdc_$*.log | tail -n 20; exit 1; }
	@grep '^reference' $(HANDOFF_WORK)/logs/sdc_$*.log

# The stand-alone constraints, read by a fresh timer with the hand-off
# netlist and parasitics, must time every endpoint as the sign-off run of
# their grade did.
# HANDOFF_BAD=1 gives it the committed constraints with the port budgets
# counted from the clock edge at the port instead.
# The Liberty views, each in a design of one instance with the same
# constraints, must then give every port the slack that the netlist gave,
# and every output the slack of sign-off, within 5 ps: the views take ideal
# edges at the clock and data pins, where sign-off's port drivers add up to
# 4.7 ps. Both grades read the one set of views. HANDOFF_BAD_VIEW=1 gives
# it views with 20 ps more setup at in_tvalid.
HANDOFF_TOLERANCE_PS = 0.1
VIEW_TOLERANCE_PS = 5
HANDOFF_BAD ?=
HANDOFF_BAD_VIEW ?=
HANDOFF_GRADES ?= $(GRADES)
HANDOFF_SIGNOFF_1066 = $(HANDOFF_SIGNOFF)
HANDOFF_SIGNOFF_1200 ?= $(HANDOFF_SIGNOFF)_1200
# grade, period and sign-off run, as GRADE:PERIOD:DIRECTORY
handoff_runs = $(foreach grade,$(HANDOFF_GRADES),$(grade):$(GRADE_PERIOD_PS_$(grade)):$(HANDOFF_SIGNOFF_$(grade)))
# copy of a view with 20 ps more setup at in_tvalid
bad_view = awk '/pin\("in_tvalid"\)/ {pin = 1} pin && /setup_rising/ {setup = 1} \
	setup && /values\(/ && !done {match($$0, /"[^"]*"/); \
	value = substr($$0, RSTART + 1, RLENGTH - 2) + 20; \
	sub(/"[^"]*"/, "\"" value "\""); done = 1} {print}' $(1) > $(2)
handoff-check: $(HANDOFF_LIBS)
	@mkdir -p $(HANDOFF_WORK)/logs $(HANDOFF_WORK)/bad; \
	failed=""; \
	for run in $(handoff_runs); do \
		grade=$${run%%:*}; rest=$${run#*:}; period=$${rest%%:*}; signoff=$${rest#*:}; \
		prefix=$$([ $$grade = 1066 ] || echo $${grade}_); \
		for mode in $(HANDOFF_MODES); do \
			for corner in $(HANDOFF_CORNERS); do \
				name=$$prefix$${mode}_$$corner; \
				sdc=$(HANDOFF_DIR)/dwc_$$name.sdc; \
				if [ -n "$(HANDOFF_BAD)" ]; then \
					sdc=$(HANDOFF_WORK)/bad/dwc_$$name.sdc; \
					sed -e "1i set ::clk_period_ps $$period" -e '1i set ::clock_tree_built 1' -e '/\/sdc\.tcl/d' \
						-e 's/\[at_mean_arrival \([a-z_]*\)\]/[list -clock \1]/' \
						$(FLOW_ROOT)/constraints/$$mode.sdc > $$sdc; \
				fi; \
				if [ $$corner = slow ]; then libs="$(call handoff_libs,SS)"; tag=SS; else libs="$(call handoff_libs,FF)"; tag=FF; fi; \
				if [ $$mode = func ]; then view=$$corner; free="$(VIEW_FREE_func)"; \
				else view=$${mode}_$$corner; free="$(VIEW_FREE_shift)"; fi; \
				rm -f $(HANDOFF_WORK)/ports_$$name.txt; \
				CHECK_LIBS="$$libs" CHECK_NETLIST=$(HANDOFF_DIR)/dwc.v CHECK_SPEF=$(HANDOFF_DIR)/dwc_$$corner.spef \
					CHECK_SDC=$$sdc CHECK_REFERENCE=$$signoff/timing/$$mode/$$tag/sta.tsv \
					CHECK_TOLERANCE_PS=$(HANDOFF_TOLERANCE_PS) CHECK_PORTS=$(HANDOFF_WORK)/ports_$$name.txt \
					CHECK_FREE="$$free" \
					$(HANDOFF_STA) $(HANDOFF_SCRIPTS)/check_timing.tcl > $(HANDOFF_WORK)/logs/check_$$name.log 2>&1; \
				status=$$?; \
				grep -E '^(timing:|miss:|TIMING (PASS|FAIL))' $(HANDOFF_WORK)/logs/check_$$name.log; \
				if [ $$status -ne 0 ] || ! grep -qx 'TIMING PASS' $(HANDOFF_WORK)/logs/check_$$name.log; then \
					failed="$$failed $$name"; \
				fi; \
				late=$(HANDOFF_DIR)/dwc_$$view.lib; early=$(HANDOFF_DIR)/dwc_$${view}_min.lib; \
				if [ -n "$(HANDOFF_BAD_VIEW)" ]; then \
					late=$(HANDOFF_WORK)/bad/dwc_$$view.lib; \
					$(call bad_view,$(HANDOFF_DIR)/dwc_$$view.lib,$$late); \
				fi; \
				CHECK_LIBS="$$libs" CHECK_VIEW=$$late CHECK_VIEW_MIN=$$early CHECK_NETLIST=$(HANDOFF_DIR)/dwc.v \
					CHECK_SDC=$$sdc CHECK_PORTS=$(HANDOFF_WORK)/ports_$$name.txt CHECK_FREE="$$free" \
					CHECK_REFERENCE=$$signoff/timing/$$mode/$$tag/sta.tsv CHECK_WORK=$(HANDOFF_WORK) \
					CHECK_TOLERANCE_PS=$(VIEW_TOLERANCE_PS) \
					$(HANDOFF_STA) $(HANDOFF_SCRIPTS)/check_view.tcl > $(HANDOFF_WORK)/logs/view_$$name.log 2>&1; \
				status=$$?; \
				grep -E '^(timing:|miss:|VIEW (PASS|FAIL))' $(HANDOFF_WORK)/logs/view_$$name.log; \
				if [ $$status -ne 0 ] || ! grep -qx 'VIEW PASS' $(HANDOFF_WORK)/logs/view_$$name.log; then \
					failed="$$failed view_$$name"; \
				fi; \
			done; \
		done; \
	done; \
	echo "handoff-check: failed:$${failed:- none}"; \
	[ -z "$$failed" ]

# Each functional arc is the period less the block's own slack, timed with
# zero port delays and no uncertainty, so no arc depends on the period. The
# views of the 1,200 MHz grade must equal those of 1,066 MHz to within the
# timer's rounding, and the 1,066 MHz set is then handed off for both.
# VIEWS_BAD=1 compares copies with 20 ps more setup at in_tvalid instead.
VIEWS_TOLERANCE_PS = 0.001
VIEWS_BAD ?=
views-compare: $(foreach corner,$(HANDOFF_CORNERS),$(DWC_DIR)/dwc_$(corner).lib $(DWC_DIR)/dwc_1200_$(corner).lib)
	@mkdir -p $(HANDOFF_WORK)/logs $(HANDOFF_WORK)/bad; \
	pairs=""; \
	for corner in $(HANDOFF_CORNERS); do \
		for side in "" _min; do \
			other=$(DWC_DIR)/dwc_1200_$$corner$$side.lib; \
			if [ -n "$(VIEWS_BAD)" ] && [ -z "$$side" ]; then \
				other=$(HANDOFF_WORK)/bad/dwc_1200_$$corner.lib; \
				$(call bad_view,$(DWC_DIR)/dwc_1200_$$corner.lib,$$other); \
			fi; \
			pairs="$$pairs $(DWC_DIR)/dwc_$$corner$$side.lib $$other"; \
		done; \
	done; \
	COMPARE_PAIRS="$$pairs" COMPARE_TOLERANCE_PS=$(VIEWS_TOLERANCE_PS) \
		$(HANDOFF_STA) $(HANDOFF_SCRIPTS)/compare_views.tcl > $(HANDOFF_WORK)/logs/views_compare.log 2>&1; \
	status=$$?; \
	grep -E '^(views:|miss:|VIEWS (PASS|FAIL))' $(HANDOFF_WORK)/logs/views_compare.log; \
	[ $$status -eq 0 ] && grep -qx 'VIEWS PASS' $(HANDOFF_WORK)/logs/views_compare.log

# pin table of the integration notes
handoff-pins: $(DWC_DIR)/final.odb $(HANDOFF_SCRIPTS)/pin_table.tcl
	@mkdir -p $(HANDOFF_WORK)/logs
	HANDOFF_DB=$(DWC_DIR)/final.odb HANDOFF_OUT=$(HANDOFF_WORK)/pins.rst $(HANDOFF_OPENROAD) \
		$(HANDOFF_SCRIPTS)/pin_table.tcl > $(HANDOFF_WORK)/logs/pins.log 2>&1 \
		|| { tail -n 20 $(HANDOFF_WORK)/logs/pins.log; exit 1; }
	@grep '^pins:' $(HANDOFF_WORK)/logs/pins.log
	@echo "written $(HANDOFF_WORK)/pins.rst"
