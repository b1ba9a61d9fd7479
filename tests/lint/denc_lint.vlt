// ============================================================================
// denc_lint.vlt  Lint waivers for the kit cell models
// ============================================================================

`verilator_config

// The kit's own models are linted by the kit, not here
lint_off -file "*/kit_cells.v"
