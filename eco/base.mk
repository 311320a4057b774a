# Digest of the routed base that the next metal-only ECO starts from (release 1.4)

PYTHON ?= python3
BASE_DIGEST ?= $(PYTHON) scripts/base_digest.py
BASE_DIGEST_DIR ?= eco/base
BASE_DIGEST_LANE_ODB ?= build/flow_lane/results/asap7/fdts_lane/base/6_final.odb
BASE_DIGEST_TOP_ODB ?= build/flow_top/results/asap7/fdts_top/base/6_final.odb
BASE_DIGEST_LANE ?= $(BASE_DIGEST_DIR)/fdts_lane.digest
BASE_DIGEST_TOP ?= $(BASE_DIGEST_DIR)/fdts_top.digest
BASE_DIGEST_WORK ?= build/eco/base_digest

# Databases that the digests were made from, to list differing lines when a check fails
BASE_DIGEST_LANE_REFERENCE ?=
BASE_DIGEST_TOP_REFERENCE ?=

.PHONY: eco-base-check eco-base-digest eco-base-self-test

# Check both levels, the top even when the lane fails
eco-base-check:
	$(BASE_DIGEST) --odb $(BASE_DIGEST_LANE_ODB) --check $(BASE_DIGEST_LANE) \
	  $(if $(BASE_DIGEST_LANE_REFERENCE),--reference $(BASE_DIGEST_LANE_REFERENCE)); \
	lane=$$?; \
	$(BASE_DIGEST) --odb $(BASE_DIGEST_TOP_ODB) --check $(BASE_DIGEST_TOP) \
	  $(if $(BASE_DIGEST_TOP_REFERENCE),--reference $(BASE_DIGEST_TOP_REFERENCE)); \
	top=$$?; \
	echo "eco-base-check: lane exit $$lane, top exit $$top"; \
	test $$lane -eq 0 && test $$top -eq 0

# Rewrite both digests from the routed databases
eco-base-digest:
	$(BASE_DIGEST) --odb $(BASE_DIGEST_LANE_ODB) --write $(BASE_DIGEST_LANE) --level fdts_lane
	$(BASE_DIGEST) --odb $(BASE_DIGEST_TOP_ODB) --write $(BASE_DIGEST_TOP) --level fdts_top

# Check a bad copy of the lane, which must fail in the given section and pass the others.
# The copy is listed against the unchanged lane, to show the differing lines.
define base_digest_bad_copy
	$(BASE_DIGEST) --odb $(BASE_DIGEST_LANE_ODB) --bad-copy $(1) --out $(BASE_DIGEST_WORK)/lane_$(1).odb
	$(BASE_DIGEST) --odb $(BASE_DIGEST_WORK)/lane_$(1).odb --check $(BASE_DIGEST_LANE) \
	  --reference $(BASE_DIGEST_LANE_ODB) > $(BASE_DIGEST_WORK)/lane_$(1).log 2>&1; \
	echo $$? > $(BASE_DIGEST_WORK)/lane_$(1).rc
	cat $(BASE_DIGEST_WORK)/lane_$(1).log
	test "$$(cat $(BASE_DIGEST_WORK)/lane_$(1).rc)" = 1
	grep -q "^FAIL  $(2):" $(BASE_DIGEST_WORK)/lane_$(1).log
	test "$$(grep -c '^pass  ' $(BASE_DIGEST_WORK)/lane_$(1).log)" = 4
	@echo "eco-base-self-test: the $(1) copy fails in $(2) only"

endef

eco-base-self-test:
	mkdir -p $(BASE_DIGEST_WORK)
	$(BASE_DIGEST) --odb $(BASE_DIGEST_LANE_ODB) --check $(BASE_DIGEST_LANE)
	@echo "eco-base-self-test: the unchanged lane passes"
	$(call base_digest_bad_copy,move,instances)
	$(call base_digest_bad_copy,swap,instances)
	$(call base_digest_bad_copy,unwire,wires)

	# Cut the lane short, which OpenROAD cannot read
	head -c 3000000 $(BASE_DIGEST_LANE_ODB) > $(BASE_DIGEST_WORK)/lane_truncated.odb
	! $(BASE_DIGEST) --odb $(BASE_DIGEST_WORK)/lane_truncated.odb --check $(BASE_DIGEST_LANE) \
	  > $(BASE_DIGEST_WORK)/lane_truncated.log 2>&1
	grep "could not be read" $(BASE_DIGEST_WORK)/lane_truncated.log
	@echo "eco-base-self-test: the truncated lane fails"

	# Check against a digest that is not there
	! $(BASE_DIGEST) --odb $(BASE_DIGEST_LANE_ODB) --check $(BASE_DIGEST_WORK)/missing.digest
	@echo "eco-base-self-test: a missing digest fails"
	@echo "eco-base-self-test: PASS"
