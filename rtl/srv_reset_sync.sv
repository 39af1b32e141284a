// Reset synchronizer for assertion and release, three flops without reset.
module srv_reset_sync (
  input  logic clk,
  input  logic rst_n_in,
  input  logic test_mode,
  output logic rst_n_out,
  output logic sync_rst_n_out
);

  logic stage1_q;
  logic stage2_q;
  logic stage3_q;

  always_ff @(posedge clk) begin
    stage1_q <= rst_n_in;
    stage2_q <= stage1_q;
    stage3_q <= stage2_q;
  end

  // The flops at output ports and SRAM pins clear synchronously, from stage 2, so both clears act at the same
  // edge. They stay cleared until stage 3 has released the rest, so that their first next value never follows a
  // clear that the same edge started. Scan test drives both straight from the pin.
  assign rst_n_out = test_mode ? rst_n_in : stage3_q;
  assign sync_rst_n_out = test_mode ? rst_n_in : stage2_q && stage3_q;

endmodule
