// ----------------------------------------------------------------------
// pbuf_apb_core.sv
// Core-clock side of the APB block crossings
// ----------------------------------------------------------------------

module pbuf_apb_core
  import pbuf_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,

  // ---- From the pclk side, synchronized or held ----------------------
  input  logic        start_request_sync,
  input  logic        snapshot_request_sync,
  input  logic [7:0]  config_window,

  // ---- To the pclk side ----------------------------------------------
  output logic        start_ack,
  output logic        start_taken,
  output logic        run_busy,
  output logic        run_done,
  output logic [38:0] result_fail,
  output logic        snapshot_ack,
  output logic [41:0] snapshot,

  // ---- Core ----------------------------------------------------------
  output logic        mbist_start,
  output logic [7:0]  batch_window,
  input  logic        mbist_busy,
  input  logic        mbist_done,
  input  logic [38:0] mbist_fail,
  input  logic [9:0]  occupancy,
  input  logic [15:0] dropped,
  input  logic [15:0] discarded
);

  logic start_seen;
  logic start_ack_early;
  logic start_ack_late;
  logic start_edge;
  logic start_ok;
  logic capture;

  assign start_edge = start_request_sync && !start_seen;
  assign start_ok   = rst_n && !mbist_busy && !mbist_done;
  assign capture    = snapshot_request_sync != snapshot_ack;

  // ---- Handshake flops -----------------------------------------------
  // These carry no reset and follow their request during a core reset too.
  // A request that rises while the core is in reset is acknowledged and
  // dropped, and the held words never change while pclk may load them.
  always_ff @(posedge clk) begin
    start_seen      <= start_request_sync;
    start_ack_early <= start_seen;
    start_ack_late  <= start_ack_early;
    start_ack       <= start_ack_late;
    snapshot_ack    <= snapshot_request_sync;
  end

  always_ff @(posedge clk) begin
    if (capture) begin
      snapshot <= {occupancy, dropped, discarded};
    end
  end

  always_ff @(posedge clk) begin
    if (start_edge) begin
      start_taken <= start_ok;
    end
  end

  always_ff @(posedge clk) begin
    if (mbist_done && !run_done) begin
      result_fail <= mbist_fail;
    end
  end

  // ---- Start command -------------------------------------------------
  // The acknowledge trails the start by three cycles, so that run_busy is
  // seen in pclk no later than start_ack.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      mbist_start <= 1'b0;
    end else begin
      mbist_start <= start_edge && start_ok;
    end
  end

  // ---- Run status ----------------------------------------------------
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      run_busy <= 1'b0;
      run_done <= 1'b0;
    end else begin
      run_busy <= mbist_busy;
      run_done <= mbist_done;
    end
  end

  // ---- Batch window --------------------------------------------------
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      batch_window <= 8'(BATCH_WINDOW_RESET);
    end else if (capture) begin
      batch_window <= config_window;
    end
  end

endmodule
