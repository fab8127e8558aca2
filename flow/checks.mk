# Project checks beside sign-off

DESIGN ?= herat_sar
BUILD ?= build/$(DESIGN)

# The stage whose database the layout checks read; the outline can also be
# judged from floorplan on
CHECK_STAGE ?= final
CHECK_DB = $(BUILD)/$(CHECK_STAGE)/$(DESIGN).odb
CHECK_SYNTH = $(BUILD)/synth/$(DESIGN).v
CHECK_CHAINS = $(BUILD)/scan/chains.json

CHECK_SELFTESTS := four_state_sim scan_shift_sim check_clock_tree check_hold_buffers check_idle_power check_outline power_sources check_views powerup_sim

.PHONY: powerup powerup-overlap powerup-stuck checks check-four-state check-scan check-clock check-hold check-idle-power check-outline check-power-sources checks-selftest

checks: check-four-state check-scan check-clock check-hold check-idle-power check-outline check-power-sources proofs

check-four-state:
	python3 scripts/four_state_sim.py

check-scan:
	python3 scripts/scan_shift_sim.py $(CHECK_DB) --chains $(CHECK_CHAINS)

check-clock:
	python3 scripts/check_clock_tree.py $(CHECK_DB)

check-hold:
	python3 scripts/check_hold_buffers.py $(CHECK_DB)

# Reads the final database once it exists, else the synthesized netlist
check-idle-power:
	python3 scripts/check_idle_power.py

check-outline:
	python3 scripts/check_outline.py $(CHECK_DB) $(CHECK_SYNTH)

# The sign-off configuration feeds the grid at the ends of the final
# layout's met5 straps
check-power-sources:
	python3 scripts/power_sources.py $(BUILD)/final/$(DESIGN).def --check signoff/herat_sar.toml

# Random power-up of the flush handshakes, 200 draws, every one of which must
# finish its flushes and reach STATUS.ready
powerup:
	python3 scripts/powerup_sim.py

# The same at the minimum reset overlap of 80 ns, with rst_core_n released
# before the other three and after them, 100 draws each
powerup-overlap:
	CHECK_RUN=core_first python3 scripts/powerup_sim.py --draws 100 --overlap-ns 80 --order core_first
	CHECK_RUN=far_first python3 scripts/powerup_sim.py --draws 100 --overlap-ns 80 --order far_first --seed 101

# A FIFO loaded stuck at power-up, with rst_core_n asserted 0 to 28 ns after
# its link side leaves reset, so that only the core side's clear acts, 40
# draws for each FIFO
powerup-stuck:
	CHECK_RUN=stuck_rx python3 scripts/powerup_sim.py --draws 40 --stuck rx
	CHECK_RUN=stuck_tx python3 scripts/powerup_sim.py --draws 40 --stuck tx --seed 201

include flow/proofs.mk

# Show that each check fails on its bad input under tests/cases
checks-selftest:
	@failed=""; \
	for check in $(CHECK_SELFTESTS); do \
		python3 scripts/$$check.py --selftest || failed="$$failed $$check"; \
	done; \
	if [ -n "$$failed" ]; then echo "checks-selftest: no failure shown by$$failed"; exit 1; fi; \
	echo "checks-selftest: every check failed on its bad input"
