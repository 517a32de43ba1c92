# PROTOCOL MODELS
VERIFY_DIR     := $(BUILD)/verify
VERIFY_MODELS  := ownership table
VERIFY_LIMIT   := 300

# ownership uses its own deadlock invariant, because traffic can always go on
VERIFY_DEADLOCK_ownership := off
VERIFY_DEADLOCK_table     := stuck

# model, constant to change, expected failure
VERIFY_PLANTS := \
	ownership:PLANT:reader-frees-at-first-read \
	ownership:PTR_FIX:pointer-moved-by-abandoned-words \
	table:PLANT:lookup-before-release

.PHONY: model model-planted $(addprefix murphi-,$(VERIFY_MODELS))

model: $(addprefix murphi-,$(VERIFY_MODELS))

$(addprefix murphi-,$(VERIFY_MODELS)): murphi-%: model/murphi/%.m
	@command -v rumur > /dev/null || { echo "rumur is not installed (apt-get install rumur)"; exit 1; }
	@mkdir -p $(VERIFY_DIR)
	rumur --deadlock-detection $(VERIFY_DEADLOCK_$*) --output $(VERIFY_DIR)/$*.c $<
	cc -O2 -mcx16 -o $(VERIFY_DIR)/$* $(VERIFY_DIR)/$*.c -lpthread
	@status=0; timeout $(VERIFY_LIMIT) $(VERIFY_DIR)/$* > $(VERIFY_DIR)/$*.log 2>&1 || status=$$?; \
	grep -v 'states explored in' $(VERIFY_DIR)/$*.log | grep -E 'cover|No error|error\(s\)|states,' ; \
	if [ $$status -eq 124 ]; then echo "$*: over $(VERIFY_LIMIT) s"; exit 1; fi; \
	if [ $$status -ne 0 ] || ! grep -q 'No error found' $(VERIFY_DIR)/$*.log; then \
		echo "$*: FAILED, trace in $(VERIFY_DIR)/$*.log"; exit 1; fi

# Each planted error must be caught, so a pass here is a failure.
model-planted:
	@command -v rumur > /dev/null || { echo "rumur is not installed (apt-get install rumur)"; exit 1; }
	@mkdir -p $(VERIFY_DIR)
	@set -e; for plant in $(VERIFY_PLANTS); do \
		model=$${plant%%:*}; rest=$${plant#*:}; const=$${rest%%:*}; name=$${rest#*:}; \
		base=$(VERIFY_DIR)/$$model-$$name; \
		case $$const in PLANT) from=0; to=1;; *) from=1; to=0;; esac; \
		sed "s/^  $$const: $$from;/  $$const: $$to;/" model/murphi/$$model.m > $$base.m; \
		! cmp -s $$base.m model/murphi/$$model.m || { echo "$$name: constant $$const not found"; exit 1; }; \
		deadlock=stuck; [ $$model = ownership ] && deadlock=off; \
		rumur --deadlock-detection $$deadlock --output $$base.c $$base.m; \
		cc -O2 -mcx16 -o $$base $$base.c -lpthread; \
		status=0; timeout $(VERIFY_LIMIT) $$base > $$base.log 2>&1 || status=$$?; \
		if [ $$status -eq 1 ] && grep -q 'error(s) found' $$base.log; then \
			echo "$$name: caught, $$(grep -v 'states explored in' $$base.log | grep -m1 -E 'Assertion failed|invariant|undefined' | sed 's/^[[:space:]]*//')"; \
		else echo "$$name: NOT caught (status $$status)"; exit 1; fi; \
	done
