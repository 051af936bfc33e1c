FLOW_ROOT := $(abspath $(ROOT))
FLOW_BUILD ?= $(FLOW_ROOT)/build
PLATFORM_DIR ?= $(FLOW_BUILD)/platform/asap7
ORFS_DIR ?= $(FLOW_BUILD)/orfs
DWC_DIR ?= $(FLOW_BUILD)/dwc
FLOW_STAMPS = $(DWC_DIR)/stamps
FLOW_LOGS = $(DWC_DIR)/logs
FLOW_SCRIPTS = $(FLOW_ROOT)/flow/scripts
FLOW_SDC = $(FLOW_ROOT)/constraints/flow.sdc
FLOW_SDC_FILES = $(FLOW_SDC) $(FLOW_ROOT)/constraints/func.sdc $(FLOW_ROOT)/constraints/shift.sdc
FLOW_THREADS = 8

# speed grades of the one layout, by clock frequency in MHz, with the
# functional clock period of each in ps
GRADES = 1066 1200
GRADE_PERIOD_PS_1066 = 938
GRADE_PERIOD_PS_1200 = 833
# Names of runs and views at 1,200 MHz start with 1200_ (1200_func_slow),
# and those at 1,066 MHz keep the names they had before the second grade.
grade_of = $(firstword $(filter $(GRADES),$(subst _, ,$(1))) 1066)
grade_prefix = $(if $(filter 1066,$(1)),,$(1)_)

RTL_FILES ?= $(FLOW_ROOT)/rtl/dwc_pkg.sv $(filter-out %/dwc_pkg.sv,$(sort $(wildcard $(FLOW_ROOT)/rtl/*.sv)))
ASAP7_USE_VT := $(shell sed -n 's/^export ASAP7_USE_VT *= *//p' $(FLOW_ROOT)/flow/config.mk)

# The platform sets DONT_USE_CELLS in its own config.mk, so the whole list
# goes on make's command line, with DFFHQx4, which has no scan twin. RVT is
# kept only for the cells that the RTL wrappers name.
DONT_USE_CELLS = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7* *_ASAP7_75t_R

# floorplan
CORE_UTILIZATION = 54
DIE_ASPECT = 1.5
PIN_CHANNEL = 8
MACRO_HALO = 2
WEST_GAP = 15
MAX_ROUTING_LAYER = M7

# placement
PLACE_DENSITY = 0.60

FLOW_ENV = PLATFORM_DIR=$(PLATFORM_DIR) ASAP7_USE_VT="$(ASAP7_USE_VT)" \
	FLOW_SCRIPTS=$(FLOW_SCRIPTS) DWC_DIR=$(DWC_DIR) SDC=$(FLOW_SDC) \
	CORE_UTILIZATION=$(CORE_UTILIZATION) DIE_ASPECT=$(DIE_ASPECT) PIN_CHANNEL=$(PIN_CHANNEL) \
	MACRO_HALO=$(MACRO_HALO) WEST_GAP=$(WEST_GAP) MAX_ROUTING_LAYER=$(MAX_ROUTING_LAYER) \
	PLACE_DENSITY=$(PLACE_DENSITY) DONT_USE_CELLS="$(DONT_USE_CELLS)"
FLOW_OPENROAD = openroad -no_init -no_splash -exit -threads $(FLOW_THREADS)

# A stamp holds the sha256 of a stage's inputs and settings and is
# rewritten only when that changes, so a stage reruns on content, not dates
# or paths.
define write_stamp
	@mkdir -p $(FLOW_STAMPS) $(FLOW_LOGS)
	@{ sha256sum $(1) | cut -d ' ' -f 1; echo '$(2)'; } | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "$(notdir $@) changed"; fi
endef

define run_stage
	rm -f $@
	$(FLOW_ENV) $(2) /usr/bin/time -f '$(1) %e s' -o $(FLOW_LOGS)/$(1).time \
		$(FLOW_OPENROAD) $(FLOW_SCRIPTS)/$(1).tcl > $(FLOW_LOGS)/$(1).log 2>&1 \
		|| { tail -n 30 $(FLOW_LOGS)/$(1).log; exit 1; }
	@cat $(FLOW_LOGS)/$(1).time
endef

.PHONY: platform synth scan floorplan pdn place place-check resize cts stitch repair grt route eco vt final timing stages census hold-compare views gds congestion FORCE

platform: $(PLATFORM_DIR).ready
synth: $(DWC_DIR)/synth.v
scan: $(DWC_DIR)/scan.odb
floorplan: $(DWC_DIR)/floorplan.odb
pdn: $(DWC_DIR)/pdn.odb
place: $(DWC_DIR)/place.odb
resize: $(DWC_DIR)/resize.odb
cts: $(DWC_DIR)/cts.odb
stitch: $(DWC_DIR)/stitch.odb
repair: $(DWC_DIR)/repair.odb
grt: $(DWC_DIR)/grt.odb
route: $(DWC_DIR)/route.odb
eco: $(DWC_DIR)/eco.odb
vt: $(DWC_DIR)/vt_swaps.txt
timing: $(DWC_DIR)/reports/timing.txt
final: $(DWC_DIR)/final.odb $(DWC_DIR)/final.gds
views: $(DWC_DIR)/dwc_slow.lib $(DWC_DIR)/dwc_fast.lib $(DWC_DIR)/dwc_shift_slow.lib $(DWC_DIR)/dwc_shift_fast.lib \
	$(DWC_DIR)/dwc_1200_slow.lib $(DWC_DIR)/dwc_1200_fast.lib $(DWC_DIR)/final.gds
gds: $(DWC_DIR)/final.gds

# platform copy
$(FLOW_STAMPS)/platform.sha: FORCE
	$(call write_stamp,$(FLOW_ROOT)/flow/setup_platform.sh \
		$$(find $(FLOW_HOME)/platforms/asap7 \( -type f -o -type l \) | sort),)

$(PLATFORM_DIR).ready: $(FLOW_STAMPS)/platform.sha
	$(FLOW_ROOT)/flow/setup_platform.sh $(PLATFORM_DIR)
	touch $@

# synthesis by the stock flow
ORFS_RESULTS = $(ORFS_DIR)/results/asap7/dwc/base
ORFS_MAKE = env -u MAKEFLAGS -u MAKELEVEL -u MFLAGS $(MAKE) -C $(ORFS_DIR) --no-print-directory \
	-f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(FLOW_ROOT)/flow/config.mk ROOT=$(FLOW_ROOT) \
	PLATFORM_DIR=$(PLATFORM_DIR) WORK_HOME=$(ORFS_DIR) RTL_FILES="$(RTL_FILES)" \
	DONT_USE_CELLS="$(DONT_USE_CELLS)"

$(FLOW_STAMPS)/synth.sha: $(PLATFORM_DIR).ready FORCE
	$(call write_stamp,$(RTL_FILES) $(FLOW_ROOT)/flow/config.mk $(wildcard $(FLOW_SCRIPTS)/synth_*.tcl) \
		$(FLOW_STAMPS)/platform.sha,$(DONT_USE_CELLS))

$(DWC_DIR)/synth.v: $(FLOW_STAMPS)/synth.sha
	@mkdir -p $(ORFS_DIR)
	rm -f $@
	$(ORFS_MAKE) clean_synth > /dev/null
	/usr/bin/time -f 'synth %e s' -o $(FLOW_LOGS)/synth.time \
		$(ORFS_MAKE) $(ORFS_RESULTS)/1_2_yosys.v > $(FLOW_LOGS)/synth.log 2>&1 \
		|| { tail -n 30 $(FLOW_LOGS)/synth.log; exit 1; }
	cp $(ORFS_DIR)/reports/asap7/dwc/base/synth_stat.txt $(DWC_DIR)/synth_stat.txt
	cp $(ORFS_RESULTS)/1_2_yosys.v $@
	@cat $(FLOW_LOGS)/synth.time

# scan flops
$(FLOW_STAMPS)/scan.sha: $(DWC_DIR)/synth.v FORCE
	$(call write_stamp,$(DWC_DIR)/synth.v $(FLOW_SCRIPTS)/scan.tcl $(FLOW_SCRIPTS)/views.tcl \
		$(FLOW_SCRIPTS)/checks.tcl $(FLOW_SDC_FILES) $(FLOW_STAMPS)/platform.sha,$(ASAP7_USE_VT))

$(DWC_DIR)/scan.odb: $(FLOW_STAMPS)/scan.sha
	$(call run_stage,scan,SYNTH_NETLIST=$(DWC_DIR)/synth.v)

# floorplan, memories and pins
$(FLOW_STAMPS)/floorplan.sha: $(DWC_DIR)/scan.odb FORCE
	$(call write_stamp,$(DWC_DIR)/scan.odb $(FLOW_SCRIPTS)/floorplan.tcl $(FLOW_SCRIPTS)/pins.tcl \
		$(FLOW_SCRIPTS)/views.tcl $(FLOW_SCRIPTS)/checks.tcl $(FLOW_SDC_FILES), \
		$(CORE_UTILIZATION) $(DIE_ASPECT) $(PIN_CHANNEL) $(WEST_GAP) $(MAX_ROUTING_LAYER))

$(DWC_DIR)/floorplan.odb: $(FLOW_STAMPS)/floorplan.sha
	$(call run_stage,floorplan)

# taps and power grid
$(FLOW_STAMPS)/pdn.sha: $(DWC_DIR)/floorplan.odb FORCE
	$(call write_stamp,$(DWC_DIR)/floorplan.odb $(FLOW_SCRIPTS)/pdn.tcl $(FLOW_SCRIPTS)/views.tcl \
		$(FLOW_SCRIPTS)/checks.tcl,$(MACRO_HALO))

$(DWC_DIR)/pdn.odb: $(FLOW_STAMPS)/pdn.sha
	$(call run_stage,pdn)

# global placement
$(FLOW_STAMPS)/place.sha: $(DWC_DIR)/pdn.odb FORCE
	$(call write_stamp,$(DWC_DIR)/pdn.odb $(FLOW_SCRIPTS)/place.tcl $(FLOW_SCRIPTS)/pins.tcl \
		$(FLOW_SCRIPTS)/views.tcl $(FLOW_SCRIPTS)/checks.tcl $(FLOW_SCRIPTS)/image.py $(FLOW_SDC_FILES), \
		$(PLACE_DENSITY) $(WEST_GAP) $(DONT_USE_CELLS))

$(DWC_DIR)/place.odb: $(FLOW_STAMPS)/place.sha
	$(call run_stage,place)

# electrical repair and legal placement
$(FLOW_STAMPS)/resize.sha: $(DWC_DIR)/place.odb FORCE
	$(call write_stamp,$(DWC_DIR)/place.odb $(FLOW_SCRIPTS)/resize.tcl $(FLOW_SCRIPTS)/views.tcl \
		$(FLOW_SCRIPTS)/checks.tcl $(FLOW_SDC_FILES),$(DONT_USE_CELLS))

$(DWC_DIR)/resize.odb: $(FLOW_STAMPS)/resize.sha
	$(call run_stage,resize)

# clock tree and timing repair
$(FLOW_STAMPS)/cts.sha: $(DWC_DIR)/resize.odb FORCE
	$(call write_stamp,$(DWC_DIR)/resize.odb $(FLOW_SCRIPTS)/cts.tcl $(FLOW_SCRIPTS)/trunk.tcl $(FLOW_SCRIPTS)/views.tcl \
		$(FLOW_SCRIPTS)/checks.tcl $(FLOW_SDC_FILES),$(DONT_USE_CELLS))

$(DWC_DIR)/cts.odb: $(FLOW_STAMPS)/cts.sha
	$(call run_stage,cts)

# scan chains by placement order and clock leaf
$(FLOW_STAMPS)/stitch.sha: $(DWC_DIR)/cts.odb FORCE
	$(call write_stamp,$(DWC_DIR)/cts.odb $(FLOW_SCRIPTS)/stitch.tcl $(FLOW_SCRIPTS)/views.tcl \
		$(FLOW_SCRIPTS)/checks.tcl $(FLOW_SDC_FILES),)

$(DWC_DIR)/stitch.odb: $(FLOW_STAMPS)/stitch.sha
	$(call run_stage,stitch)

# timing repair with the tree and the chains
$(FLOW_STAMPS)/repair.sha: $(DWC_DIR)/stitch.odb FORCE
	$(call write_stamp,$(DWC_DIR)/stitch.odb $(FLOW_SCRIPTS)/repair.tcl $(FLOW_SCRIPTS)/views.tcl \
		$(FLOW_SCRIPTS)/checks.tcl $(FLOW_SDC_FILES),$(DONT_USE_CELLS))

$(DWC_DIR)/repair.odb: $(FLOW_STAMPS)/repair.sha
	$(call run_stage,repair)

# global route, repair and fill
$(FLOW_STAMPS)/grt.sha: $(DWC_DIR)/repair.odb FORCE
	$(call write_stamp,$(DWC_DIR)/repair.odb $(FLOW_SCRIPTS)/grt.tcl $(FLOW_SCRIPTS)/trunk.tcl $(FLOW_SCRIPTS)/views.tcl \
		$(FLOW_SCRIPTS)/checks.tcl $(FLOW_SDC_FILES),$(DONT_USE_CELLS) $(MAX_ROUTING_LAYER))

$(DWC_DIR)/grt.odb: $(FLOW_STAMPS)/grt.sha
	$(call run_stage,grt)

# detailed route
$(FLOW_STAMPS)/route.sha: $(DWC_DIR)/grt.odb FORCE
	$(call write_stamp,$(DWC_DIR)/grt.odb $(FLOW_SCRIPTS)/route.tcl $(FLOW_SCRIPTS)/views.tcl \
		$(FLOW_SCRIPTS)/checks.tcl $(FLOW_SDC_FILES),$(MAX_ROUTING_LAYER))

$(DWC_DIR)/route.odb: $(FLOW_STAMPS)/route.sha
	$(call run_stage,route)

# parasitics of the routed database, extracted in a session of their own
$(DWC_DIR)/route.spef: $(DWC_DIR)/route.odb $(FLOW_SCRIPTS)/extract.tcl
	$(FLOW_ENV) EXTRACT_DB=$< EXTRACT_SPEF=$@.new $(FLOW_OPENROAD) $(FLOW_SCRIPTS)/extract.tcl \
		> $(FLOW_LOGS)/route_rc.log 2>&1 || { tail -n 30 $(FLOW_LOGS)/route_rc.log; exit 1; }
	mv $@.new $@

# last violations, repaired on the routed database with its extracted
# parasitics, then routed incrementally
$(FLOW_STAMPS)/eco.sha: $(DWC_DIR)/route.odb $(DWC_DIR)/route.spef FORCE
	$(call write_stamp,$(DWC_DIR)/route.odb $(DWC_DIR)/route.spef $(FLOW_SCRIPTS)/eco.tcl $(FLOW_SCRIPTS)/views.tcl \
		$(FLOW_SCRIPTS)/checks.tcl $(FLOW_SDC_FILES), \
		$(DONT_USE_CELLS) $(MAX_ROUTING_LAYER))

$(DWC_DIR)/eco.odb: $(FLOW_STAMPS)/eco.sha
	$(call run_stage,eco)

# last setup misses on the extracted ECO database, moved to SLVT
$(FLOW_STAMPS)/vt.sha: $(DWC_DIR)/eco.odb FORCE
	$(call write_stamp,$(DWC_DIR)/eco.odb $(FLOW_SCRIPTS)/vt.tcl $(FLOW_SCRIPTS)/views.tcl \
		$(FLOW_SCRIPTS)/checks.tcl $(FLOW_SDC_FILES),)

$(DWC_DIR)/vt_swaps.txt: $(FLOW_STAMPS)/vt.sha
	$(call run_stage,vt)

# final database, netlist, DEF, LEF, parasitics and timing reports
$(FLOW_STAMPS)/final.sha: $(DWC_DIR)/eco.odb $(DWC_DIR)/vt_swaps.txt FORCE
	$(call write_stamp,$(DWC_DIR)/eco.odb $(DWC_DIR)/vt_swaps.txt $(FLOW_SCRIPTS)/final.tcl $(FLOW_SCRIPTS)/views.tcl \
		$(FLOW_SCRIPTS)/checks.tcl $(FLOW_SCRIPTS)/image.py $(FLOW_SCRIPTS)/units.py $(FLOW_SDC_FILES),)

$(DWC_DIR)/final.odb: $(FLOW_STAMPS)/final.sha
	$(call run_stage,final)

# timing of each mode at each corner, one corner a session, as sign-off reads it
# Shift mode runs on scan_clk alone, so it is timed once for both grades.
TIMING_RUNS = func_slow func_fast 1200_func_slow 1200_func_fast shift_slow shift_fast
$(DWC_DIR)/reports/timing_%.txt: $(DWC_DIR)/final.odb $(FLOW_SCRIPTS)/timing.tcl $(FLOW_ROOT)/constraints/func.sdc \
		$(FLOW_ROOT)/constraints/shift.sdc
	$(FLOW_ENV) ROOT=$(FLOW_ROOT) TIMING_RUN=$* CLK_PERIOD_PS=$(GRADE_PERIOD_PS_$(call grade_of,$*)) \
		$(FLOW_OPENROAD) $(FLOW_SCRIPTS)/timing.tcl \
		> $(FLOW_LOGS)/timing_$*.log 2>&1 || { tail -n 30 $(FLOW_LOGS)/timing_$*.log; exit 1; }

$(DWC_DIR)/reports/timing.txt: $(foreach run,$(TIMING_RUNS),$(DWC_DIR)/reports/timing_$(run).txt)
	cat $^ > $@
	cat $@

# worst path of each pipeline stage at SS, at each grade's period
STAGE_REPORTS = $(foreach grade,$(GRADES),$(DWC_DIR)/reports/stages_$(grade)_slow.txt)
stages: $(STAGE_REPORTS)
$(DWC_DIR)/reports/stages_%_slow.txt: $(DWC_DIR)/final.odb $(FLOW_SCRIPTS)/stage_paths.tcl $(FLOW_ROOT)/constraints/func.sdc
	rm -f $@ $@.paths
	$(FLOW_ENV) ROOT=$(FLOW_ROOT) STAGE_CORNER=slow STAGE_PERIOD_PS=$(GRADE_PERIOD_PS_$*) STAGE_REPORT=$@ \
		$(FLOW_OPENROAD) $(FLOW_SCRIPTS)/stage_paths.tcl > $(FLOW_LOGS)/stages_$*.log 2>&1 \
		|| { tail -n 30 $(FLOW_LOGS)/stages_$*.log; exit 1; }
	cat $@

# hold buffers of each stage by cause, and clock arrival by branch on the
# tree stage's and the final database, at each corner
CENSUS_REPORTS = $(foreach corner,slow fast,$(DWC_DIR)/reports/census_$(corner).txt \
	$(DWC_DIR)/reports/clock_cts_$(corner).txt $(DWC_DIR)/reports/clock_final_$(corner).txt)
census: $(CENSUS_REPORTS)
$(DWC_DIR)/reports/census_%.txt: $(DWC_DIR)/stitch.odb $(DWC_DIR)/repair.odb $(DWC_DIR)/grt.odb $(DWC_DIR)/eco.odb \
		$(FLOW_SCRIPTS)/hold_census.tcl
	$(FLOW_ENV) CENSUS_BEFORE=$(DWC_DIR)/stitch.odb CENSUS_AFTER=$(DWC_DIR)/repair.odb \
		CENSUS_LATER="$(DWC_DIR)/grt.odb $(DWC_DIR)/eco.odb" CENSUS_CORNER=$* CENSUS_REPORT=$@ \
		CENSUS_TABLE=$(@:.txt=.tsv) openroad -no_init -no_splash -exit -threads 1 $(FLOW_SCRIPTS)/hold_census.tcl \
		> $(FLOW_LOGS)/census_$*.log 2>&1 || { tail -n 30 $(FLOW_LOGS)/census_$*.log; exit 1; }

$(DWC_DIR)/reports/clock_cts_%.txt: $(DWC_DIR)/cts.odb $(FLOW_SCRIPTS)/clock_report.tcl $(FLOW_ROOT)/constraints/func.sdc
	$(FLOW_ENV) ROOT=$(FLOW_ROOT) CLOCK_REPORT_CORNER=$* CLOCK_REPORT_DB=$< CLOCK_REPORT=$@ \
		$(FLOW_OPENROAD) $(FLOW_SCRIPTS)/clock_report.tcl > $(FLOW_LOGS)/clock_cts_$*.log 2>&1 \
		|| { tail -n 30 $(FLOW_LOGS)/clock_cts_$*.log; exit 1; }

$(DWC_DIR)/reports/clock_final_%.txt: $(DWC_DIR)/final.odb $(DWC_DIR)/final.spef $(FLOW_SCRIPTS)/clock_report.tcl \
		$(FLOW_ROOT)/constraints/func.sdc
	$(FLOW_ENV) ROOT=$(FLOW_ROOT) CLOCK_REPORT_CORNER=$* CLOCK_REPORT_DB=$< CLOCK_REPORT_SPEF=$(DWC_DIR)/final.spef \
		CLOCK_REPORT=$@ $(FLOW_OPENROAD) $(FLOW_SCRIPTS)/clock_report.tcl > $(FLOW_LOGS)/clock_final_$*.log 2>&1 \
		|| { tail -n 30 $(FLOW_LOGS)/clock_final_$*.log; exit 1; }

# hold paths within 30 ps at the global-route stage and after routing, each
# with the parasitics of its own stage, and their change endpoint by endpoint
HOLD_PATHS = $(DWC_DIR)/reports/hold_paths
hold-compare: $(HOLD_PATHS)_grt_slow.rpt $(HOLD_PATHS)_route_slow.rpt
	for corner in slow fast; do \
		echo "== $$corner"; \
		python3 $(FLOW_ROOT)/scripts/hold_compare.py $(HOLD_PATHS)_grt_$$corner.rpt $(HOLD_PATHS)_route_$$corner.rpt || exit 1; \
	done
$(HOLD_PATHS)_grt_slow.rpt: $(DWC_DIR)/grt.odb $(FLOW_SCRIPTS)/hold_paths.tcl
	$(FLOW_ENV) HOLD_PATHS_DB=$< HOLD_PATHS_OUT=$(HOLD_PATHS)_grt $(FLOW_OPENROAD) $(FLOW_SCRIPTS)/hold_paths.tcl \
		> $(FLOW_LOGS)/hold_paths_grt.log 2>&1 || { tail -n 30 $(FLOW_LOGS)/hold_paths_grt.log; exit 1; }
$(HOLD_PATHS)_route_slow.rpt: $(DWC_DIR)/route.odb $(DWC_DIR)/route.spef $(FLOW_SCRIPTS)/hold_paths.tcl
	$(FLOW_ENV) HOLD_PATHS_DB=$< HOLD_PATHS_SPEF=$(DWC_DIR)/route.spef HOLD_PATHS_OUT=$(HOLD_PATHS)_route \
		$(FLOW_OPENROAD) $(FLOW_SCRIPTS)/hold_paths.tcl > $(FLOW_LOGS)/hold_paths_route.log 2>&1 \
		|| { tail -n 30 $(FLOW_LOGS)/hold_paths_route.log; exit 1; }

# congestion picture of the global route, which needs a display
# (xvfb-run) for the GUI to fill its heat map
congestion: $(DWC_DIR)/reports/congestion.png
$(DWC_DIR)/reports/congestion.png: $(DWC_DIR)/grt.odb $(FLOW_SCRIPTS)/congestion.tcl $(FLOW_SCRIPTS)/heatmap.py
	$(FLOW_ENV) xvfb-run -a openroad -gui -threads $(FLOW_THREADS) $(FLOW_SCRIPTS)/congestion.tcl \
		> $(FLOW_LOGS)/congestion.log 2>&1 || { tail -n 30 $(FLOW_LOGS)/congestion.log; exit 1; }
	klayout -b -r $(FLOW_SCRIPTS)/heatmap.py -rd table=$(DWC_DIR)/reports/congestion.csv -rd out=$@ \
		-rd width_px=900 -rd height_px=600

# GDS from the final DEF, with the memories left as empty cells: the kit
# ships no layout for fakeram_256x64
GDS_FILES = $(foreach vt,$(ASAP7_USE_VT),$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(subst VT,,$(vt))_220121a.gds)
$(DWC_DIR)/final.gds: $(DWC_DIR)/final.odb
	python3 $(FLOW_HOME)/util/generate_klayout_tech.py --template $(PLATFORM_DIR)/KLayout/asap7.lyt \
		--output $(DWC_DIR)/klayout.lyt --reference-dir $(DWC_DIR) \
		--lef-files $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
		$(foreach vt,$(ASAP7_USE_VT),$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(subst VT,,$(vt))_1x_220121a.lef) \
		$(PLATFORM_DIR)/lef/fakeram_256x64.lef
	cd $(DWC_DIR) && GDS_ALLOW_EMPTY='fakeram_256x64' klayout -zz -rd design_name=dwc -rd in_def=final.def \
		-rd in_files="$(GDS_FILES)" -rd seal_file="" -rd out_file=final.gds -rd tech_file=klayout.lyt \
		-rd layer_map="" -r $(FLOW_HOME)/util/def2stream.py > $(FLOW_LOGS)/gds.log 2>&1 \
		|| { tail -n 30 $(FLOW_LOGS)/gds.log; exit 1; }

# floorplan targets and early sign-off on the placed database
place-check: $(DWC_DIR)/place.odb
	$(FLOW_ENV) PLACED_DB=$(DWC_DIR)/place.odb $(FLOW_OPENROAD) $(FLOW_ROOT)/scripts/check_floorplan.tcl \
		> $(FLOW_LOGS)/check_floorplan.log 2>&1; status=$$?; \
		grep -E '^(ok|MISS|floorplan check|Error)' $(FLOW_LOGS)/check_floorplan.log; exit $$status
	cd $(FLOW_ROOT) && signoff run signoff/dwc.toml --early $(patsubst $(FLOW_ROOT)/%,%,$(DWC_DIR))/place.odb \
		--out build/signoff/early

FORCE:
