// Testbench build for a slice of 48 contexts
`define BENCH_CONTEXTS 48
