module fetch_area (
  input  logic              clk,
  input  logic              rst_n,

  input  logic              luma_failed_valid,
  input  logic [5:0]        luma_failed_pair,
  input  logic [3:0]        luma_failed_column,
  input  logic              chroma_failed_valid,
  input  logic [4:0]        chroma_failed_row,
  input  logic [3:0]        chroma_failed_column,
  input  logic              failed_error,

  input  logic signed [7:0] resident_column_low,
  input  logic signed [7:0] resident_column_high,
  input  logic signed [8:0] resident_row_low,
  input  logic signed [8:0] resident_row_high,
  input  logic              window_waiting,

  input  logic              area_valid,
  output logic              area_ready,
  input  logic [10:2]       area_x,
  input  logic [10:1]       area_y,
  input  logic [9:2]        area_chroma_x,
  input  logic [9:1]        area_chroma_y,
  output logic              area_result_valid,
  output logic              area_resident,
  output logic              area_failed,
  output logic              area_resident_now,
  output logic              window_failed
);

  // failed bits, one a window tile, by tile column
  // They are reset so that the flag over all of them is known before the
  // first window has been written.
  logic [15:0][63:0] luma_failed;
  logic [15:0][31:0] chroma_failed;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      luma_failed <= '0;
      chroma_failed <= '0;
    end else begin
      if (luma_failed_valid) begin
        luma_failed[luma_failed_column][luma_failed_pair] <= failed_error;
      end
      if (chroma_failed_valid) begin
        chroma_failed[chroma_failed_column][chroma_failed_row] <= failed_error;
      end
    end
  end

  assign window_failed = |luma_failed || |chroma_failed;

  assign area_ready = 1'b1;

  // request
  logic              request_valid;
  logic signed [10:2] request_x;
  logic signed [10:1] request_y;
  logic signed [9:2]  request_chroma_x;
  logic signed [9:1]  request_chroma_y;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      request_valid <= 1'b0;
    end else begin
      request_valid <= area_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (area_valid) begin
      request_x <= area_x;
      request_y <= area_y;
      request_chroma_x <= area_chroma_x;
      request_chroma_y <= area_chroma_y;
    end
  end

  // tile ranges in columns and chroma tile rows
  // The luma area spans 11 row pairs and 3 or 4 tile columns, the chroma
  // area 5 tile rows and 3 tile columns. The low bits dropped from the
  // request never carry into the ends, because the area sizes (20 luma
  // samples, 8 chroma pairs) are multiples of the dropped units.
  function automatic logic within_window(input logic signed [10:2] x, input logic signed [10:1] y,
                                  input logic signed [9:2] chroma_x, input logic signed [9:1] chroma_y,
                                  input logic signed [7:0] column_low, input logic signed [7:0] column_high,
                                  input logic signed [8:0] row_low, input logic signed [8:0] row_high);
    logic signed [8:0] luma_column_low;
    logic signed [8:0] luma_column_high;
    logic signed [9:0] luma_row_low;
    logic signed [9:0] luma_row_high;
    logic signed [8:0] chroma_column_low;
    logic signed [8:0] chroma_column_high;
    logic signed [9:0] chroma_row_low;
    logic signed [9:0] chroma_row_high;

    luma_column_low = 9'(x >>> 1);
    luma_column_high = 9'((10'(x) + 10'sd5) >>> 1);
    luma_row_low = 10'(y >>> 1);
    luma_row_high = 10'((11'(y) + 11'sd10) >>> 1);
    chroma_column_low = 9'(chroma_x);
    chroma_column_high = chroma_column_low + 9'sd2;
    chroma_row_low = 10'(chroma_y);
    chroma_row_high = chroma_row_low + 10'sd4;
    return luma_column_low >= 9'(column_low)
        && luma_column_high <= 9'(column_high)
        && chroma_column_low >= 9'(column_low)
        && chroma_column_high <= 9'(column_high)
        && luma_row_low >= 10'(row_low)
        && luma_row_high <= 10'(row_high)
        && chroma_row_low >= 10'(row_low)
        && chroma_row_high <= 10'(row_high);
  endfunction

  // nothing counts as resident while a window request waits for the refill
  logic resident;

  assign resident = !window_waiting
                 && within_window(request_x, request_y, request_chroma_x, request_chroma_y,
                           resident_column_low, resident_column_high, resident_row_low, resident_row_high);

  // the area on the inputs, answered in the same cycle
  assign area_resident_now = !window_waiting
                          && within_window(area_x, area_y, area_chroma_x, area_chroma_y,
                                    resident_column_low, resident_column_high, resident_row_low, resident_row_high);

  // masks in window coordinates
  logic [63:0] luma_row_rotate;
  logic [15:0] luma_column_span;
  logic [15:0] luma_column_rotate;
  logic [31:0] chroma_row_rotate;
  logic [15:0] chroma_column_rotate;

  assign luma_row_rotate = (64'h7ff << request_y[6:1]) | (64'h7ff >> (7'd64 - 7'(request_y[6:1])));
  assign luma_column_span = request_x[2] ? 16'h000f : 16'h0007;
  assign luma_column_rotate = (luma_column_span << request_x[6:3])
                            | (luma_column_span >> (5'd16 - 5'(request_x[6:3])));
  assign chroma_row_rotate = (32'h1f << request_chroma_y[5:1])
                           | (32'h1f >> (6'd32 - 6'(request_chroma_y[5:1])));
  assign chroma_column_rotate = (16'h0007 << request_chroma_x[5:2])
                              | (16'h0007 >> (5'd16 - 5'(request_chroma_x[5:2])));

  logic        mask_valid;
  logic        mask_resident;
  logic [63:0] luma_row_mask;
  logic [15:0] luma_column_mask;
  logic [31:0] chroma_row_mask;
  logic [15:0] chroma_column_mask;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      mask_valid <= 1'b0;
    end else begin
      mask_valid <= request_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (request_valid) begin
      mask_resident <= resident;
      luma_row_mask <= luma_row_rotate;
      luma_column_mask <= luma_column_rotate;
      chroma_row_mask <= chroma_row_rotate;
      chroma_column_mask <= chroma_column_rotate;
    end
  end

  // failed tiles under the masks
  logic [15:0] luma_hit;
  logic [15:0] chroma_hit;

  always_comb begin
    for (int column = 0; column < 16; column++) begin
      luma_hit[column] = |(luma_failed[column] & luma_row_mask);
      chroma_hit[column] = |(chroma_failed[column] & chroma_row_mask);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      area_result_valid <= 1'b0;
      area_resident <= 1'b0;
      area_failed <= 1'b0;
    end else begin
      area_result_valid <= mask_valid;
      if (mask_valid) begin
        area_resident <= mask_resident;
        area_failed <= mask_resident
                    && (|(luma_hit & luma_column_mask) || |(chroma_hit & chroma_column_mask));
      end
    end
  end

endmodule
