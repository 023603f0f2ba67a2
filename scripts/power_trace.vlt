`verilator_config
// Leave the kit models' insides out of the trace
tracing_off -file "*/sg13g2_io.v"
tracing_off -file "*/RM_IHPSG13_*"
