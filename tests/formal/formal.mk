# FORMAL
.PHONY: prove-refit

FORMAL = $(abspath $(BUILD)/formal)

# sby exits with 0 on a proof or a reached cover and with 2 on a counterexample. A timeout, an
# undecided proof or a missing tool gives another status and fails the target.
define formal_task
	@mkdir -p $(FORMAL)
	@cd tests/formal && sby -f -j 2 -d $(FORMAL)/$(1) refit.sby $(1) > $(FORMAL)/$(1).log 2>&1; \
	  status=$$?; \
	  grep -E "summary: +(successful|failed assertion|reached cover)|DONE" $(FORMAL)/$(1).log; \
	  [ $$status -eq $(2) ] || { echo "prove-refit FAIL: $(1) ended with status $$status, $(2) expected"; exit 1; }
endef

# Top mutant 102 of the lane refit must be proven equivalent and its stray position write reached, and
# the same proof must fail on a refit that writes a position for every pixel.
prove-refit:
	$(call formal_task,mutant102,0)
	$(call formal_task,mutant102_cover,0)
	$(call formal_task,append_stuck,2)
	@echo "prove-refit PASS: mutant 102 is equivalent, its stray write is reached, the append_stuck control fails"
