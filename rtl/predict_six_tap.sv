module predict_six_tap #(
  parameter int TAP_WIDTH = 8,
  parameter bit SIGNED_TAPS = 1'b0,
  parameter int SUM_WIDTH = 15,
  parameter int ROUNDING = 0
) (
  input  logic                        clk,
  input  logic [5:0][TAP_WIDTH-1:0]   taps,
  output logic signed [SUM_WIDTH-1:0] sum
);

  localparam int PairWidth = TAP_WIDTH + 1;

  // symmetric pairs
  logic [PairWidth-1:0]        outer;
  logic [PairWidth-1:0]        inner;
  logic [PairWidth-1:0]        centre;
  logic signed [SUM_WIDTH-1:0] outer_wide;
  logic signed [SUM_WIDTH-1:0] inner_wide;
  logic signed [SUM_WIDTH-1:0] centre_wide;

  if (SIGNED_TAPS) begin : g_signed
    always_ff @(posedge clk) begin
      outer <= PairWidth'($signed(taps[0])) + PairWidth'($signed(taps[5]));
      inner <= PairWidth'($signed(taps[1])) + PairWidth'($signed(taps[4]));
      centre <= PairWidth'($signed(taps[2])) + PairWidth'($signed(taps[3]));
    end

    assign outer_wide = SUM_WIDTH'($signed(outer));
    assign inner_wide = SUM_WIDTH'($signed(inner));
    assign centre_wide = SUM_WIDTH'($signed(centre));
  end else begin : g_unsigned
    always_ff @(posedge clk) begin
      outer <= PairWidth'(taps[0]) + PairWidth'(taps[5]);
      inner <= PairWidth'(taps[1]) + PairWidth'(taps[4]);
      centre <= PairWidth'(taps[2]) + PairWidth'(taps[3]);
    end

    assign outer_wide = SUM_WIDTH'(outer);
    assign inner_wide = SUM_WIDTH'(inner);
    assign centre_wide = SUM_WIDTH'(centre);
  end

  // weights 1, -5, 20
  always_ff @(posedge clk) begin
    sum <= outer_wide
         - (inner_wide <<< 2)
         - inner_wide
         + (centre_wide <<< 4)
         + (centre_wide <<< 2)
         + SUM_WIDTH'(ROUNDING);
  end

endmodule
