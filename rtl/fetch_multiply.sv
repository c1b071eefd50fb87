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

  // shift and add, one multiplier bit a cycle
  // Busy falls as soon as the remaining multiplier bits are zero, so a small
  // multiplier finishes early.
  logic [MULTIPLIER_WIDTH-1:0] bits;
  logic [PRODUCT_WIDTH-1:0]    addend;

  assign busy = |bits;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bits <= '0;
    end else if (start) begin
      bits <= multiplier;
    end else begin
      bits <= bits >> 1;
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      product <= '0;
      addend <= PRODUCT_WIDTH'(multiplicand);
    end else if (busy) begin
      if (bits[0]) begin
        product <= product + addend;
      end
      addend <= addend << 1;
    end
  end

endmodule
