`verilator_config
// TRACE SCOPE
// The SRAM models are left out, because each write would put a memory word in the trace.
tracing_off -scope "gcr_tb"
tracing_on -scope "gcr_tb.dut*"
tracing_off -scope "gcr_tb.dut*.u_macro*"
