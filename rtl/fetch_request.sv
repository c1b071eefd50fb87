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
  logic [21:0] stride;

  assign stride = 22'(pair_stride[stage_channel]);

  always_comb begin
    plane_base = vector_base[stage_channel];
    if (stage_kind == KindLuma) begin
      plane_base = luma_base[stage_channel];
    end else if (stage_kind != KindVector) begin
      plane_base = chroma_base[stage_channel];
    end
  end

  // Carry-save adders reduce the plane, slot offset, row, step and column
  // terms to two, which the issue adds in two halves. A negative step is
  // taken as its complement with a one in the free low bit of the carries.
  logic [21:0] row_first;
  logic [21:0] row_second;
  logic [7:0]  column_term;
  logic        step_negative;

  always_comb begin
    row_first = (stage_kind == KindLuma) ? 22'(row_offset) << 3 : 22'(row_offset) << 2;
    step_negative = stage_side == SideAbove;
    case (stage_side)
      SideAbove: row_second = ~stride;
      SideLeft,
      SideRight: row_second = '0;
      default:   row_second = (stage_kind == KindLuma) ? stride << 3 : stride << 2;
    endcase
    case (stage_side)
      SideLeft:  column_term = signed'({1'b0, stage_x, 1'b0}) - 8'sd1;
      SideRight: column_term = signed'({1'b0, stage_x, 1'b0}) + 8'sd2;
      default:   column_term = signed'({1'b0, stage_x, 1'b0});
    endcase
    if (stage_kind == KindVector) begin
      row_first = 22'(number_offset);
      column_term = {2'b00, stage_x};
      case (stage_side)
        SideLeft:  row_second = '1;
        SideRight: row_second = 22'd1;
        SideAbove: row_second = ~22'(picture_width);
        default:   row_second = 22'(picture_width);
      endcase
    end
  end

  function automatic logic [55:0] compress(input logic [27:0] a, input logic [27:0] b, input logic [27:0] c);
    return {(a & b | a & c | b & c) << 1, a ^ b ^ c};
  endfunction

  logic [55:0] first_terms;
  logic [55:0] second_terms;
  logic [55:0] address_terms;

  assign first_terms = compress(plane_base, slot_offset, 28'(row_first));
  assign second_terms = compress(first_terms[27:0], first_terms[55:28], 28'(signed'(row_second)));
  assign address_terms = compress(second_terms[27:0], second_terms[55:28], 28'(signed'(column_term)));

  logic               terms_valid;
  logic [31:4]        terms_sum;
  logic [31:4]        terms_carry;
  logic               terms_free;
  logic               terms_single;
  logic               terms_luma;
  logic               terms_double;
  logic [3:0]         terms_count;
  logic [15:4] terms_stride;
  logic [14:0] address_low;
  logic        issue_load;
  logic        issue_loading;
  logic        issue_ready_next;
  logic        issue_settle;
  logic        issue_carry;
  logic [3:0]  issue_count;
  logic [15:4] issue_stride;
  logic        issue_fire;
  logic        issue_pair;
  logic        issue_split;

  // A two-beat read whose first beat ends a 4 KB page goes out as two
  // single reads.
  assign issue_split = issue_pair && issue_address[11:4] == 8'hff;
  assign issue_double = issue_pair && !issue_split;
  assign issue_valid = issue_ready_next && !issue_settle;
  assign issue_fire = issue_valid && issue_ready;
  assign terms_count = terms_single ? 4'd1 : (terms_luma ? 4'd8 : 4'd4);
  assign issue_end = issue_count == 4'd1 && !issue_split;
  assign issue_load = terms_valid && !issue_loading && (!issue_ready_next || (issue_fire && issue_end));
  assign terms_free = !terms_valid || issue_loading;
  assign stage_move = stage_valid && terms_free;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      terms_valid <= 1'b0;
    end else if (stage_move) begin
      terms_valid <= 1'b1;
    end else if (issue_loading) begin
      terms_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (stage_move) begin
      terms_sum <= address_terms[27:0];
      terms_carry <= address_terms[55:28] | 28'(step_negative);
      terms_single <= stage_kind == KindVector || stage_side[1];
      terms_luma <= stage_kind == KindLuma;
      terms_double <= stage_kind != KindVector && stage_side[1];
      terms_stride <= pair_stride[stage_channel];
    end
  end

  assign address_low = {1'b0, terms_sum[17:4]} + {1'b0, terms_carry[17:4]};

  // read issue
  // A step to the next beat adds the low twelve bits first and carries into
  // the rest in the next cycle, in which no read is sent.
  logic [12:0] issue_step;

  assign issue_step = {1'b0, issue_address[15:4]} + (issue_split ? 13'd1 : {1'b0, issue_stride});

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      issue_loading <= 1'b0;
      issue_ready_next <= 1'b0;
      issue_settle <= 1'b0;
    end else begin
      issue_loading <= issue_load;
      if (issue_loading) begin
        issue_ready_next <= 1'b1;
      end else if (issue_fire && issue_end) begin
        issue_ready_next <= 1'b0;
      end
      issue_settle <= issue_fire && !issue_end;
    end
  end

  always_ff @(posedge clk) begin
    if (issue_load) begin
      issue_address[17:4] <= address_low[13:0];
      issue_carry <= address_low[14];
      issue_count <= terms_count;
      issue_pair <= terms_double;
      issue_stride <= terms_stride;
    end else if (issue_loading) begin
      issue_address[31:18] <= terms_sum[31:18] + terms_carry[31:18] + 14'(issue_carry);
    end else if (issue_settle) begin
      issue_address[31:16] <= issue_address[31:16] + 16'(issue_carry);
    end else if (issue_fire) begin
      issue_address[15:4] <= issue_step[11:0];
      issue_carry <= issue_step[12];
      if (issue_split) begin
        issue_pair <= 1'b0;
      end else begin
        issue_count <= issue_count - 4'd1;
      end
    end
  end

endmodule
