# The simulator that builds the benches of tests/run_bench.sh, sourced by it. It takes Verilator's
# options, and its build folder holds files of its own that are never committed.
BENCH_SIMULATOR=(poppy verilate)
