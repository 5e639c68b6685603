// ============================================================================
// kit_models.vlt: lint waiver for the PDK's simulation models
// ============================================================================

`verilator_config

// The kit's cell and SRAM models are read as they are shipped
lint_off -file "*/libs.ref/*"
