// ==============================================================================
// activity.vlt
// Trace settings of the activity bench
// ==============================================================================

`verilator_config

// The kit cells inside the clock wrappers need no trace. The SRAM models
// stay traced, because their ports give the macro pin activity.
tracing_off -file "*/checks/cells.v"
