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
  logic        core_running;
  logic        irq_apb;
  logic        start;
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

  // the core reset clears this chain at once, so even a short core reset is seen
  sync_bit u_sync_core_running (
    .clk(clk_apb),
    .rst_n(rst_n),
    .d(1'b1),
    .q(core_running)
  );

  sync_bit u_sync_irq (
    .clk(clk_apb),
    .rst_n(rst_apb_n),
    .d(irq_level),
    .q(irq_apb)
  );

  // apb side
  // the acknowledge synchronizer resets high, so no access starts before the
  // core has dropped an acknowledge left over from an access cut by rst_apb_n
  assign start = (state == IDLE) & apb_psel & ~apb_pready & ~acknowledge_apb;

  always_ff @(posedge clk_apb or negedge rst_apb_n) begin
    if (!rst_apb_n) begin
      state <= IDLE;
      request <= 1'b0;
      apb_pready <= 1'b0;
      apb_pslverr <= 1'b0;
      read_data_enable <= 1'b0;
      apb_irq <= 1'b0;
    end else begin
      apb_pready <= 1'b0;
      apb_pslverr <= 1'b0;
      read_data_enable <= 1'b0;
      apb_irq <= irq_apb;
      case (state)
        IDLE: begin
          if (start) begin
            if (core_running) begin
              request <= 1'b1;
              state <= WAIT_ACK;
            end else begin
              apb_pready <= 1'b1;
              apb_pslverr <= 1'b1;
            end
          end
        end
        WAIT_ACK: begin
          if (!core_running) begin
            request <= 1'b0;
            apb_pready <= 1'b1;
            apb_pslverr <= 1'b1;
            state <= WAIT_RELEASE;
          end else if (acknowledge_apb) begin
            request <= 1'b0;
            apb_pready <= 1'b1;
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
  sync_bit u_sync_request (
    .clk(clk),
    .rst_n(rst_n),
    .d(request),
    .q(request_core)
  );

  // a request still high when the core reset ends is ignored until it falls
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
