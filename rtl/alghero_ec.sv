module alghero_ec #(
  parameter int PIXELS_PER_CYCLE = 8
) (
  input  logic         clk_core,
  input  logic         rst_core_n,
  input  logic         clk_apb,
  input  logic         rst_apb_n,

  output logic [31:0]  m_axi_araddr,
  output logic [7:0]   m_axi_arlen,
  output logic [3:0]   m_axi_arcache,
  output logic [2:0]   m_axi_arprot,
  output logic [3:0]   m_axi_arqos,
  output logic         m_axi_arvalid,
  input  logic         m_axi_arready,
  input  logic [127:0] m_axi_rdata,
  input  logic [1:0]   m_axi_rresp,
  input  logic         m_axi_rlast,
  input  logic         m_axi_rvalid,
  output logic         m_axi_rready,
  output logic [31:0]  m_axi_awaddr,
  output logic [7:0]   m_axi_awlen,
  output logic [3:0]   m_axi_awcache,
  output logic [2:0]   m_axi_awprot,
  output logic [3:0]   m_axi_awqos,
  output logic         m_axi_awvalid,
  input  logic         m_axi_awready,
  output logic [127:0] m_axi_wdata,
  output logic         m_axi_wlast,
  output logic         m_axi_wvalid,
  input  logic         m_axi_wready,
  input  logic [1:0]   m_axi_bresp,
  input  logic         m_axi_bvalid,
  output logic         m_axi_bready,

  input  logic         desc_valid,
  output logic         desc_ready,
  input  logic [31:0]  desc_data,
  output logic         cpl_valid,
  input  logic         cpl_ready,
  output logic [15:0]  cpl_data,

  input  logic         apb_psel,
  input  logic         apb_penable,
  input  logic         apb_pwrite,
  input  logic [11:0]  apb_paddr,
  input  logic [31:0]  apb_pwdata,
  output logic [31:0]  apb_prdata,
  output logic         apb_pready,
  output logic         apb_pslverr,
  output logic         apb_irq,

  input  logic         scan_en,
  input  logic         scan_mode,
  input  logic [15:0]  scan_in,
  output logic [15:0]  scan_out
);

  // resets
  logic                rst_n;
  logic                rst_apb_sync_n;

  // configuration
  logic                enable;
  logic                stop;
  logic [5:0]          picture_width;
  logic [5:0]          picture_height;
  logic [7:0]          threshold;
  logic [7:0][31:4]    luma_base;
  logic [7:0][31:4]    chroma_base;
  logic [7:0][31:4]    vector_base;
  logic [7:0][31:4]    slot_stride;
  logic [7:0][15:4]    pair_stride;
  logic [7:0][3:0]     slot_count;

  // events and status
  logic [2:0]          descriptor_error;
  logic                edge_read_error;
  logic                refill_read_error;
  logic                vector_read_error;
  logic                write_error;
  logic                count_temporal;
  logic                count_spatial;
  logic                count_read_error;
  logic                count_write_error;
  logic                fetch_busy;
  logic                picture_open;
  logic                concealing;
  logic                held;

  // order to sequencer
  logic                mb_valid;
  logic                mb_ready;
  logic [2:0]          mb_channel;
  logic [3:0]          mb_slot;
  logic [10:0]         mb_number;
  logic [5:0]          mb_x;
  logic [5:0]          mb_y;
  logic [3:0]          mb_available;
  logic [3:0]          mb_recovered;
  logic                mb_adjacent;
  logic                mb_last;
  logic                done_valid;
  logic                done_ready;
  logic [10:0]         done_number;
  logic [2:0]          done_channel;
  logic                done_spatial;
  logic                done_last;

  // sequencer to fetch
  logic                rd_req_valid;
  logic                rd_req_ready;
  logic [1:0]          rd_req_kind;
  logic [1:0]          rd_req_side;
  logic [2:0]          rd_req_channel;
  logic [3:0]          rd_req_slot;
  logic [5:0]          rd_req_x;
  logic [5:0]          rd_req_y;
  logic                rd_req_new_picture;
  logic                rd_rsp_valid;
  logic [1:0]          rd_rsp_kind;
  logic [1:0]          rd_rsp_side;
  logic                rd_rsp_error;
  logic [127:0]        rd_rsp_data;
  logic                window_release;
  logic                area_valid;
  logic                area_ready;
  logic [10:0]         area_x;
  logic [10:0]         area_y;
  logic [9:0]          area_chroma_x;
  logic [9:0]          area_chroma_y;
  logic                area_result_valid;
  logic                area_resident;
  logic                area_failed;
  logic                area_resident_now;
  logic                window_failed;
  logic                wb_valid;
  logic                wb_ready;
  logic [2:0]          wb_channel;
  logic [3:0]          wb_slot;
  logic [10:0]         wb_number;
  logic [5:0]          wb_x;
  logic [5:0]          wb_y;
  logic [127:0]        wb_record;
  logic                wb_done;
  logic                wb_buffer_free;

  // window refill and reads
  logic                luma_write_valid;
  logic [3:0]          luma_write_column;
  logic [5:0]          luma_write_pair;
  logic                luma_write_two;
  logic [255:0]        luma_write_data;
  logic                chroma_write_valid;
  logic [3:0]          chroma_write_column;
  logic [5:0]          chroma_write_row;
  logic [63:0]         chroma_write_data;
  logic [7:0]          luma_read_enable;
  logic [7:0][7:0]     luma_read_address;
  logic [7:0][63:0]    luma_read_data;
  logic                luma_read_granted;
  logic [3:0]          chroma_read_enable;
  logic [3:0][7:0]     chroma_read_address;
  logic [3:0][63:0]    chroma_read_data;
  logic                chroma_read_granted;

  // sequencer to predict, chroma and spatial
  logic                job_valid;
  logic                job_ready;
  logic                job_commit;
  logic [3:0]          job_index;
  logic [14:0]         job_mvx;
  logic [14:0]         job_mvy;
  logic [5:0]          job_x;
  logic [5:0]          job_y;
  logic [511:0]        edge_samples;
  logic [3:0]          edge_valid;
  logic                result_valid;
  logic [3:0]          result_index;
  logic [13:0]         result_cost;
  logic [511:0]        result_edges;
  logic                commit_done;
  logic                chroma_start;
  logic [14:0]         chroma_mvx;
  logic [14:0]         chroma_mvy;
  logic [5:0]          chroma_x;
  logic [5:0]          chroma_y;
  logic                chroma_done;
  logic                spatial_start;
  logic [511:0]        chroma_edge_samples;
  logic [3:0]          chroma_edge_valid;
  logic                spatial_done;
  logic [511:0]        fill_edges;

  // output buffer
  logic                predict_write_valid;
  logic [5:0]          predict_write_address;
  logic [63:0]         predict_write_data;
  logic                chroma_write_buffer_valid;
  logic [5:0]          chroma_write_buffer_address;
  logic [63:0]         chroma_write_buffer_data;
  logic                spatial_write_valid;
  logic [5:0]          spatial_write_address;
  logic [63:0]         spatial_write_data;
  logic                buffer_read_valid;
  logic [5:0]          buffer_read_address;
  logic [63:0]         buffer_read_data;

  // gated clocks
  logic                predict_busy;
  logic                chroma_busy;
  logic                spatial_busy;
  logic                clk_predict;
  logic                clk_chroma;
  logic                clk_spatial;

  // scan chains are stitched in the layout
  assign scan_out = '0;

  reset_sync u_reset_sync_core (
    .clk(clk_core),
    .rst_in_n(rst_core_n),
    .scan_mode(scan_mode),
    .rst_out_n(rst_n)
  );

  reset_sync u_reset_sync_apb (
    .clk(clk_apb),
    .rst_in_n(rst_apb_n),
    .scan_mode(scan_mode),
    .rst_out_n(rst_apb_sync_n)
  );

  regfile u_regfile (
    .clk(clk_core),
    .rst_n(rst_n),
    .clk_apb(clk_apb),
    .rst_apb_n(rst_apb_sync_n),
    .apb_psel(apb_psel),
    .apb_penable(apb_penable),
    .apb_pwrite(apb_pwrite),
    .apb_paddr(apb_paddr),
    .apb_pwdata(apb_pwdata),
    .apb_prdata(apb_prdata),
    .apb_pready(apb_pready),
    .apb_pslverr(apb_pslverr),
    .apb_irq(apb_irq),
    .enable(enable),
    .stop(stop),
    .picture_width(picture_width),
    .picture_height(picture_height),
    .threshold(threshold),
    .luma_base(luma_base),
    .chroma_base(chroma_base),
    .vector_base(vector_base),
    .slot_stride(slot_stride),
    .pair_stride(pair_stride),
    .slot_count(slot_count),
    .error_set({write_error, vector_read_error, refill_read_error, edge_read_error, descriptor_error}),
    .count_temporal(count_temporal),
    .count_spatial(count_spatial),
    .count_read_error(count_read_error),
    .count_write_error(count_write_error),
    .busy(fetch_busy),
    .picture_open(picture_open),
    .concealing(concealing),
    .held(held)
  );

  order u_order (
    .clk(clk_core),
    .rst_n(rst_n),
    .enable(enable),
    .stop(stop),
    .picture_width(picture_width),
    .picture_height(picture_height),
    .slot_count(slot_count),
    .desc_valid(desc_valid),
    .desc_ready(desc_ready),
    .desc_data(desc_data),
    .cpl_valid(cpl_valid),
    .cpl_ready(cpl_ready),
    .cpl_data(cpl_data),
    .mb_valid(mb_valid),
    .mb_ready(mb_ready),
    .mb_channel(mb_channel),
    .mb_slot(mb_slot),
    .mb_number(mb_number),
    .mb_x(mb_x),
    .mb_y(mb_y),
    .mb_available(mb_available),
    .mb_recovered(mb_recovered),
    .mb_adjacent(mb_adjacent),
    .mb_last(mb_last),
    .done_valid(done_valid),
    .done_ready(done_ready),
    .done_number(done_number),
    .done_channel(done_channel),
    .done_spatial(done_spatial),
    .done_last(done_last),
    .error_set(descriptor_error),
    .picture_open(picture_open),
    .concealing(concealing),
    .held(held)
  );

  sequencer u_sequencer (
    .clk(clk_core),
    .rst_n(rst_n),
    .picture_width(picture_width),
    .threshold(threshold),
    .count_temporal(count_temporal),
    .count_spatial(count_spatial),
    .mb_valid(mb_valid),
    .mb_ready(mb_ready),
    .mb_channel(mb_channel),
    .mb_slot(mb_slot),
    .mb_number(mb_number),
    .mb_x(mb_x),
    .mb_y(mb_y),
    .mb_available(mb_available),
    .mb_recovered(mb_recovered),
    .mb_adjacent(mb_adjacent),
    .mb_last(mb_last),
    .done_valid(done_valid),
    .done_ready(done_ready),
    .done_number(done_number),
    .done_channel(done_channel),
    .done_spatial(done_spatial),
    .done_last(done_last),
    .rd_req_valid(rd_req_valid),
    .rd_req_ready(rd_req_ready),
    .rd_req_kind(rd_req_kind),
    .rd_req_side(rd_req_side),
    .rd_req_channel(rd_req_channel),
    .rd_req_slot(rd_req_slot),
    .rd_req_x(rd_req_x),
    .rd_req_y(rd_req_y),
    .rd_req_new_picture(rd_req_new_picture),
    .rd_rsp_valid(rd_rsp_valid),
    .rd_rsp_kind(rd_rsp_kind),
    .rd_rsp_side(rd_rsp_side),
    .rd_rsp_error(rd_rsp_error),
    .rd_rsp_data(rd_rsp_data),
    .window_release(window_release),
    .area_valid(area_valid),
    .area_ready(area_ready),
    .area_x(area_x),
    .area_y(area_y),
    .area_chroma_x(area_chroma_x),
    .area_chroma_y(area_chroma_y),
    .area_result_valid(area_result_valid),
    .area_resident(area_resident),
    .area_failed(area_failed),
    .area_resident_now(area_resident_now),
    .window_failed(window_failed),
    .wb_valid(wb_valid),
    .wb_ready(wb_ready),
    .wb_channel(wb_channel),
    .wb_slot(wb_slot),
    .wb_number(wb_number),
    .wb_x(wb_x),
    .wb_y(wb_y),
    .wb_record(wb_record),
    .wb_done(wb_done),
    .wb_buffer_free(wb_buffer_free),
    .job_valid(job_valid),
    .job_ready(job_ready),
    .job_commit(job_commit),
    .job_index(job_index),
    .job_mvx(job_mvx),
    .job_mvy(job_mvy),
    .job_x(job_x),
    .job_y(job_y),
    .edge_samples(edge_samples),
    .edge_valid(edge_valid),
    .result_valid(result_valid),
    .result_index(result_index),
    .result_cost(result_cost),
    .result_edges(result_edges),
    .commit_done(commit_done),
    .chroma_start(chroma_start),
    .chroma_mvx(chroma_mvx),
    .chroma_mvy(chroma_mvy),
    .chroma_x(chroma_x),
    .chroma_y(chroma_y),
    .chroma_done(chroma_done),
    .spatial_start(spatial_start),
    .chroma_edge_samples(chroma_edge_samples),
    .chroma_edge_valid(chroma_edge_valid),
    .spatial_done(spatial_done),
    .fill_edges(fill_edges)
  );

  fetch u_fetch (
    .clk(clk_core),
    .rst_n(rst_n),
    .picture_width(picture_width),
    .picture_height(picture_height),
    .luma_base(luma_base),
    .chroma_base(chroma_base),
    .vector_base(vector_base),
    .slot_stride(slot_stride),
    .pair_stride(pair_stride),
    .slot_count(slot_count),
    .m_axi_araddr(m_axi_araddr),
    .m_axi_arlen(m_axi_arlen),
    .m_axi_arcache(m_axi_arcache),
    .m_axi_arprot(m_axi_arprot),
    .m_axi_arqos(m_axi_arqos),
    .m_axi_arvalid(m_axi_arvalid),
    .m_axi_arready(m_axi_arready),
    .m_axi_rdata(m_axi_rdata),
    .m_axi_rresp(m_axi_rresp),
    .m_axi_rlast(m_axi_rlast),
    .m_axi_rvalid(m_axi_rvalid),
    .m_axi_rready(m_axi_rready),
    .m_axi_awaddr(m_axi_awaddr),
    .m_axi_awlen(m_axi_awlen),
    .m_axi_awcache(m_axi_awcache),
    .m_axi_awprot(m_axi_awprot),
    .m_axi_awqos(m_axi_awqos),
    .m_axi_awvalid(m_axi_awvalid),
    .m_axi_awready(m_axi_awready),
    .m_axi_wdata(m_axi_wdata),
    .m_axi_wlast(m_axi_wlast),
    .m_axi_wvalid(m_axi_wvalid),
    .m_axi_wready(m_axi_wready),
    .m_axi_bresp(m_axi_bresp),
    .m_axi_bvalid(m_axi_bvalid),
    .m_axi_bready(m_axi_bready),
    .rd_req_valid(rd_req_valid),
    .rd_req_ready(rd_req_ready),
    .rd_req_kind(rd_req_kind),
    .rd_req_side(rd_req_side),
    .rd_req_channel(rd_req_channel),
    .rd_req_slot(rd_req_slot),
    .rd_req_x(rd_req_x),
    .rd_req_y(rd_req_y),
    .rd_req_new_picture(rd_req_new_picture),
    .rd_rsp_valid(rd_rsp_valid),
    .rd_rsp_kind(rd_rsp_kind),
    .rd_rsp_side(rd_rsp_side),
    .rd_rsp_error(rd_rsp_error),
    .rd_rsp_data(rd_rsp_data),
    .window_release(window_release),
    .area_valid(area_valid),
    .area_ready(area_ready),
    .area_x(area_x),
    .area_y(area_y),
    .area_chroma_x(area_chroma_x),
    .area_chroma_y(area_chroma_y),
    .area_result_valid(area_result_valid),
    .area_resident(area_resident),
    .area_failed(area_failed),
    .area_resident_now(area_resident_now),
    .window_failed(window_failed),
    .wb_valid(wb_valid),
    .wb_ready(wb_ready),
    .wb_channel(wb_channel),
    .wb_slot(wb_slot),
    .wb_number(wb_number),
    .wb_x(wb_x),
    .wb_y(wb_y),
    .wb_record(wb_record),
    .wb_done(wb_done),
    .wb_done_error(),
    .wb_buffer_free(wb_buffer_free),
    .wb_outstanding(),
    .luma_write_valid(luma_write_valid),
    .luma_write_column(luma_write_column),
    .luma_write_pair(luma_write_pair),
    .luma_write_two(luma_write_two),
    .luma_write_data(luma_write_data),
    .chroma_write_valid(chroma_write_valid),
    .chroma_write_column(chroma_write_column),
    .chroma_write_row(chroma_write_row),
    .chroma_write_data(chroma_write_data),
    .buffer_read_valid(buffer_read_valid),
    .buffer_read_address(buffer_read_address),
    .buffer_read_data(buffer_read_data),
    .edge_read_error(edge_read_error),
    .refill_read_error(refill_read_error),
    .vector_read_error(vector_read_error),
    .write_error(write_error),
    .count_read_error(count_read_error),
    .count_write_error(count_write_error),
    .fetch_busy(fetch_busy)
  );

  window u_window (
    .clk(clk_core),
    .luma_write_valid(luma_write_valid),
    .luma_write_column(luma_write_column),
    .luma_write_pair(luma_write_pair),
    .luma_write_two(luma_write_two),
    .luma_write_data(luma_write_data),
    .chroma_write_valid(chroma_write_valid),
    .chroma_write_column(chroma_write_column),
    .chroma_write_row(chroma_write_row),
    .chroma_write_data(chroma_write_data),
    .luma_read_enable(luma_read_enable),
    .luma_read_address(luma_read_address),
    .luma_read_data(luma_read_data),
    .luma_read_granted(luma_read_granted),
    .chroma_read_enable(chroma_read_enable),
    .chroma_read_address(chroma_read_address),
    .chroma_read_data(chroma_read_data),
    .chroma_read_granted(chroma_read_granted)
  );

  // pipeline clocks run while a unit is busy or is handed work
  clock_gate u_clock_gate_predict (
    .clk(clk_core),
    .enable(predict_busy | job_valid),
    .test_enable(scan_mode),
    .gated_clk(clk_predict)
  );

  clock_gate u_clock_gate_chroma (
    .clk(clk_core),
    .enable(chroma_busy | chroma_start),
    .test_enable(scan_mode),
    .gated_clk(clk_chroma)
  );

  clock_gate u_clock_gate_spatial (
    .clk(clk_core),
    .enable(spatial_busy | spatial_start),
    .test_enable(scan_mode),
    .gated_clk(clk_spatial)
  );

  predict #(
    .PIXELS_PER_CYCLE(PIXELS_PER_CYCLE)
  ) u_predict (
    .clk(clk_predict),
    .rst_n(rst_n),
    .job_valid(job_valid),
    .job_ready(job_ready),
    .job_commit(job_commit),
    .job_index(job_index),
    .job_mvx(job_mvx),
    .job_mvy(job_mvy),
    .job_x(job_x),
    .job_y(job_y),
    .edge_samples(edge_samples),
    .edge_valid(edge_valid),
    .result_valid(result_valid),
    .result_index(result_index),
    .result_cost(result_cost),
    .result_edges(result_edges),
    .commit_done(commit_done),
    .luma_read_enable(luma_read_enable),
    .luma_read_address(luma_read_address),
    .luma_read_data(luma_read_data),
    .luma_read_granted(luma_read_granted),
    .write_valid(predict_write_valid),
    .write_address(predict_write_address),
    .write_data(predict_write_data),
    .busy(predict_busy)
  );

  chroma u_chroma (
    .clk(clk_chroma),
    .rst_n(rst_n),
    .start(chroma_start),
    .mvx(chroma_mvx),
    .mvy(chroma_mvy),
    .x(chroma_x),
    .y(chroma_y),
    .done(chroma_done),
    .busy(chroma_busy),
    .chroma_read_enable(chroma_read_enable),
    .chroma_read_address(chroma_read_address),
    .chroma_read_data(chroma_read_data),
    .chroma_read_granted(chroma_read_granted),
    .write_valid(chroma_write_buffer_valid),
    .write_address(chroma_write_buffer_address),
    .write_data(chroma_write_buffer_data)
  );

  spatial u_spatial (
    .clk(clk_spatial),
    .rst_n(rst_n),
    .start(spatial_start),
    .edge_samples(edge_samples),
    .edge_valid(edge_valid),
    .chroma_edge_samples(chroma_edge_samples),
    .chroma_edge_valid(chroma_edge_valid),
    .done(spatial_done),
    .busy(spatial_busy),
    .fill_edges(fill_edges),
    .write_valid(spatial_write_valid),
    .write_address(spatial_write_address),
    .write_data(spatial_write_data)
  );

  output_buffer u_output_buffer (
    .clk(clk_core),
    .rst_n(rst_n),
    .predict_write_valid(predict_write_valid),
    .predict_write_address(predict_write_address),
    .predict_write_data(predict_write_data),
    .chroma_write_valid(chroma_write_buffer_valid),
    .chroma_write_address(chroma_write_buffer_address),
    .chroma_write_data(chroma_write_buffer_data),
    .spatial_write_valid(spatial_write_valid),
    .spatial_write_address(spatial_write_address),
    .spatial_write_data(spatial_write_data),
    .read_valid(buffer_read_valid),
    .read_address(buffer_read_address),
    .read_data(buffer_read_data)
  );

endmodule
