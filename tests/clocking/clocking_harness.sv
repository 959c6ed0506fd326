// Clock structure of the top
module clocking_harness (
  input  logic clk_core,
  input  logic scan_clk,
  input  logic test_mode,
  input  logic scan_en,
  output logic scan_slot,
  output logic shift_enable,
  output logic root_clk,
  output logic top_clk,
  output logic [3:0] row_clk
);

  logic phase0_enable;
  logic phase1_enable;
  logic phase2_enable;
  logic phase3_enable;
  logic capture_enable;

  // Wired as in fpc_top
  fpc_clk_mux u_clk_mux (
    .clk_core(clk_core),
    .scan_clk(scan_clk),
    .test_mode(test_mode),
    .root_clk(root_clk)
  );

  fpc_test_clock_ctrl u_test_clock_ctrl (
    .clk(root_clk),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .phase0_enable(phase0_enable),
    .phase1_enable(phase1_enable),
    .phase2_enable(phase2_enable),
    .phase3_enable(phase3_enable),
    .capture_enable(capture_enable),
    .shift_enable(shift_enable),
    .scan_slot(scan_slot)
  );

  fpc_clk_tap u_tap_top (
    .clk(root_clk),
    .plain_enable(phase0_enable),
    .inverse_enable(1'b0),
    .tap_clk(top_clk)
  );

  fpc_clk_tap u_tap_row0 (
    .clk(root_clk),
    .plain_enable(phase0_enable),
    .inverse_enable(1'b0),
    .tap_clk(row_clk[0])
  );

  fpc_clk_tap u_tap_row1 (
    .clk(root_clk),
    .plain_enable(capture_enable),
    .inverse_enable(phase1_enable),
    .tap_clk(row_clk[1])
  );

  fpc_clk_tap u_tap_row2 (
    .clk(root_clk),
    .plain_enable(phase2_enable),
    .inverse_enable(1'b0),
    .tap_clk(row_clk[2])
  );

  fpc_clk_tap u_tap_row3 (
    .clk(root_clk),
    .plain_enable(capture_enable),
    .inverse_enable(phase3_enable),
    .tap_clk(row_clk[3])
  );

endmodule
