# Directed runs of the port-level mends (tests/mend_*). Each run's script
# writes its vectors from the model of the revision under test, and every
# revision runs them on revision 2's copy of the bench, which reads its
# vectors from +vectors=. Revision 5 has revision 4's RTL.
MEND_TESTS := $(sort $(notdir $(wildcard tests/mend_*)))
MEND_SCRIPTS := $(foreach test,$(MEND_TESTS),tests/$(test)/$(test).py)
MEND_TB := $(REV2_DIR)/tb/edch_sic_tb.sv
MEND_BENCH = $(MAKE) -f $(REV2_DIR)/tb/bench.mk BENCH_TB=$(MEND_TB)

# $(1) revision, $(2) folder, $(3) model folder, $(4) design.json
define mend_rule
$(2)/mends/done: $(4) $(MEND_SCRIPTS) $(wildcard tests/mend_*/*.py)
	rm -rf $(2)/mends
	mkdir -p $(2)/mends
	for test in $(MEND_TESTS); do \
	  PYTHONDONTWRITEBYTECODE=1 $(PYTHON) tests/$$$$test/$$$$test.py --model $(3) --out $(2)/mends || exit 1; \
	  test -s $(2)/mends/$$$$test/cfg.hex || exit 1; done
	touch $$@

.PHONY: mend-bench-$(1)
mend-bench-$(1): $(2)/mends/done $(REV2_DIR)/design.json
	test -n "$(MEND_TESTS)"
	$(MEND_BENCH) bench BENCH_DIR=$(2)/mend_bench BENCH_DESIGN=$(4) BENCH_TESTS="$(MEND_TESTS)" \
	  BENCH_ARGS=+vectors=$(2)/mends
endef

$(eval $(call mend_rule,rev1,build/mend_rev1,model,design.json))
$(eval $(call mend_rule,rev2,$(REV2_DIR),$(REV2_DIR)/model,$(REV2_DIR)/design.json))
$(eval $(call mend_rule,rev3,$(REV3_DIR),$(REV3_DIR)/model,$(REV3_DIR)/design.json))
$(eval $(call mend_rule,rev4,$(REV4_DIR),$(REV4_DIR)/model,$(REV4_DIR)/design.json))

.PHONY: mend-bench
mend-bench: mend-bench-rev1 mend-bench-rev2 mend-bench-rev3 mend-bench-rev4

# Each run must fail on a copy of the first revision's RTL with its own mend
# taken out (tests/mend_*/unmended.patch), with the message in its expect file.
define mend_fault_rule
.PHONY: mend-fault-$(1)
mend-fault-$(1): build/mend_rev1/mends/done $(REV2_DIR)/design.json
	test -s tests/$(1)/expect
	rm -rf build/mend_fault/$(1)
	mkdir -p build/mend_fault/$(1)
	cp -r rtl build/mend_fault/$(1)/
	patch -p1 -s -d build/mend_fault/$(1) < tests/$(1)/unmended.patch
	sed 's#"rtl/#"build/mend_fault/$(1)/rtl/#g' design.json > build/mend_fault/$(1)/design.json
	! $(MEND_BENCH) bench BENCH_DIR=build/mend_fault/$(1)/bench \
	  BENCH_DESIGN=build/mend_fault/$(1)/design.json BENCH_TESTS=$(1) \
	  BENCH_ARGS=+vectors=build/mend_rev1/mends
	grep -F "$$$$(cat tests/$(1)/expect)" build/mend_fault/$(1)/bench/$(1).log
endef

$(foreach test,$(MEND_TESTS),$(eval $(call mend_fault_rule,$(test))))

.PHONY: mend-faults
mend-faults: $(addprefix mend-fault-,$(MEND_TESTS))
	test -n "$(MEND_TESTS)"

MEND_VECTORS := build/mend_rev1/mends/done $(REV2_DIR)/mends/done $(REV3_DIR)/mends/done $(REV4_DIR)/mends/done

.PHONY: mend-vectors
mend-vectors: $(MEND_VECTORS) $(REV2_DIR)/design.json

signoff-function: build/mend_rev1/mends/done $(REV2_DIR)/design.json
rev2-signoff-function: $(REV2_DIR)/mends/done
rev3-signoff-function: $(REV3_DIR)/mends/done
rev4-signoff-function: $(REV4_DIR)/mends/done
