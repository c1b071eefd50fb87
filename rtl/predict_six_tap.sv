module predict_six_tap #(
  parameter int INPUT_WIDTH = 9,
  parameter int OUTPUT_WIDTH = 15,
  parameter int ROUNDING = 0
) (
  input  logic                           clk,
  input  logic [5:0][INPUT_WIDTH-1:0]    taps,
  output logic signed [OUTPUT_WIDTH-1:0] sum
);

  localparam int PairWidth = INPUT_WIDTH + 1;

  // symmetric pairs
  logic signed [PairWidth-1:0] outer;
  logic signed [PairWidth-1:0] inner;
  logic signed [PairWidth-1:0] centre;

  always_ff @(posedge clk) begin
    outer <= PairWidth'($signed(taps[0])) + PairWidth'($signed(taps[5]));
    inner <= PairWidth'($signed(taps[1])) + PairWidth'($signed(taps[4]));
    centre <= PairWidth'($signed(taps[2])) + PairWidth'($signed(taps[3]));
  end

  // weights 1, -5, 20
  logic signed [OUTPUT_WIDTH-1:0] outer_wide;
  logic signed [OUTPUT_WIDTH-1:0] inner_wide;
  logic signed [OUTPUT_WIDTH-1:0] centre_wide;

  assign outer_wide = OUTPUT_WIDTH'(outer);
  assign inner_wide = OUTPUT_WIDTH'(inner);
  assign centre_wide = OUTPUT_WIDTH'(centre);

  always_ff @(posedge clk) begin
    sum <= outer_wide
         - (inner_wide <<< 2)
         - inner_wide
         + (centre_wide <<< 4)
         + (centre_wide <<< 2)
         + OUTPUT_WIDTH'(ROUNDING);
  end

endmodule
