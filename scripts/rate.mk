# Rate cases. Each target extends a copy of the bench with its case's patch and fails while validity beats
# cost the key stream more than the batch start allows, unless the pending list holds the miss to its
# figure.

.PHONY: rate-validity rate-validity-lanes8 test-rate-validity
rate-validity:
	@bash scripts/rate_case.sh tests/cases/rate_validity $(BUILD)/tests/rate_validity throughput/validity_beats

# The same judgement with the copy's package at 8 lanes, the smallest that the specification accepts
rate-validity-lanes8:
	@bash scripts/rate_case.sh tests/cases/rate_validity_lanes8 $(BUILD)/tests/rate_validity_lanes8 \
	  throughput/validity_beats_lanes8

# The judge on a run's figure lines against a pending row that is worse than one figure, stale for
# another and silent on a third: it must fail with every line that expected.txt lists.
test-rate-validity:
	@mkdir -p $(BUILD)/tests
	@if bash scripts/rate_judge.sh tests/cases/rate_judge_cases/figures.txt tests/cases/rate_judge_cases/pending \
	    tests/cases/rate_judge_cases/configurations throughput/validity_beats \
	    > $(BUILD)/tests/rate_judge_cases.log 2>&1; then \
	  cat $(BUILD)/tests/rate_judge_cases.log; echo "rate_judge_cases: the judge passed a bad case"; exit 1; fi
	@while read -r line; do \
	  grep -F -q "$$line" $(BUILD)/tests/rate_judge_cases.log || \
	    { cat $(BUILD)/tests/rate_judge_cases.log; echo "rate_judge_cases: no line '$$line'"; exit 1; }; \
	done < tests/cases/rate_judge_cases/expected.txt
	@echo "rate_judge_cases: the rate judge fails as it must"
