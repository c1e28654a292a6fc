# Saloum-DET build

#-----------------------------------------------------------------------------
# Implementation flow
#-----------------------------------------------------------------------------

# Threads of each tool run, and the name that keeps runs apart
THREADS ?= 4
FLOW_VARIANT ?= base
WORK_HOME ?= $(CURDIR)/build/flow

FLOW_HOME ?= /opt/orfs/flow
# One job at a time inside the flow, whose stages race under -j
ORFS = $(MAKE) -j1 --no-print-directory -f $(FLOW_HOME)/Makefile \
       DESIGN_CONFIG=$(CURDIR)/flow/config.mk WORK_HOME=$(WORK_HOME) \
       FLOW_VARIANT=$(FLOW_VARIANT) NUM_CORES=$(THREADS)
FLOW_RESULTS = $(WORK_HOME)/results/ihp-sg13g2/saloum_det/$(FLOW_VARIANT)

.PHONY: synth floorplan place detail-place check-floorplan check-scan early image scan-shift clean-flow

synth:
	$(ORFS) synth

floorplan:
	$(ORFS) floorplan

# Run through global placement, then legalize with the spare groups
place:
	$(ORFS) $(FLOW_RESULTS)/3_3_place_gp.odb

detail-place: place
	$(ORFS) $(FLOW_RESULTS)/3_place.odb

# Hold the placed design to the floorplan targets
check-floorplan: place
	CHECK_DB=$(FLOW_RESULTS)/3_3_place_gp.odb CHECK_START_DB=$(FLOW_RESULTS)/2_floorplan.odb \
	    openroad -no_init -exit -threads $(THREADS) \
	    -log $(FLOW_RESULTS)/check_floorplan.log \
	    scripts/check_floorplan.tcl

# Remove this variant's flow results
clean-flow:
	rm -rf $(foreach folder,logs objects reports results,$(WORK_HOME)/$(folder)/ihp-sg13g2/saloum_det/$(FLOW_VARIANT))

# Hold the legalized design to the scan and spare targets
check-scan: detail-place
	SCAN_ODB=$(FLOW_RESULTS)/3_place.odb \
	    SCAN_CHAINS=$(WORK_HOME)/reports/ihp-sg13g2/saloum_det/$(FLOW_VARIANT)/scan_chains.txt \
	    openroad -no_init -exit -threads $(THREADS) \
	    -log $(FLOW_RESULTS)/check_scan_spares.log \
	    scripts/check_scan_spares.tcl

# Judge the constraints on the placed database
early: detail-place
	signoff run signoff/saloum_det.toml --early $(FLOW_RESULTS)/3_place.odb -j $(THREADS) --out build/signoff/early

#-----------------------------------------------------------------------------
# Verification
#-----------------------------------------------------------------------------

PYTHON ?= python3

.PHONY: cases check-cases model-test bench ci

# Regenerate the bench cases from the model
cases:
	$(PYTHON) model/gen_cases.py --out tests/cases

check-cases:
	$(PYTHON) model/gen_cases.py --check

model-test:
	$(PYTHON) model/test_model.py

# Lock, design, bench, coverage and mutants
bench:
	signoff run signoff/saloum_det.toml --only lock,design,bench,coverage,mutants -j 8 --out build/signoff/bench

# Everything that a landing must pass
ci: model-test check-cases bench check-floorplan check-scan early

# Draw the placed layout for the README
image: detail-place
	IMAGE_DB=$(FLOW_RESULTS)/3_place.odb IMAGE_PNG=doc/layout.png \
	    openroad -python -no_init scripts/layout_image.py

# Shift a pattern through every scan chain of the legalized netlist
scan-shift: detail-place
	SCAN_ODB=$(FLOW_RESULTS)/3_place.odb \
	    SCAN_CHAINS=$(WORK_HOME)/reports/ihp-sg13g2/saloum_det/$(FLOW_VARIANT)/scan_chains.txt \
	    SCAN_WORK=build/scan_shift/$(FLOW_VARIANT) \
	    $(PYTHON) scripts/scan_shift.py
