module regfile (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              clk_apb,
  input  logic              rst_apb_n,

  input  logic              apb_psel,
  input  logic              apb_penable,
  input  logic              apb_pwrite,
  input  logic [11:0]       apb_paddr,
  input  logic [31:0]       apb_pwdata,
  output logic [31:0]       apb_prdata,
  output logic              apb_pready,
  output logic              apb_pslverr,
  output logic              apb_irq,

  output logic              enable,
  output logic              stop,
  output logic [5:0]        picture_width,
  output logic [5:0]        picture_height,
  output logic [7:0]        threshold,
  output logic [7:0][31:4]  luma_base,
  output logic [7:0][31:4]  chroma_base,
  output logic [7:0][31:4]  vector_base,
  output logic [7:0][31:4]  slot_stride,
  output logic [7:0][15:4]  pair_stride,
  output logic [7:0][3:0]   slot_count,

  input  logic [6:0]        error_set,
  input  logic              count_temporal,
  input  logic              count_spatial,
  input  logic              count_read_error,
  input  logic              count_write_error,
  input  logic              busy,
  input  logic              picture_open,
  input  logic              concealing,
  input  logic              held
);

  localparam logic [31:0] ID_VALUE = 32'h4543_0100;

  logic             access;
  logic             access_write;
  logic [11:0]      access_address;
  logic [31:0]      access_write_data;
  logic [31:0]      read_data;
  logic             irq_level;

  logic [6:0]       error_status;
  logic [6:0]       irq_enable;
  logic [3:0]       count_event;
  logic [3:0][31:0] count;
  logic [3:0][2:0]  byte_full;
  logic [3:0][3:0]  byte_step;

  logic             write;
  logic             common_page;
  logic             channel_page;
  logic [5:0]       common_index;
  logic [2:0]       channel;
  logic [2:0]       channel_index;
  logic             idle;

  apb_bridge u_apb_bridge (
    .clk_apb(clk_apb),
    .rst_apb_n(rst_apb_n),
    .apb_psel(apb_psel),
    .apb_penable(apb_penable),
    .apb_pwrite(apb_pwrite),
    .apb_paddr(apb_paddr),
    .apb_pwdata(apb_pwdata),
    .apb_prdata(apb_prdata),
    .apb_pready(apb_pready),
    .apb_pslverr(apb_pslverr),
    .apb_irq(apb_irq),
    .clk(clk),
    .rst_n(rst_n),
    .access(access),
    .access_write(access_write),
    .access_address(access_address),
    .access_write_data(access_write_data),
    .read_data(read_data),
    .irq_level(irq_level)
  );

  // address decode
  assign write = access & access_write;
  assign common_page = access_address[11:8] == 4'h0;
  assign channel_page = access_address[11:8] == 4'h1;
  assign common_index = access_address[7:2];
  assign channel = access_address[7:5];
  assign channel_index = access_address[4:2];
  // with STOP set, idle once the blocks in progress and their transactions are done
  assign idle = ~busy & ~held & (stop | ~picture_open & ~concealing);

  // common registers
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      enable <= 1'b0;
      stop <= 1'b0;
      picture_width <= 6'd45;
      picture_height <= 6'd36;
      threshold <= 8'h10;
      irq_enable <= '0;
    end else if (write & common_page) begin
      case (common_index)
        6'h01: begin
          enable <= access_write_data[0];
          stop <= access_write_data[1];
        end
        6'h03: begin
          picture_width <= access_write_data[5:0];
          picture_height <= access_write_data[13:8];
        end
        6'h04: threshold <= access_write_data[7:0];
        6'h06: irq_enable <= access_write_data[6:0];
        default: ;
      endcase
    end
  end

  // error status, set wins over clear
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      error_status <= '0;
    end else begin
      if (write & common_page & (common_index == 6'h05)) begin
        error_status <= (error_status & ~access_write_data[6:0]) | error_set;
      end else begin
        error_status <= error_status | error_set;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      irq_level <= 1'b0;
    end else begin
      irq_level <= |(error_status & irq_enable);
    end
  end

  // event counters, one byte at a time, with registered all-ones flags so
  // that no carry runs further than a byte in one cycle
  assign count_event = {count_write_error, count_read_error, count_spatial, count_temporal};

  always_comb begin
    for (int k = 0; k < 4; k++) begin
      byte_step[k][0] = count_event[k];
      for (int b = 1; b < 4; b++) begin
        byte_step[k][b] = byte_step[k][b-1] & byte_full[k][b-1];
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      count <= '0;
      byte_full <= '0;
    end else begin
      for (int k = 0; k < 4; k++) begin
        for (int b = 0; b < 4; b++) begin
          if (byte_step[k][b]) begin
            count[k][8*b +: 8] <= count[k][8*b +: 8] + 8'd1;
          end
        end
        for (int b = 0; b < 3; b++) begin
          if (byte_step[k][b]) begin
            byte_full[k][b] <= count[k][8*b +: 8] == 8'hFE;
          end
        end
      end
    end
  end

  // channel registers
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      luma_base <= '0;
      chroma_base <= '0;
      vector_base <= '0;
      slot_stride <= '0;
      pair_stride <= '0;
      slot_count <= '0;
    end else if (write & channel_page) begin
      case (channel_index)
        3'd0: luma_base[channel] <= access_write_data[31:4];
        3'd1: chroma_base[channel] <= access_write_data[31:4];
        3'd2: vector_base[channel] <= access_write_data[31:4];
        3'd3: slot_stride[channel] <= access_write_data[31:4];
        3'd4: pair_stride[channel] <= access_write_data[15:4];
        3'd5: slot_count[channel] <= access_write_data[3:0];
        default: ;
      endcase
    end
  end

  // read mux
  always_comb begin
    read_data = '0;
    if (common_page) begin
      case (common_index)
        6'h00: read_data = ID_VALUE;
        6'h01: read_data = {30'd0, stop, enable};
        6'h02: read_data = {29'd0, concealing, picture_open, idle};
        6'h03: read_data = {18'd0, picture_height, 2'd0, picture_width};
        6'h04: read_data = {24'd0, threshold};
        6'h05: read_data = {25'd0, error_status};
        6'h06: read_data = {25'd0, irq_enable};
        6'h08: read_data = count[0];
        6'h09: read_data = count[1];
        6'h0A: read_data = count[2];
        6'h0B: read_data = count[3];
        default: ;
      endcase
    end else if (channel_page) begin
      case (channel_index)
        3'd0: read_data = {luma_base[channel], 4'd0};
        3'd1: read_data = {chroma_base[channel], 4'd0};
        3'd2: read_data = {vector_base[channel], 4'd0};
        3'd3: read_data = {slot_stride[channel], 4'd0};
        3'd4: read_data = {16'd0, pair_stride[channel], 4'd0};
        3'd5: read_data = {28'd0, slot_count[channel]};
        default: ;
      endcase
    end
  end

endmodule
