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

distances: place
	DISTANCE_DB=$(FLOW_BUILD)/place.odb $(OPENROAD) scripts/history_distance.tcl

# continuous integration
early: global_place
	$(SIGNOFF) --early $(FLOW_BUILD)/global_place.odb --out build/signoff/early

ci: check-aging-fails views
	$(SIGNOFF) --only lock,design,bench,mutants --out build/signoff/ci
	$(MAKE) flow-ci
	$(MAKE) early
	$(MAKE) check-floorplan-fails

.PHONY: all bench mutants coverage cases model-check picture distances early ci
