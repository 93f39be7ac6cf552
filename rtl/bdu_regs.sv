// ======================================================================
// bdu_regs.sv : APB3 registers and the handshake into the core
// ======================================================================

module bdu_regs
  import bdu_pkg::*;
(
  // APB side (pclk domain)
  input  logic                   pclk,
  input  logic                   prst_n,
  input  logic                   core_up,
  input  logic                   psel,
  input  logic                   penable,
  input  logic                   pwrite,
  input  logic [11:0]            paddr,
  input  logic [31:0]            pwdata,
  output logic [31:0]            prdata,
  output logic                   pready,
  output logic                   pslverr,

  // Core side (clk domain)
  input  logic                   clk,
  input  logic                   rst_n,

  // Staged configuration
  output logic                   cfg_staged,
  output logic                   staged_monitor,
  output logic                   staged_calib,
  output logic [7:0]             staged_beam,
  output logic [SAMPLE_BITS-1:0] staged_gate_start,
  output logic [SAMPLE_BITS-1:0] staged_gate_end,
  output logic [7:0]             staged_threshold,

  // Counters
  input  logic [15:0]            pings,
  input  logic [15:0]            framing,
  input  logic [15:0]            drops_det,
  input  logic [15:0]            drops_mon,

  // Calibration table access
  output logic                   table_valid,
  output logic                   table_write,
  output logic [7:0]             table_index,
  output logic [31:0]            table_wdata,
  input  logic                   table_done,
  input  logic [31:0]            table_rdata
);

  // ======================================================================
  // Address map
  // ======================================================================

  localparam logic [2:0]  REG_ID        = 3'd0;
  localparam logic [2:0]  REG_CONTROL   = 3'd1;
  localparam logic [2:0]  REG_GATE      = 3'd2;
  localparam logic [2:0]  REG_THRESHOLD = 3'd3;
  localparam logic [2:0]  REG_PINGS     = 3'd4;
  localparam logic [2:0]  REG_FRAMING   = 3'd5;
  localparam logic [2:0]  REG_DROPS     = 3'd6;

  localparam logic [31:0] ID_VALUE      = {16'h5342, 8'd1, 8'(LAGS)};

  localparam logic [1:0]  OP_CONFIG     = 2'd0;
  localparam logic [1:0]  OP_COUNT      = 2'd1;
  localparam logic [1:0]  OP_TABLE_RD   = 2'd2;
  localparam logic [1:0]  OP_TABLE_WR   = 2'd3;

  // ======================================================================
  // APB decode
  // ======================================================================

  logic       transfer;
  logic       start;
  logic       aligned;
  logic       low_page;
  logic       table_page;
  logic [2:0] reg_index;
  logic       is_config;
  logic       is_counter;
  logic       local_read;
  logic       core_access;
  logic [1:0] access_op;

  // A transfer is decoded in its first cycle with psel. That is normally
  // the setup phase, but after the APB reset synchronizer releases in the
  // middle of a transfer it is the access phase, which then takes one wait
  // state instead of hanging the bus.
  assign start      = psel & ~transfer;
  assign aligned    = (paddr[1:0] == 2'b00);
  assign low_page   = aligned & (paddr[11:5] == 7'd0);
  assign table_page = aligned & (paddr[11:10] == 2'b01);
  assign reg_index  = paddr[4:2];

  assign is_config  = low_page & (reg_index >= REG_CONTROL) & (reg_index <= REG_THRESHOLD);
  assign is_counter = low_page & (reg_index >= REG_PINGS) & (reg_index <= REG_DROPS);

  assign local_read  = ~pwrite & (is_config | (low_page & (reg_index == REG_ID)));
  assign core_access = (pwrite & is_config) | (~pwrite & is_counter) | table_page;

  always_comb begin
    if (table_page) begin
      access_op = pwrite ? OP_TABLE_WR : OP_TABLE_RD;
    end else if (is_counter) begin
      access_op = OP_COUNT;
    end else begin
      access_op = OP_CONFIG;
    end
  end

  // ======================================================================
  // Configuration registers (pclk)
  // ======================================================================

  logic                   ctrl_monitor;
  logic                   ctrl_calib;
  logic [7:0]             ctrl_beam;
  logic [SAMPLE_BITS-1:0] gate_start;
  logic [SAMPLE_BITS-1:0] gate_end;
  logic [7:0]             threshold;
  logic [31:0]            local_data;

  always_comb begin
    case (reg_index)
      REG_ID:        local_data = ID_VALUE;
      REG_CONTROL:   local_data = {16'd0, ctrl_beam, 6'd0, ctrl_calib, ctrl_monitor};
      REG_GATE:      local_data = {gate_end, gate_start};
      REG_THRESHOLD: local_data = {24'd0, threshold};
      default:       local_data = 32'd0;
    endcase
  end

  // ======================================================================
  // Request side (pclk)
  // ======================================================================

  // Either reset clears the other side's held data at an arbitrary time.
  // Read data is therefore taken when the acknowledge is seen and the
  // access completes only after core_up has stayed high for three more
  // edges, longer than its synchronizer takes to show a reset that came
  // before the data was taken.
  logic        req;
  logic [1:0]  req_op;
  logic        ack_seen;
  logic        resend;
  logic        acc_wait;
  logic        acc_busy;
  logic        acc_check;
  logic [1:0]  check_age;
  logic [1:0]  acc_op;
  logic [7:0]  acc_index;
  logic [31:0] acc_wdata;
  logic [31:0] read_value;
  logic        ack;
  logic [31:0] ack_data;
  logic        handshake_idle;
  logic [1:0]  seen_age;
  logic        seen_settled;

  sync_2ff #(
    .RESET_VALUE (1'b0)
  ) u_ack_sync (
    .clk   (pclk),
    .rst_n (prst_n),
    .d     (ack),
    .q     (ack_seen)
  );

  assign handshake_idle = ~req & ~ack_seen;

  // After an APB reset core_up starts from its reset value of 1. A request
  // raised on that value can reach a core that left reset in the same
  // few cycles, whose acknowledge side then never sees the request low and
  // never fires. No request is raised until core_up carries two real
  // samples of the core reset.
  assign seen_settled = (seen_age == 2'd2);

  always_ff @(posedge pclk or negedge prst_n) begin
    if (!prst_n) begin
      ctrl_monitor <= 1'b0;
      ctrl_calib   <= 1'b0;
      ctrl_beam    <= 8'd0;
      gate_start   <= 16'h0000;
      gate_end     <= 16'hFFFF;
      threshold    <= 8'd0;
      req          <= 1'b0;
      req_op       <= OP_CONFIG;
      resend       <= 1'b1;
      seen_age     <= 2'd0;
      acc_wait     <= 1'b0;
      acc_busy     <= 1'b0;
      acc_check    <= 1'b0;
      check_age    <= 2'd0;
      acc_op       <= OP_CONFIG;
      acc_index    <= 8'd0;
      acc_wdata    <= 32'd0;
      read_value   <= 32'd0;
      transfer     <= 1'b0;
      pready       <= 1'b0;
      pslverr      <= 1'b0;
      prdata       <= 32'd0;
    end else begin
      transfer <= (transfer | start) & ~(penable & pready);
      pready   <= 1'b0;
      pslverr  <= 1'b0;
      prdata   <= 32'd0;

      if (!seen_settled) begin
        seen_age <= seen_age + 2'd1;
      end

      // Accesses answered at once
      if (start && !core_access) begin
        pready  <= 1'b1;
        pslverr <= ~local_read;
        prdata  <= local_read ? local_data : 32'd0;
      end

      if (!core_up) begin
        // Core in reset: clear the request and fail what needs the core
        req       <= 1'b0;
        resend    <= 1'b1;
        acc_wait  <= 1'b0;
        acc_busy  <= 1'b0;
        acc_check <= 1'b0;
        if (acc_wait || acc_busy || acc_check || (start && core_access)) begin
          pready  <= 1'b1;
          pslverr <= 1'b1;
        end
      end else begin
        // Access that needs the core
        if (start && core_access) begin
          acc_wait  <= 1'b1;
          acc_op    <= access_op;
          acc_index <= paddr[9:2];
          acc_wdata <= pwdata;
        end

        // Four-phase handshake
        if (req && ack_seen) begin
          req <= 1'b0;
          if (acc_busy) begin
            acc_busy   <= 1'b0;
            acc_check  <= 1'b1;
            check_age  <= 2'd0;
            read_value <= ack_data;
          end
        end else if (handshake_idle && seen_settled) begin
          if (resend) begin
            req    <= 1'b1;
            req_op <= OP_CONFIG;
            resend <= 1'b0;
          end else if (acc_wait) begin
            req      <= 1'b1;
            req_op   <= acc_op;
            acc_wait <= 1'b0;
            acc_busy <= 1'b1;
            if (acc_op == OP_CONFIG) begin
              case (acc_index[2:0])
                REG_CONTROL: begin
                  ctrl_monitor <= acc_wdata[0];
                  ctrl_calib   <= acc_wdata[1];
                  ctrl_beam    <= acc_wdata[15:8];
                end
                REG_GATE: begin
                  gate_start <= acc_wdata[15:0];
                  gate_end   <= acc_wdata[31:16];
                end
                default: begin
                  threshold <= acc_wdata[7:0];
                end
              endcase
            end
          end
        end

        // Completion once the core has stayed up
        if (acc_check) begin
          check_age <= check_age + 2'd1;
          if (check_age == 2'd2) begin
            acc_check <= 1'b0;
            pready    <= 1'b1;
            if ((acc_op == OP_COUNT) || (acc_op == OP_TABLE_RD)) begin
              prdata <= read_value;
            end
          end
        end
      end
    end
  end

  // ======================================================================
  // Acknowledge side (clk)
  // ======================================================================

  // The request's operation, index and data and the configuration
  // registers are held in the pclk domain and copied when the request is
  // seen. The copy is used only if the request is still high three edges
  // later, so a copy taken while an APB reset cleared the pclk side is
  // dropped before it reaches the staged configuration or the table.
  logic                   req_core;
  logic                   req_prev;
  logic                   fire;
  logic                   pending;
  logic [1:0]             age;
  logic                   commit;
  logic [1:0]             copy_op;
  logic [7:0]             copy_index;
  logic [31:0]            copy_wdata;
  logic                   copy_monitor;
  logic                   copy_calib;
  logic [7:0]             copy_beam;
  logic [SAMPLE_BITS-1:0] copy_gate_start;
  logic [SAMPLE_BITS-1:0] copy_gate_end;
  logic [7:0]             copy_threshold;
  logic [31:0]            counter_value;

  sync_2ff #(
    .RESET_VALUE (1'b1)
  ) u_req_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (req),
    .q     (req_core)
  );

  assign fire   = req_core & ~req_prev;
  assign commit = pending & req_core & (age == 2'd2);

  always_comb begin
    case (copy_index[2:0])
      REG_PINGS:   counter_value = {16'd0, pings};
      REG_FRAMING: counter_value = {16'd0, framing};
      default:     counter_value = {drops_mon, drops_det};
    endcase
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      req_prev        <= 1'b1;
      pending         <= 1'b0;
      age             <= 2'd0;
      copy_op         <= OP_CONFIG;
      copy_index      <= 8'd0;
      copy_wdata      <= 32'd0;
      copy_monitor    <= 1'b0;
      copy_calib      <= 1'b0;
      copy_beam       <= 8'd0;
      copy_gate_start <= 16'h0000;
      copy_gate_end   <= 16'hFFFF;
      copy_threshold  <= 8'd0;
    end else begin
      req_prev <= req_core;

      if (fire) begin
        pending         <= 1'b1;
        age             <= 2'd0;
        copy_op         <= req_op;
        copy_index      <= acc_index;
        copy_wdata      <= acc_wdata;
        copy_monitor    <= ctrl_monitor;
        copy_calib      <= ctrl_calib;
        copy_beam       <= ctrl_beam;
        copy_gate_start <= gate_start;
        copy_gate_end   <= gate_end;
        copy_threshold  <= threshold;
      end else if (pending) begin
        age <= age + 2'd1;
        if (!req_core || commit) begin
          pending <= 1'b0;
        end
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ack               <= 1'b0;
      ack_data          <= 32'd0;
      table_valid       <= 1'b0;
      cfg_staged        <= 1'b0;
      staged_monitor    <= 1'b0;
      staged_calib      <= 1'b0;
      staged_beam       <= 8'd0;
      staged_gate_start <= 16'h0000;
      staged_gate_end   <= 16'hFFFF;
      staged_threshold  <= 8'd0;
    end else begin
      if (commit) begin
        case (copy_op)
          OP_CONFIG: begin
            cfg_staged        <= 1'b1;
            staged_monitor    <= copy_monitor;
            staged_calib      <= copy_calib;
            staged_beam       <= copy_beam;
            staged_gate_start <= copy_gate_start;
            staged_gate_end   <= copy_gate_end;
            staged_threshold  <= copy_threshold;
            ack               <= 1'b1;
          end
          OP_COUNT: begin
            ack_data <= counter_value;
            ack      <= 1'b1;
          end
          default: begin
            table_valid <= 1'b1;
          end
        endcase
      end

      // Table access waits for a cycle free of readout
      if (table_valid) begin
        if (!req_core) begin
          table_valid <= 1'b0;
        end else if (table_done) begin
          table_valid <= 1'b0;
          ack         <= 1'b1;
          ack_data    <= table_rdata;
        end
      end

      if (!req_core) begin
        ack <= 1'b0;
      end
    end
  end

  assign table_write = (copy_op == OP_TABLE_WR);
  assign table_index = copy_index;
  assign table_wdata = copy_wdata;

endmodule
