module mdet_timer #(
  parameter PERIOD = 18,
  parameter STAGES = 6
) (
  input            clk,
  input            rst,
  input            kick,
  input            kick_par,
  output reg       run,
  output reg       par,
  output reg [2:0] stage,
  output reg [5:0] cycle
);

  // a kick puts the timer one cycle ahead of stage 0, in stage 7 at the last cycle
  always @(posedge clk) begin
    if (rst) begin
      run <= 1'b0;
      par <= 1'b0;
      stage <= 3'd0;
      cycle <= 6'd0;
    end else if (kick) begin
      run <= 1'b1;
      par <= kick_par;
      stage <= 3'd7;
      cycle <= PERIOD - 1;
    end else if (run) begin
      if (cycle == PERIOD - 1) begin
        cycle <= 6'd0;
        stage <= stage + 3'd1;
        if (stage == STAGES - 1) begin
          run <= 1'b0;
        end
      end else begin
        cycle <= cycle + 6'd1;
      end
    end
  end

`ifndef SYNTHESIS
  reg reset_seen = 1'b0;

  always @(posedge clk) begin
    if (rst) begin
      reset_seen <= 1'b1;
    end
    if (reset_seen && !rst && kick) begin
      assert (!run || (stage == STAGES - 1 && cycle == PERIOD - 1))
        else $error("%m: detections overlap in one unit");
    end
  end
`endif

endmodule
