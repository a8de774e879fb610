FLOW_BUILD := build/kanun_demod
FLOW_VIEWS := build/views
FLOW_STAMPS := build/stamps
FLOW_LOGS := $(FLOW_BUILD)/logs
FLOW_KIT := $(PDK_ROOT)/sky130A/libs.ref

THREADS ?= 8
export THREADS
ifdef CORE_WIDTH
export CORE_WIDTH
endif

OPENROAD := openroad -exit -no_init
YOSYS := TMPDIR=/tmp yosys

FLOW_RTL := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))' 2>/dev/null)

# stage inputs
FLOW_KIT_VIEWS := $(FLOW_KIT)/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib \
	$(wildcard $(FLOW_KIT)/sky130_sram_macros/lib/*32x512*TT*.lib $(FLOW_KIT)/sky130_sram_macros/lib/*32x256*TT*.lib) \
	$(wildcard $(FLOW_KIT)/sky130_sram_macros/lef/*32x512*.lef $(FLOW_KIT)/sky130_sram_macros/lef/*32x256*.lef)
FLOW_VIEW_FILE := $(FLOW_VIEWS)/sky130_fd_sc_hd__ss_100C_1v60_aged.lib
FLOW_MACROS := sky130_sram_2kbyte_1rw1r_32x512_8 sky130_sram_1kbyte_1rw1r_32x256_8
FLOW_VIEW_FILES := $(FLOW_VIEW_FILE) \
	$(foreach macro,$(FLOW_MACROS),$(FLOW_VIEWS)/$(macro).lef $(FLOW_VIEWS)/$(macro)_TT_1p8V_25C_aged.lib \
		$(FLOW_VIEWS)/flow/$(macro)_TT_1p8V_25C.lib $(FLOW_VIEWS)/flow/$(macro)_TT_1p8V_25C_aged.lib)
FLOW_SDC := constraints/kanun_demod_flow.sdc constraints/kanun_demod_common.sdc
FLOW_TIMING := flow/libraries.tcl flow/timing.tcl flow/report.tcl $(FLOW_SDC) $(FLOW_VIEW_FILES)

FLOW_INPUTS_views := scripts/age_liberty.py $(FLOW_KIT_VIEWS)
FLOW_INPUTS_synth := flow/synth.tcl $(FLOW_RTL) $(FLOW_VIEW_FILES)
# synthesis reads the top, files, include folders and defines of design.json, and not its bench
FLOW_DESIGN := $(shell python3 -c 'import json, hashlib; d = json.load(open("design.json")); \
	print(hashlib.sha256(json.dumps([d.get(k) for k in ("top", "files", "inc", "defines")]).encode()).hexdigest()[:16])')
FLOW_INPUTS_floorplan := flow/floorplan.tcl $(FLOW_TIMING) $(FLOW_BUILD)/synth.v
FLOW_INPUTS_pdn := flow/pdn.tcl $(FLOW_TIMING) $(FLOW_BUILD)/floorplan.odb
FLOW_INPUTS_scan := flow/scan.tcl $(FLOW_TIMING) $(FLOW_BUILD)/pdn.odb
FLOW_INPUTS_global_place := flow/global_place.tcl $(FLOW_TIMING) $(FLOW_BUILD)/scan.odb
FLOW_INPUTS_stitch := flow/stitch.tcl $(FLOW_TIMING) $(FLOW_BUILD)/global_place.odb
FLOW_INPUTS_place := flow/place.tcl $(FLOW_TIMING) $(FLOW_BUILD)/stitch.odb
FLOW_INPUTS_cts := flow/cts.tcl flow/clock_slews.tcl $(FLOW_TIMING) $(FLOW_BUILD)/place.odb
FLOW_INPUTS_global_route := flow/global_route.tcl flow/clock_slews.tcl $(FLOW_TIMING) $(FLOW_BUILD)/cts.odb
FLOW_INPUTS_route := flow/route.tcl $(FLOW_TIMING) $(FLOW_BUILD)/global_route.odb
FLOW_INPUTS_eco_detour := flow/eco_detour.tcl flow/eco_common.tcl flow/net_names.tcl $(FLOW_TIMING) $(FLOW_BUILD)/route.odb
FLOW_INPUTS_eco_repair := flow/eco_repair.tcl flow/eco_common.tcl flow/extract.tcl flow/net_names.tcl $(FLOW_TIMING) \
	$(FLOW_BUILD)/eco_detour.odb
FLOW_INPUTS_eco := flow/eco.tcl flow/eco_common.tcl flow/net_names.tcl $(FLOW_TIMING) $(FLOW_BUILD)/eco_repair.odb
FLOW_INPUTS_eco_straight := flow/eco_straight.tcl flow/eco_common.tcl flow/net_names.tcl $(FLOW_TIMING) $(FLOW_BUILD)/eco.odb
FLOW_INPUTS_eco_paths := flow/eco_paths.tcl flow/eco_common.tcl flow/extract.tcl flow/net_names.tcl $(FLOW_TIMING) \
	$(FLOW_BUILD)/eco_straight.odb
FLOW_INPUTS_eco_finish := flow/eco_finish.tcl flow/eco_common.tcl flow/extract.tcl flow/net_names.tcl $(FLOW_TIMING) \
	$(FLOW_BUILD)/eco_paths.odb
FLOW_INPUTS_eco_reroute := flow/eco_reroute.tcl flow/route_resume.tcl flow/eco_common.tcl flow/net_names.tcl $(FLOW_TIMING) $(FLOW_BUILD)/eco_finish.odb
FLOW_INPUTS_eco_close := flow/eco_close.tcl flow/route_resume.tcl flow/eco_common.tcl flow/extract.tcl flow/net_names.tcl $(FLOW_TIMING) \
	$(FLOW_BUILD)/eco_reroute.odb
FLOW_INPUTS_eco_limits := flow/eco_limits.tcl flow/eco_limits_clock.tcl flow/route_resume.tcl flow/eco_common.tcl flow/extract.tcl \
	flow/net_names.tcl $(FLOW_TIMING) $(FLOW_BUILD)/eco_close.odb
FLOW_INPUTS_eco_trim := flow/eco_trim.tcl flow/route_resume.tcl flow/eco_common.tcl flow/extract.tcl \
	flow/net_names.tcl $(FLOW_TIMING) $(FLOW_BUILD)/eco_limits.odb
FLOW_INPUTS_final := flow/final.tcl $(FLOW_TIMING) $(FLOW_BUILD)/eco_trim.odb
FLOW_INPUTS_gds := $(FLOW_BUILD)/final.odb

# Each stage hashes flow/settings.tcl up to the end of its own section, so that a setting of a later
# stage does not start the earlier ones again.
FLOW_SECTIONS := views|synthesis|floorplan|power grid|scan|placement|clock tree|routing|finishing
flow_settings = $(shell awk -v last='$(1)' -v sections='$(FLOW_SECTIONS)' 'BEGIN {h = sprintf("%c ", 35)} \
	seen && index($$0, h) == 1 && substr($$0, 3) ~ ("^(" sections ")$$") {exit} {print} $$0 == h last {seen = 1}' \
	flow/settings.tcl | sha256sum | cut -c1-16)
FLOW_SETTING_synth = settings $(call flow_settings,synthesis), design $(FLOW_DESIGN)
FLOW_SETTING_floorplan = settings $(call flow_settings,floorplan), core width $(CORE_WIDTH)
FLOW_SETTING_pdn = settings $(call flow_settings,power grid)
FLOW_SETTING_scan = settings $(call flow_settings,scan)
FLOW_SETTING_global_place = settings $(call flow_settings,placement)
FLOW_SETTING_stitch = settings $(call flow_settings,placement)
FLOW_SETTING_place = settings $(call flow_settings,placement)
FLOW_SETTING_cts = settings $(call flow_settings,clock tree)
FLOW_SETTING_global_route = settings $(call flow_settings,routing)
FLOW_SETTING_route = settings $(call flow_settings,routing)
FLOW_SETTING_eco_detour = settings $(call flow_settings,routing)
FLOW_SETTING_eco_repair = settings $(call flow_settings,routing)
FLOW_SETTING_eco = settings $(call flow_settings,routing)
FLOW_SETTING_eco_straight = settings $(call flow_settings,routing)
FLOW_SETTING_eco_paths = settings $(call flow_settings,routing)
FLOW_SETTING_eco_finish = settings $(call flow_settings,routing)
FLOW_SETTING_eco_reroute = settings $(call flow_settings,routing)
FLOW_SETTING_eco_close = settings $(call flow_settings,routing)
FLOW_SETTING_eco_limits = settings $(call flow_settings,routing)
FLOW_SETTING_eco_trim = settings $(call flow_settings,routing)
FLOW_SETTING_final = settings $(call flow_settings,finishing)

# A stage reruns when the content of its inputs changes. Each stamp holds their hashes and is only
# rewritten when they differ, so that a touched but unchanged file starts nothing.
$(FLOW_STAMPS)/%.sum: FORCE
	@mkdir -p $(@D)
	@{ sha256sum $(FLOW_INPUTS_$*) && echo "$(FLOW_SETTING_$*)"; } > $@.new
	@if cmp -s $@.new $@; then rm -f $@.new; else mv $@.new $@; fi

$(FLOW_STAMPS)/synth.sum: | $(FLOW_VIEW_FILE)
$(FLOW_STAMPS)/floorplan.sum: | $(FLOW_BUILD)/synth.v
$(FLOW_STAMPS)/pdn.sum: | $(FLOW_BUILD)/floorplan.odb
$(FLOW_STAMPS)/scan.sum: | $(FLOW_BUILD)/pdn.odb
$(FLOW_STAMPS)/global_place.sum: | $(FLOW_BUILD)/scan.odb
$(FLOW_STAMPS)/stitch.sum: | $(FLOW_BUILD)/global_place.odb
$(FLOW_STAMPS)/place.sum: | $(FLOW_BUILD)/stitch.odb
$(FLOW_STAMPS)/cts.sum: | $(FLOW_BUILD)/place.odb
$(FLOW_STAMPS)/global_route.sum: | $(FLOW_BUILD)/cts.odb
$(FLOW_STAMPS)/route.sum: | $(FLOW_BUILD)/global_route.odb
$(FLOW_STAMPS)/eco_detour.sum: | $(FLOW_BUILD)/route.odb
$(FLOW_STAMPS)/eco_repair.sum: | $(FLOW_BUILD)/eco_detour.odb
$(FLOW_STAMPS)/eco.sum: | $(FLOW_BUILD)/eco_repair.odb
$(FLOW_STAMPS)/eco_straight.sum: | $(FLOW_BUILD)/eco.odb
$(FLOW_STAMPS)/eco_paths.sum: | $(FLOW_BUILD)/eco_straight.odb
$(FLOW_STAMPS)/eco_finish.sum: | $(FLOW_BUILD)/eco_paths.odb
$(FLOW_STAMPS)/eco_reroute.sum: | $(FLOW_BUILD)/eco_finish.odb
$(FLOW_STAMPS)/eco_close.sum: | $(FLOW_BUILD)/eco_reroute.odb
$(FLOW_STAMPS)/eco_limits.sum: | $(FLOW_BUILD)/eco_close.odb
$(FLOW_STAMPS)/eco_trim.sum: | $(FLOW_BUILD)/eco_limits.odb
$(FLOW_STAMPS)/final.sum: | $(FLOW_BUILD)/eco_trim.odb
$(FLOW_STAMPS)/gds.sum: | $(FLOW_BUILD)/final.odb

# stages
$(FLOW_VIEW_FILE): $(FLOW_STAMPS)/views.sum
	python3 scripts/age_liberty.py --out $(FLOW_VIEWS)

$(FLOW_BUILD)/synth.v: $(FLOW_STAMPS)/synth.sum
	@mkdir -p $(FLOW_LOGS)
	$(YOSYS) -q -l $(FLOW_LOGS)/synth.log -c flow/synth.tcl
	@tail -n 4 $(FLOW_BUILD)/reports/synth_stat.txt

$(FLOW_BUILD)/%.odb: $(FLOW_STAMPS)/%.sum
	@mkdir -p $(FLOW_LOGS)
	$(OPENROAD) flow/$*.tcl > $(FLOW_LOGS)/$*.log 2>&1 || { tail -n 30 $(FLOW_LOGS)/$*.log; exit 1; }
	@cat $(FLOW_BUILD)/reports/$*.txt

# The layer file lists its LEFs relative to the DEF's folder, or the GDS loses its vias.
FLOW_GDS_LEFS := $(FLOW_HOME)/platforms/sky130hd/lef/sky130_fd_sc_hd.tlef $(FLOW_HOME)/platforms/sky130hd/lef/sky130_fd_sc_hd_merged.lef \
	$(foreach macro,$(FLOW_MACROS),$(FLOW_VIEWS)/$(macro).lef)
FLOW_GDS_CELLS := $(FLOW_KIT)/sky130_fd_sc_hd/gds/sky130_fd_sc_hd.gds \
	$(foreach macro,$(FLOW_MACROS),$(FLOW_KIT)/sky130_sram_macros/gds/$(macro).gds)

$(FLOW_BUILD)/final.gds: $(FLOW_STAMPS)/gds.sum
	$(PYTHON_EXE) $(FLOW_HOME)/util/generate_klayout_tech.py --template $(FLOW_HOME)/platforms/sky130hd/sky130hd.lyt \
		--output $(FLOW_BUILD)/klayout.lyt --lef-files $(realpath $(FLOW_GDS_LEFS)) --reference-dir $(realpath $(FLOW_BUILD))
	klayout -zz -rd design_name=kanun_demod -rd in_def=$(FLOW_BUILD)/final.def -rd in_files="$(FLOW_GDS_CELLS)" \
		-rd seal_file="" -rd out_file=$@ -rd tech_file=$(FLOW_BUILD)/klayout.lyt -rd layer_map="" \
		-r $(FLOW_HOME)/util/def2stream.py > $(FLOW_LOGS)/gds.log 2>&1 || { tail -n 30 $(FLOW_LOGS)/gds.log; exit 1; }
	@grep -i -E "error|warn" $(FLOW_LOGS)/gds.log | head -n 20 || true

.PRECIOUS: $(FLOW_BUILD)/%.odb $(FLOW_STAMPS)/%.sum

views: $(FLOW_VIEW_FILE)
synth: $(FLOW_BUILD)/synth.v
floorplan: $(FLOW_BUILD)/floorplan.odb
pdn: $(FLOW_BUILD)/pdn.odb
scan: $(FLOW_BUILD)/scan.odb
global_place: $(FLOW_BUILD)/global_place.odb
stitch: $(FLOW_BUILD)/stitch.odb
place: $(FLOW_BUILD)/place.odb
cts: $(FLOW_BUILD)/cts.odb
global_route: $(FLOW_BUILD)/global_route.odb
route: $(FLOW_BUILD)/route.odb
eco_detour: $(FLOW_BUILD)/eco_detour.odb
eco_repair: $(FLOW_BUILD)/eco_repair.odb
eco: $(FLOW_BUILD)/eco.odb
eco_straight: $(FLOW_BUILD)/eco_straight.odb
eco_paths: $(FLOW_BUILD)/eco_paths.odb
eco_finish: $(FLOW_BUILD)/eco_finish.odb
eco_reroute: $(FLOW_BUILD)/eco_reroute.odb
eco_close: $(FLOW_BUILD)/eco_close.odb
eco_limits: $(FLOW_BUILD)/eco_limits.odb
eco_trim: $(FLOW_BUILD)/eco_trim.odb
final: $(FLOW_BUILD)/final.odb
gds: $(FLOW_BUILD)/final.gds

# checks
flow-ci: global_place
	$(OPENROAD) flow/ci_checks.tcl > $(FLOW_LOGS)/ci_flow.log 2>&1 || { tail -n 40 $(FLOW_LOGS)/ci_flow.log; exit 1; }
	@tail -n 1 $(FLOW_LOGS)/ci_flow.log
	for mode in func shift; do \
		SDC_FILE=constraints/kanun_demod_$$mode.sdc ENDPOINT_LIST=$(FLOW_LOGS)/untimed_$$mode.txt \
			$(OPENROAD) flow/ci_checks.tcl > $(FLOW_LOGS)/ci_$$mode.log 2>&1 || { tail -n 40 $(FLOW_LOGS)/ci_$$mode.log; exit 1; }; \
		tail -n 1 $(FLOW_LOGS)/ci_$$mode.log; \
	done
	LC_ALL=C comm -12 $(FLOW_LOGS)/untimed_func.txt $(FLOW_LOGS)/untimed_shift.txt > $(FLOW_LOGS)/untimed.txt
	@if [ -s $(FLOW_LOGS)/untimed.txt ]; then echo "endpoints untimed in both modes:"; head -n 20 $(FLOW_LOGS)/untimed.txt; exit 1; fi
	FLOORPLAN_DB=$(FLOW_BUILD)/floorplan.odb FLOORPLAN_STAGE=floorplan $(OPENROAD) scripts/check_floorplan.tcl
	$(OPENROAD) scripts/check_floorplan.tcl

check-floorplan: global_place
	FLOORPLAN_DB=$(FLOW_BUILD)/floorplan.odb FLOORPLAN_STAGE=floorplan $(OPENROAD) scripts/check_floorplan.tcl
	$(OPENROAD) scripts/check_floorplan.tcl

check-floorplan-fails: global_place
	$(OPENROAD) tests/cases/break_floorplan.tcl > $(FLOW_LOGS)/break_floorplan.log 2>&1
	! FLOORPLAN_DB=$(FLOW_BUILD)/broken_floorplan.odb $(OPENROAD) scripts/check_floorplan.tcl > $(FLOW_LOGS)/check_broken.log
	grep -q 'expected R180' $(FLOW_LOGS)/check_broken.log
	grep -q 'm_axis_tvalid is on the west side, expected east' $(FLOW_LOGS)/check_broken.log
	grep -q 'has no soft placement blockage' $(FLOW_LOGS)/check_broken.log
	grep -q 'the APB gap holds cells at .* of its rows, over 25%' $(FLOW_LOGS)/check_broken.log
	$(OPENROAD) tests/cases/break_utilization.tcl > $(FLOW_LOGS)/break_utilization.log 2>&1
	! FLOORPLAN_DB=$(FLOW_BUILD)/broken_utilization.odb FLOORPLAN_STAGE=floorplan $(OPENROAD) scripts/check_floorplan.tcl \
		> $(FLOW_LOGS)/check_utilization.log
	grep -q 'starting utilization .* is outside 46.0% +- 2.5' $(FLOW_LOGS)/check_utilization.log
	grep -q 'the APB gap has partial blockages of {} percent' $(FLOW_LOGS)/check_utilization.log
	@echo "check-floorplan-fails: the broken floorplan was rejected"

check-aging-fails:
	@mkdir -p build/tests
	! python3 scripts/age_liberty.py --age tests/cases/aging_bad_row.lib build/tests/aging_bad_row.lib 2> build/tests/aging_bad_row.err
	grep -q 'cannot parse table row' build/tests/aging_bad_row.err
	! python3 scripts/age_liberty.py --age tests/cases/aging_no_tables.lib build/tests/aging_no_tables.lib 2> build/tests/aging_no_tables.err
	grep -q 'no delay or transition table found' build/tests/aging_no_tables.err
	@echo "check-aging-fails: both bad inputs were rejected"

FORCE:

.PHONY: views synth floorplan pdn scan global_place stitch place cts global_route route eco_detour eco_repair eco eco_straight eco_paths eco_finish eco_reroute eco_close eco_limits eco_trim final gds flow-ci check-floorplan check-floorplan-fails check-aging-fails FORCE
