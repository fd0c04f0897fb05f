// ----------------------------------------------------------------------
// pbuf_apb_regs.sv
// APB3 register file and pclk side of crossings
// ----------------------------------------------------------------------

module pbuf_apb_regs
  import pbuf_pkg::*;
(
  input  logic        pclk,
  input  logic        presetn_sync,

  // ---- APB3 ----------------------------------------------------------
  input  logic [11:0] paddr,
  input  logic        psel,
  input  logic        penable,
  input  logic        pwrite,
  input  logic [31:0] pwdata,
  output logic [31:0] prdata,
  output logic        pready,
  output logic        pslverr,

  // ---- From the core side, synchronized or held ----------------------
  input  logic        start_ack_sync,
  input  logic        start_taken,
  input  logic        run_busy_sync,
  input  logic        run_done_sync,
  input  logic [38:0] run_fail,
  input  logic        snapshot_ack_sync,
  input  logic [41:0] snapshot,

  // ---- To the core side ----------------------------------------------
  output logic        start_request,
  output logic        snapshot_request,
  output logic [7:0]  config_window
);

  // ---- Register map --------------------------------------------------
  localparam logic [11:0] OFFSET_ID          = 12'h000;
  localparam logic [11:0] OFFSET_MBIST_CTRL  = 12'h004;
  localparam logic [11:0] OFFSET_MBIST_STAT  = 12'h008;
  localparam logic [11:0] OFFSET_MBIST_FAIL0 = 12'h00C;
  localparam logic [11:0] OFFSET_MBIST_FAIL1 = 12'h010;
  localparam logic [11:0] OFFSET_CONFIG      = 12'h014;
  localparam logic [11:0] OFFSET_OCCUPANCY   = 12'h018;
  localparam logic [11:0] OFFSET_DROPPED     = 12'h01C;
  localparam logic [11:0] OFFSET_DISCARDED   = 12'h020;

  localparam logic [31:0] ID_VALUE = 32'h5042_5546;

  // Snapshot requests start this many cycles after presetn releases, so
  // that a handshake cut short by the reset has settled on both sides.
  localparam logic [1:0] SETTLE_CYCLES = 2'd3;

  logic [7:0]  window;
  logic        mbist_done;
  logic [38:0] mbist_fail;
  logic [9:0]  occupancy;
  logic [15:0] dropped;
  logic [15:0] discarded;
  logic [1:0]  settle_count;
  logic        primed;
  logic        run_done_seen;
  logic        run_busy_late;
  logic        ready;

  logic        access;
  logic        write;
  logic        start_write;
  logic        start_allowed;
  logic        done_edge;
  logic        snapshot_turn;
  logic        mbist_busy;
  logic        read_done;
  logic [38:0] read_fail;
  logic        mapped;
  logic [31:0] read_data;

  // ---- Transfer decode -----------------------------------------------
  // The reset gates pready directly, because the ready flop only clears at
  // the first edge of the reset.
  assign pready      = ready && presetn_sync;
  assign access      = psel && penable && pready;
  assign write       = access && pwrite;
  assign start_write = write && (paddr == OFFSET_MBIST_CTRL) && pwdata[0];

  assign start_allowed = !start_request && !start_ack_sync;
  assign done_edge     = run_done_sync && !run_done_seen;
  assign snapshot_turn = (settle_count == SETTLE_CYCLES) && (snapshot_ack_sync == snapshot_request);

  // A start still on its way reads as busy with no result, and the last
  // result returns if the core refuses it.
  assign mbist_busy = run_busy_sync || run_busy_late || start_request;
  assign read_done  = mbist_done && !start_request;
  assign read_fail  = start_request ? '0 : mbist_fail;

  always_comb begin
    mapped    = 1'b1;
    read_data = '0;
    case (paddr)
      OFFSET_ID:          read_data = ID_VALUE;
      OFFSET_MBIST_CTRL:  read_data = '0;
      OFFSET_MBIST_STAT:  read_data = {29'd0, |read_fail, read_done, mbist_busy};
      OFFSET_MBIST_FAIL0: read_data = read_fail[31:0];
      OFFSET_MBIST_FAIL1: read_data = {25'd0, read_fail[38:32]};
      OFFSET_CONFIG:      read_data = {24'd0, window};
      OFFSET_OCCUPANCY:   read_data = {22'd0, occupancy};
      OFFSET_DROPPED:     read_data = {16'd0, dropped};
      OFFSET_DISCARDED:   read_data = {16'd0, discarded};
      default:            mapped    = 1'b0;
    endcase
  end

  // ---- Read data and response ----------------------------------------
  // Read data is taken in the cycle before the access completes, so that
  // prdata and pslverr leave the block from flops.
  always_ff @(posedge pclk) begin
    if (!presetn_sync) begin
      prdata  <= '0;
      pslverr <= 1'b0;
    end else if (!psel) begin
      pslverr <= 1'b0;
    end else if (!access) begin
      prdata  <= read_data;
      pslverr <= !mapped;
    end
  end

  // ---- Configuration -------------------------------------------------
  always_ff @(posedge pclk) begin
    if (!presetn_sync) begin
      window <= 8'(BATCH_WINDOW_RESET);
    end else if (write && paddr == OFFSET_CONFIG) begin
      window <= (pwdata[7:0] == 8'd0) ? 8'd1 : pwdata[7:0];
    end
  end

  // ---- MBIST command and status --------------------------------------
  // The seen and late copies follow their synchronizers through presetn,
  // so that a run finished before the reset is not reported again.
  always_ff @(posedge pclk) begin
    run_done_seen <= run_done_sync;
    run_busy_late <= run_busy_sync;
  end

  always_ff @(posedge pclk) begin
    if (!presetn_sync) begin
      start_request <= 1'b0;
      mbist_done    <= 1'b0;
      mbist_fail    <= '0;
    end else begin
      if (start_write && start_allowed) begin
        start_request <= 1'b1;
      end

      if (start_request && start_ack_sync) begin
        start_request <= 1'b0;
      end

      if (start_request && start_ack_sync && start_taken) begin
        mbist_done <= 1'b0;
        mbist_fail <= '0;
      end

      if (done_edge) begin
        mbist_done <= 1'b1;
        mbist_fail <= run_fail;
      end
    end
  end

  // ---- Status snapshot and window transfer ---------------------------
  always_ff @(posedge pclk) begin
    if (!presetn_sync) begin
      settle_count     <= '0;
      primed           <= 1'b0;
      ready            <= 1'b0;
      snapshot_request <= 1'b0;
    end else if (settle_count != SETTLE_CYCLES) begin
      settle_count <= settle_count + 2'd1;
    end else if (snapshot_turn) begin
      snapshot_request <= !snapshot_request;
      primed           <= 1'b1;
      ready            <= primed;
    end
  end

  // The first turn after presetn only sends a request, because the core
  // side may not have captured anything yet.
  always_ff @(posedge pclk) begin
    if (snapshot_turn) begin
      config_window <= window;
    end
    if (snapshot_turn && primed) begin
      {occupancy, dropped, discarded} <= snapshot;
    end
  end

endmodule
