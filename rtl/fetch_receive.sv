module fetch_receive (
  input  logic          clk,
  input  logic          rst_n,

  input  logic          beat_valid,
  output logic          beat_ready,
  input  logic [127:0]  beat_data,
  input  logic [1:0]    beat_response,
  input  logic          beat_last,

  input  logic          burst_refill,
  input  logic          burst_end,
  output logic          burst_pop,
  input  logic [1:0]    request_kind,
  input  logic [1:0]    request_side,
  output logic          request_pop,

  output logic          refill_take,
  input  logic          refill_chroma,
  input  logic [3:0]    refill_column,
  input  logic [4:0]    refill_row,
  input  logic          refill_odd,
  input  logic          refill_left,
  input  logic          refill_right,
  input  logic          refill_top,
  input  logic          refill_bottom,
  input  logic          refill_first,
  input  logic          refill_unit_end,
  output logic          unit_done,

  output logic          luma_write_valid,
  output logic [3:0]    luma_write_column,
  output logic [5:0]    luma_write_pair,
  output logic          luma_write_two,
  output logic [255:0]  luma_write_data,
  output logic          chroma_write_valid,
  output logic [3:0]    chroma_write_column,
  output logic [5:0]    chroma_write_row,
  output logic [63:0]   chroma_write_data,

  output logic          luma_failed_valid,
  output logic [5:0]    luma_failed_pair,
  output logic [3:0]    luma_failed_column,
  output logic          chroma_failed_valid,
  output logic [4:0]    chroma_failed_row,
  output logic [3:0]    chroma_failed_column,
  output logic          failed_error,

  output logic          rd_rsp_valid,
  output logic [1:0]    rd_rsp_kind,
  output logic [1:0]    rd_rsp_side,
  output logic          rd_rsp_error,
  output logic [127:0]  rd_rsp_data,

  output logic          edge_read_error,
  output logic          refill_read_error,
  output logic          vector_read_error,
  output logic          count_read_error
);

  localparam logic [1:0] KindVector = 2'd0;
  localparam logic [1:0] KindLuma = 2'd1;

  logic chroma_full;
  logic take;
  logic error;
  logic edge_take;

  assign beat_ready = !chroma_full;
  assign take = beat_valid && beat_ready;
  assign error = beat_response != 2'b00;
  assign burst_pop = take && beat_last;
  assign refill_take = take && burst_refill;
  assign edge_take = take && !burst_refill;

  // edge replication
  // Both rows take row 0 above the picture and row 1 below it. Left of the
  // picture every sample is the row's first, right of it the row's last
  // (for chroma the first or last CbCr pair).
  logic [63:0]  even_row;
  logic [63:0]  odd_row;
  logic [127:0] tile;

  always_comb begin
    even_row = refill_bottom ? beat_data[127:64] : beat_data[63:0];
    odd_row = refill_top ? beat_data[63:0] : beat_data[127:64];
    if (refill_left) begin
      even_row = refill_chroma ? {4{even_row[15:0]}} : {8{even_row[7:0]}};
      odd_row = refill_chroma ? {4{odd_row[15:0]}} : {8{odd_row[7:0]}};
    end else if (refill_right) begin
      even_row = refill_chroma ? {4{even_row[63:48]}} : {8{even_row[63:56]}};
      odd_row = refill_chroma ? {4{odd_row[63:48]}} : {8{odd_row[63:56]}};
    end
    tile = {odd_row, even_row};
  end

  // failed bits follow every refill beat
  assign luma_failed_valid = refill_take && !refill_chroma;
  assign luma_failed_pair = {refill_row, refill_odd};
  assign luma_failed_column = refill_column;
  assign chroma_failed_valid = refill_take && refill_chroma;
  assign chroma_failed_row = refill_row;
  assign chroma_failed_column = refill_column;
  assign failed_error = error;

  // luma, two tiles of a row pair a write
  // The first tile waits in the low half of the write data, which the
  // window ignores until the second tile raises the valid.
  logic luma_take;

  assign luma_take = refill_take && !refill_chroma;
  assign luma_write_two = 1'b1;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      luma_write_valid <= 1'b0;
    end else begin
      luma_write_valid <= luma_take && !refill_first;
    end
  end

  always_ff @(posedge clk) begin
    if (luma_take && refill_first) begin
      luma_write_column <= refill_column;
      luma_write_data[127:0] <= tile;
    end
    if (luma_take && !refill_first) begin
      luma_write_pair <= {refill_row, refill_odd};
      luma_write_data[255:128] <= tile;
    end
  end

  // chroma, one tile row a write
  // The queue holds a half chroma row of a wide strip, whose eight tiles
  // arrive in eight beats but take sixteen cycles to write.
  logic         chroma_empty;
  logic         chroma_pop;
  logic         drain_odd;
  logic [137:0] chroma_head;

  fetch_fifo #(
    .WIDTH         (138),
    .ADDRESS_WIDTH (3)
  ) u_chroma_queue (
    .clk       (clk),
    .rst_n     (rst_n),
    .push      (refill_take && refill_chroma),
    .push_data ({refill_unit_end, refill_row, refill_column, tile}),
    .pop       (chroma_pop),
    .head      (chroma_head),
    .empty     (chroma_empty),
    .full      (chroma_full)
  );

  assign chroma_pop = !chroma_empty && drain_odd;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      drain_odd <= 1'b0;
      chroma_write_valid <= 1'b0;
      unit_done <= 1'b0;
    end else begin
      if (!chroma_empty) begin
        drain_odd <= !drain_odd;
      end
      chroma_write_valid <= !chroma_empty;
      unit_done <= chroma_pop && chroma_head[137];
    end
  end

  always_ff @(posedge clk) begin
    if (!chroma_empty) begin
      chroma_write_column <= chroma_head[131:128];
      chroma_write_row <= {chroma_head[136:132], drain_odd};
      chroma_write_data <= drain_odd ? chroma_head[127:64] : chroma_head[63:0];
    end
  end

  // edge assembly
  // Rows shift in from the top of the response and columns two samples at
  // a time, so the first beat ends in the lowest bytes. The response data is
  // the assembly register itself, which holds for the cycle of the pulse.
  logic [63:0]  luma_row;
  logic [15:0]  luma_column;
  logic [63:0]  chroma_row;
  logic [31:0]  cb_row;
  logic [31:0]  cr_row;
  logic [15:0]  cb_column;
  logic [15:0]  cr_column;
  logic [127:0] assembly;
  logic [127:0] assembly_next;
  logic         assembly_error;

  assign luma_row = request_side[0] ? beat_data[63:0] : beat_data[127:64];
  assign luma_column = request_side[0] ? {beat_data[71:64], beat_data[7:0]}
                                       : {beat_data[127:120], beat_data[63:56]};
  assign chroma_row = request_side[0] ? beat_data[63:0] : beat_data[127:64];
  assign cb_column = request_side[0] ? {beat_data[71:64], beat_data[7:0]}
                                     : {beat_data[119:112], beat_data[55:48]};
  assign cr_column = request_side[0] ? {beat_data[79:72], beat_data[15:8]}
                                     : {beat_data[127:120], beat_data[63:56]};

  always_comb begin
    for (int i = 0; i < 4; i++) begin
      cb_row[8*i +: 8] = chroma_row[16*i +: 8];
      cr_row[8*i +: 8] = chroma_row[16*i + 8 +: 8];
    end
  end

  always_comb begin
    if (request_kind == KindVector) begin
      assembly_next = beat_data;
    end else if (request_kind == KindLuma) begin
      assembly_next = request_side[1] ? {luma_row, assembly[127:64]} : {luma_column, assembly[127:16]};
    end else if (request_side[1]) begin
      assembly_next = {cr_row, assembly[127:96], cb_row, assembly[63:32]};
    end else begin
      assembly_next = {cr_column, assembly[127:80], cb_column, assembly[63:16]};
    end
  end

  assign request_pop = edge_take && beat_last && burst_end;
  assign rd_rsp_data = assembly;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      assembly_error <= 1'b0;
      rd_rsp_valid <= 1'b0;
    end else begin
      if (edge_take) begin
        assembly_error <= !request_pop && (assembly_error || error);
      end
      rd_rsp_valid <= request_pop;
    end
  end

  always_ff @(posedge clk) begin
    if (edge_take) begin
      assembly <= assembly_next;
    end
    if (request_pop) begin
      rd_rsp_kind <= request_kind;
      rd_rsp_side <= request_side;
      rd_rsp_error <= assembly_error || error;
    end
  end

  // error events
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      edge_read_error <= 1'b0;
      refill_read_error <= 1'b0;
      vector_read_error <= 1'b0;
      count_read_error <= 1'b0;
    end else begin
      edge_read_error <= edge_take && error && request_kind != KindVector;
      refill_read_error <= refill_take && error;
      vector_read_error <= edge_take && error && request_kind == KindVector;
      count_read_error <= take && error;
    end
  end

endmodule
