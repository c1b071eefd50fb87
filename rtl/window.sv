module window (
  input  logic                 clk,

  input  logic                 luma_write_valid,
  input  logic [3:0]           luma_write_column,
  input  logic [5:0]           luma_write_pair,
  input  logic                 luma_write_two,
  input  logic [255:0]         luma_write_data,

  input  logic                 chroma_write_valid,
  input  logic [3:0]           chroma_write_column,
  input  logic [5:0]           chroma_write_row,
  input  logic [63:0]          chroma_write_data,

  input  logic [7:0]           luma_read_enable,
  input  logic [7:0][7:0]      luma_read_address,
  output logic [7:0][63:0]     luma_read_data,
  output logic                 luma_read_granted,

  input  logic [3:0]           chroma_read_enable,
  input  logic [3:0][7:0]      chroma_read_address,
  output logic [3:0][63:0]     chroma_read_data,
  output logic                 chroma_read_granted
);

  // second tile of a luma write
  logic [3:0] luma_next_column;

  assign luma_next_column = luma_write_column + 4'd1;

  // cb and cr of a chroma tile row, each placed in both halves
  logic [31:0] chroma_cb;
  logic [31:0] chroma_cr;

  always_comb begin
    for (int i = 0; i < 4; i++) begin
      chroma_cb[8*i +: 8] = chroma_write_data[16*i +: 8];
      chroma_cr[8*i +: 8] = chroma_write_data[16*i + 8 +: 8];
    end
  end

  assign luma_read_granted = ~luma_write_valid;
  assign chroma_read_granted = ~chroma_write_valid;

  // luma banks
  for (genvar bank = 0; bank < 8; bank++) begin : g_luma
    localparam int Parity = bank / 4;
    localparam int Group = bank % 4;

    logic        first_hit;
    logic        second_hit;
    logic        write_hit;
    logic [1:0]  write_column;
    logic [63:0] write_row;
    logic        enable;
    logic [7:0]  address;
    logic [63:0] macro_data;

    assign first_hit = luma_write_column[1:0] == 2'(Group);
    assign second_hit = luma_write_two && luma_next_column[1:0] == 2'(Group);
    assign write_hit = luma_write_valid && (first_hit || second_hit);
    assign write_column = first_hit ? luma_write_column[3:2] : luma_next_column[3:2];
    assign write_row = first_hit ? luma_write_data[64*Parity +: 64]
                                 : luma_write_data[128 + 64*Parity +: 64];
    assign enable = write_hit || (luma_read_enable[bank] && !luma_write_valid);
    assign address = luma_write_valid ? {luma_write_pair, write_column}
                                      : luma_read_address[bank];

    sram_256x64 u_bank (
      .clk        (clk),
      .enable     (enable),
      .write      (luma_write_valid),
      .address    (address),
      .write_data (write_row),
      .write_mask ({64{1'b1}}),
      .read_data  (macro_data)
    );

    // capture at the macro pins
    always_ff @(posedge clk) begin
      luma_read_data[bank] <= macro_data;
    end
  end

  // chroma banks
  for (genvar bank = 0; bank < 4; bank++) begin : g_chroma
    localparam int Plane = bank / 2;
    localparam int GroupParity = bank % 2;

    logic        write_hit;
    logic        enable;
    logic [7:0]  address;
    logic [63:0] write_mask;
    logic [63:0] macro_data;

    assign write_hit = chroma_write_valid && chroma_write_column[1] == 1'(GroupParity);
    assign enable = write_hit || (chroma_read_enable[bank] && !chroma_write_valid);
    assign address = chroma_write_valid ? {chroma_write_row, chroma_write_column[3:2]}
                                        : chroma_read_address[bank];
    assign write_mask = chroma_write_column[0] ? {{32{1'b1}}, 32'd0} : {32'd0, {32{1'b1}}};

    sram_256x64 u_bank (
      .clk        (clk),
      .enable     (enable),
      .write      (chroma_write_valid),
      .address    (address),
      .write_data (Plane == 0 ? {chroma_cb, chroma_cb} : {chroma_cr, chroma_cr}),
      .write_mask (write_mask),
      .read_data  (macro_data)
    );

    always_ff @(posedge clk) begin
      chroma_read_data[bank] <= macro_data;
    end
  end

endmodule
