# Saloum-DET build

#-----------------------------------------------------------------------------
# Implementation flow
#-----------------------------------------------------------------------------

# Threads of each tool run, and the name that keeps runs apart
# Results repeat exactly only at the same thread count.
THREADS ?= 8
FLOW_VARIANT ?= base
WORK_HOME ?= $(CURDIR)/build/flow

FLOW_HOME ?= /opt/orfs/flow
# One job at a time inside the flow, whose stages race under -j
ORFS = $(MAKE) -j1 --no-print-directory -f $(FLOW_HOME)/Makefile \
       DESIGN_CONFIG=$(CURDIR)/flow/config.mk WORK_HOME=$(WORK_HOME) \
       FLOW_VARIANT=$(FLOW_VARIANT) NUM_CORES=$(THREADS)
FLOW_RESULTS = $(WORK_HOME)/results/ihp-sg13g2/saloum_det/$(FLOW_VARIANT)

.PHONY: synth floorplan place detail-place cts route final gds check-floorplan check-scan early image scan-shift clean-flow

synth:
	$(ORFS) synth

floorplan:
	$(ORFS) floorplan

# Run through global placement, then legalize with the spare groups
place:
	$(ORFS) $(FLOW_RESULTS)/3_3_place_gp.odb

detail-place: place
	$(ORFS) $(FLOW_RESULTS)/3_place.odb

# Build the clock tree, route, fill and stream
cts: detail-place
	$(ORFS) $(FLOW_RESULTS)/4_cts.odb

route: cts
	$(ORFS) $(FLOW_RESULTS)/5_route.odb

final: route
	$(ORFS) finish

# Fill the base layers in the streamed layout
# The fill follows the cells and the outline alone, so a metal-only change keeps it.
FINAL_GDS = $(FLOW_RESULTS)/saloum_det.gds
gds: final
	BASE_FILL_IN=$(FLOW_RESULTS)/6_final.gds BASE_FILL_OUT=$(FINAL_GDS) BASE_FILL_TOP=saloum_det \
	    $(PYTHON_EXE) scripts/base_fill.py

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

# Synthesize at four and eight states, flat and with every unit kept
# Each run is the flow's own synthesis under a variant of its own, so the
# figures can be set beside the flow's size check.
SIZING_STATES = 4 8
SIZING_HOME = $(WORK_HOME)/results/ihp-sg13g2/saloum_det
SIZING_VARIANTS = $(foreach states,$(SIZING_STATES),states$(states) states$(states)h)
ORFS_SIZING = $(MAKE) -j1 --no-print-directory -f $(FLOW_HOME)/Makefile \
              DESIGN_CONFIG=$(CURDIR)/flow/config.mk WORK_HOME=$(WORK_HOME) NUM_CORES=$(THREADS)

.PHONY: sizing $(addprefix sizing-,$(SIZING_VARIANTS))

$(foreach states,$(SIZING_STATES),sizing-states$(states)):
	$(ORFS_SIZING) FLOW_VARIANT=$(@:sizing-%=%) SYNTH_HIERARCHICAL=0 \
	    VERILOG_TOP_PARAMS="STATES $(@:sizing-states%=%)" $(SIZING_HOME)/$(@:sizing-%=%)/1_2_yosys.v

$(foreach states,$(SIZING_STATES),sizing-states$(states)h):
	$(ORFS_SIZING) FLOW_VARIANT=$(@:sizing-%=%) SYNTH_HIERARCHICAL=1 \
	    VERILOG_TOP_PARAMS="STATES $(@:sizing-states%h=%)" $(SIZING_HOME)/$(@:sizing-%=%)/1_2_yosys.v

SIZING_SRAMS = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13
SIZING_LIBS = $(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_typ_1p20V_25C.lib \
              $(SIZING_SRAMS)_2P_256x32_c2_bm_bist_typ_1p20V_25C.lib \
              $(SIZING_SRAMS)_1P_256x16_c2_bm_bist_typ_1p20V_25C.lib

sizing: $(addprefix sizing-,$(SIZING_VARIANTS))
	SIZING_HOME=$(SIZING_HOME) SIZING_STATES="$(SIZING_STATES)" SIZING_LIBS="$(SIZING_LIBS)" \
	    SIZING_OUT=build/sizing/sizing.rst $(PYTHON) scripts/sizing.py

#-----------------------------------------------------------------------------
# Verification
#-----------------------------------------------------------------------------

PYTHON ?= python3
PYTHON_EXE ?= python3

.PHONY: cases check-cases model-test bench ci eco-rtl eco-bench respin-synth

# Regenerate the bench cases from the model
cases:
	$(PYTHON) model/gen_cases.py --out tests/cases

check-cases:
	$(PYTHON) model/gen_cases.py --check

model-test:
	$(PYTHON) model/test_model.py

# Lock, design, bench, coverage and mutants
BENCH_THREADS ?= 8
bench:
	signoff run signoff/saloum_det.toml --only lock,design,bench,coverage,mutants -j $(BENCH_THREADS) --out build/signoff/bench

# Second stepping: the patch in eco/ applied to a copy of the frozen RTL and bench
# build/eco/design.json names the patched copy, which the respin is proved against.
ECO_DIR = build/eco
ECO_PATCH = eco/second_stepping.patch

eco-rtl: $(ECO_DIR)/design.json

$(ECO_DIR)/design.json: $(ECO_PATCH) design.json scripts/eco_design.py $(wildcard rtl/*.sv) $(wildcard tb/*.sv)
	rm -rf $(ECO_DIR)
	mkdir -p $(ECO_DIR)
	cp -r rtl tb $(ECO_DIR)/
	patch -d $(ECO_DIR) -p1 --batch --forward --no-backup-if-mismatch < $(ECO_PATCH)
	$(PYTHON) scripts/eco_design.py --rtl $(ECO_DIR)/rtl --bench $(ECO_DIR)/tb --out $@

eco-bench: $(ECO_DIR)/design.json
	signoff run signoff/saloum_det_eco_bench.toml --only design,bench,coverage -j 3 --out build/signoff/eco-bench

# Synthesize the patched RTL into variant respin, the same flow synthesis as the base
# The copies keep the base's relative paths under build/eco, so the flow's
# source list is the base one with that prefix.
RESPIN_VARIANT = respin
RESPIN_RESULTS = $(WORK_HOME)/results/ihp-sg13g2/saloum_det/$(RESPIN_VARIANT)
RESPIN_SOURCES = $(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')

respin-synth: $(RESPIN_RESULTS)/1_2_yosys.v

$(RESPIN_RESULTS)/1_2_yosys.v: $(ECO_DIR)/design.json
	$(ORFS) FLOW_VARIANT=$(RESPIN_VARIANT) VERILOG_FILES="$(addprefix $(CURDIR)/$(ECO_DIR)/,$(RESPIN_SOURCES))" synth

# Everything that a landing must pass
ci: model-test check-cases bench check-floorplan check-scan early

# Draw the layout for the README from a stage's database
# IMAGE_STAGE picks the database (6_final by default, 3_place after make detail-place).
IMAGE_STAGE ?= 6_final
image:
	IMAGE_DB=$(FLOW_RESULTS)/$(IMAGE_STAGE).odb IMAGE_PNG=doc/layout.png \
	    openroad -python -no_init scripts/layout_image.py

# Shift a pattern through every scan chain of the legalized netlist
scan-shift: detail-place
	SCAN_ODB=$(FLOW_RESULTS)/3_place.odb \
	    SCAN_CHAINS=$(WORK_HOME)/reports/ihp-sg13g2/saloum_det/$(FLOW_VARIANT)/scan_chains.txt \
	    SCAN_WORK=build/scan_shift/$(FLOW_VARIANT) \
	    $(PYTHON) scripts/scan_shift.py

#-----------------------------------------------------------------------------
# Second stepping
#-----------------------------------------------------------------------------

.PHONY: gds-xor check-xor-selftest

# Compare every layer through Cont of two layouts
# Exit 1 means the layouts differ, exit 2 that they could not be compared.
XOR_A ?= $(FINAL_GDS)
XOR_B ?=
XOR_THREADS ?= 2
gds-xor:
	XOR_A=$(XOR_A) XOR_B=$(XOR_B) THREADS=$(XOR_THREADS) $(PYTHON_EXE) scripts/gds_xor.py

# The kit's full DRC deck, extra rules included, on windows of the final GDS
# The whole block takes hours under the extra rules, so the windows are where
# earlier runs of the deck found markers: the seam of the metal fill's two
# rectangles at the notch's height, the block's lower left corner and the
# Metal1 pin shapes off the grid, at the pin edge of survivor bank 5 and the
# channel above it.
KIT_DRC_WINDOWS ?= seam:0,1000,2000,1052 corner:0,0,80,80 pins:680,105,750,175
KIT_DRC_WORK ?= build/kit_drc/$(FLOW_VARIANT)
.PHONY: kit-drc-windows check-kit-drc-selftest
kit-drc-windows:
	KIT_DRC_GDS=$(FINAL_GDS) KIT_DRC_TOP=saloum_det KIT_DRC_WORK=$(KIT_DRC_WORK) \
	    KIT_DRC_WINDOWS="$(KIT_DRC_WINDOWS)" KIT_DRC_THREADS=$(THREADS) $(PYTHON_EXE) scripts/kit_drc_windows.py

# Require the windowed deck to fail on two close Metal2 wires, in the top cell
# and in a subcell, and to pass when they are spaced
check-kit-drc-selftest:
	KIT_DRC_WORK=build/kit_drc/selftest KIT_DRC_THREADS=2 $(PYTHON_EXE) scripts/kit_drc_windows.py --selftest

# Require the XOR to pass a layout against itself and to fail on bad copies
# Each case is (name, second layout, exit status, line that the log must hold).
XOR_SELFTEST_GDS ?= $(FINAL_GDS)
XOR_SELFTEST = build/xor_selftest

define xor_case
	( XOR_A=$(XOR_SELFTEST_GDS) XOR_B=$(2) THREADS=$(XOR_THREADS) $(PYTHON_EXE) scripts/gds_xor.py; \
	    echo $$? > $(XOR_SELFTEST)/$(1).status ) | tee $(XOR_SELFTEST)/$(1).log
	status=$$(cat $(XOR_SELFTEST)/$(1).status); \
	    if [ "$$status" != "$(3)" ] || ! grep -q "$(4)" $(XOR_SELFTEST)/$(1).log; then \
	        echo "check-xor-selftest: FAIL case $(1) ended with exit $$status, expected $(3) and '$(4)'"; exit 1; \
	    fi
endef

check-xor-selftest:
	CASES_IN=$(XOR_SELFTEST_GDS) CASES_OUT=$(XOR_SELFTEST) $(PYTHON_EXE) scripts/xor_cases.py
	$(call xor_case,same,$(XOR_SELFTEST_GDS),0,PASS every base layer is identical)
	$(call xor_case,moved_cell,$(XOR_SELFTEST)/moved_cell.gds,1,base layers differ)
	$(call xor_case,unknown_purpose,$(XOR_SELFTEST)/unknown_purpose.gds,2,holds 1/50 .*a base layer)
	@echo "check-xor-selftest: PASS the layout matches itself, the moved cell and the unknown purpose fail"

# Metal-only respin of the base's routed database into variant respin
# flow/respin.tcl writes the variant's 6_1_fill.odb and chain report, and the
# flow's own final stage and stream follow. The flow's run target pipes its log
# through tee, so the written database is what shows that the script passed.
RESPIN_BASE ?= $(WORK_HOME)/results/ihp-sg13g2/saloum_det/base
RESPIN_BASE_CHAINS ?= $(WORK_HOME)/reports/ihp-sg13g2/saloum_det/base/scan_chains.txt
RESPIN_BASE_ODB ?= $(RESPIN_BASE)/6_final.odb
RESPIN_BASE_SDC ?= $(RESPIN_BASE)/6_final.sdc
RESPIN_ROUTE ?= 1
RESPIN_GDS = $(RESPIN_RESULTS)/saloum_det.gds
ORFS_RESPIN = $(MAKE) -j1 --no-print-directory -f $(FLOW_HOME)/Makefile \
              DESIGN_CONFIG=$(CURDIR)/flow/config.mk WORK_HOME=$(WORK_HOME) \
              FLOW_VARIANT=$(RESPIN_VARIANT) NUM_CORES=$(THREADS)

.PHONY: respin respin-layout respin-signoff respin-checks respin-xor clean-respin

respin: $(RESPIN_GDS)

respin-layout:
	rm -f $(RESPIN_RESULTS)/6_1_fill.odb $(RESPIN_RESULTS)/6_final.odb $(RESPIN_RESULTS)/6_final.gds $(RESPIN_GDS)
	$(ORFS_RESPIN) RESPIN_BASE_ODB=$(RESPIN_BASE_ODB) RESPIN_BASE_SDC=$(RESPIN_BASE_SDC) \
	    RESPIN_BASE_CHAINS=$(RESPIN_BASE_CHAINS) RESPIN_ROUTE=$(RESPIN_ROUTE) \
	    RUN_SCRIPT=$(CURDIR)/flow/respin.tcl RUN_LOG_NAME_STEM=6_0_respin run
	test -f $(RESPIN_RESULTS)/6_1_fill.odb || { echo "respin: flow/respin.tcl wrote no 6_1_fill.odb"; exit 1; }

$(RESPIN_GDS): $(RESPIN_BASE_ODB) flow/respin.tcl
	$(MAKE) respin-layout
	$(ORFS_RESPIN) do-6_report do-gds
	BASE_FILL_IN=$(RESPIN_RESULTS)/6_final.gds BASE_FILL_OUT=$@ BASE_FILL_TOP=saloum_det \
	    $(PYTHON_EXE) scripts/base_fill.py

RESPIN_SIGNOFF_OUT ?= build/signoff/saloum_det_respin

respin-signoff: $(ECO_DIR)/design.json
	signoff run signoff/saloum_det_respin.toml -D variant=$(RESPIN_VARIANT) -j $(THREADS) --out $(RESPIN_SIGNOFF_OUT) $(if $(RECORD),--record)

# Own checks on the respin, the base-layer XOR among them
# Every check runs even when an earlier one fails.
respin-checks:
	status=0; \
	$(MAKE) -k respin-xor || status=1; \
	$(MAKE) -k own-checks FLOW_VARIANT=$(RESPIN_VARIANT) SCAN_SPARES_IN_USE=1 || status=1; \
	exit $$status

respin-xor:
	$(MAKE) gds-xor XOR_A=$(RESPIN_BASE)/saloum_det.gds XOR_B=$(RESPIN_GDS)

clean-respin:
	rm -rf $(foreach folder,logs objects reports results,$(WORK_HOME)/$(folder)/ihp-sg13g2/saloum_det/$(RESPIN_VARIANT))

#-----------------------------------------------------------------------------
# Sign-off
#-----------------------------------------------------------------------------

.PHONY: loop-path signoff signoff-run own-checks final-scan-shift netlist-reset clock-tree final-scan-spares \
        layer-density power-sources

FINAL_ODB = $(FLOW_RESULTS)/6_final.odb
CHAIN_REPORT = $(WORK_HOME)/reports/ihp-sg13g2/saloum_det/$(FLOW_VARIANT)/scan_chains.txt
SIGNOFF_OUT ?= build/signoff/saloum_det

# Rebuild from a clean tree, then run the sign-off and the project's own checks,
# then build the respin from the new base and check it the same way
# Every check runs even when an earlier one fails, and the target fails if any did.
signoff: clean-flow clean-respin
	$(MAKE) gds
	status=0; \
	for check in signoff-run own-checks; do \
	    $(MAKE) -k $$check || status=1; \
	done; \
	if $(MAKE) respin-synth respin; then \
	    for check in respin-signoff respin-checks; do \
	        $(MAKE) -k $$check || status=1; \
	    done; \
	else \
	    echo "signoff: the respin was not built, so its checks cannot run"; status=1; \
	fi; \
	exit $$status

# RECORD=1 renews runs/signoff.csv from this run's figures
signoff-run:
	signoff run signoff/saloum_det.toml -D variant=$(FLOW_VARIANT) -j $(THREADS) --out $(SIGNOFF_OUT) $(if $(RECORD),--record)

own-checks: power-sources final-scan-shift netlist-reset clock-tree final-scan-spares layer-density

# Shift through every chain of the final netlist
final-scan-shift:
	SCAN_ODB=$(FINAL_ODB) SCAN_CHAINS=$(CHAIN_REPORT) SCAN_WORK=build/scan_shift/$(FLOW_VARIANT)-final \
	    $(PYTHON) scripts/scan_shift.py

# Check that no control output is unknown after reset in the final netlist
netlist-reset:
	NETLIST_ODB=$(FINAL_ODB) NETLIST_WORK=build/netlist_reset/$(FLOW_VARIANT) \
	    $(PYTHON) scripts/netlist_reset.py

# Report skew and insertion delay and check the tree's structure
clock-tree:
	TREE_ODB=$(FINAL_ODB) TREE_SPEF=$(FLOW_RESULTS)/6_final.spef \
	    openroad -no_init -exit -threads $(THREADS) -log $(FLOW_RESULTS)/clock_tree_check.log \
	    scripts/clock_tree_check.tcl

# Report the worst compare-select loop path of a stage's database: its clocks,
# stages and wire (the final database with its extraction, others with estimates)
LOOP_STAGE ?= 6_final
loop-path:
	LOOP_ODB=$(FLOW_RESULTS)/$(LOOP_STAGE).odb LOOP_WORK=build/loop_path/$(FLOW_VARIANT)-$(LOOP_STAGE) \
	    $(if $(filter 6_final,$(LOOP_STAGE)),LOOP_SPEF=$(FLOW_RESULTS)/6_final.spef) \
	    openroad -no_init -exit -threads $(THREADS) scripts/loop_path.tcl

# Hold the final database to the scan and spare targets
# SCAN_SPARES_IN_USE=1 accepts spares that a respin has put to use.
SCAN_SPARES_IN_USE ?= 0
final-scan-spares:
	SCAN_ODB=$(FINAL_ODB) SCAN_CHAINS=$(CHAIN_REPORT) SCAN_SPARES_IN_USE=$(SCAN_SPARES_IN_USE) \
	    openroad -no_init -exit -threads $(THREADS) -log $(FLOW_RESULTS)/check_scan_spares_final.log \
	    scripts/check_scan_spares.tcl

# Measure each owned layer's density after fill
layer-density:
	DENSITY_GDS=$(FINAL_GDS) DENSITY_TOP=saloum_det THREADS=$(THREADS) \
	    $(PYTHON_EXE) scripts/layer_density.py

# Check that the committed feed points match the routed supply stripes
power-sources:
	mkdir -p build/power
	POWER_ODB=$(FINAL_ODB) POWER_TOML=build/power/saloum_det.power.toml \
	    openroad -python -no_init scripts/power_sources.py
	cmp build/power/saloum_det.power.toml signoff/saloum_det.power.toml

#-----------------------------------------------------------------------------
# Hand-off views
#-----------------------------------------------------------------------------

# Views of one routed and filled database
# HANDOFF_RESULTS holds 6_final.odb and saloum_det.gds, of this variant by
# default or of any other folder.
HANDOFF_RESULTS ?= $(FLOW_RESULTS)
HANDOFF_OUT ?= build/handoff/$(FLOW_VARIANT)
HANDOFF_CORNERS = slow_1p08V_125C typ_1p20V_25C fast_1p32V_m40C
HANDOFF_MODES = func shift
PDK_ROOT ?= /opt/pdk
PLATFORM_DIR = $(FLOW_HOME)/platforms/ihp-sg13g2
SRAM_LIB_DIR = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib
SRAM_CELLS = RM_IHPSG13_2P_256x32_c2_bm_bist RM_IHPSG13_1P_256x16_c2_bm_bist

# Liberty of each corner, as the flow and the sign-off read it
# The kit's fast SRAM views are characterized at -55 C, the cells' at -40 C.
export HANDOFF_LIBS_slow_1p08V_125C = $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
    $(foreach sram,$(SRAM_CELLS),$(SRAM_LIB_DIR)/$(sram)_slow_1p08V_125C.lib)
export HANDOFF_LIBS_typ_1p20V_25C = $(PLATFORM_DIR)/lib/sg13g2_stdcell_typ_1p20V_25C.lib \
    $(foreach sram,$(SRAM_CELLS),$(SRAM_LIB_DIR)/$(sram)_typ_1p20V_25C.lib)
export HANDOFF_LIBS_fast_1p32V_m40C = $(PLATFORM_DIR)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
    $(foreach sram,$(SRAM_CELLS),$(SRAM_LIB_DIR)/$(sram)_fast_1p32V_m55C.lib)

HANDOFF_ENV = HANDOFF_OUT=$(HANDOFF_OUT) HANDOFF_ODB=$(HANDOFF_RESULTS)/6_final.odb \
    HANDOFF_CORNERS="$(HANDOFF_CORNERS)"
HANDOFF_OPENROAD = openroad -no_init -no_splash -exit -threads $(THREADS)
HANDOFF_LAYOUT = $(HANDOFF_OUT)/saloum_det.lef
HANDOFF_SDCS = $(foreach mode,$(HANDOFF_MODES),$(HANDOFF_OUT)/saloum_det_$(mode).sdc)
HANDOFF_LIBERTY = $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_OUT)/saloum_det_$(corner).lib)
HANDOFF_CHECKS = $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_OUT)/check/netlist_$(corner).tsv)

.PHONY: handoff handoff-check pin-table

# Write every view, then read them back
handoff: $(HANDOFF_OUT)/saloum_det.gds $(HANDOFF_LAYOUT) $(HANDOFF_SDCS) $(HANDOFF_LIBERTY) $(HANDOFF_CHECKS)
	ls -l $(HANDOFF_OUT)

$(HANDOFF_OUT)/saloum_det.gds: $(HANDOFF_RESULTS)/saloum_det.gds
	mkdir -p $(HANDOFF_OUT)/work $(HANDOFF_OUT)/logs
	cp $< $@

# Netlists, parasitics and the abstract
$(HANDOFF_LAYOUT): $(HANDOFF_RESULTS)/6_final.odb
	mkdir -p $(HANDOFF_OUT)/work $(HANDOFF_OUT)/logs
	$(HANDOFF_ENV) HANDOFF_RCX_RULES=$(PLATFORM_DIR)/rcx_patterns.rules \
	    $(HANDOFF_OPENROAD) -log $(HANDOFF_OUT)/logs/layout.log scripts/handoff_layout.tcl

# Constraints of each mode, with plain figures
# Synthesis names hold a dollar sign (meta_q$_DFF_P_), literal inside the
# braces of a name, so the check looks outside braces only.
$(HANDOFF_OUT)/saloum_det_%.sdc: $(HANDOFF_LAYOUT) constraints/saloum_det.sdc
	$(HANDOFF_ENV) HANDOFF_MODE=$* HANDOFF_SDC=constraints/saloum_det.sdc \
	    $(HANDOFF_OPENROAD) -log $(HANDOFF_OUT)/logs/sdc_$*.log scripts/handoff_sdc.tcl
	@echo "handoff: checking saloum_det_$*.sdc for expressions and variables"
	sed 's/{[^{}]*}//g' $(HANDOFF_OUT)/work/saloum_det_$*.sdc | { ! grep -n -e '\[expr' -e '\$$'; }
	mv $(HANDOFF_OUT)/work/saloum_det_$*.sdc $@

# Timing view of each corner, in a session of its own
$(HANDOFF_OUT)/saloum_det_%.lib: $(HANDOFF_OUT)/saloum_det_func.sdc
	$(HANDOFF_ENV) HANDOFF_CORNER=$* \
	    $(HANDOFF_OPENROAD) -log $(HANDOFF_OUT)/logs/timing_$*.log scripts/handoff_timing.tcl

# Read the abstract and each view back, and time probe paths against the netlist
handoff-check: $(HANDOFF_CHECKS)

$(HANDOFF_OUT)/check/netlist_%.tsv: $(HANDOFF_OUT)/saloum_det_%.lib $(HANDOFF_LAYOUT)
	$(HANDOFF_ENV) HANDOFF_CORNER=$* HANDOFF_CHECK=view HANDOFF_TECH_LEF=$(PLATFORM_DIR)/lef/sg13g2_tech.lef \
	    $(HANDOFF_OPENROAD) -log $(HANDOFF_OUT)/logs/check_view_$*.log scripts/handoff_check.tcl
	$(HANDOFF_ENV) HANDOFF_CORNER=$* HANDOFF_CHECK=netlist \
	    $(HANDOFF_OPENROAD) -log $(HANDOFF_OUT)/logs/check_netlist_$*.log scripts/handoff_check.tcl

# Tabulate the pins of the routed database for the integration notes
pin-table:
	PIN_TABLE_ODB=$(HANDOFF_RESULTS)/6_final.odb PIN_TABLE_RST=doc/pins.rst \
	    openroad -no_init -no_splash -exit -threads $(THREADS) scripts/pin_table.tcl
