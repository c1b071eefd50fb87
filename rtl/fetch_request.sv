module fetch_request (
  input  logic              clk,
  input  logic              rst_n,

  input  logic [5:0]        picture_width,
  input  logic [7:0][31:4]  luma_base,
  input  logic [7:0][31:4]  chroma_base,
  input  logic [7:0][31:4]  vector_base,
  input  logic [7:0][31:4]  slot_stride,
  input  logic [7:0][15:4]  pair_stride,
  input  logic [7:0][3:0]   slot_count,

  input  logic              rd_req_valid,
  output logic              rd_req_ready,
  input  logic [1:0]        rd_req_kind,
  input  logic [1:0]        rd_req_side,
  input  logic [2:0]        rd_req_channel,
  input  logic [3:0]        rd_req_slot,
  input  logic [5:0]        rd_req_x,
  input  logic [5:0]        rd_req_y,

  input  logic              window_ready,
  output logic              window_start,
  output logic [3:0]        window_reference,
  output logic [31:4]       window_offset,

  input  logic              record_space,
  output logic              record_push,

  output logic              issue_valid,
  input  logic              issue_ready,
  output logic [31:4]       issue_address,
  output logic              issue_double,
  output logic              issue_end
);

  localparam logic [1:0] KindVector = 2'd0;
  localparam logic [1:0] KindLuma = 2'd1;
  localparam logic [1:0] KindWindow = 2'd3;
  localparam logic [1:0] SideLeft = 2'd0;
  localparam logic [1:0] SideRight = 2'd1;
  localparam logic [1:0] SideAbove = 2'd2;

  // channel registers of the request
  logic [31:4] stride_selected;
  logic [15:4] pair_selected;
  logic [3:0]  count_selected;
  logic [3:0]  reference_slot;

  assign stride_selected = slot_stride[rd_req_channel];
  assign pair_selected = pair_stride[rd_req_channel];
  assign count_selected = slot_count[rd_req_channel];
  assign reference_slot = (rd_req_slot == 4'd0) ? count_selected - 4'd1 : rd_req_slot - 4'd1;

  // products of the current picture and macroblock row
  // They are kept with the operands they came from, so a register written
  // between pictures forces a new computation.
  logic        context_valid;
  logic        context_computing;
  logic [2:0]  context_channel;
  logic [3:0]  context_slot;
  logic [5:0]  context_row;
  logic [31:4] context_stride;
  logic [15:4] context_pair;
  logic [5:0]  context_width;
  logic [3:0]  context_count;
  logic        context_match;
  logic        context_start;
  logic        slot_busy;
  logic        reference_busy;
  logic        row_busy;
  logic [31:4] slot_offset;
  logic [31:4] reference_offset;
  logic [28:0] row_products;
  logic [17:0] row_offset;
  logic [10:0] number_offset;
  logic        stage_valid;

  assign context_match = context_valid
                      && context_channel == rd_req_channel
                      && context_slot == rd_req_slot
                      && context_row == rd_req_y
                      && context_stride == stride_selected
                      && context_pair == pair_selected
                      && context_width == picture_width
                      && context_count == count_selected;
  assign context_start = rd_req_valid && !context_match && !context_computing && !stage_valid;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      context_valid <= 1'b0;
      context_computing <= 1'b0;
    end else if (context_start) begin
      context_valid <= 1'b0;
      context_computing <= 1'b1;
    end else if (context_computing && !(slot_busy || reference_busy || row_busy)) begin
      context_valid <= 1'b1;
      context_computing <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (context_start) begin
      context_channel <= rd_req_channel;
      context_slot <= rd_req_slot;
      context_row <= rd_req_y;
      context_stride <= stride_selected;
      context_pair <= pair_selected;
      context_width <= picture_width;
      context_count <= count_selected;
    end
  end

  fetch_multiply #(
    .MULTIPLICAND_WIDTH (28),
    .MULTIPLIER_WIDTH   (4),
    .PRODUCT_WIDTH      (28)
  ) u_slot_offset (
    .clk          (clk),
    .rst_n        (rst_n),
    .start        (context_start),
    .multiplicand (stride_selected),
    .multiplier   (rd_req_slot),
    .busy         (slot_busy),
    .product      (slot_offset)
  );

  fetch_multiply #(
    .MULTIPLICAND_WIDTH (28),
    .MULTIPLIER_WIDTH   (4),
    .PRODUCT_WIDTH      (28)
  ) u_reference_offset (
    .clk          (clk),
    .rst_n        (rst_n),
    .start        (context_start),
    .multiplicand (stride_selected),
    .multiplier   (reference_slot),
    .busy         (reference_busy),
    .product      (reference_offset)
  );

  // One pass gives y times the pair stride in the upper bits and y times the
  // picture width in the lower 11, because y*W stays below 2048.
  fetch_multiply #(
    .MULTIPLICAND_WIDTH (23),
    .MULTIPLIER_WIDTH   (6),
    .PRODUCT_WIDTH      (29)
  ) u_row_offset (
    .clk          (clk),
    .rst_n        (rst_n),
    .start        (context_start),
    .multiplicand ({pair_selected, 5'd0, picture_width}),
    .multiplier   (rd_req_y),
    .busy         (row_busy),
    .product      (row_products)
  );

  assign row_offset = row_products[28:11];
  assign number_offset = row_products[10:0];

  // acceptance
  logic is_window;
  logic accept;

  assign is_window = rd_req_kind == KindWindow;
  assign rd_req_ready = context_match && (is_window ? window_ready : (!stage_valid && record_space));
  assign accept = rd_req_valid && rd_req_ready;
  assign window_start = accept && is_window;
  assign window_reference = reference_slot;
  assign window_offset = reference_offset;
  assign record_push = accept && !is_window;

  // accepted vector and edge request
  logic [1:0] stage_kind;
  logic [1:0] stage_side;
  logic [2:0] stage_channel;
  logic [5:0] stage_x;
  logic       stage_move;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage_valid <= 1'b0;
    end else if (record_push) begin
      stage_valid <= 1'b1;
    end else if (stage_move) begin
      stage_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (record_push) begin
      stage_kind <= rd_req_kind;
      stage_side <= rd_req_side;
      stage_channel <= rd_req_channel;
      stage_x <= rd_req_x;
    end
  end

  // address terms
  logic [31:4] plane_base;
  logic signed [21:0] stride;
  logic signed [21:0] row_shifted;
  logic signed [21:0] row_step;
  logic signed [21:0] number_step;
  logic signed [21:0] row_term;
  logic signed [7:0]  column_term;

  assign stride = 22'(pair_stride[stage_channel]);

  always_comb begin
    plane_base = vector_base[stage_channel];
    if (stage_kind == KindLuma) begin
      plane_base = luma_base[stage_channel];
    end else if (stage_kind != KindVector) begin
      plane_base = chroma_base[stage_channel];
    end
  end

  always_comb begin
    row_shifted = (stage_kind == KindLuma) ? 22'(row_offset) << 3 : 22'(row_offset) << 2;
    case (stage_side)
      SideAbove: row_step = -stride;
      SideLeft,
      SideRight: row_step = '0;
      default:   row_step = (stage_kind == KindLuma) ? stride << 3 : stride << 2;
    endcase
    case (stage_side)
      SideLeft:  number_step = '1;
      SideRight: number_step = 22'sd1;
      SideAbove: number_step = -22'(picture_width);
      default:   number_step = 22'(picture_width);
    endcase
    if (stage_kind == KindVector) begin
      row_term = 22'(number_offset) + 22'(stage_x) + number_step;
      column_term = '0;
    end else begin
      row_term = row_shifted + row_step;
      case (stage_side)
        SideLeft:  column_term = signed'({1'b0, stage_x, 1'b0}) - 8'sd1;
        SideRight: column_term = signed'({1'b0, stage_x, 1'b0}) + 8'sd2;
        default:   column_term = signed'({1'b0, stage_x, 1'b0});
      endcase
    end
  end

  logic               terms_valid;
  logic [31:4]        terms_base;
  logic signed [21:0] terms_row;
  logic signed [7:0]  terms_column;
  logic               terms_single;
  logic               terms_luma;
  logic               terms_double;
  logic [3:0]         terms_count;
  logic [15:4] terms_stride;
  logic        terms_free;
  logic        issue_load;
  logic [3:0]  issue_count;
  logic [15:4] issue_stride;
  logic        issue_fire;
  logic        issue_pair;
  logic        issue_split;

  // A two-beat read whose first beat ends a 4 KB page goes out as two
  // single reads.
  assign issue_split = issue_pair && issue_address[11:4] == 8'hff;
  assign issue_double = issue_pair && !issue_split;
  assign issue_fire = issue_valid && issue_ready;
  assign terms_count = terms_single ? 4'd1 : (terms_luma ? 4'd8 : 4'd4);
  assign issue_end = issue_count == 4'd1 && !issue_split;
  assign issue_load = terms_valid && (!issue_valid || (issue_fire && issue_end));
  assign terms_free = !terms_valid || issue_load;
  assign stage_move = stage_valid && terms_free;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      terms_valid <= 1'b0;
    end else if (stage_move) begin
      terms_valid <= 1'b1;
    end else if (issue_load) begin
      terms_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (stage_move) begin
      terms_base <= plane_base + slot_offset;
      terms_row <= row_term;
      terms_column <= column_term;
      terms_single <= stage_kind == KindVector || stage_side[1];
      terms_luma <= stage_kind == KindLuma;
      terms_double <= stage_kind != KindVector && stage_side[1];
      terms_stride <= pair_stride[stage_channel];
    end
  end

  // read issue
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      issue_valid <= 1'b0;
    end else if (issue_load) begin
      issue_valid <= 1'b1;
    end else if (issue_fire && issue_end) begin
      issue_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (issue_load) begin
      issue_address <= terms_base + 28'(terms_row) + 28'(terms_column);
      issue_count <= terms_count;
      issue_pair <= terms_double;
      issue_stride <= terms_stride;
    end else if (issue_fire && issue_split) begin
      issue_address <= issue_address + 28'd1;
      issue_pair <= 1'b0;
    end else if (issue_fire) begin
      issue_address <= issue_address + 28'(issue_stride);
      issue_count <= issue_count - 4'd1;
    end
  end

endmodule
