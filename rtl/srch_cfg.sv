// Configuration slave and registers

module srch_cfg
  import srch_pkg::*;
#(
  parameter int LANES = 24
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        clk_cfg,
  input  logic        rst_cfg_n,

  input  logic        cfg_awvalid,
  output logic        cfg_awready,
  input  logic [11:0] cfg_awaddr,
  input  logic        cfg_wvalid,
  output logic        cfg_wready,
  input  logic [31:0] cfg_wdata,
  input  logic [3:0]  cfg_wstrb,
  output logic        cfg_bvalid,
  input  logic        cfg_bready,
  output logic [1:0]  cfg_bresp,
  input  logic        cfg_arvalid,
  output logic        cfg_arready,
  input  logic [11:0] cfg_araddr,
  output logic        cfg_rvalid,
  input  logic        cfg_rready,
  output logic [31:0] cfg_rdata,
  output logic [1:0]  cfg_rresp,
  output logic        cfg_irq,

  input  logic [2:0]  status_normal_free,
  input  logic [1:0]  status_gap_free,
  input  logic        status_running,
  input  logic        status_saved,
  input  logic [15:0] dropped_count,
  input  logic [23:0] smp_count,
  input  logic [23:0] pass_cycles,
  input  logic [15:0] preempt_cycles,
  input  logic [8:0]  q_words,
  input  logic        q_reports,

  output logic        acc_req,
  output logic        acc_we,
  output logic [7:0]  acc_addr,
  output logic [31:0] acc_wdata,
  output logic [3:0]  acc_wstrb,
  input  logic        acc_ack,
  input  logic [31:0] acc_rdata
);

  localparam logic [1:0] RESP_OKAY = 2'b00;
  localparam logic [1:0] RESP_SLVERR = 2'b10;

  typedef enum logic [1:0] {
    IDLE,
    HANDSHAKE,
    WAIT,
    RESPOND
  } state_t;

  state_t      state;
  logic        core_running;
  logic        local_error;
  logic        core_idle;
  logic        request_held;

  logic        req_toggle;
  logic        req_live;
  logic        req_write;
  logic [8:0]  req_word;
  logic [31:0] req_wdata;
  logic [3:0]  req_wstrb;
  logic        write_take;
  logic        write_clk;
  logic        read_load;
  logic        read_clk;

  logic        ack_toggle;
  logic        core_busy;
  logic        op_table;
  logic        rsp_error;
  logic [31:0] rsp_rdata;
  logic        response_load;
  logic        response_clk;
  logic        access_clk;
  logic        irq_enable;
  logic        irq_core;
  logic        accept;
  logic        ro_write;
  logic [31:0] register_value;

  // see the core reset from the configuration side
  srch_sync u_core_reset_sync (
    .clk(clk_cfg),
    .rst_n(rst_cfg_n),
    .d(rst_n),
    .q(core_running)
  );

  // decode the address map
  // Registers sit at 0x000 to 0x01C and the table at 0x400 to 0x7FC.
  function automatic logic mapped(input logic [6:0] upper);
    mapped = (upper == '0) || (upper[6:5] == 2'b01);
  endfunction

  // serve the AXI4-Lite port
  // A new access waits until the core has finished the previous one, which can outlive a
  // configuration reset.
  assign core_idle = (ack_toggle == req_toggle) && !core_busy;

  // complete the handshake
  assign request_held = req_write ? (cfg_awvalid && cfg_wvalid) : cfg_arvalid;

  // refuse writes to read-only registers
  // A request that reaches WAIT is mapped, so req_word[8] low means a register word.
  assign ro_write = req_write && !req_word[8] && (req_word[2:0] != 3'd2);

  always_ff @(posedge clk_cfg) begin
    if (!rst_cfg_n) begin
      state <= IDLE;
      cfg_awready <= 1'b0;
      cfg_wready <= 1'b0;
      cfg_arready <= 1'b0;
      cfg_bvalid <= 1'b0;
      cfg_bresp <= RESP_OKAY;
      cfg_rvalid <= 1'b0;
      cfg_rresp <= RESP_OKAY;
      local_error <= 1'b0;
      req_toggle <= 1'b0;
      req_live <= 1'b0;
      req_write <= 1'b0;
      req_word <= '0;
    end else begin
      case (state)
        IDLE: begin
          if (core_idle && cfg_awvalid && cfg_wvalid) begin
            state <= HANDSHAKE;
            cfg_awready <= 1'b1;
            cfg_wready <= 1'b1;
            req_write <= 1'b1;
            req_word <= cfg_awaddr[10:2];
            local_error <= !mapped(cfg_awaddr[11:5]) || !core_running;
          end else if (core_idle && cfg_arvalid) begin
            state <= HANDSHAKE;
            cfg_arready <= 1'b1;
            req_write <= 1'b0;
            req_word <= cfg_araddr[10:2];
            local_error <= !mapped(cfg_araddr[11:5]) || !core_running;
          end
        end
        // A master drops its valids only in reset, so an access whose valids fell never
        // transferred and is dropped before it reaches the core.
        HANDSHAKE: begin
          cfg_awready <= 1'b0;
          cfg_wready <= 1'b0;
          cfg_arready <= 1'b0;
          if (!request_held) begin
            state <= IDLE;
          end else if (local_error) begin
            state <= RESPOND;
            cfg_bvalid <= req_write;
            cfg_bresp <= RESP_SLVERR;
            cfg_rvalid <= !req_write;
            cfg_rresp <= RESP_SLVERR;
          end else begin
            state <= WAIT;
            req_toggle <= !req_toggle;
            req_live <= 1'b1;
          end
        end
        WAIT: begin
          if (core_idle) begin
            state <= RESPOND;
            req_live <= 1'b0;
            cfg_bvalid <= req_write;
            cfg_bresp <= (rsp_error || ro_write) ? RESP_SLVERR : RESP_OKAY;
            cfg_rvalid <= !req_write;
            cfg_rresp <= rsp_error ? RESP_SLVERR : RESP_OKAY;
          end
        end
        RESPOND: begin
          if ((cfg_bvalid && cfg_bready) || (cfg_rvalid && cfg_rready)) begin
            state <= IDLE;
            cfg_bvalid <= 1'b0;
            cfg_rvalid <= 1'b0;
          end
        end
      endcase
    end
  end

  // hold the write data and the read data
  assign write_take = state == IDLE && core_idle && cfg_awvalid && cfg_wvalid;
  assign read_load = (state == HANDSHAKE && local_error) || (state == WAIT && core_idle);

  srch_icg u_write_icg (
    .clk(clk_cfg),
    .en(!rst_cfg_n || write_take),
    .test_en(scan_en),
    .gclk(write_clk)
  );

  always_ff @(posedge write_clk) begin
    if (!rst_cfg_n) begin
      req_wdata <= '0;
      req_wstrb <= '0;
    end else if (write_take) begin
      req_wdata <= cfg_wdata;
      req_wstrb <= cfg_wstrb;
    end
  end

  srch_icg u_read_icg (
    .clk(clk_cfg),
    .en(!rst_cfg_n || read_load),
    .test_en(scan_en),
    .gclk(read_clk)
  );

  always_ff @(posedge read_clk) begin
    if (!rst_cfg_n) begin
      cfg_rdata <= '0;
    end else if (state == HANDSHAKE && local_error) begin
      cfg_rdata <= '0;
    end else if (state == WAIT && core_idle) begin
      cfg_rdata <= rsp_rdata;
    end
  end

  // register the interrupt
  always_ff @(posedge clk_cfg) begin
    if (!rst_cfg_n) begin
      cfg_irq <= 1'b0;
    end else begin
      cfg_irq <= irq_core;
    end
  end

  // take requests on clk_core
  // The request registers change only on clk_cfg edges and stay still while req_live is high,
  // so each clk_core edge can sample them directly. A configuration reset drops req_live, and
  // the core then copies the toggle instead of taking it as a new request.
  assign accept = req_live && (req_toggle != ack_toggle) && !core_busy;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ack_toggle <= req_toggle;
      core_busy <= 1'b0;
      op_table <= 1'b0;
      rsp_error <= 1'b1;
      acc_req <= 1'b0;
      acc_we <= 1'b0;
      irq_enable <= 1'b0;
      irq_core <= 1'b0;
    end else begin
      irq_core <= irq_enable && q_reports;
      if (accept) begin
        core_busy <= 1'b1;
        op_table <= req_word[8];
        acc_req <= req_word[8];
        acc_we <= req_write;
      end else if (core_busy && !op_table) begin
        core_busy <= 1'b0;
        ack_toggle <= req_toggle;
        rsp_error <= 1'b0;
        if (acc_we && acc_addr[2:0] == 3'd2 && acc_wstrb[0]) begin
          irq_enable <= acc_wdata[0];
        end
      end else if (core_busy && acc_ack) begin
        core_busy <= 1'b0;
        ack_toggle <= req_toggle;
        acc_req <= 1'b0;
        rsp_error <= 1'b0;
      end else if (!req_live && !core_busy) begin
        ack_toggle <= req_toggle;
      end
    end
  end

  // hold the access fields
  srch_icg u_access_icg (
    .clk(clk),
    .en(!rst_n || accept),
    .test_en(scan_en),
    .gclk(access_clk)
  );

  always_ff @(posedge access_clk) begin
    if (!rst_n) begin
      acc_addr <= '0;
      acc_wdata <= '0;
      acc_wstrb <= '0;
    end else if (accept) begin
      acc_addr <= req_word[7:0];
      acc_wdata <= req_wdata;
      acc_wstrb <= req_wstrb;
    end
  end

  // hold the response
  // accept needs an idle core, so it never meets a response.
  assign response_load = core_busy && (!op_table || acc_ack);

  srch_icg u_response_icg (
    .clk(clk),
    .en(!rst_n || response_load),
    .test_en(scan_en),
    .gclk(response_clk)
  );

  always_ff @(posedge response_clk) begin
    if (!rst_n) begin
      rsp_rdata <= '0;
    end else if (core_busy && !op_table) begin
      rsp_rdata <= acc_we ? '0 : register_value;
    end else if (core_busy && acc_ack) begin
      rsp_rdata <= acc_we ? '0 : acc_rdata;
    end
  end

  // read the registers
  always_comb begin
    case (acc_addr[2:0])
      3'd0: register_value = ID_VALUE;
      3'd1: register_value = {12'b0, 4'(METAL_REVISION), 4'(GAP_DEPTH), 4'(NORMAL_DEPTH), 8'(LANES)};
      3'd2: register_value = {31'b0, irq_enable};
      3'd3: register_value = {7'b0, q_words, 6'b0, status_saved, status_running, 2'b0,
                              status_gap_free, 1'b0, status_normal_free};
      3'd4: register_value = {16'b0, dropped_count};
      3'd5: register_value = {8'b0, smp_count};
      3'd6: register_value = {8'b0, pass_cycles};
      default: register_value = {16'b0, preempt_cycles};
    endcase
  end

endmodule
