# PLANTED BUGS
.PHONY: mutants
mutants:
	$(PYTHON) scripts/mutants.py run --jobs 3 --build $(BUILD)
