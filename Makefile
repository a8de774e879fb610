SIGNOFF := signoff run signoff/kanun_demod.toml

all: place

include flow.mk

# verification
bench: views
	$(SIGNOFF) --only lock,design,bench --out build/signoff/bench

mutants: views
	$(SIGNOFF) --only mutants --out build/signoff/mutants

coverage: views
	$(SIGNOFF) --only coverage --out build/signoff/coverage

cases:
	python3 model/gen_cases.py --lanes 3 --jobs 4

model-check:
	python3 model/test_model.py

# records of a placed run
picture: place
	PICTURE_DB=$(FLOW_BUILD)/place.odb PICTURE_BOXES=$(FLOW_BUILD)/picture_boxes.txt $(OPENROAD) scripts/layout_picture.tcl
	$(PYTHON_EXE) scripts/layout_picture.py $(FLOW_BUILD)/picture_boxes.txt runs/place.png

final-picture: gds
	$(PYTHON_EXE) scripts/gds_picture.py $(FLOW_BUILD)/final.gds runs/final.png

# congestion left by the global router after its repairs, over the macros
congestion-picture: global_route
	@mkdir -p build/picture
	PICTURE_DB=$(FLOW_BUILD)/global_route.odb PICTURE_BOXES=build/picture/global_route_boxes.txt $(OPENROAD) scripts/layout_picture.tcl
	test -f $(FLOW_BUILD)/reports/congestion_repair.rpt || { grep -q 'global route overflow 0$$' $(FLOW_BUILD)/reports/global_route.txt \
		&& : > $(FLOW_BUILD)/reports/congestion_repair.rpt; }
	python3 scripts/congestion_picture.py $(FLOW_BUILD)/reports/congestion_repair.rpt build/picture/global_route_boxes.txt runs/congestion.png

distances: place
	DISTANCE_DB=$(FLOW_BUILD)/place.odb $(OPENROAD) scripts/history_distance.tcl

# own checks of the routed block
CLOCK_CORNERS := ss_100C_1v60_aged ss_100C_1v60 tt_025C_1v80 ff_n40C_1v95

trunk-report: final
	TRUNK_DB=$(FLOW_BUILD)/final.odb $(OPENROAD) scripts/trunk_report.tcl > $(FLOW_LOGS)/trunk_report.log 2>&1 || { sed -n '/^net /,$$p' $(FLOW_LOGS)/trunk_report.log; exit 1; }
	@tail -n 1 $(FLOW_LOGS)/trunk_report.log

clock-skew: final
	@status=0; for corner in $(CLOCK_CORNERS); do \
		SKEW_DB=$(FLOW_BUILD)/final.odb SKEW_CORNER=$$corner $(OPENROAD) scripts/clock_skew.tcl > $(FLOW_LOGS)/clock_skew_$$corner.log 2>&1 || status=1; \
		sed -n '/^corner /p; /^sinks /,$$p' $(FLOW_LOGS)/clock_skew_$$corner.log; \
	done; exit $$status

clock-checks-fail: final
	TRUNK_DB=$(FLOW_BUILD)/final.odb $(OPENROAD) tests/cases/break_trunk.tcl > $(FLOW_LOGS)/break_trunk.log 2>&1
	! TRUNK_DB=build/clockcheck/broken_trunk.odb $(OPENROAD) scripts/trunk_report.tcl > $(FLOW_LOGS)/trunk_broken.log 2>&1
	grep -q 'trunk net clk has no wires' $(FLOW_LOGS)/trunk_broken.log
	grep -qE "^  $$(cat build/clockcheck/broken_trunk.txt) +met2 +width 0.140" $(FLOW_LOGS)/trunk_broken.log
	SKEW_DB=$(FLOW_BUILD)/final.odb $(OPENROAD) tests/cases/late_sink.tcl > $(FLOW_LOGS)/late_sink.log 2>&1
	! SKEW_DB=build/clockcheck/late_sink.odb SKEW_CORNER=ff_n40C_1v95 $(OPENROAD) scripts/clock_skew.tcl > $(FLOW_LOGS)/skew_late.log 2>&1
	grep -F "at $$(cat build/clockcheck/late_sink.txt)" $(FLOW_LOGS)/skew_late.log | grep -q '^max arrival'
	grep -q 'skew .* is over 0.6 ns' $(FLOW_LOGS)/skew_late.log
	! SKEW_DB=$(FLOW_BUILD)/route.odb SKEW_CORNER=ff_n40C_1v95 $(OPENROAD) scripts/clock_skew.tcl > $(FLOW_LOGS)/skew_names.log 2>&1
	grep -q 'name pins that the database does not have (STA-1652)' $(FLOW_LOGS)/skew_names.log
	SKEW_DB=$(FLOW_BUILD)/final.odb $(OPENROAD) tests/cases/weak_clock_buffer.tcl > $(FLOW_LOGS)/weak_clock_buffer.log 2>&1
	! SKEW_DB=build/clockcheck/weak_clock_buffer.odb SKEW_CORNER=ff_n40C_1v95 $(OPENROAD) scripts/clock_skew.tcl > $(FLOW_LOGS)/skew_weak.log 2>&1
	grep -q 'clock transition .* is over 0.5 ns' $(FLOW_LOGS)/skew_weak.log
	sed -n 's/^transition  *[0-9.]* ns at \([^ ]*\) .*/\1/p' $(FLOW_LOGS)/skew_weak.log | grep -qxFf build/clockcheck/weak_clock_buffer.txt
	@echo "clock-checks-fail: the broken trunk, the late sink, the clock nets named like their buffers and the weak clock buffer were rejected"

outline: final
	FLOORPLAN_DB=$(FLOW_BUILD)/final.odb $(OPENROAD) scripts/check_floorplan.tcl

# gate-level checks on the final netlist
SIM_DIR := build/sims
SIM_DB := $(FLOW_BUILD)/final.odb
SIM_NETLIST := $(SIM_DIR)/kanun_demod.v
SIM_CHAINS := $(FLOW_BUILD)/scan_chains.txt

$(SIM_NETLIST): $(SIM_DB) scripts/write_sim_netlist.tcl
	@mkdir -p $(@D)
	NETLIST_DB=$(SIM_DB) NETLIST_OUT=$@ $(OPENROAD) scripts/write_sim_netlist.tcl

scan-shift: $(SIM_NETLIST)
	python3 scripts/scan_shift.py --netlist $(SIM_NETLIST) --chains $(SIM_CHAINS) --work $(SIM_DIR)/scan

scan-shift-fails: $(SIM_NETLIST)
	python3 tests/cases/break_scan_chain.py --netlist $(SIM_NETLIST) --chains $(SIM_CHAINS) --out $(SIM_DIR)/broken_chain.v
	! python3 scripts/scan_shift.py --netlist $(SIM_DIR)/broken_chain.v --chains $(SIM_CHAINS) --work $(SIM_DIR)/scan_broken > $(SIM_DIR)/scan_broken.log
	grep -q 'chain 5: first difference' $(SIM_DIR)/scan_broken.log
	@echo "scan-shift-fails: the broken chain was rejected"

reset-xcheck: $(SIM_NETLIST)
	python3 scripts/reset_xcheck.py --netlist $(SIM_NETLIST) --work $(SIM_DIR)/xcheck

reset-xcheck-fails: $(SIM_NETLIST)
	python3 tests/cases/drop_output_reset.py --netlist $(SIM_NETLIST) --out $(SIM_DIR)/no_reset.v
	! python3 scripts/reset_xcheck.py --netlist $(SIM_DIR)/no_reset.v --work $(SIM_DIR)/xcheck_broken > $(SIM_DIR)/xcheck_broken.log
	grep -q 'm_axis_tvalid unknown' $(SIM_DIR)/xcheck_broken.log
	@echo "reset-xcheck-fails: the flop without reset was found"

# hand-off views for chip integration
HANDOFF := build/handoff
HANDOFF_CORNERS := ss_100C_1v60_aged ss_100C_1v60 tt_025C_1v80 ff_n40C_1v95
HANDOFF_VIEWS := $(HANDOFF)/kanun_demod.gds $(HANDOFF)/kanun_demod.v $(HANDOFF)/kanun_demod_pg.v $(HANDOFF)/kanun_demod.lef \
	$(foreach rc,max nom min,$(HANDOFF)/kanun_demod_$(rc).spef) \
	$(foreach mode,func shift,$(HANDOFF)/kanun_demod_$(mode).sdc) \
	$(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF)/kanun_demod_$(corner).lib)

# A net named like an instance makes its SPEF nodes read as that instance's pins, and OpenSTA then
# drops them with STA-1652, so a session that saw one fails.
spef_read = ! grep -q 'STA-1652' $(1) || { grep -m 3 'STA-1652' $(1); \
	echo "$(1): parasitics name pins that the database does not have, so some nets lost them"; false; }

$(HANDOFF)/kanun_demod.gds: $(FLOW_BUILD)/final.gds
	@mkdir -p $(@D)
	cp $< $@

# netlists, parasitics at the three extraction corners and the raw abstract come from one session
$(HANDOFF)/work/views.done: $(FLOW_BUILD)/final.odb flow/handoff.tcl
	@mkdir -p $(@D)
	$(OPENROAD) flow/handoff.tcl > $(HANDOFF)/work/views.log 2>&1 || { tail -n 30 $(HANDOFF)/work/views.log; exit 1; }
	touch $@

$(HANDOFF)/kanun_demod.v $(HANDOFF)/kanun_demod_pg.v $(foreach rc,max nom min,$(HANDOFF)/kanun_demod_$(rc).spef): \
		$(HANDOFF)/work/views.done

$(HANDOFF)/kanun_demod.lef: $(HANDOFF)/work/views.done scripts/abstract_lef.py
	python3 scripts/abstract_lef.py --raw $(HANDOFF)/work/abstract.lef --pins $(HANDOFF)/work/pins.txt --lef $@ || { rm -f $@; exit 1; }

$(HANDOFF)/kanun_demod_%.sdc: $(HANDOFF)/work/views.done flow/handoff_sdc.tcl flow/handoff_corners.tcl \
		constraints/kanun_demod_%.sdc constraints/kanun_demod_common.sdc | $(FLOW_VIEW_FILE)
	HANDOFF_MODE=$* $(OPENROAD) flow/handoff_sdc.tcl > $(HANDOFF)/work/sdc_$*.log 2>&1 || { tail -n 30 $(HANDOFF)/work/sdc_$*.log; exit 1; }
	@$(call spef_read,$(HANDOFF)/work/sdc_$*.log) || { rm -f $@; exit 1; }
	@grep 'budgets count from' $(HANDOFF)/work/sdc_$*.log

$(HANDOFF)/kanun_demod_%.lib: $(HANDOFF)/kanun_demod_func.sdc flow/handoff_model.tcl flow/handoff_corners.tcl | $(FLOW_VIEW_FILE)
	HANDOFF_CORNER=$* $(OPENROAD) flow/handoff_model.tcl > $(HANDOFF)/work/model_$*.log 2>&1 || { tail -n 30 $(HANDOFF)/work/model_$*.log; exit 1; }
	@$(call spef_read,$(HANDOFF)/work/model_$*.log) || { rm -f $@; exit 1; }

handoff: $(HANDOFF_VIEWS)
	@ls -l $(HANDOFF)

handoff-compare: $(HANDOFF_VIEWS)
	python3 scripts/compare_models.py --handoff $(HANDOFF)

handoff-checks-fail: $(HANDOFF_VIEWS)
	python3 tests/cases/break_handoff.py --handoff $(HANDOFF) --out $(HANDOFF)/broken
	! python3 scripts/compare_models.py --handoff $(HANDOFF)/broken > $(HANDOFF)/broken/compare.log
	grep -q 'missing model .*ff_n40C_1v95' $(HANDOFF)/broken/compare.log
	grep -q 'the model has no setup arc for s_axis_tdata\[0\]' $(HANDOFF)/broken/compare.log
	grep -q 'cannot parse' $(HANDOFF)/broken/compare.log
	! python3 scripts/abstract_lef.py --pins $(HANDOFF)/work/pins.txt --lef $(HANDOFF)/broken/kanun_demod.lef > $(HANDOFF)/broken/abstract.log
	grep -q 'pin m_axis_tvalid is on met4' $(HANDOFF)/broken/abstract.log
	grep -q 'met2 is not blocked' $(HANDOFF)/broken/abstract.log
	@echo "handoff-checks-fail: the broken models and abstract were rejected"

# power on the final netlist, with the activity of gate-level runs of the testbench
POWER_DIR := $(SIM_DIR)/power
POWER_TRACE := $(POWER_DIR)/obj/trace
POWER_SPEF := $(HANDOFF)/kanun_demod_nom.spef
IDLE_LIMIT_PCT := 15
power_session = POWER_DB=$(SIM_DB) POWER_SPEF=$(POWER_SPEF) POWER_SAIF=$(1) POWER_RUN=$(2) POWER_SCOPE=dut \
	$(OPENROAD) scripts/power_report.tcl > $(3).new 2>&1 || { tail -n 30 $(3).new; exit 1; }; \
	$(call spef_read,$(3).new) && mv $(3).new $(3)

$(POWER_TRACE): $(SIM_NETLIST) scripts/gate_activity.py scripts/power_trace.sv $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["bench"]["files"]))' 2>/dev/null)
	python3 scripts/gate_activity.py --netlist $(SIM_NETLIST) --work $(POWER_DIR) --jobs $(THREADS) --build-only

$(POWER_DIR)/%.saif: $(POWER_TRACE)
	python3 scripts/gate_activity.py --netlist $(SIM_NETLIST) --work $(POWER_DIR) --test $*

$(POWER_DIR)/%_power.log: $(POWER_DIR)/%.saif $(SIM_DB) $(POWER_SPEF) scripts/power_report.tcl flow/handoff_corners.tcl
	$(call power_session,$<,$*,$@)

power-report: $(POWER_DIR)/workload_power.log $(POWER_DIR)/idle_power.log
	python3 scripts/power_figures.py --workload $(POWER_DIR)/workload_power.log --idle $(POWER_DIR)/idle_power.log \
		--out $(HANDOFF)/kanun_demod_power.txt

idle-power: $(POWER_DIR)/workload_power.log $(POWER_DIR)/idle_power.log
	python3 scripts/power_figures.py --workload $(POWER_DIR)/workload_power.log --idle $(POWER_DIR)/idle_power.log \
		--limit $(IDLE_LIMIT_PCT)

idle-power-fails: $(POWER_DIR)/idle.saif $(POWER_DIR)/workload_power.log
	@mkdir -p $(SIM_DIR)/gated
	python3 tests/cases/force_gated_clocks.py --netlist $(SIM_NETLIST) --saif $(POWER_DIR)/idle.saif --out $(SIM_DIR)/gated/idle.saif
	$(call power_session,$(SIM_DIR)/gated/idle.saif,gated,$(SIM_DIR)/gated/idle_power.log)
	! python3 scripts/power_figures.py --workload $(POWER_DIR)/workload_power.log --idle $(SIM_DIR)/gated/idle_power.log \
		--limit $(IDLE_LIMIT_PCT) > $(SIM_DIR)/gated/figures.log
	grep -q 'idle over full load' $(SIM_DIR)/gated/figures.log
	grep -q 'IDLE POWER FAIL' $(SIM_DIR)/gated/figures.log
	@echo "idle-power-fails: the idle run with open gates was rejected"

.PRECIOUS: $(POWER_DIR)/%.saif $(POWER_DIR)/%_power.log

own-checks: trunk-report clock-skew clock-checks-fail outline scan-shift scan-shift-fails reset-xcheck reset-xcheck-fails \
	power-report idle-power idle-power-fails handoff-compare handoff-checks-fail

# sign-off from a clean checkout: every stage to GDS and the hand-off views, the full run (its figures
# written to runs/signoff.csv), then the own checks
signoff: gds handoff
	@status=0; \
	$(SIGNOFF) --record -j $(THREADS) --out build/signoff/full || status=1; \
	$(MAKE) -k own-checks || status=1; \
	exit $$status

# continuous integration
early: global_place
	$(SIGNOFF) --early $(FLOW_BUILD)/global_place.odb --out build/signoff/early

ci: check-aging-fails views
	$(SIGNOFF) --only lock,design,bench,mutants,coverage --out build/signoff/ci
	$(MAKE) flow-ci
	$(MAKE) early
	$(MAKE) check-floorplan-fails

.PHONY: all bench mutants coverage cases model-check picture final-picture congestion-picture distances early ci trunk-report clock-skew clock-checks-fail outline \
	scan-shift scan-shift-fails reset-xcheck reset-xcheck-fails power-report idle-power idle-power-fails handoff handoff-compare \
	handoff-checks-fail own-checks signoff
