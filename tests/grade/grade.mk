GRADE_BENCH_BUILD ?= build/grade_bench
GRADE_BENCH_TREE = $(GRADE_BENCH_BUILD)/tree
GRADE_BENCH_RUNS = +test=workload,+case=workload_98m +test=workload
GRADE_BENCH_FLAGS ?=

# keep the including makefile's default goal, since this file may be read before its first target
grade_bench_goal := $(.DEFAULT_GOAL)

# the testbench at the 98.304 MHz grade's period: the sustained workload with mode D strobes at the product's
# spacing, then the testbench's own workload run; GRADE_BENCH_FLAGS go to the generator (--spacing, --period-ns)
.PHONY: grade-bench
grade-bench:
	python3 tests/grade/grade_bench.py --tree $(GRADE_BENCH_TREE) $(GRADE_BENCH_FLAGS)
	rm -f $(GRADE_BENCH_TREE)/build/tb/test=*.log
	$(GRADE_BENCH_TREE)/tools/bench.sh verilator $(GRADE_BENCH_RUNS); status=$$?; \
	    for log in $(GRADE_BENCH_TREE)/build/tb/test=*.log; do \
	        echo "$$(basename $$log .log):"; grep -E '^FIGURE|Verilator: cpu|^BENCH' $$log | sed 's/^/    /'; \
	    done; exit $$status

.DEFAULT_GOAL := $(grade_bench_goal)
