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
	@echo "clock-checks-fail: the broken trunk and the late sink were rejected"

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

idle-power: $(SIM_NETLIST)
	python3 scripts/idle_power.py --db $(SIM_DB) --netlist $(SIM_NETLIST) --work $(SIM_DIR)/power

idle-power-fails: idle-power
	python3 tests/cases/force_gated_clocks.py $(SIM_DIR)/power/idle.activity $(SIM_DIR)/gated_idle.activity
	! python3 scripts/idle_power.py --db $(SIM_DB) --netlist $(SIM_NETLIST) --work $(SIM_DIR)/power_gated \
		--idle-activity $(SIM_DIR)/gated_idle.activity --workload-activity $(SIM_DIR)/power/workload.activity \
		> $(SIM_DIR)/power_gated.log
	grep -q 'idle over full load' $(SIM_DIR)/power_gated.log
	grep -q 'IDLE POWER FAIL' $(SIM_DIR)/power_gated.log
	@echo "idle-power-fails: the idle run with open gates was rejected"

own-checks: trunk-report clock-skew clock-checks-fail outline scan-shift scan-shift-fails reset-xcheck reset-xcheck-fails \
	idle-power idle-power-fails

# sign-off from a clean checkout: every stage to GDS, the full run, then the own checks
signoff: gds
	@status=0; \
	$(SIGNOFF) --out build/signoff/full || status=1; \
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

.PHONY: all bench mutants coverage cases model-check picture final-picture distances early ci trunk-report clock-skew clock-checks-fail outline \
	scan-shift scan-shift-fails reset-xcheck reset-xcheck-fails idle-power idle-power-fails own-checks signoff
