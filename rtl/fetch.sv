module fetch (
  input  logic              clk,
  input  logic              rst_n,

  input  logic [5:0]        picture_width,
  input  logic [5:0]        picture_height,
  input  logic [7:0][31:4]  luma_base,
  input  logic [7:0][31:4]  chroma_base,
  input  logic [7:0][31:4]  vector_base,
  input  logic [7:0][31:4]  slot_stride,
  input  logic [7:0][15:4]  pair_stride,
  input  logic [7:0][3:0]   slot_count,

  output logic [31:0]       m_axi_araddr,
  output logic [7:0]        m_axi_arlen,
  output logic [3:0]        m_axi_arcache,
  output logic [2:0]        m_axi_arprot,
  output logic [3:0]        m_axi_arqos,
  output logic              m_axi_arvalid,
  input  logic              m_axi_arready,
  input  logic [127:0]      m_axi_rdata,
  input  logic [1:0]        m_axi_rresp,
  input  logic              m_axi_rlast,
  input  logic              m_axi_rvalid,
  output logic              m_axi_rready,
  output logic [31:0]       m_axi_awaddr,
  output logic [7:0]        m_axi_awlen,
  output logic [3:0]        m_axi_awcache,
  output logic [2:0]        m_axi_awprot,
  output logic [3:0]        m_axi_awqos,
  output logic              m_axi_awvalid,
  input  logic              m_axi_awready,
  output logic [127:0]      m_axi_wdata,
  output logic              m_axi_wlast,
  output logic              m_axi_wvalid,
  input  logic              m_axi_wready,
  input  logic [1:0]        m_axi_bresp,
  input  logic              m_axi_bvalid,
  output logic              m_axi_bready,

  input  logic              rd_req_valid,
  output logic              rd_req_ready,
  input  logic [1:0]        rd_req_kind,
  input  logic [1:0]        rd_req_side,
  input  logic [2:0]        rd_req_channel,
  input  logic [3:0]        rd_req_slot,
  input  logic [5:0]        rd_req_x,
  input  logic [5:0]        rd_req_y,
  input  logic              rd_req_new_picture,
  output logic              rd_rsp_valid,
  output logic [1:0]        rd_rsp_kind,
  output logic [1:0]        rd_rsp_side,
  output logic              rd_rsp_error,
  output logic [127:0]      rd_rsp_data,
  input  logic              window_release,

  input  logic              area_valid,
  output logic              area_ready,
  input  logic [10:0]       area_x,
  input  logic [10:0]       area_y,
  input  logic [9:0]        area_chroma_x,
  input  logic [9:0]        area_chroma_y,
  output logic              area_result_valid,
  output logic              area_resident,
  output logic              area_failed,
  output logic              area_resident_now,
  output logic              window_failed,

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

  output logic              luma_write_valid,
  output logic [3:0]        luma_write_column,
  output logic [5:0]        luma_write_pair,
  output logic              luma_write_two,
  output logic [255:0]      luma_write_data,
  output logic              chroma_write_valid,
  output logic [3:0]        chroma_write_column,
  output logic [5:0]        chroma_write_row,
  output logic [63:0]       chroma_write_data,

  output logic              buffer_read_valid,
  output logic [5:0]        buffer_read_address,
  input  logic [63:0]       buffer_read_data,

  output logic              edge_read_error,
  output logic              refill_read_error,
  output logic              vector_read_error,
  output logic              write_error,
  output logic              count_read_error,
  output logic              count_write_error,
  output logic              fetch_busy
);

  // fixed attributes: normal non-cacheable bufferable, unprivileged secure
  // data, no priority
  assign m_axi_arcache = 4'b0011;
  assign m_axi_arprot = 3'b000;
  assign m_axi_arqos = 4'b0000;
  assign m_axi_awcache = 4'b0011;
  assign m_axi_awprot = 3'b000;
  assign m_axi_awqos = 4'b0000;

  // vector and edge requests
  logic        window_ready;
  logic        window_start;
  logic [3:0]  window_reference;
  logic [31:4] window_offset;
  logic        record_space;
  logic        record_push;
  logic        request_issue_valid;
  logic        request_issue_ready;
  logic [31:4] request_issue_address;
  logic        request_issue_double;
  logic        request_issue_end;

  fetch_request u_request (
    .clk              (clk),
    .rst_n            (rst_n),
    .picture_width    (picture_width),
    .luma_base        (luma_base),
    .chroma_base      (chroma_base),
    .vector_base      (vector_base),
    .slot_stride      (slot_stride),
    .pair_stride      (pair_stride),
    .slot_count       (slot_count),
    .rd_req_valid     (rd_req_valid),
    .rd_req_ready     (rd_req_ready),
    .rd_req_kind      (rd_req_kind),
    .rd_req_side      (rd_req_side),
    .rd_req_channel   (rd_req_channel),
    .rd_req_slot      (rd_req_slot),
    .rd_req_x         (rd_req_x),
    .rd_req_y         (rd_req_y),
    .window_ready     (window_ready),
    .window_start     (window_start),
    .window_reference (window_reference),
    .window_offset    (window_offset),
    .record_space     (record_space),
    .record_push      (record_push),
    .issue_valid      (request_issue_valid),
    .issue_ready      (request_issue_ready),
    .issue_address    (request_issue_address),
    .issue_double     (request_issue_double),
    .issue_end        (request_issue_end)
  );

  // window refill
  logic              window_waiting;
  logic              refill_active;
  logic              refill_issue_valid;
  logic              refill_issue_ready;
  logic [31:4]       refill_issue_address;
  logic [3:0]        refill_issue_length;
  logic              refill_take;
  logic              refill_chroma;
  logic [3:0]        refill_column;
  logic [4:0]        refill_row;
  logic              refill_odd;
  logic              refill_left;
  logic              refill_right;
  logic              refill_top;
  logic              refill_bottom;
  logic              refill_first;
  logic              refill_unit_end;
  logic              unit_done;
  logic signed [7:0] resident_column_low;
  logic signed [7:0] resident_column_high;
  logic signed [8:0] resident_row_low;
  logic signed [8:0] resident_row_high;

  fetch_refill u_refill (
    .clk                  (clk),
    .rst_n                (rst_n),
    .picture_width        (picture_width),
    .picture_height       (picture_height),
    .luma_base            (luma_base),
    .chroma_base          (chroma_base),
    .pair_stride          (pair_stride),
    .window_start         (window_start),
    .window_x             (rd_req_x),
    .window_y             (rd_req_y),
    .window_channel       (rd_req_channel),
    .window_reference     (window_reference),
    .window_offset        (window_offset),
    .window_new_picture   (rd_req_new_picture),
    .window_ready         (window_ready),
    .window_waiting       (window_waiting),
    .refill_active        (refill_active),
    .window_release       (window_release),
    .issue_valid          (refill_issue_valid),
    .issue_ready          (refill_issue_ready),
    .issue_address        (refill_issue_address),
    .issue_length         (refill_issue_length),
    .beat_take            (refill_take),
    .beat_chroma          (refill_chroma),
    .beat_column          (refill_column),
    .beat_row             (refill_row),
    .beat_odd             (refill_odd),
    .beat_left            (refill_left),
    .beat_right           (refill_right),
    .beat_top             (refill_top),
    .beat_bottom          (refill_bottom),
    .beat_first           (refill_first),
    .beat_unit_end        (refill_unit_end),
    .unit_done            (unit_done),
    .resident_column_low  (resident_column_low),
    .resident_column_high (resident_column_high),
    .resident_row_low     (resident_row_low),
    .resident_row_high    (resident_row_high)
  );

  // read address channel
  // Vector and edge reads go ahead of strip reads. Every read is recorded
  // in the tracker, which bounds the reads in flight at 64.
  logic        tracker_full;
  logic        tracker_empty;
  logic [1:0]  tracker_head;
  logic        tracker_pop;
  logic        read_select;
  logic        read_valid;
  logic        read_ready;
  logic        read_skid_ready;
  logic [31:0] read_command;
  logic [31:0] read_port;

  assign read_select = request_issue_valid;
  assign read_valid = (request_issue_valid || refill_issue_valid) && !tracker_full;
  assign read_ready = read_skid_ready && !tracker_full;
  assign request_issue_ready = read_ready;
  assign refill_issue_ready = read_ready && !request_issue_valid;
  assign read_command = read_select ? {request_issue_address, 3'd0, request_issue_double}
                                    : {refill_issue_address, refill_issue_length};

  skid_buffer #(
    .WIDTH (32)
  ) u_read_address (
    .clk     (clk),
    .rst_n   (rst_n),
    .accept  (1'b1),
    .s_valid (read_valid),
    .s_ready (read_skid_ready),
    .s_data  (read_command),
    .m_valid (m_axi_arvalid),
    .m_ready (m_axi_arready),
    .m_data  (read_port)
  );

  assign m_axi_araddr = {read_port[31:4], 4'd0};
  assign m_axi_arlen = {4'd0, read_port[3:0]};

  fetch_fifo #(
    .WIDTH         (2),
    .ADDRESS_WIDTH (6)
  ) u_tracker (
    .clk       (clk),
    .rst_n     (rst_n),
    .push      (read_valid && read_skid_ready),
    .push_data ({!read_select, read_select && request_issue_end}),
    .pop       (tracker_pop),
    .head      (tracker_head),
    .empty     (tracker_empty),
    .full      (tracker_full)
  );

  // vector and edge requests in flight, for the responses
  logic       record_full;
  logic [3:0] record_head;
  logic       record_pop;

  fetch_fifo #(
    .WIDTH         (4),
    .ADDRESS_WIDTH (4)
  ) u_records (
    .clk       (clk),
    .rst_n     (rst_n),
    .push      (record_push),
    .push_data ({rd_req_kind, rd_req_side}),
    .pop       (record_pop),
    .head      (record_head),
    .empty     (),
    .full      (record_full)
  );

  assign record_space = !record_full;

  // read data channel
  logic         beat_valid;
  logic         beat_ready;
  logic [130:0] beat;

  skid_buffer #(
    .WIDTH (131)
  ) u_read_data (
    .clk     (clk),
    .rst_n   (rst_n),
    .accept  (1'b1),
    .s_valid (m_axi_rvalid),
    .s_ready (m_axi_rready),
    .s_data  ({m_axi_rdata, m_axi_rresp, m_axi_rlast}),
    .m_valid (beat_valid),
    .m_ready (beat_ready),
    .m_data  (beat)
  );

  logic luma_failed_valid;
  logic [5:0] luma_failed_pair;
  logic [3:0] luma_failed_column;
  logic chroma_failed_valid;
  logic [4:0] chroma_failed_row;
  logic [3:0] chroma_failed_column;
  logic failed_error;

  fetch_receive u_receive (
    .clk                  (clk),
    .rst_n                (rst_n),
    .beat_valid           (beat_valid),
    .beat_ready           (beat_ready),
    .beat_data            (beat[130:3]),
    .beat_response        (beat[2:1]),
    .beat_last            (beat[0]),
    .burst_refill         (tracker_head[1]),
    .burst_end            (tracker_head[0]),
    .burst_pop            (tracker_pop),
    .request_kind         (record_head[3:2]),
    .request_side         (record_head[1:0]),
    .request_pop          (record_pop),
    .refill_take          (refill_take),
    .refill_chroma        (refill_chroma),
    .refill_column        (refill_column),
    .refill_row           (refill_row),
    .refill_odd           (refill_odd),
    .refill_left          (refill_left),
    .refill_right         (refill_right),
    .refill_top           (refill_top),
    .refill_bottom        (refill_bottom),
    .refill_first         (refill_first),
    .refill_unit_end      (refill_unit_end),
    .unit_done            (unit_done),
    .luma_write_valid     (luma_write_valid),
    .luma_write_column    (luma_write_column),
    .luma_write_pair      (luma_write_pair),
    .luma_write_two       (luma_write_two),
    .luma_write_data      (luma_write_data),
    .chroma_write_valid   (chroma_write_valid),
    .chroma_write_column  (chroma_write_column),
    .chroma_write_row     (chroma_write_row),
    .chroma_write_data    (chroma_write_data),
    .luma_failed_valid    (luma_failed_valid),
    .luma_failed_pair     (luma_failed_pair),
    .luma_failed_column   (luma_failed_column),
    .chroma_failed_valid  (chroma_failed_valid),
    .chroma_failed_row    (chroma_failed_row),
    .chroma_failed_column (chroma_failed_column),
    .failed_error         (failed_error),
    .rd_rsp_valid         (rd_rsp_valid),
    .rd_rsp_kind          (rd_rsp_kind),
    .rd_rsp_side          (rd_rsp_side),
    .rd_rsp_error         (rd_rsp_error),
    .rd_rsp_data          (rd_rsp_data),
    .edge_read_error      (edge_read_error),
    .refill_read_error    (refill_read_error),
    .vector_read_error    (vector_read_error),
    .count_read_error     (count_read_error)
  );

  // residency and failed tiles
  fetch_area u_area (
    .clk                  (clk),
    .rst_n                (rst_n),
    .luma_failed_valid    (luma_failed_valid),
    .luma_failed_pair     (luma_failed_pair),
    .luma_failed_column   (luma_failed_column),
    .chroma_failed_valid  (chroma_failed_valid),
    .chroma_failed_row    (chroma_failed_row),
    .chroma_failed_column (chroma_failed_column),
    .failed_error         (failed_error),
    .resident_column_low  (resident_column_low),
    .resident_column_high (resident_column_high),
    .resident_row_low     (resident_row_low),
    .resident_row_high    (resident_row_high),
    .window_waiting       (window_waiting),
    .area_valid           (area_valid),
    .area_ready           (area_ready),
    .area_x               (area_x[10:2]),
    .area_y               (area_y[10:1]),
    .area_chroma_x        (area_chroma_x[9:2]),
    .area_chroma_y        (area_chroma_y[9:1]),
    .area_result_valid    (area_result_valid),
    .area_resident        (area_resident),
    .area_failed          (area_failed),
    .area_resident_now    (area_resident_now),
    .window_failed        (window_failed)
  );

  // write-back
  logic        write_address_valid;
  logic        write_address_ready;
  logic [31:4] write_address;
  logic        write_address_double;
  logic        write_data_valid;
  logic [127:0] write_data;
  logic        write_data_last;
  logic        response_valid;
  logic        response_error;
  logic [28:0] write_address_port;

  fetch_writeback u_writeback (
    .clk                 (clk),
    .rst_n               (rst_n),
    .luma_base           (luma_base),
    .chroma_base         (chroma_base),
    .vector_base         (vector_base),
    .slot_stride         (slot_stride),
    .pair_stride         (pair_stride),
    .wb_valid            (wb_valid),
    .wb_ready            (wb_ready),
    .wb_channel          (wb_channel),
    .wb_slot             (wb_slot),
    .wb_number           (wb_number),
    .wb_x                (wb_x),
    .wb_y                (wb_y),
    .wb_record           (wb_record),
    .wb_done             (wb_done),
    .wb_done_error       (wb_done_error),
    .wb_buffer_free      (wb_buffer_free),
    .wb_outstanding      (wb_outstanding),
    .buffer_read_valid   (buffer_read_valid),
    .buffer_read_address (buffer_read_address),
    .buffer_read_data    (buffer_read_data),
    .address_valid       (write_address_valid),
    .address_ready       (write_address_ready),
    .address             (write_address),
    .address_double      (write_address_double),
    .data_valid          (write_data_valid),
    .data                (write_data),
    .data_last           (write_data_last),
    .data_sent           (m_axi_wvalid && m_axi_wready),
    .response_valid      (response_valid),
    .response_error      (response_error),
    .write_error         (write_error)
  );

  // a write error sets the status bit and counts once
  assign count_write_error = write_error;

  skid_buffer #(
    .WIDTH (29)
  ) u_write_address (
    .clk     (clk),
    .rst_n   (rst_n),
    .accept  (1'b1),
    .s_valid (write_address_valid),
    .s_ready (write_address_ready),
    .s_data  ({write_address, write_address_double}),
    .m_valid (m_axi_awvalid),
    .m_ready (m_axi_awready),
    .m_data  (write_address_port)
  );

  assign m_axi_awaddr = {write_address_port[28:1], 4'd0};
  assign m_axi_awlen = {7'd0, write_address_port[0]};

  // The data path counts its own room, so the skid is never offered a
  // beat it cannot take.
  skid_buffer #(
    .WIDTH (129)
  ) u_write_data (
    .clk     (clk),
    .rst_n   (rst_n),
    .accept  (1'b1),
    .s_valid (write_data_valid),
    .s_ready (),
    .s_data  ({write_data, write_data_last}),
    .m_valid (m_axi_wvalid),
    .m_ready (m_axi_wready),
    .m_data  ({m_axi_wdata, m_axi_wlast})
  );

  // write responses
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      m_axi_bready <= 1'b0;
      response_valid <= 1'b0;
    end else begin
      m_axi_bready <= 1'b1;
      response_valid <= m_axi_bvalid && m_axi_bready;
    end
  end

  always_ff @(posedge clk) begin
    response_error <= m_axi_bresp != 2'b00;
  end

  // busy while any transaction is outstanding or a window is still to be read
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fetch_busy <= 1'b0;
    end else begin
      fetch_busy <= !tracker_empty || wb_outstanding != 2'd0 || refill_active;
    end
  end

endmodule
