// ======================================================================
// bdu_detbuf.sv : detection buffer, beam-order readout, monitor bypass
// ======================================================================

module bdu_detbuf
  import bdu_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  scan_en,

  // Result chain from slice 0
  input  logic                  res_valid,
  output logic                  res_ready,
  input  logic [63:0]           res_data,
  input  logic                  res_kind,
  input  logic [LOCAL_BITS-1:0] res_beam,
  input  logic [LAG_BITS-1:0]   res_lag,
  input  logic [1:0]            res_pos,

  // Ping ends from the ingress
  input  logic                  ping_end,
  input  logic                  ping_calib,
  output logic                  permit,
  output logic                  end_kept,

  // Calibration table and correction
  output logic                  table_read,
  output logic [7:0]            table_beam,
  input  logic [31:0]           table_word,
  output logic                  calib_on,
  output logic                  rec_found,
  output logic [23:0]           rec_pos,
  output logic [7:0]            rec_qmax,
  output logic [31:0]           rec_entry,
  input  logic [23:0]           cal_range,
  input  logic                  cal_weak,

  // Record stream
  output logic                  det_valid,
  input  logic                  det_ready,
  output logic [63:0]           det_data,
  output logic                  det_kind,
  output logic                  det_last,

  // Counters
  output logic [15:0]           pings,
  output logic [15:0]           drops_det,
  output logic [15:0]           drops_mon
);

  // ======================================================================
  // Receive register
  // ======================================================================

  logic        rx_take;
  logic        rx_clk;
  logic        rx_valid;
  logic        rx_kind;
  logic        rx_last;
  logic [7:0]  rx_addr;
  logic [63:0] rx_data;
  logic        reading;

  // Monitor records are taken whatever the ready
  assign rx_take   = res_valid & (res_kind | res_ready);
  assign res_ready = ~reading;

  clock_gate u_rx_gate (
    .clk         (clk),
    .enable      (rx_take),
    .test_enable (scan_en),
    .gated_clk   (rx_clk)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rx_valid <= 1'b0;
    end else begin
      rx_valid <= rx_take;
    end
  end

  always_ff @(posedge rx_clk or negedge rst_n) begin
    if (!rst_n) begin
      rx_kind <= 1'b0;
      rx_last <= 1'b0;
      rx_addr <= 8'd0;
      rx_data <= 64'd0;
    end else begin
      rx_kind <= res_kind;
      rx_last <= (res_lag == LAG_BITS'(LAGS - 1));
      rx_addr <= {res_beam, res_pos};
      rx_data <= res_data;
    end
  end

  // ======================================================================
  // Buffer
  // ======================================================================

  logic        store;
  logic        monitor_in;
  logic [7:0]  stored;
  logic        issue;
  logic        issuing;
  logic [7:0]  read_beam;
  logic [63:0] mem_word;

  assign store      = rx_valid & ~rx_kind;
  assign monitor_in = rx_valid & rx_kind;

  sram_sp #(
    .WORDS (256),
    .BITS  (64)
  ) u_mem (
    .clk    (clk),
    .enable (store | issue),
    .write  (store),
    .addr   (store ? rx_addr : read_beam),
    .wdata  (rx_data),
    .rdata  (mem_word)
  );

  assign table_read = issue;
  assign table_beam = read_beam;

  // ======================================================================
  // Readout pipeline
  // ======================================================================

  // A read lands in the land stage one edge after it is issued and moves
  // on to the head stage, which feeds the output register through the
  // correction. The land stage runs on a gated clock so that the macro
  // outputs meet its flops with no enable mux in front. A read is issued
  // only when both stages will still have room for it if the output
  // stalls, so the readout gives two records in three cycles.
  logic        fetch;
  logic        land_valid;
  logic        head_valid;
  logic        move;
  logic        pop;
  logic        out_free;
  logic [1:0]  occupied;
  logic        land_clk;
  logic        head_clk;
  logic [35:0] land_rec;
  logic [31:0] land_entry;
  logic [35:0] head_rec;
  logic [31:0] head_entry;

  assign out_free = ~det_valid | det_ready;
  assign pop      = head_valid & out_free & ~monitor_in;
  assign move     = land_valid & (~head_valid | pop);
  assign occupied = 2'(land_valid) + 2'(head_valid) + 2'(fetch) - 2'(pop);
  assign issue    = issuing & (occupied <= 2'd1);

  clock_gate u_land_gate (
    .clk         (clk),
    .enable      (fetch),
    .test_enable (scan_en),
    .gated_clk   (land_clk)
  );

  clock_gate u_head_gate (
    .clk         (clk),
    .enable      (move),
    .test_enable (scan_en),
    .gated_clk   (head_clk)
  );

  always_ff @(posedge land_clk or negedge rst_n) begin
    if (!rst_n) begin
      land_rec   <= 36'd0;
      land_entry <= 32'd0;
    end else begin
      land_rec   <= mem_word[63:28];
      land_entry <= table_word;
    end
  end

  always_ff @(posedge head_clk or negedge rst_n) begin
    if (!rst_n) begin
      head_rec   <= 36'd0;
      head_entry <= 32'd0;
    end else begin
      head_rec   <= land_rec;
      head_entry <= land_entry;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fetch      <= 1'b0;
      land_valid <= 1'b0;
      head_valid <= 1'b0;
    end else begin
      fetch      <= issue;
      land_valid <= fetch | (land_valid & ~move);
      head_valid <= move | (head_valid & ~pop);
    end
  end

  // Slice record fields: pos 63:40, qmax 39:32, found 31, dropped 30,
  // count 29:28, held here as bits 35:0
  assign rec_pos   = head_rec[35:12];
  assign rec_qmax  = head_rec[11:4];
  assign rec_found = head_rec[3];
  assign rec_entry = head_entry;

  // ======================================================================
  // Output register
  // ======================================================================

  logic        out_load;
  logic        out_clk;
  logic        mon_drop;
  logic [7:0]  out_beam;
  logic [15:0] ping_number;
  logic        taken_last;

  assign out_load   = (monitor_in & out_free) | pop;
  assign mon_drop   = monitor_in & ~out_free;
  assign taken_last = det_valid & det_ready & ~det_kind & det_last;

  clock_gate u_out_gate (
    .clk         (clk),
    .enable      (out_load),
    .test_enable (scan_en),
    .gated_clk   (out_clk)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      det_valid <= 1'b0;
    end else begin
      det_valid <= out_load | (det_valid & ~det_ready);
    end
  end

  always_ff @(posedge out_clk or negedge rst_n) begin
    if (!rst_n) begin
      det_kind <= 1'b0;
      det_last <= 1'b0;
      det_data <= 64'd0;
    end else if (monitor_in) begin
      det_kind <= 1'b1;
      det_last <= rx_last;
      det_data <= rx_data;
    end else begin
      det_kind <= 1'b0;
      det_last <= (out_beam == 8'd255);
      det_data <= {cal_range, rec_qmax, out_beam, ping_number, 1'b0,
                   head_rec[1:0], 2'b00, cal_weak, head_rec[2], rec_found};
    end
  end

  // ======================================================================
  // Ping sequence
  // ======================================================================

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      reading     <= 1'b0;
      issuing     <= 1'b0;
      stored      <= 8'd0;
      read_beam   <= 8'd0;
      out_beam    <= 8'd0;
      permit      <= 1'b0;
      ping_number <= 16'd0;
    end else begin
      // Collect 256 records, then read them out in beam order
      if (store) begin
        stored <= stored + 8'd1;
        if (stored == 8'd255) begin
          reading <= 1'b1;
          issuing <= 1'b1;
        end
      end

      if (issue) begin
        read_beam <= read_beam + 8'd1;
        if (read_beam == 8'd255) begin
          issuing <= 1'b0;
        end
      end

      if (pop) begin
        out_beam <= out_beam + 8'd1;
      end

      // The walk of the next ping may start once beam 255 is taken
      if (taken_last) begin
        reading     <= 1'b0;
        permit      <= ~permit;
        ping_number <= ping_number + 16'd1;
      end
    end
  end

  // ======================================================================
  // Pings owed by the slices
  // ======================================================================

  // The hub follows the count of pings that have ended but whose walk has
  // not started. The hub alone decides that a ping is lost, and passes on
  // the end of every other ping to the slices, which then owe exactly the
  // pings it keeps. A walk sends the oldest owed ping, so its records take
  // that ping's calibration setting, whatever the number of pings owed
  // behind it and however far the slices had counted them.
  logic         in_service;
  logic         in_service_next;
  logic [7:0]   waiting;
  logic [7:0]   waiting_next;
  logic         service_start;
  logic         full;
  logic         ping_lost;
  logic         ping_owed;
  logic [7:0]   oldest;
  logic         hist_clk;
  logic [254:0] calib_hist;
  logic [255:0] hist_read;

  // A ping that ends with 255 owed and one in service is lost. That test
  // is held in a register of its own, and the end passed on to the slices
  // is a register too, because the broadcast through them left slice 3
  // too little of the cycle behind the test. It reaches the slices one
  // cycle after the ingress's end, which their end delay allows for.
  assign service_start   = ~in_service & (waiting != 8'd0);
  assign ping_lost       = ping_end & full;
  assign ping_owed       = ping_end & ~full;
  assign waiting_next    = waiting + 8'(ping_owed) - 8'(service_start);
  assign in_service_next = service_start | (in_service & ~taken_last);
  assign oldest          = waiting - 8'd1;
  assign hist_read       = {1'b0, calib_hist};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      in_service <= 1'b0;
      waiting    <= 8'd0;
      full       <= 1'b0;
      end_kept   <= 1'b0;
      calib_on   <= 1'b0;
    end else begin
      waiting    <= waiting_next;
      in_service <= in_service_next;
      full       <= (waiting_next == 8'd255) & in_service_next;
      end_kept   <= ping_owed;

      if (service_start) begin
        calib_on <= hist_read[oldest];
      end
    end
  end

  // Calibration setting of each kept ping, the last kept end in bit 0. At
  // most 255 pings are owed, so the oldest one owed is the waiting-th last
  // kept end, in bit waiting - 1. The history moves on kept ends only, on a
  // clock of its own. The read is padded to 256 entries, whose last one
  // (no ping owed) starts no service.
  clock_gate u_hist_gate (
    .clk         (clk),
    .enable      (ping_owed),
    .test_enable (scan_en),
    .gated_clk   (hist_clk)
  );

  always_ff @(posedge hist_clk or negedge rst_n) begin
    if (!rst_n) begin
      calib_hist <= '0;
    end else begin
      calib_hist <= {calib_hist[253:0], ping_calib};
    end
  end

  // The register follows the count and the service. The check skips the
  // first edge after its reset rises, as the slices' checks do.
  assert property (@(posedge clk) disable iff (!rst_n)
    !$past(rst_n) || (full == (waiting == 8'd255 && in_service)));

  // ======================================================================
  // Counters
  // ======================================================================

  // A lost ping counts as its 256 detection records
  logic        pings_wrapped;
  logic [16:0] drops_det_sum;
  logic [16:0] drops_mon_sum;

  assign pings         = pings_wrapped ? 16'hFFFF : ping_number;
  assign drops_det_sum = 17'(drops_det) + 17'(store & rx_data[30]) + (17'(ping_lost) << 8);
  assign drops_mon_sum = 17'(drops_mon) + 17'(mon_drop);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pings_wrapped <= 1'b0;
      drops_det     <= 16'd0;
      drops_mon     <= 16'd0;
    end else begin
      if (taken_last && (ping_number == 16'hFFFF)) begin
        pings_wrapped <= 1'b1;
      end
      drops_det <= drops_det_sum[16] ? 16'hFFFF : drops_det_sum[15:0];
      drops_mon <= drops_mon_sum[16] ? 16'hFFFF : drops_mon_sum[15:0];
    end
  end

endmodule
