# String cases. Each target extends a copy of the bench with its case's patch and fails unless the run passes.

# Null and empty rows beside cut strings, with the package at 8 lanes
.PHONY: strings-lanes8
strings-lanes8:
	@bash scripts/strings_case.sh tests/cases/strings_lanes8 $(BUILD)/tests/strings_lanes8 strings_lanes8
