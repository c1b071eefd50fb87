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
    WAIT_RELEASE,
    WAIT_TOKEN
  } apb_state_t;

  apb_state_t  state;
  logic        request;
  logic        acknowledge;
  logic        acknowledge_apb;
  logic        request_core;
  logic        request_previous;
  logic        request_rise;
  logic        armed;
  logic        token_pending;
  logic        access_reset;
  logic        send_token;
  logic        send_access;
  logic        access_token;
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
  // reset reaches the APB logic only at a clk_apb edge. It resets high, so
  // that an APB reset alone does not look like a core reset; nothing starts
  // before the acknowledge synchronizer has fallen, two clk_apb edges after
  // the APB reset, by when the second stage has taken the first.
  always_ff @(posedge clk_apb or negedge rst_n) begin
    if (!rst_n) begin
      core_running_stage <= 1'b0;
    end else begin
      core_running_stage <= 1'b1;
    end
  end

  always_ff @(posedge clk_apb or negedge rst_apb_n) begin
    if (!rst_apb_n) begin
      core_running <= 1'b1;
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
  // After its own reset and after every core reset that it sees, the APB side
  // sends the core a token: a request whose held bundle is marked as no access.
  // The core performs no access until it has taken a token after its reset
  // ends, and the APB side starts no access until the core has acknowledged a
  // token sent after the reset was seen. A request raised before the APB side
  // saw a core reset is therefore never performed after that reset, and the
  // APB side answers it with PSLVERR. An access that waits for a token and
  // sees the core reset is answered with PSLVERR without a request. The
  // acknowledge synchronizer resets high, so that nothing starts before the
  // core has dropped an acknowledge left over from a request cut by rst_apb_n.
  assign start = (state == IDLE) & apb_psel & ~response_ready & ~acknowledge_apb;
  assign send_token = (state == IDLE) & core_running & token_pending & ~acknowledge_apb;
  assign send_access = start & core_running & ~access_reset & ~token_pending;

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
      token_pending <= 1'b1;
      access_reset <= 1'b0;
      response_ready <= 1'b0;
      response_error <= 1'b0;
      read_data_enable <= 1'b0;
      apb_irq <= 1'b0;
    end else begin
      response_ready <= 1'b0;
      response_error <= 1'b0;
      read_data_enable <= 1'b0;
      apb_irq <= irq_apb;
      if (!core_running) begin
        token_pending <= 1'b1;
      end
      // the open access has seen the core reset
      if (apb_pready) begin
        access_reset <= 1'b0;
      end else if (apb_psel & ~core_running) begin
        access_reset <= 1'b1;
      end
      case (state)
        IDLE: begin
          if (send_token) begin
            request <= 1'b1;
            state <= WAIT_TOKEN;
          end else if (start & (~core_running | access_reset)) begin
            response_ready <= 1'b1;
            response_error <= 1'b1;
          end else if (send_access) begin
            request <= 1'b1;
            state <= WAIT_ACK;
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
        WAIT_TOKEN: begin
          if (!core_running) begin
            request <= 1'b0;
            state <= WAIT_RELEASE;
          end else if (acknowledge_apb) begin
            request <= 1'b0;
            token_pending <= 1'b0;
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

  // held request bundle, no reset
  always_ff @(posedge clk_apb) begin
    if (send_token) begin
      access_token <= 1'b1;
    end else if (send_access) begin
      access_token <= 1'b0;
      access_write <= apb_pwrite;
      access_address <= apb_paddr;
      access_write_data <= apb_pwdata;
    end
  end

  assign apb_prdata = read_data_held & {32{read_data_enable}};

  // core side
  // The request synchronizer resets high, so that a request still high when
  // the core reset ends is ignored until it falls. A request that rises after
  // the reset ends is acknowledged only if it carries the token or the token
  // has been taken; otherwise it was started before the APB side saw the
  // reset, and the APB side cuts it.
  sync_bit #(
    .RESET_VALUE(1'b1)
  ) u_sync_request (
    .clk(clk),
    .rst_n(rst_n),
    .d(request),
    .q(request_core)
  );

  assign request_rise = request_core & ~request_previous;
  assign access = request_rise & ~access_token & armed;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      request_previous <= 1'b1;
      armed <= 1'b0;
      acknowledge <= 1'b0;
    end else begin
      request_previous <= request_core;
      if (request_rise & access_token) begin
        armed <= 1'b1;
      end
      if (request_rise & (access_token | armed)) begin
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
