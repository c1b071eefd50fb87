module output_buffer (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        predict_write_valid,
  input  logic [5:0]  predict_write_address,
  input  logic [63:0] predict_write_data,

  input  logic        chroma_write_valid,
  input  logic [5:0]  chroma_write_address,
  input  logic [63:0] chroma_write_data,

  input  logic        spatial_write_valid,
  input  logic [5:0]  spatial_write_address,
  input  logic [63:0] spatial_write_data,

  input  logic        read_valid,
  input  logic [5:0]  read_address,
  output logic [63:0] read_data
);

  logic        write_pending;
  logic [5:0]  write_address_q;
  logic [63:0] write_data_q;
  logic [63:0] macro_data;

  // merge writers
  // the merged write is registered beside the macro, because spatial sits
  // on the far side of the core
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_pending <= 1'b0;
    end else begin
      write_pending <= predict_write_valid | chroma_write_valid | spatial_write_valid;
    end
  end

  always_ff @(posedge clk) begin
    write_address_q <= ({6{predict_write_valid}} & predict_write_address)
                     | ({6{chroma_write_valid}} & chroma_write_address)
                     | ({6{spatial_write_valid}} & spatial_write_address);
    write_data_q    <= ({64{predict_write_valid}} & predict_write_data)
                     | ({64{chroma_write_valid}} & chroma_write_data)
                     | ({64{spatial_write_valid}} & spatial_write_data);
  end

  // macro
  // reads skip the input register to keep the two-edge latency
  sram_64x64 u_bank (
    .clk        (clk),
    .enable     (write_pending | read_valid),
    .write      (write_pending),
    .address    (write_pending ? write_address_q : read_address),
    .write_data (write_data_q),
    .write_mask ({64{1'b1}}),
    .read_data  (macro_data)
  );

  // capture at the pins
  always_ff @(posedge clk) begin
    read_data <= macro_data;
  end

endmodule
