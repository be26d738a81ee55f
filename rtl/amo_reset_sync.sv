module amo_reset_sync (
  input  logic clk,
  input  logic reset_in_n,
  output logic reset_out_n
);

  logic stage_first_n;
  logic stage_second_n;

  // the only asynchronous flops of the design
  always_ff @(posedge clk or negedge reset_in_n) begin
    if (!reset_in_n) begin
      stage_first_n <= 1'b0;
      stage_second_n <= 1'b0;
    end else begin
      stage_first_n <= 1'b1;
      stage_second_n <= stage_first_n;
    end
  end

  assign reset_out_n = stage_second_n;

endmodule
