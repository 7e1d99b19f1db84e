# Slack on both cell library revisions
# Included by the Makefile after flow/route.mk and scripts/checks.mk.

LIB_REVISIONS_DIR ?= $(CHECKS)/lib_revisions
LIB_REVISIONS_DB = $(or $(DB),$(ROUTE)/final.odb)
SPEF_SLOW ?= $(VIEWS)/cda_slow_1p08V_125C.spef
SPEF_FAST ?= $(VIEWS)/cda_fast_1p32V_m40C.spef
LIB_REVISIONS_DERATE ?= 0.05
LIB_REVISIONS_JOBS ?= 4
LIB_REVISIONS_TIME_LIMIT ?= 1800
LIB_REVISION_RUNS := $(foreach revision,0.1.3 0.1.4,$(foreach corner,slow fast,$(foreach mode,func shift,$(revision)_$(corner)_$(mode))))

.PHONY: lib-revisions lib-revisions-bad

# One revision, corner and mode a session
# With several corners loaded a session can give the fast corner the slow
# corner's delays, so every run reads one corner's libraries alone. The run's
# exit status goes into its log, which the table reads.
$(LIB_REVISIONS_DIR)/%.log: FORCE
	@mkdir -p $(@D)
	@echo "lib revisions: starting $(subst _, ,$(notdir $*))"
	@status=0; \
	REVISION=$(word 1,$(subst _, ,$(notdir $*))) CORNER=$(word 2,$(subst _, ,$(notdir $*))) \
	MODE=$(word 3,$(subst _, ,$(notdir $*))) DERATE=$(LIB_REVISIONS_DERATE) THREADS=1 \
	DB=$(LIB_REVISIONS_DB) SPEF=$(if $(filter slow,$(word 2,$(subst _, ,$(notdir $*)))),$(SPEF_SLOW),$(SPEF_FAST)) \
	TECH_DIR=$(TECH) CONSTRAINTS_DIR=constraints \
		timeout $(LIB_REVISIONS_TIME_LIMIT) $(PNR) scripts/lib_revisions.tcl > $@ 2>&1 || status=$$?; \
	echo "lib revisions: exit status $$status" >> $@; \
	grep '^lib revisions: .* \(wns\|count from\|finished\)\|^FAIL' $@ || true

# Table of all runs
# Every expected run must have finished with status 0 and printed a full
# row. Only functional mode may leave the scan ports untimed, and every other
# figure must parse as a number of at least 0.
define LIB_REVISIONS_AWK
FNR == 1 {
    run = FILENAME
    sub(/.*\//, "", run)
    sub(/\.log$$/, "", run)
    logs[run] = 1
}
/^lib revisions: exit status / { status[run] = $$NF }
/^lib revisions: .* finished in / { finished[run] = 1 }
/^lib revisions: .* (setup|hold) wns / { endpoint[run, $$6] = $$12 }
/^lib revisions row: / { row[run] = $$0 }
function fault(text) {
    print "FAIL: lib revisions: " text
    failed = 1
}
function number(text) {
    return text ~ /^-?[0-9]+\.[0-9]+$$/
}
END {
    count = split(runs, order, " ")
    split("smp_input res_input res_output ring_input ring_output scan_input scan_output", groups, " ")
    printf "%-8s %-6s %-6s %8s %8s %8s %8s\n", "revision", "corner", "mode", "setup", "tns", "hold", "tns" > table
    for (i = 1; i <= count; i++) {
        run = order[i]
        name = run
        gsub(/_/, " ", name)
        if (!(run in logs)) { fault(name " wrote no log"); continue }
        if (!(run in status)) { fault(name " has no exit status"); continue }
        if (status[run] != "0") { fault(name " ended with status " status[run]); continue }
        if (!(run in finished)) { fault(name " did not finish"); continue }
        if (!(run in row)) { fault(name " printed no row"); continue }
        n = split(row[run], field, " ")
        if (n != 24 || field[4] "_" field[5] "_" field[6] != run) { fault(name " row unparsed: " row[run]); continue }
        parsed = 1
        for (j = 7; j <= 10; j++) {
            if (!number(field[j])) { fault(name " figure unparsed: " field[j]); parsed = 0 }
        }
        for (g = 1; g <= 7; g++) {
            if (field[9 + 2 * g] != groups[g]) { fault(name " port group unparsed: " field[9 + 2 * g]); parsed = 0; continue }
            split(field[10 + 2 * g], pair, "/")
            if (pair[1] == "-" && pair[2] == "-" && field[6] == "func" && groups[g] ~ /^scan_/) continue
            if (!number(pair[1]) || !number(pair[2])) { fault(name " " groups[g] " unparsed: " field[10 + 2 * g]); parsed = 0; continue }
            if (pair[1] < 0) fault(name " " groups[g] " setup slack " pair[1] " below 0")
            if (pair[2] < 0) fault(name " " groups[g] " hold slack " pair[2] " below 0")
        }
        if (!parsed) continue
        if (field[7] < 0) fault(name " setup slack " field[7] " below 0 at " endpoint[run, "setup"])
        if (field[9] < 0) fault(name " hold slack " field[9] " below 0 at " endpoint[run, "hold"])
        good[run] = 1
        printf "%-8s %-6s %-6s %8s %8s %8s %8s\n", field[4], field[5], field[6], field[7], field[8], field[9], field[10] > table
        for (g = 1; g <= 7; g++) port[run, g] = field[10 + 2 * g]
        slack[run, "setup"] = field[7]
        slack[run, "hold"] = field[9]
    }

    printf "\nWorst port slack, setup/hold\n%-8s %-6s %-6s", "revision", "corner", "mode" > table
    for (g = 1; g <= 7; g++) printf " %14s", groups[g] > table
    printf "\n" > table
    for (i = 1; i <= count; i++) {
        run = order[i]
        if (!(run in good)) continue
        split(run, key, "_")
        printf "%-8s %-6s %-6s", key[1], key[2], key[3] > table
        for (g = 1; g <= 7; g++) printf " %14s", port[run, g] > table
        printf "\n" > table
    }

    printf "\nDifference, 0.1.4 less 0.1.3, setup/hold\n%-6s %-6s %14s", "corner", "mode", "block" > table
    for (g = 1; g <= 7; g++) printf " %14s", groups[g] > table
    printf "\n" > table
    for (i = 1; i <= count; i++) {
        run = order[i]
        split(run, key, "_")
        other = "0.1.4_" key[2] "_" key[3]
        if (key[1] != "0.1.3" || !(run in good) || !(other in good)) continue
        printf "%-6s %-6s %14s", key[2], key[3], sprintf("%+.3f/%+.3f", slack[other, "setup"] - slack[run, "setup"], slack[other, "hold"] - slack[run, "hold"]) > table
        for (g = 1; g <= 7; g++) {
            if (port[run, g] == "-/-") { printf " %14s", "-/-" > table; continue }
            split(port[run, g], old, "/")
            split(port[other, g], new, "/")
            printf " %14s", sprintf("%+.3f/%+.3f", new[1] - old[1], new[2] - old[2]) > table
        }
        printf "\n" > table
    }
    exit failed
}
endef
export LIB_REVISIONS_AWK

# Collect the runs of a folder into its table: FOLDER RUNS
# The logs are listed by the shell, after the runs, since make expands a
# recipe before its first line runs. Awk reads /dev/null first so that it
# never waits on its input when a folder holds no log.
lib_revisions_table = awk -v runs="$(2)" -v table=$(1)/table.txt "$$LIB_REVISIONS_AWK" /dev/null $$(find $(1) -maxdepth 1 -name '*.log' | sort)

# Check the inputs, then run every combination
lib-revisions:
	@for file in $(LIB_REVISIONS_DB) $(SPEF_SLOW) $(SPEF_FAST) $(TECH)/memories.slow_1p08V_125C.list $(TECH)/memories.fast_1p32V_m55C.list; do \
		test -f $$file || { echo "FAIL: lib revisions: $$file is missing"; exit 1; }; \
	done
	@mkdir -p $(LIB_REVISIONS_DIR)
	@rm -f $(LIB_REVISIONS_DIR)/*.log $(LIB_REVISIONS_DIR)/table.txt
	@echo "lib revisions: $(LIB_REVISIONS_DB), parasitics $(SPEF_SLOW) and $(SPEF_FAST), $(words $(LIB_REVISION_RUNS)) runs, $(LIB_REVISIONS_JOBS) at a time"
	@$(MAKE) --no-print-directory --output-sync=line -j $(LIB_REVISIONS_JOBS) -f $(firstword $(MAKEFILE_LIST)) \
		$(LIB_REVISION_RUNS:%=$(LIB_REVISIONS_DIR)/%.log)
	@{ echo "layout: $(LIB_REVISIONS_DB)"; echo "parasitics: slow $(SPEF_SLOW), fast $(SPEF_FAST)"; \
		echo "derate: $(LIB_REVISIONS_DERATE) early and late"; echo; } > $(LIB_REVISIONS_DIR)/header.txt
	@status=0; $(call lib_revisions_table,$(LIB_REVISIONS_DIR),$(LIB_REVISION_RUNS)) || status=$$?; \
	cat $(LIB_REVISIONS_DIR)/header.txt $(LIB_REVISIONS_DIR)/table.txt > $(LIB_REVISIONS_DIR)/table.tmp; \
	mv $(LIB_REVISIONS_DIR)/table.tmp $(LIB_REVISIONS_DIR)/table.txt; rm -f $(LIB_REVISIONS_DIR)/header.txt; \
	cat $(LIB_REVISIONS_DIR)/table.txt; \
	if [ $$status -ne 0 ]; then echo "FAIL: lib revisions, see $(LIB_REVISIONS_DIR)"; exit 1; fi
	@echo "PASS: setup and hold at least 0 on both cell revisions, both corners and both modes"

# One run with a derate of 25%, which the table must refuse for its setup
# slack
LIB_REVISIONS_BAD := $(LIB_REVISIONS_DIR)/bad
lib-revisions-bad:
	@mkdir -p $(LIB_REVISIONS_BAD)
	@rm -f $(LIB_REVISIONS_BAD)/*.log $(LIB_REVISIONS_BAD)/table.txt
	@$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) LIB_REVISIONS_DERATE=0.25 \
		$(LIB_REVISIONS_BAD)/0.1.3_slow_func.log
	@if $(call lib_revisions_table,$(LIB_REVISIONS_BAD),0.1.3_slow_func) > $(LIB_REVISIONS_BAD)/refusal.txt; then \
		cat $(LIB_REVISIONS_BAD)/refusal.txt; echo "FAIL: the table passed a run derated by 25%"; exit 1; fi
	@cat $(LIB_REVISIONS_BAD)/refusal.txt
	@! grep -q 'no log\|exit status\|ended with status\|did not finish\|no row\|unparsed' $(LIB_REVISIONS_BAD)/refusal.txt \
		|| { echo "FAIL: the table failed the derated run for another reason"; exit 1; }
	@grep -q '^FAIL: lib revisions: 0.1.3 slow func setup slack -[0-9.]* below 0 at ' $(LIB_REVISIONS_BAD)/refusal.txt \
		|| { echo "FAIL: the table did not name the setup slack of the derated run"; exit 1; }
	@echo "PASS: the table refuses the run derated by 25% for its setup slack"
