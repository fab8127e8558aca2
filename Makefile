# Herat-SAR build

SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c
.DELETE_ON_ERROR:

DESIGN := herat_sar
BUILD := build/$(DESIGN)
CONFIG := signoff/$(DESIGN).toml
OPENROAD := openroad -no_splash -no_init -exit
THREADS := 4

# Set on the command line for a trial synthesis only: the bench and sign-off
# use the RTL's default
NUM_CLASSES ?=

# Global placement is timing driven unless this is 0
TIMING_DRIVEN ?= 1

RTL_FILES := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))' 2>/dev/null)
SRAM_MASTERS := sky130_sram_2kbyte_1rw1r_32x512_8 sky130_sram_1kbyte_1rw1r_32x256_8
SRAM_LIB_DIR := $(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros/lib
CORNERS := ss_100C_1v60 ff_n40C_1v95
SRAM_LIBS := $(foreach corner,$(CORNERS),$(SRAM_MASTERS:%=$(BUILD)/kit/$(corner)/%.lib))

.PHONY: all synth floorplan pdn global place bench model ci ci-flow early check-floorplan check-floorplan-bad clean FORCE

all: place

synth: $(BUILD)/synth/$(DESIGN).v
floorplan: $(BUILD)/floorplan/$(DESIGN).odb
pdn: $(BUILD)/pdn/$(DESIGN).odb
global: $(BUILD)/place/$(DESIGN)_global.odb
place: $(BUILD)/place/$(DESIGN).odb

# A stage reruns only when the content of its inputs changes. Its stamp holds
# their hashes and is rewritten only when they differ.
define content_stamp
	@mkdir -p $(@D)
	@{ sha256sum $(filter-out FORCE,$^); echo "$(STAMP_SETTINGS)"; } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "$(@D): inputs changed"; fi
endef

# SRAM Liberty without the 0.04 ns pin limit, which stops repair_design at
# the slow corner. The SDC holds those pins to its own limit. The typical view
# serves every corner, under a library name of the corner's own.
define sram_copy
	@mkdir -p $(@D)
	sed -e '/max_transition *: *0\.04 *;/d' -e 's/^library *(\(.*\))/library (\1_$(notdir $(@D)))/' $< > $@
	@! grep -q 'max_transition *: *0\.04' $@
endef

$(BUILD)/kit/ss_100C_1v60/%.lib: $(SRAM_LIB_DIR)/%_TT_1p8V_25C.lib
	$(sram_copy)

$(BUILD)/kit/ff_n40C_1v95/%.lib: $(SRAM_LIB_DIR)/%_TT_1p8V_25C.lib
	$(sram_copy)

# Synthesis
$(BUILD)/synth/inputs.sha256: STAMP_SETTINGS = NUM_CLASSES=$(NUM_CLASSES)
$(BUILD)/synth/inputs.sha256: design.json $(RTL_FILES) flow/synth.tcl FORCE
	$(content_stamp)

$(BUILD)/synth/$(DESIGN).v: $(BUILD)/synth/inputs.sha256
	@test -n "$(RTL_FILES)" || { echo "synth: design.json lists no RTL files"; exit 1; }
	RTL_FILES="$(RTL_FILES)" NUM_CLASSES="$(NUM_CLASSES)" yosys -q -l $(BUILD)/synth/synth.log -c flow/synth.tcl

# Floorplan, scan cells, macros and pins
$(BUILD)/floorplan/inputs.sha256: $(BUILD)/synth/$(DESIGN).v $(SRAM_LIBS) flow/common.tcl flow/floorplan.tcl constraints/func.sdc FORCE
	$(content_stamp)

$(BUILD)/floorplan/$(DESIGN).odb: $(BUILD)/floorplan/inputs.sha256
	$(OPENROAD) flow/floorplan.tcl 2>&1 | tee $(BUILD)/floorplan/floorplan.log

# Power grid
$(BUILD)/pdn/inputs.sha256: $(BUILD)/floorplan/$(DESIGN).odb flow/common.tcl flow/pdn.tcl FORCE
	$(content_stamp)

$(BUILD)/pdn/$(DESIGN).odb: $(BUILD)/pdn/inputs.sha256
	$(OPENROAD) flow/pdn.tcl 2>&1 | tee $(BUILD)/pdn/pdn.log

# Global placement, taps and repair
$(BUILD)/place/inputs.sha256: STAMP_SETTINGS = TIMING_DRIVEN=$(TIMING_DRIVEN)
$(BUILD)/place/inputs.sha256: $(BUILD)/pdn/$(DESIGN).odb $(SRAM_LIBS) flow/common.tcl flow/place.tcl constraints/func.sdc FORCE
	$(content_stamp)

$(BUILD)/place/$(DESIGN)_global.odb: $(BUILD)/place/inputs.sha256
	TIMING_DRIVEN=$(TIMING_DRIVEN) $(OPENROAD) flow/place.tcl 2>&1 | tee $(BUILD)/place/place.log

# Detailed placement
$(BUILD)/place/detail.sha256: $(BUILD)/place/$(DESIGN)_global.odb $(SRAM_LIBS) flow/common.tcl flow/detail_place.tcl constraints/func.sdc FORCE
	$(content_stamp)

$(BUILD)/place/$(DESIGN).odb: $(BUILD)/place/detail.sha256
	$(OPENROAD) flow/detail_place.tcl 2>&1 | tee $(BUILD)/place/detail_place.log

# Checks. CI stops at global placement and checks that database.
early: $(BUILD)/place/$(DESIGN)_global.odb
	signoff run $(CONFIG) -j $(THREADS) --early $<

check-floorplan: $(BUILD)/place/$(DESIGN).odb
	python3 scripts/check_floorplan.py $(BUILD)/place/$(DESIGN).def $(BUILD)/floorplan/settings.json

# Show that the floorplan check rejects a floorplan that breaks its rules
check-floorplan-bad:
	@if python3 scripts/check_floorplan.py tests/cases/floorplan_bad/herat_sar.def tests/cases/floorplan_bad/settings.json; then \
		echo "check-floorplan-bad: the check passed a bad floorplan"; exit 1; \
	else \
		echo "check-floorplan-bad: the check rejected the bad floorplan, as it must"; \
	fi

# CI places without the timing-driven pass, which rebuffers every net and
# took CI past 20 minutes at 51,067 cells; the full flow keeps it.
ci-flow: check-floorplan-bad
	@start=$$(date +%s); \
	$(MAKE) --no-print-directory TIMING_DRIVEN=0 $(BUILD)/place/$(DESIGN)_global.odb && \
	python3 scripts/check_floorplan.py --global $(BUILD)/place/$(DESIGN)_global.def $(BUILD)/floorplan/settings.json && \
	$(MAKE) --no-print-directory TIMING_DRIVEN=0 early && \
	echo "ci-flow: passed in $$(( $$(date +%s) - start )) s"

bench:
	signoff run $(CONFIG) -j $(THREADS) --only lock,design,bench

model:
	$(MAKE) -C model/murphi

clean:
	rm -rf $(BUILD)

# The test command that CI runs. Mutants run beside the flow, each with its
# own cores.
CI_CORES := $(shell nproc)

# Coverage runs too since RTL freeze.
ci:
	@mkdir -p build
	@echo "ci: lock, design, bench and coverage"
	signoff run $(CONFIG) -j $(THREADS) --only lock,design,bench,coverage
	@echo "ci: mutants beside the flow through global placement"
	@signoff run $(CONFIG) -j $$(( $(CI_CORES) > 8 ? $(CI_CORES) - 4 : 4 )) --only mutants --out build/signoff/mutants > build/mutants.log 2>&1 & mutants=$$!; \
	$(MAKE) --no-print-directory ci-flow; flow=$$?; \
	wait $$mutants; result=$$?; \
	tail -n 4 build/mutants.log; \
	test $$flow -eq 0 && test $$result -eq 0

# Scan, clock tree, routing, finish and hand-off views
include flow/backend.mk

# Proofs of the mutants that the sign-off proof leaves undecided
include flow/proofs.mk

# The bench's test of each receive and transmit fault fails on the RTL
# without that fault's mend (outside CI, about three minutes)
.PHONY: fault-mends fault-mends-selftest
fault-mends:
	python3 scripts/fault_mends.py --build $(BUILD)/fault_mends

fault-mends-selftest:
	python3 scripts/fault_mends.py --selftest --build $(BUILD)/fault_mends_selftest

# The reset assertion change: the torn-word test fails on the RTL from
# before the change and on the change's first version, and passes on rtl/
.PHONY: eco-reset-test
eco-reset-test:
	rm -rf $(BUILD)/eco_reset/before $(BUILD)/eco_reset/first
	mkdir -p $(BUILD)/eco_reset/before $(BUILD)/eco_reset/first
	cp -r rtl $(BUILD)/eco_reset/before/rtl
	patch -p1 -R --fuzz=0 --quiet -d $(BUILD)/eco_reset/before < eco/reset_assert.patch
	cp -r $(BUILD)/eco_reset/before/rtl $(BUILD)/eco_reset/first/rtl
	patch -p1 --fuzz=0 --quiet -d $(BUILD)/eco_reset/first < eco/reset_assert_v1.patch
	@echo "eco-reset-test: the RTL from before the change must fail"
	! BUILD=$(BUILD)/eco_reset eco/run_test.sh $(BUILD)/eco_reset/before/rtl 2>&1 | tee $(BUILD)/eco_reset/before.log
	@echo "eco-reset-test: the first version of the change must fail"
	! BUILD=$(BUILD)/eco_reset eco/run_test.sh $(BUILD)/eco_reset/first/rtl 2>&1 | tee $(BUILD)/eco_reset/first.log
	@echo "eco-reset-test: the main line's RTL must pass"
	BUILD=$(BUILD)/eco_reset eco/run_test.sh rtl 2>&1 | tee $(BUILD)/eco_reset/main.log
