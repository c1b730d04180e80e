// =============================================================================
// bench.f : file list of the top-level testbench
// =============================================================================

tb/pdcp_ref_model.sv
tb/pdcp_tb_pkg.sv
tb/pdcp_tb.sv
