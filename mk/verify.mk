# PROTOCOL MODELS
VERIFY_DIR     := $(BUILD)/verify
VERIFY_LIMIT   := 300
VERIFY_THREADS ?= 0             # rumur threads, 0 for one per core

# run, its model file and the constants it sets
VERIFY_RUNS := ownership table table-subtables table-buckets table-buddy
VERIFY_MODEL_table-subtables := table
VERIFY_MODEL_table-buckets   := table
VERIFY_MODEL_table-buddy     := table
VERIFY_SET_table-subtables   := SUBS=2 WAYS=2
VERIFY_SET_table-buckets     := BUCKETS=2 WAYS=2 TAGS=1
VERIFY_SET_table-buddy       := BUCKETS=2 WAYS=1 TAGS=1
VERIFY_SOURCES := $(addprefix $(VERIFY_DIR)/,$(addsuffix .m,$(VERIFY_RUNS)))

# ownership uses its own deadlock invariant, because traffic can always go on
VERIFY_DEADLOCK_ownership := off

# run, constant to change, expected failure
VERIFY_PLANTS := \
	ownership:PLANT:reader-frees-at-first-read \
	ownership:PTR_FIX:pointer-moved-by-abandoned-words \
	table:FORWARD:late-write-not-forwarded \
	table:OWN_HANDLE:release-reads-read-ahead-handle \
	table:UNTRACKED_PIPE:untracked-release-overtakes-tracked \
	table-subtables:FORWARD_ADDRESS:forward-on-way-alone-across-subtables \
	table-buckets:FORWARD_ADDRESS:forward-on-way-alone-across-buckets \
	table:HOLD:accepted-6-cycles-behind-late-writer \
	table-buddy:BUDDY_FREE:companion-over-full-buddy \
	table-buddy:FORWARD_BUDDY:forward-on-own-bucket-only

.PHONY: model model-planted $(addprefix murphi-,$(VERIFY_RUNS)) $(VERIFY_SOURCES)

model: $(addprefix murphi-,$(VERIFY_RUNS))

$(VERIFY_SOURCES): $(VERIFY_DIR)/%.m:
	@mkdir -p $(@D)
	@cp model/murphi/$(or $(VERIFY_MODEL_$*),$*).m $@
	@for set in $(VERIFY_SET_$*); do \
		name=$${set%%=*}; value=$${set#*=}; \
		sed -i "s/^  $$name: [0-9]*;/  $$name: $$value;/" $@; \
		grep -q "^  $$name: $$value;" $@ || { echo "$*: constant $$name not found"; exit 1; }; \
	done

$(addprefix murphi-,$(VERIFY_RUNS)): murphi-%: $(VERIFY_DIR)/%.m
	@command -v rumur > /dev/null || { echo "rumur is not installed (apt-get install rumur)"; exit 1; }
	rumur --threads $(VERIFY_THREADS) --deadlock-detection $(or $(VERIFY_DEADLOCK_$*),stuck) --output $(VERIFY_DIR)/$*.c $<
	cc -O2 -mcx16 -o $(VERIFY_DIR)/$* $(VERIFY_DIR)/$*.c -lpthread
	@status=0; timeout $(VERIFY_LIMIT) $(VERIFY_DIR)/$* > $(VERIFY_DIR)/$*.log 2>&1 || status=$$?; \
	grep -v 'states explored in' $(VERIFY_DIR)/$*.log | grep -E 'cover|No error|error\(s\)|states,' ; \
	if [ $$status -eq 124 ]; then echo "$*: over $(VERIFY_LIMIT) s"; exit 1; fi; \
	if [ $$status -ne 0 ] || ! grep -q 'No error found' $(VERIFY_DIR)/$*.log; then \
		echo "$*: FAILED, trace in $(VERIFY_DIR)/$*.log"; exit 1; fi

# Each planted error must be caught, so a pass here is a failure.
model-planted: $(VERIFY_SOURCES)
	@command -v rumur > /dev/null || { echo "rumur is not installed (apt-get install rumur)"; exit 1; }
	@set -e; for plant in $(VERIFY_PLANTS); do \
		run=$${plant%%:*}; rest=$${plant#*:}; const=$${rest%%:*}; name=$${rest#*:}; \
		base=$(VERIFY_DIR)/$$run-$$name; \
		case $$const in PLANT) from=0; to=1;; *) from=1; to=0;; esac; \
		sed "s/^  $$const: $$from;/  $$const: $$to;/" $(VERIFY_DIR)/$$run.m > $$base.m; \
		! cmp -s $$base.m $(VERIFY_DIR)/$$run.m || { echo "$$name: constant $$const not found"; exit 1; }; \
		deadlock=stuck; [ $$run = ownership ] && deadlock=off; \
		rumur --threads $(VERIFY_THREADS) --deadlock-detection $$deadlock --output $$base.c $$base.m; \
		cc -O2 -mcx16 -o $$base $$base.c -lpthread; \
		status=0; timeout $(VERIFY_LIMIT) $$base > $$base.log 2>&1 || status=$$?; \
		if [ $$status -eq 1 ] && grep -q 'error(s) found' $$base.log; then \
			echo "$$name: caught, $$(grep -v 'states explored in' $$base.log | grep -m1 -E 'Assertion failed|invariant|undefined' | sed 's/^[[:space:]]*//')"; \
		else echo "$$name: NOT caught (status $$status)"; exit 1; fi; \
	done
