# LOCKSTEP SIMULATION
# The simulator's batch mode compiles the sources once and runs one row of
# plusargs at a time from the current folder, one thread a row. Each row
# leaves FOLDER/run-N.log and FOLDER/run-N.status, N counted from 0 in the
# order of ROWS, and the status is the run's exit code or the simulator's
# record of a row that did not end by itself. A failed compile leaves no run
# files, which the verdict counts as failed runs.
# $(call simulate_lockstep,SOURCES,FILE LIST,ROWS,FOLDER,JOBS,TIMEOUT)
define simulate_lockstep
rm -rf $(4)/batch $(4)/run-*
mkdir -p $(4)
poppy batch --plain --lanes $(3) --out $(4)/batch -j $(5) --timeout $(6) --compile-timeout $(6) \
    --seed 1 --threads 1 --build-threads $(5) --top c2d_tb --timescale 1ns/1ps \
    $(foreach model,$(XCHECK_GATE_MODEL) $(XCHECK_SRAM_MODELS),-v $(model)) \
    $(1) -f $(2) > $(4)/simulator.log 2>&1 || tail -3 $(4)/simulator.log
grep -E '^[0-9]+ rows' $(4)/simulator.log || true
if [ -f $(4)/batch/records.txt ]; then \
    while read -r row record; do \
        cat $(4)/batch/rows/$$row/stdout $(4)/batch/rows/$$row/stderr > $(4)/run-$$row.log; \
        case "$$record" in \
            "V EXIT status="*) echo "$${record#V EXIT status=}" > $(4)/run-$$row.status ;; \
            "V NONE "*) echo "$${record#V NONE }" > $(4)/run-$$row.status ;; \
            *) echo "$$record" > $(4)/run-$$row.status ;; \
        esac; \
    done < $(4)/batch/records.txt; \
fi
endef

# Reports of $error and of failed assertions start with this.
SIM_ERROR_PATTERN := ^ERROR:
