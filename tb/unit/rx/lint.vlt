`verilator_config
// The primitive models are behavioural and not linted here
lint_off -file "*tb/models/*"
// Shared CDC cells, linted with their own unit
lint_off -rule GENUNNAMED -file "*rtl/sync_level.sv"
lint_off -rule GENUNNAMED -file "*rtl/reset_sync.sv"
