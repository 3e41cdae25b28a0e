`verilator_config

// With tracing on, the simulator fails internally when it turns testbench variables into locals
// (V3Localize). Public testbench variables stay where they are.
public -module "pompeii_rf_tb" -var "*"
