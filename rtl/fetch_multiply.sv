module fetch_multiply #(
  parameter int MULTIPLICAND_WIDTH = 28,
  parameter int MULTIPLIER_WIDTH = 6,
  parameter int PRODUCT_WIDTH = 28
) (
  input  logic                          clk,
  input  logic                          rst_n,
  input  logic                          start,
  input  logic [MULTIPLICAND_WIDTH-1:0] multiplicand,
  input  logic [MULTIPLIER_WIDTH-1:0]   multiplier,
  output logic                          busy,
  output logic [PRODUCT_WIDTH-1:0]      product
);

  localparam int LowWidth = PRODUCT_WIDTH / 2;

  // shift and add, one multiplier bit every two cycles
  // Each add is split into a low and a high half with the carry kept in
  // between, which keeps the wide products to about a 14-bit add a cycle.
  // Busy falls as soon as the remaining multiplier bits are zero, so a small
  // multiplier finishes early.
  logic [MULTIPLIER_WIDTH-1:0] bits;
  logic                        high_half;
  logic                        carry;
  logic [PRODUCT_WIDTH-1:0]    addend;
  logic [LowWidth:0]           low_sum;

  assign busy = |bits;
  assign low_sum = {1'b0, product[LowWidth-1:0]} + {1'b0, addend[LowWidth-1:0]};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bits <= '0;
      high_half <= 1'b0;
    end else if (start) begin
      bits <= multiplier;
      high_half <= 1'b0;
    end else if (busy) begin
      high_half <= !high_half;
      if (high_half) begin
        bits <= bits >> 1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      product <= '0;
      addend <= PRODUCT_WIDTH'(multiplicand);
    end else if (busy && !high_half) begin
      carry <= bits[0] && low_sum[LowWidth];
      if (bits[0]) begin
        product[LowWidth-1:0] <= low_sum[LowWidth-1:0];
      end
    end else if (busy) begin
      if (bits[0]) begin
        product[PRODUCT_WIDTH-1:LowWidth] <= product[PRODUCT_WIDTH-1:LowWidth]
                                           + addend[PRODUCT_WIDTH-1:LowWidth]
                                           + (PRODUCT_WIDTH-LowWidth)'(carry);
      end
      addend <= addend << 1;
    end
  end

endmodule
