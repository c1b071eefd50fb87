module edge_cache (
  input  logic         clk,
  input  logic         rst_n,

  input  logic         insert_valid,
  output logic         insert_ready,
  input  logic         insert_flush,
  input  logic [17:0]  insert_tag,
  input  logic [18:0]  insert_vector,
  input  logic [511:0] insert_edges,

  input  logic         lookup_valid,
  output logic         lookup_ready,
  input  logic [17:0]  lookup_tag,
  input  logic [1:0]   lookup_edge,

  output logic         lookup_done,
  output logic         lookup_hit,
  output logic [18:0]  lookup_vector,
  output logic         word_valid,
  output logic         word_high,
  output logic [63:0]  word_data
);

  typedef enum logic [2:0] {
    Idle,
    Write,
    Match,
    ReadLow,
    ReadHigh
  } state_t;

  state_t      state;
  logic [2:0]  write_word;
  logic [4:0]  insert_entry;
  logic [17:0] match_tag;
  logic [1:0]  match_edge;
  logic [31:0] hit_line;
  logic [4:0]  hit_entry;

  logic [31:0]       entry_valid;
  logic [31:0][17:0] entry_tag;
  logic [31:0][18:0] entry_vector;

  assign insert_ready = state == Idle;
  assign lookup_ready = state == Idle && !insert_valid;

  // control
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= Idle;
      write_word <= 3'd0;
      insert_entry <= 5'd0;
      entry_valid <= '0;
    end else begin
      case (state)
        Idle: begin
          if (insert_valid && insert_flush) begin
            entry_valid <= '0;
            insert_entry <= 5'd0;
          end else if (insert_valid) begin
            write_word <= 3'd0;
            state <= Write;
          end else if (lookup_valid) begin
            state <= Match;
          end
        end
        Write: begin
          entry_valid[insert_entry] <= 1'b1;
          write_word <= write_word + 3'd1;
          if (write_word == 3'd7) begin
            insert_entry <= insert_entry + 5'd1;
            state <= Idle;
          end
        end
        Match: begin
          state <= ReadLow;
        end
        ReadLow: begin
          state <= hit_line != '0 ? ReadHigh : Idle;
        end
        default: begin
          state <= Idle;
        end
      endcase
    end
  end

  // tags and vectors
  // They are written in the first word cycle, from local state, because
  // the write enable fans out to every entry.
  always_ff @(posedge clk) begin
    if (state == Write && write_word == 3'd0) begin
      entry_tag[insert_entry] <= insert_tag;
      entry_vector[insert_entry] <= insert_vector;
    end
  end

  // tag match
  always_ff @(posedge clk) begin
    if (state == Idle && lookup_valid) begin
      match_tag <= lookup_tag;
      match_edge <= lookup_edge;
    end
    if (state == Match) begin
      for (int i = 0; i < 32; i++)
        hit_line[i] <= entry_valid[i] && entry_tag[i] == match_tag;
    end
  end

  logic [18:0] hit_vector;

  always_comb begin
    hit_entry = 5'd0;
    hit_vector = '0;
    for (int i = 0; i < 32; i++) begin
      if (hit_line[i]) begin
        hit_entry = hit_entry | 5'(i);
        hit_vector = hit_vector | entry_vector[i];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (state == ReadLow)
      lookup_vector <= hit_vector;
  end

  // edge words
  logic        bank_enable;
  logic        bank_write;
  logic [7:0]  bank_address;
  logic [63:0] bank_data;
  logic [63:0] read_data;

  assign bank_write = state == Write;
  assign bank_enable = bank_write || (state == ReadLow && hit_line != '0) || state == ReadHigh;
  assign bank_address = bank_write ? {insert_entry, write_word}
                                   : {hit_entry, match_edge, state == ReadHigh};
  assign bank_data = insert_edges[64*write_word +: 64];

  sram_256x64 u_bank (
    .clk        (clk),
    .enable     (bank_enable),
    .write      (bank_write),
    .address    (bank_address),
    .write_data (bank_data),
    .write_mask ({64{1'b1}}),
    .read_data  (read_data)
  );

  // read results
  // Read data goes straight into the capture register, because the macro's
  // clock-to-output leaves no room for a mux in front of it.
  logic [1:0] read_made;
  logic [1:0] read_high;
  logic       missed;

  always_ff @(posedge clk) begin
    word_data <= read_data;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_made <= 2'b00;
      read_high <= 2'b00;
      missed <= 1'b0;
      lookup_hit <= 1'b0;
    end else begin
      read_made <= {read_made[0], bank_enable && !bank_write};
      read_high <= {read_high[0], state == ReadHigh};
      missed <= state == ReadLow && hit_line == '0;
      if (state == ReadLow)
        lookup_hit <= hit_line != '0;
    end
  end

  assign word_valid = read_made[1];
  assign word_high = read_high[1];
  assign lookup_done = missed || (read_made[1] && read_high[1]);

endmodule
