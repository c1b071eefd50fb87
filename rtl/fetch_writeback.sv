module fetch_writeback (
  input  logic              clk,
  input  logic              rst_n,

  input  logic [7:0][31:4]  luma_base,
  input  logic [7:0][31:4]  chroma_base,
  input  logic [7:0][31:4]  vector_base,
  input  logic [7:0][31:4]  slot_stride,
  input  logic [7:0][15:4]  pair_stride,

  input  logic              wb_valid,
  output logic              wb_ready,
  input  logic [2:0]        wb_channel,
  input  logic [3:0]        wb_slot,
  input  logic [10:0]       wb_number,
  input  logic [5:0]        wb_x,
  input  logic [5:0]        wb_y,
  input  logic [127:0]      wb_record,
  output logic              wb_done,
  output logic              wb_done_error,
  output logic              wb_buffer_free,
  output logic [1:0]        wb_outstanding,

  output logic              buffer_read_valid,
  output logic [5:0]        buffer_read_address,
  input  logic [63:0]       buffer_read_data,

  output logic              address_valid,
  input  logic              address_ready,
  output logic [31:4]       address,
  output logic              address_double,

  output logic              data_valid,
  output logic [127:0]      data,
  output logic              data_last,
  input  logic              data_sent,

  input  logic              response_valid,
  input  logic              response_error,
  output logic              write_error
);

  typedef enum logic [2:0] {
    StateIdle,
    StateMultiply,
    StateLow,
    StateMiddle,
    StateHigh,
    StateAddress,
    StateRun
  } state_t;

  state_t state;

  logic accept;

  assign wb_ready = state == StateIdle && wb_outstanding != 2'd2;
  assign accept = wb_valid && wb_ready;

  // request
  logic [31:4]  luma_plane;
  logic [31:4]  chroma_plane;
  logic [31:4]  vector_plane;
  logic [15:4]  stride;
  logic [10:0]  number;
  logic [5:0]   column;
  logic [127:0] record;

  always_ff @(posedge clk) begin
    if (accept) begin
      luma_plane <= luma_base[wb_channel];
      chroma_plane <= chroma_base[wb_channel];
      vector_plane <= vector_base[wb_channel];
      stride <= pair_stride[wb_channel];
      number <= wb_number;
      column <= wb_x;
      record <= wb_record;
    end
  end

  // slot and row offsets
  logic        slot_busy;
  logic        row_busy;
  logic [31:4] slot_offset;
  logic [17:0] row_offset;

  fetch_multiply #(
    .MULTIPLICAND_WIDTH (28),
    .MULTIPLIER_WIDTH   (4),
    .PRODUCT_WIDTH      (28)
  ) u_slot_offset (
    .clk          (clk),
    .rst_n        (rst_n),
    .start        (accept),
    .multiplicand (slot_stride[wb_channel]),
    .multiplier   (wb_slot),
    .busy         (slot_busy),
    .product      (slot_offset)
  );

  fetch_multiply #(
    .MULTIPLICAND_WIDTH (12),
    .MULTIPLIER_WIDTH   (6),
    .PRODUCT_WIDTH      (18)
  ) u_row_offset (
    .clk          (clk),
    .rst_n        (rst_n),
    .start        (accept),
    .multiplicand (pair_stride[wb_channel]),
    .multiplier   (wb_y),
    .busy         (row_busy),
    .product      (row_offset)
  );

  // burst addresses: 8 luma row pairs, 4 chroma tile rows, the record
  // A two-tile burst whose first tile ends a 4 KB page is sent as two
  // single-beat bursts.
  logic [31:4] luma_start;
  logic [31:4] chroma_start;
  logic [31:4] record_start;
  logic [31:4] burst_address;
  logic [3:0]  burst;
  logic        second_half;
  logic        split;
  logic        address_fire;
  logic        address_done;

  // The start addresses are sums of three or four terms. Carry-save adders
  // bring each to two terms, which are added in three parts over three
  // cycles, because the adders sit behind two levels of carry-save logic.
  function automatic logic [55:0] compress(input logic [27:0] a, input logic [27:0] b, input logic [27:0] c);
    return {(a & b | a & c | b & c) << 1, a ^ b ^ c};
  endfunction

  logic [55:0] luma_partial;
  logic [55:0] luma_terms;
  logic [55:0] chroma_partial;
  logic [55:0] chroma_terms;
  logic [55:0] record_terms;
  logic [10:0] luma_low;
  logic [10:0] chroma_low;
  logic [10:0] record_low;
  logic [9:0]  luma_middle;
  logic [9:0]  chroma_middle;
  logic [9:0]  record_middle;
  logic [2:0]  start_carry;

  assign luma_partial = compress(luma_plane, slot_offset, 28'(row_offset) << 3);
  assign luma_terms = compress(luma_partial[27:0], luma_partial[55:28], {21'd0, column, 1'b0});
  assign chroma_partial = compress(chroma_plane, slot_offset, 28'(row_offset) << 2);
  assign chroma_terms = compress(chroma_partial[27:0], chroma_partial[55:28], {21'd0, column, 1'b0});
  assign record_terms = compress(vector_plane, slot_offset, 28'(number));
  assign luma_low = {1'b0, luma_terms[9:0]} + {1'b0, luma_terms[37:28]};
  assign chroma_low = {1'b0, chroma_terms[9:0]} + {1'b0, chroma_terms[37:28]};
  assign record_low = {1'b0, record_terms[9:0]} + {1'b0, record_terms[37:28]};
  assign luma_middle = {1'b0, luma_terms[18:10]} + {1'b0, luma_terms[46:38]} + 10'(start_carry[0]);
  assign chroma_middle = {1'b0, chroma_terms[18:10]} + {1'b0, chroma_terms[46:38]} + 10'(start_carry[1]);
  assign record_middle = {1'b0, record_terms[18:10]} + {1'b0, record_terms[46:38]} + 10'(start_carry[2]);

  always_ff @(posedge clk) begin
    if (state == StateLow) begin
      luma_start[13:4] <= luma_low[9:0];
      chroma_start[13:4] <= chroma_low[9:0];
      record_start[13:4] <= record_low[9:0];
      start_carry <= {record_low[10], chroma_low[10], luma_low[10]};
    end
    if (state == StateMiddle) begin
      luma_start[22:14] <= luma_middle[8:0];
      chroma_start[22:14] <= chroma_middle[8:0];
      record_start[22:14] <= record_middle[8:0];
      start_carry <= {record_middle[9], chroma_middle[9], luma_middle[9]};
    end
    if (state == StateHigh) begin
      luma_start[31:23] <= luma_terms[27:19] + luma_terms[55:47] + 9'(start_carry[0]);
      chroma_start[31:23] <= chroma_terms[27:19] + chroma_terms[55:47] + 9'(start_carry[1]);
      record_start[31:23] <= record_terms[27:19] + record_terms[55:47] + 9'(start_carry[2]);
    end
  end

  // A stride step adds the low twelve bits first and carries into the rest
  // in the next cycle, in which no burst is sent. The second half of a split
  // burst starts the next page, taken from a register that follows the
  // burst address.
  logic        address_settle;
  logic        address_carry;
  logic [12:0] address_step;
  logic [31:12] page_next;

  assign address_step = {1'b0, burst_address[15:4]} + {1'b0, stride};
  assign split = burst != 4'd12 && burst_address[11:4] == 8'hff;
  assign address_valid = state == StateRun && !address_done && !address_settle;
  assign address = second_half ? {page_next, 8'h00} : burst_address;
  assign address_double = burst != 4'd12 && !split;
  assign address_fire = address_valid && address_ready;

  always_ff @(posedge clk) begin
    page_next <= burst_address[31:12] + 20'd1;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      burst <= '0;
      second_half <= 1'b0;
      address_done <= 1'b0;
    end else if (state == StateAddress) begin
      burst <= '0;
      second_half <= 1'b0;
      address_done <= 1'b0;
    end else if (address_fire) begin
      if (split && !second_half) begin
        second_half <= 1'b1;
      end else begin
        second_half <= 1'b0;
        burst <= burst + 4'd1;
        address_done <= burst == 4'd12;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      address_settle <= 1'b0;
    end else begin
      address_settle <= address_fire && !(split && !second_half) && burst != 4'd7 && burst != 4'd11;
    end
  end

  always_ff @(posedge clk) begin
    if (state == StateAddress) begin
      burst_address <= luma_start;
    end else if (address_settle) begin
      burst_address[31:16] <= burst_address[31:16] + 16'(address_carry);
    end else if (address_fire && !(split && !second_half)) begin
      if (burst == 4'd7) begin
        burst_address <= chroma_start;
      end else if (burst == 4'd11) begin
        burst_address <= record_start;
      end else begin
        burst_address[15:4] <= address_step[11:0];
        address_carry <= address_step[12];
      end
    end
  end

  // output buffer reads
  // Words go out as even row then odd row of each tile, so two reads make
  // one beat. A beat is only started when the write data path has room for
  // it, counting the beats still in the read pipeline.
  logic [5:0] word;
  logic       words_done;
  logic       record_sent;
  logic [1:0] reserved;
  logic       start_beat;
  logic       record_push;
  logic [1:0] read_valid_delay;
  logic [1:0] read_odd_delay;
  logic [1:0] read_final_delay;
  logic [63:0] even_word;
  logic [4:0] pixel_beat;
  logic [7:0] page_offset;
  logic       pixel_push;

  assign start_beat = state == StateRun && !words_done && !word[0] && reserved != 2'd2;
  assign buffer_read_valid = start_beat || (state == StateRun && word[0]);
  assign buffer_read_address = {word[5:2], word[0], word[1]};
  assign record_push = state == StateRun && words_done && !record_sent && reserved != 2'd2
                    && read_valid_delay == 2'b00;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      word <= '0;
      words_done <= 1'b0;
      record_sent <= 1'b0;
      reserved <= '0;
      read_valid_delay <= '0;
      read_odd_delay <= '0;
      read_final_delay <= '0;
    end else begin
      if (state == StateAddress) begin
        word <= '0;
        words_done <= 1'b0;
        record_sent <= 1'b0;
      end else if (buffer_read_valid) begin
        word <= word + 6'd1;
        words_done <= word == 6'd47;
      end
      if (record_push) begin
        record_sent <= 1'b1;
      end
      reserved <= reserved + 2'(start_beat || record_push) - 2'(data_sent);
      read_valid_delay <= {read_valid_delay[0], buffer_read_valid};
      read_odd_delay <= {read_odd_delay[0], word[0]};
      read_final_delay <= {read_final_delay[0], buffer_read_valid && word == 6'd47};
    end
  end

  // the data side follows the page offset of each burst to end split bursts
  // after their first beat
  assign pixel_push = read_valid_delay[1] && read_odd_delay[1];

  always_ff @(posedge clk) begin
    if (state == StateAddress) begin
      pixel_beat <= '0;
      page_offset <= luma_start[11:4];
    end else if (pixel_push) begin
      pixel_beat <= pixel_beat + 5'd1;
      if (pixel_beat == 5'd15) begin
        page_offset <= chroma_start[11:4];
      end else if (pixel_beat[0]) begin
        page_offset <= page_offset + stride[11:4];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (read_valid_delay[1] && !read_odd_delay[1]) begin
      even_word <= buffer_read_data;
    end
  end

  assign data_valid = pixel_push || record_push;
  assign data = record_push ? record : {buffer_read_data, even_word};
  assign data_last = record_push || pixel_beat[0] || page_offset == 8'hff;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      wb_buffer_free <= 1'b0;
    end else begin
      wb_buffer_free <= read_final_delay[1];
    end
  end

  // sequence
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= StateIdle;
    end else begin
      case (state)
        StateIdle: begin
          if (accept) begin
            state <= StateMultiply;
          end
        end
        StateMultiply: begin
          if (!slot_busy && !row_busy) begin
            state <= StateLow;
          end
        end
        StateLow: begin
          state <= StateMiddle;
        end
        StateMiddle: begin
          state <= StateHigh;
        end
        StateHigh: begin
          state <= StateAddress;
        end
        StateAddress: begin
          state <= StateRun;
        end
        default: begin
          if (address_done && record_sent) begin
            state <= StateIdle;
          end
        end
      endcase
    end
  end

  // write responses, in order
  // Each of the two entries counts the bursts of one macroblock that still
  // wait for a response. The number of bursts depends on the page splits,
  // so an entry can only finish once all its bursts have been issued.
  logic       current;
  logic       head;
  logic       tail;
  logic [1:0][4:0] pending;
  logic [1:0] issued;
  logic [1:0] failed;
  logic [4:0] head_pending;
  logic       finish;

  assign head_pending = pending[head] - 5'(response_valid) + 5'(address_fire && current == head);
  assign finish = issued[head] && head_pending == 5'd0 && wb_outstanding != 2'd0;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      current <= 1'b0;
      head <= 1'b0;
      tail <= 1'b0;
      pending <= '0;
      issued <= '0;
      failed <= '0;
      wb_done <= 1'b0;
      wb_done_error <= 1'b0;
      wb_outstanding <= '0;
      write_error <= 1'b0;
    end else begin
      if (accept) begin
        current <= tail;
        tail <= !tail;
        issued[tail] <= 1'b0;
        failed[tail] <= 1'b0;
      end
      if (address_fire) begin
        pending[current] <= pending[current] + 5'd1;
        if (burst == 4'd12) begin
          issued[current] <= 1'b1;
        end
      end
      if (response_valid) begin
        pending[head] <= head_pending;
        failed[head] <= failed[head] || response_error;
      end
      if (finish) begin
        head <= !head;
        issued[head] <= 1'b0;
      end
      wb_done <= finish;
      if (finish) begin
        wb_done_error <= failed[head] || (response_valid && response_error);
      end
      wb_outstanding <= wb_outstanding + 2'(accept) - 2'(finish);
      write_error <= response_valid && response_error;
    end
  end

endmodule
