// -----------------------------------------------------------------------------
// pcc_solver_cordic.sv : serial twelve-step CORDIC for the tap phase
// -----------------------------------------------------------------------------

module pcc_solver_cordic
  import pcc_pkg::*;
(
  input  logic       clk,
  input  logic       rst_n,
  input  logic       load,
  input  tap_t       tap,
  output logic [9:0] phase
);

  // arctan(2^-i) in 1/65536 turn
  function automatic logic [13:0] angle(input logic [3:0] step);
    case (step)
      4'd0:    return 14'd8192;
      4'd1:    return 14'd4836;
      4'd2:    return 14'd2555;
      4'd3:    return 14'd1297;
      4'd4:    return 14'd651;
      4'd5:    return 14'd326;
      4'd6:    return 14'd163;
      4'd7:    return 14'd81;
      4'd8:    return 14'd41;
      4'd9:    return 14'd20;
      4'd10:   return 14'd10;
      default: return 14'd5;
    endcase
  endfunction

  logic               running;
  logic [3:0]         step;
  logic signed [18:0] x;
  logic signed [18:0] y;
  logic signed [16:0] z;
  logic signed [18:0] x_shifted;
  logic signed [18:0] y_shifted;
  logic signed [16:0] z_step;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      running <= 1'b0;
      step    <= '0;
    end else if (load) begin
      running <= 1'b1;
      step    <= '0;
    end else if (running) begin
      step <= step + 4'd1;
      if (step == 4'd11) begin
        running <= 1'b0;
      end
    end
  end

  assign x_shifted = x >>> step;
  assign y_shifted = y >>> step;
  assign z_step    = $signed({3'b0, angle(step)});

  // left half-plane taps start from the opposite vector and half a turn
  always_ff @(posedge clk) begin
    if (load) begin
      if (tap.i < 0) begin
        x <= -19'(tap.i);
        y <= -19'(tap.q);
        z <= 17'sd32768;
      end else begin
        x <= 19'(tap.i);
        y <= 19'(tap.q);
        z <= '0;
      end
    end else if (running) begin
      if (y >= 0) begin
        x <= x + y_shifted;
        y <= y - x_shifted;
        z <= z + z_step;
      end else begin
        x <= x - y_shifted;
        y <= y + x_shifted;
        z <= z - z_step;
      end
    end
  end

  assign phase = 10'((z + 17'sd32) >>> 6);

endmodule
