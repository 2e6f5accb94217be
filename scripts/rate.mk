# Rate cases. The target extends a copy of the bench with its case's patch and fails while validity beats
# cost the key stream more than the batch start allows.

.PHONY: rate-validity
rate-validity:
	@bash scripts/rate_case.sh tests/cases/rate_validity $(BUILD)/tests/rate_validity
