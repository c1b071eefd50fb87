module skid_buffer #(
  parameter int WIDTH = 32
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             accept,
  input  logic             s_valid,
  output logic             s_ready,
  input  logic [WIDTH-1:0] s_data,
  output logic             m_valid,
  input  logic             m_ready,
  output logic [WIDTH-1:0] m_data
);

  logic             skid_valid;
  logic [WIDTH-1:0] skid_data;
  logic             push;
  logic             main_free;
  logic             skid_valid_next;

  assign push = s_valid & s_ready;
  assign main_free = ~m_valid | m_ready;

  always_comb begin
    skid_valid_next = skid_valid;
    if (main_free) begin
      skid_valid_next = 1'b0;
      if (skid_valid) begin
        skid_valid_next = push;
      end
    end else if (push) begin
      skid_valid_next = 1'b1;
    end
  end

  // control
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      m_valid <= 1'b0;
      skid_valid <= 1'b0;
      s_ready <= 1'b0;
    end else begin
      if (main_free) begin
        m_valid <= skid_valid | push;
      end
      skid_valid <= skid_valid_next;
      s_ready <= accept & ~skid_valid_next;
    end
  end

  // data registers load whenever they are free, whether or not a transfer
  // comes, to keep s_valid off their enables
  always_ff @(posedge clk) begin
    if (main_free) begin
      m_data <= skid_valid ? skid_data : s_data;
    end
    if (s_ready) begin
      skid_data <= s_data;
    end
  end

endmodule
