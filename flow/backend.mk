# Herat-SAR back end: scan chains, clock tree, routing, finishing and views.
# Included by the Makefile, whose variables and content_stamp it uses.

.PHONY: scan cts route eco mend finish views

# Hand-off views at the three corners, functional and shift constraints at each
VIEW_CORNERS := ss_100C_1v60 tt_025C_1v80 ff_n40C_1v95

scan: $(BUILD)/scan/$(DESIGN).odb
cts: $(BUILD)/cts/$(DESIGN).odb
route: $(BUILD)/route/$(DESIGN).odb
eco: $(BUILD)/eco/$(DESIGN).odb
mend: $(BUILD)/mend/$(DESIGN).odb
finish: $(BUILD)/final/$(DESIGN).odb
views: $(VIEW_CORNERS:%=$(BUILD)/final/$(DESIGN)_%.lib) $(BUILD)/final/hold_buffers_by_clock.txt $(BUILD)/final/$(DESIGN)_power.v

BACKEND_TCL := flow/common.tcl flow/backend.tcl

# Keep the stamps of the per-corner views, which make would take for
# intermediate files and delete
.SECONDARY: $(VIEW_CORNERS:%=$(BUILD)/views/%/inputs.sha256)

# Scan chains, stitched by location
$(BUILD)/scan/inputs.sha256: $(BUILD)/place/$(DESIGN).odb $(SRAM_LIBS) $(BACKEND_TCL) flow/scan.tcl constraints/func.sdc FORCE
	$(content_stamp)

$(BUILD)/scan/$(DESIGN).odb: $(BUILD)/scan/inputs.sha256
	$(OPENROAD) flow/scan.tcl 2>&1 | tee $(BUILD)/scan/scan.log

$(BUILD)/scan/chains.json: $(BUILD)/scan/$(DESIGN).odb

# Clock tree and post-tree repair
$(BUILD)/cts/inputs.sha256: $(BUILD)/scan/$(DESIGN).odb $(SRAM_LIBS) $(BACKEND_TCL) flow/cts.tcl flow/balance.tcl signoff/skew_schedule.csv constraints/func.sdc FORCE
	$(content_stamp)

$(BUILD)/cts/$(DESIGN).odb: $(BUILD)/cts/inputs.sha256
	$(OPENROAD) flow/cts.tcl 2>&1 | tee $(BUILD)/cts/cts.log

# Global route, repair and antennas; then detailed route, each saved
$(BUILD)/route/global.sha256: $(BUILD)/cts/$(DESIGN).odb $(SRAM_LIBS) $(BACKEND_TCL) flow/macro_paths.tcl flow/congestion.tcl flow/balance.tcl flow/modes.tcl flow/route.tcl constraints/func.sdc constraints/shift.sdc FORCE
	$(content_stamp)

$(BUILD)/route/$(DESIGN)_global.odb: $(BUILD)/route/global.sha256
	$(OPENROAD) flow/route.tcl 2>&1 | tee $(BUILD)/route/route.log

$(BUILD)/route/inputs.sha256: $(BUILD)/route/$(DESIGN)_global.odb $(SRAM_LIBS) $(BACKEND_TCL) flow/macro_paths.tcl flow/extract.tcl flow/detail_route.tcl constraints/func.sdc FORCE
	$(content_stamp)

$(BUILD)/route/$(DESIGN).odb: $(BUILD)/route/inputs.sha256
	$(OPENROAD) flow/detail_route.tcl 2>&1 | tee $(BUILD)/route/detail_route.log

# Engineering change on the extracted detailed route: the rx_clk port subtree,
# repeaters, slew, capacitance, setup and hold in both modes, and the changed
# nets routed again, in up to three rounds
$(BUILD)/eco/inputs.sha256: $(BUILD)/route/$(DESIGN).odb $(SRAM_LIBS) $(BACKEND_TCL) flow/modes.tcl flow/macro_paths.tcl flow/extract.tcl flow/balance.tcl flow/eco.tcl flow/eco_round.tcl flow/eco_clock.tcl signoff/skew_schedule.csv constraints/func.sdc constraints/shift.sdc FORCE
	$(content_stamp)

# Each round is a session of its own, and the next runs while the last asks
# for it
$(BUILD)/eco/$(DESIGN).odb: $(BUILD)/eco/inputs.sha256
	rm -f $(BUILD)/eco/round_status $(BUILD)/eco/round*_input.odb
	for round in 1 2 3; do \
	    ECO_ROUND=$$round $(OPENROAD) flow/eco.tcl 2>&1 | tee $(BUILD)/eco/eco_round$$round.log || exit 1; \
	    grep -qx again $(BUILD)/eco/round_status || break; \
	done
	cat $(BUILD)/eco/eco_round*.log > $(BUILD)/eco/eco.log

# Clock pins that the engineering change stage left over 0.19 ns at ss get a
# clock buffer halfway to their driver, and the changed nets are routed again
$(BUILD)/mend/inputs.sha256: $(BUILD)/eco/$(DESIGN).odb $(SRAM_LIBS) $(BACKEND_TCL) flow/extract.tcl flow/mend_clock.tcl constraints/func.sdc FORCE
	$(content_stamp)

$(BUILD)/mend/$(DESIGN).odb: $(BUILD)/mend/inputs.sha256
	$(OPENROAD) flow/mend_clock.tcl 2>&1 | tee $(BUILD)/mend/mend.log

# Fill, final database, netlist, LEF, GDS and picture
$(BUILD)/final/inputs.sha256: $(BUILD)/mend/$(DESIGN).odb $(SRAM_LIBS) $(BACKEND_TCL) flow/finish.tcl constraints/func.sdc FORCE
	$(content_stamp)

$(BUILD)/final/$(DESIGN).odb: $(BUILD)/final/inputs.sha256
	$(OPENROAD) flow/finish.tcl 2>&1 | tee $(BUILD)/final/finish.log

$(BUILD)/final/$(DESIGN).gds $(BUILD)/final/$(DESIGN).v $(BUILD)/final/$(DESIGN).def \
$(BUILD)/final/$(DESIGN).lef: $(BUILD)/final/$(DESIGN).odb

# SPEF, timing reports, SDC of both modes and Liberty, one corner per session
$(BUILD)/views/%/inputs.sha256: $(BUILD)/final/$(DESIGN).odb $(BACKEND_TCL) flow/macro_paths.tcl flow/extract.tcl flow/views.tcl constraints/func.sdc constraints/shift.sdc FORCE
	$(content_stamp)

$(BUILD)/final/$(DESIGN)_%.lib: $(BUILD)/views/%/inputs.sha256
	VIEW_CORNER=$* $(OPENROAD) flow/views.tcl 2>&1 | tee $(BUILD)/views/$*/views.log

$(BUILD)/final/$(DESIGN)_%.spef $(BUILD)/final/$(DESIGN)_func_%.sdc $(BUILD)/final/$(DESIGN)_shift_%.sdc: $(BUILD)/final/$(DESIGN)_%.lib ;

# Hold buffers by clock and mode, on the fast corner's parasitics
$(BUILD)/final/hold_buffers_by_clock.txt: $(BUILD)/final/$(DESIGN)_ff_n40C_1v95.lib flow/hold_report.tcl constraints/shift.sdc
	$(OPENROAD) flow/hold_report.tcl 2>&1 | tee $(BUILD)/views/hold_report.log

# The netlist with supply pins comes from finish, beside the one without
$(BUILD)/final/$(DESIGN)_power.v: $(BUILD)/final/$(DESIGN).odb
	@test -f $@ || { echo "views: finish wrote no netlist with supply pins, $@"; exit 1; }

# Read every view back and compare its timing with sign-off's own run
SIGNOFF_DIR ?= build/signoff/$(DESIGN)
.PHONY: views-check views-check-bad
views-check: views
	python3 scripts/check_views.py --build $(BUILD) --signoff $(SIGNOFF_DIR)

# Show that the read-back rejects a view that breaks its rules
views-check-bad:
	python3 scripts/check_views.py --selftest

# Sign-off: the design rebuilt to GDS and its views, then the whole sign-off
# run and the project's own checks on the final database, side by side. The
# target fails when either fails. SIGNOFF_ARGS=--record writes the run's
# figures to runs/signoff.csv, which the record check compares later runs to.
.PHONY: signoff
signoff: finish views
	@mkdir -p build/signoff
	@( $(MAKE) -k --no-print-directory -f flow/checks.mk checks > build/signoff/checks.log 2>&1; echo $$? > build/signoff/checks.rc ) & \
	checks=$$!; \
	status=0; \
	signoff run $(CONFIG) -j $(THREADS) $(SIGNOFF_ARGS) 2>&1 | tee build/signoff/run.log || status=1; \
	python3 scripts/check_views.py --build $(BUILD) --signoff build/signoff/$(DESIGN) 2>&1 | tee build/signoff/views_check.log || status=1; \
	wait $$checks; \
	cat build/signoff/checks.log; \
	test "$$(cat build/signoff/checks.rc)" = 0 || status=1; \
	exit $$status

# Each scheduled offset timed with and without it on the final layout:
# setup at ss, hold at ff, one corner a session
.PHONY: skew-offsets
skew-offsets: $(BUILD)/final/skew_offsets_ss_100C_1v60.txt $(BUILD)/final/skew_offsets_ff_n40C_1v95.txt

$(BUILD)/final/skew_offsets_%.txt: $(BUILD)/final/$(DESIGN)_%.lib flow/skew_offsets.tcl flow/balance.tcl signoff/skew_schedule.csv
	OFFSET_CORNER=$* $(OPENROAD) flow/skew_offsets.tcl 2>&1 | tee $(BUILD)/views/skew_offsets_$*.log
	@test -f $@ || { echo "skew-offsets: no report for $*"; exit 1; }

# The core_clk path of each root gate's latest and earliest register at ss,
# stage by stage, with each net's length and layers
.PHONY: tree-table
tree-table: $(BUILD)/final/$(DESIGN).odb
	TREE_DB=$(BUILD)/final/$(DESIGN).odb TREE_SPEF=$(BUILD)/final/$(DESIGN)_ss_100C_1v60.spef \
	    TREE_OUT=$(BUILD)/final/tree_paths.tsv $(OPENROAD) flow/tree_table.tcl
	openroad -python -no_init -exit scripts/tree_layers.py $(BUILD)/final/$(DESIGN).odb \
	    $(BUILD)/final/tree_paths.tsv $(BUILD)/final/tree_table.tsv
