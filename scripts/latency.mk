# Latency cases beside make latency-back-to-back. Each target extends a copy of the bench's latency
# run with its case's patch and fails while any fixed-width row is over 20 cycles.

.PHONY: latency-offset-rate
latency-offset-rate:
	@bash scripts/latency_case.sh tests/cases/latency_offset_rate $(BUILD)/tests/latency_offset_rate

# Four INT8 columns whose rows share a segment word with the next beat while other columns' beats
# are late
.PHONY: latency-shared-word
latency-shared-word:
	@bash scripts/latency_case.sh tests/cases/latency_shared_word $(BUILD)/tests/latency_shared_word

# Four INT32 columns after a 77-row first slice, whose segment words are out of step
.PHONY: latency-gather-rate
latency-gather-rate:
	@bash scripts/latency_case.sh tests/cases/latency_gather_rate $(BUILD)/tests/latency_gather_rate

# Four INT64 columns with one late beat, where the ingress paces the input by the key stream
.PHONY: latency-key-pacing
latency-key-pacing:
	@bash scripts/latency_case.sh tests/cases/latency_key_pacing $(BUILD)/tests/latency_key_pacing

# A nullable INT64 or INT32 column beside three nullable INT8 columns, whose beats are taken as fast
# as the ingress paces them
.PHONY: latency-nullable-pace
latency-nullable-pace:
	@bash scripts/latency_case.sh tests/cases/latency_nullable_pace $(BUILD)/tests/latency_nullable_pace

# Two seeded searches of mixed fixed-width keys, mostly nullable: one in 512-row and shorter slices,
# one of wide mixes and of one column's sender pauses
.PHONY: latency-mixed-search
latency-mixed-search:
	@bash scripts/latency_case.sh tests/cases/latency_mixed_search $(BUILD)/tests/latency_mixed_search

# Nullable INT64, INT32 and INT32 columns in slices of 173, 100 and 260 rows, with the input idle in many
# cycles
.PHONY: latency-wide-mix
latency-wide-mix:
	@bash scripts/latency_case.sh tests/cases/latency_wide_mix $(BUILD)/tests/latency_wide_mix

# An INT32 column and a nullable INT8 column, the sender idle for 0 to 8 cycles before the second
# slice's validity beat
.PHONY: latency-sender-pause
latency-sender-pause:
	@bash scripts/latency_case.sh tests/cases/latency_sender_pause $(BUILD)/tests/latency_sender_pause

