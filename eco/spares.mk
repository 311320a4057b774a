# Spare cells of the lane ECO

PYTHON ?= python3
ECO_CHANGES ?=
ECO_LANE_ODB ?= build/eco/lane/results/6_final.odb
ECO_START_ODB ?= build/flow_lane/results/asap7/fdts_lane/base/6_final.odb
ECO_BASE_ODB ?= $(ECO_START_ODB)
ECO_SPARES_WORK ?= build/eco/spares_check

.PHONY: eco-spares eco-spares-base eco-spares-self-test

# Check the patched lane against the list and the routed start
eco-spares:
	$(PYTHON) scripts/check_eco_spares.py --mode patched --odb $(ECO_LANE_ODB) \
		--changes $(ECO_CHANGES) --start $(ECO_START_ODB)

# Check the list against an unpatched lane, routed or placed
eco-spares-base:
	$(PYTHON) scripts/check_eco_spares.py --mode base --odb $(ECO_BASE_ODB) --changes $(ECO_CHANGES)

# See the check fail on bad copies of a patch it makes itself
eco-spares-self-test:
	mkdir -p $(ECO_SPARES_WORK)/self_test
	$(PYTHON) scripts/check_eco_spares.py --self-test --start $(ECO_START_ODB) \
		--work $(ECO_SPARES_WORK)/self_test
