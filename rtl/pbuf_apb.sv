// ----------------------------------------------------------------------
// pbuf_apb.sv
// APB3 block with its clock-domain crossings
// ----------------------------------------------------------------------

module pbuf_apb (
  // ---- APB3 on pclk --------------------------------------------------
  input  logic        pclk,
  input  logic        presetn_sync,
  input  logic [11:0] paddr,
  input  logic        psel,
  input  logic        penable,
  input  logic        pwrite,
  input  logic [31:0] pwdata,
  output logic [31:0] prdata,
  output logic        pready,
  output logic        pslverr,

  // ---- Core clock ----------------------------------------------------
  input  logic        clk,
  input  logic        rst_n,
  output logic        mbist_start,
  output logic [7:0]  batch_window,
  input  logic        mbist_busy,
  input  logic        mbist_done,
  input  logic [38:0] mbist_fail,
  input  logic [9:0]  occupancy,
  input  logic [15:0] dropped,
  input  logic [15:0] discarded
);

  logic        start_request;
  logic        start_request_sync;
  logic        snapshot_request;
  logic        snapshot_request_sync;
  logic [7:0]  config_window;

  logic        start_ack;
  logic        start_ack_sync;
  logic        start_taken;
  logic        run_busy;
  logic        run_busy_sync;
  logic        run_done;
  logic        run_done_sync;
  logic        snapshot_ack;
  logic        snapshot_ack_sync;
  logic [38:0] result_fail;
  logic [41:0] snapshot;

  // ---- pclk side -----------------------------------------------------
  pbuf_apb_regs u_regs (
    .pclk              (pclk),
    .presetn_sync      (presetn_sync),
    .paddr             (paddr),
    .psel              (psel),
    .penable           (penable),
    .pwrite            (pwrite),
    .pwdata            (pwdata),
    .prdata            (prdata),
    .pready            (pready),
    .pslverr           (pslverr),
    .start_ack_sync    (start_ack_sync),
    .start_taken       (start_taken),
    .run_busy_sync     (run_busy_sync),
    .run_done_sync     (run_done_sync),
    .run_fail          (result_fail),
    .snapshot_ack_sync (snapshot_ack_sync),
    .snapshot          (snapshot),
    .start_request     (start_request),
    .snapshot_request  (snapshot_request),
    .config_window     (config_window)
  );

  // ---- Core to pclk --------------------------------------------------
  pbuf_sync u_start_ack_sync (
    .clk (pclk),
    .d   (start_ack),
    .q   (start_ack_sync)
  );

  pbuf_sync u_run_busy_sync (
    .clk (pclk),
    .d   (run_busy),
    .q   (run_busy_sync)
  );

  pbuf_sync u_run_done_sync (
    .clk (pclk),
    .d   (run_done),
    .q   (run_done_sync)
  );

  pbuf_sync u_snapshot_ack_sync (
    .clk (pclk),
    .d   (snapshot_ack),
    .q   (snapshot_ack_sync)
  );

  // ---- pclk to core --------------------------------------------------
  pbuf_sync u_start_request_sync (
    .clk (clk),
    .d   (start_request),
    .q   (start_request_sync)
  );

  pbuf_sync u_snapshot_request_sync (
    .clk (clk),
    .d   (snapshot_request),
    .q   (snapshot_request_sync)
  );

  // ---- Core side -----------------------------------------------------
  pbuf_apb_core u_core (
    .clk                   (clk),
    .rst_n                 (rst_n),
    .start_request_sync    (start_request_sync),
    .snapshot_request_sync (snapshot_request_sync),
    .config_window         (config_window),
    .start_ack             (start_ack),
    .start_taken           (start_taken),
    .run_busy              (run_busy),
    .run_done              (run_done),
    .result_fail           (result_fail),
    .snapshot_ack          (snapshot_ack),
    .snapshot              (snapshot),
    .mbist_start           (mbist_start),
    .batch_window          (batch_window),
    .mbist_busy            (mbist_busy),
    .mbist_done            (mbist_done),
    .mbist_fail            (mbist_fail),
    .occupancy             (occupancy),
    .dropped               (dropped),
    .discarded             (discarded)
  );

endmodule
