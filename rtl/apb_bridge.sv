module apb_bridge (
  input  logic        clk_apb,
  input  logic        rst_apb_n,
  input  logic        apb_psel,
  input  logic        apb_penable,
  input  logic        apb_pwrite,
  input  logic [11:0] apb_paddr,
  input  logic [31:0] apb_pwdata,
  output logic [31:0] apb_prdata,
  output logic        apb_pready,
  output logic        apb_pslverr,
  output logic        apb_irq,

  input  logic        clk,
  input  logic        rst_n,
  output logic        access,
  output logic        access_write,
  output logic [11:0] access_address,
  output logic [31:0] access_write_data,
  input  logic [31:0] read_data,
  input  logic        irq_level
);

  typedef enum logic [1:0] {
    IDLE,
    WAIT_ACK,
    WAIT_RELEASE
  } apb_state_t;

  apb_state_t  state;
  logic        request;
  logic        acknowledge;
  logic        acknowledge_apb;
  logic        request_core;
  logic        request_previous;
  logic        core_running_stage;
  logic        core_running;
  logic        irq_apb;
  logic        start;
  logic        access_cut;
  logic        response_ready;
  logic        response_error;
  logic        read_data_enable;
  logic [31:0] read_data_held;

  // crossings into clk_apb
  sync_bit #(
    .RESET_VALUE(1'b1)
  ) u_sync_acknowledge (
    .clk(clk_apb),
    .rst_n(rst_apb_n),
    .d(acknowledge),
    .q(acknowledge_apb)
  );

  // The core reset clears the first stage at once, so even a short core reset
  // is seen. The second stage is reset with the APB side alone, so that the
  // reset reaches the APB logic only at a clk_apb edge.
  always_ff @(posedge clk_apb or negedge rst_n) begin
    if (!rst_n) begin
      core_running_stage <= 1'b0;
    end else begin
      core_running_stage <= 1'b1;
    end
  end

  always_ff @(posedge clk_apb or negedge rst_apb_n) begin
    if (!rst_apb_n) begin
      core_running <= 1'b0;
    end else begin
      core_running <= core_running_stage;
    end
  end

  sync_bit u_sync_irq (
    .clk(clk_apb),
    .rst_n(rst_apb_n),
    .d(irq_level),
    .q(irq_apb)
  );

  // apb side
  // the acknowledge synchronizer resets high, so no access starts before the
  // core has dropped an acknowledge left over from an access cut by rst_apb_n
  assign start = (state == IDLE) & apb_psel & ~response_ready & ~acknowledge_apb;

  // An access cut by a core reset ends in the cycle in which the synchronizer
  // shows the reset, without a registered response, so that it waits no
  // longer than one cleared before the access phase.
  assign access_cut = (state == WAIT_ACK) & ~core_running;
  assign apb_pready = response_ready | access_cut;
  assign apb_pslverr = response_error | access_cut;

  always_ff @(posedge clk_apb or negedge rst_apb_n) begin
    if (!rst_apb_n) begin
      state <= IDLE;
      request <= 1'b0;
      response_ready <= 1'b0;
      response_error <= 1'b0;
      read_data_enable <= 1'b0;
      apb_irq <= 1'b0;
    end else begin
      response_ready <= 1'b0;
      response_error <= 1'b0;
      read_data_enable <= 1'b0;
      apb_irq <= irq_apb;
      case (state)
        IDLE: begin
          if (start) begin
            if (core_running) begin
              request <= 1'b1;
              state <= WAIT_ACK;
            end else begin
              response_ready <= 1'b1;
              response_error <= 1'b1;
            end
          end
        end
        WAIT_ACK: begin
          if (!core_running) begin
            request <= 1'b0;
            state <= WAIT_RELEASE;
          end else if (acknowledge_apb) begin
            request <= 1'b0;
            response_ready <= 1'b1;
            read_data_enable <= 1'b1;
            state <= WAIT_RELEASE;
          end
        end
        default: begin
          if (!acknowledge_apb) begin
            state <= IDLE;
          end
        end
      endcase
    end
  end

  // held access, no reset
  always_ff @(posedge clk_apb) begin
    if (start & core_running) begin
      access_write <= apb_pwrite;
      access_address <= apb_paddr;
      access_write_data <= apb_pwdata;
    end
  end

  assign apb_prdata = read_data_held & {32{read_data_enable}};

  // core side
  // The request synchronizer resets high, so that a request still high when
  // the core reset ends is ignored until it falls.
  sync_bit #(
    .RESET_VALUE(1'b1)
  ) u_sync_request (
    .clk(clk),
    .rst_n(rst_n),
    .d(request),
    .q(request_core)
  );

  assign access = request_core & ~request_previous;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      request_previous <= 1'b1;
      acknowledge <= 1'b0;
    end else begin
      request_previous <= request_core;
      if (access) begin
        acknowledge <= 1'b1;
      end else if (!request_core) begin
        acknowledge <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (access) begin
      read_data_held <= read_data;
    end
  end

endmodule
