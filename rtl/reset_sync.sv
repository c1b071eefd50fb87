module reset_sync (
  input  logic clk,
  input  logic rst_in_n,
  input  logic scan_mode,
  output logic rst_out_n
);

  logic stage;
  logic released;

  always_ff @(posedge clk or negedge rst_in_n) begin
    if (!rst_in_n) begin
      stage <= 1'b0;
      released <= 1'b0;
    end else begin
      stage <= 1'b1;
      released <= stage;
    end
  end

  // a library mux, so that synthesis cannot fold the raw reset into every
  // register's clear: in functional mode only the chain above sees it
  sg13g2_mux2_1 u_bypass (
    .A0(released),
    .A1(rst_in_n),
    .S(scan_mode),
    .X(rst_out_n)
  );

endmodule
