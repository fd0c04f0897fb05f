// ----------------------------------------------------------------------
// pbuf_writer.sv
// Ingress cells to banks, page table and queue manager
// ----------------------------------------------------------------------

module pbuf_writer
  import pbuf_pkg::*;
(
  input  logic                        clk,
  input  logic                        rst_n,
  input  logic                        scan_en,

  // ---- Ingress -------------------------------------------------------
  input  logic                        in_valid,
  input  logic [CELL_W-1:0]           in_data,
  input  logic                        in_sop,
  input  logic                        in_eop,
  input  logic [COPIES_W-1:0]         in_copies,
  output logic                        in_ready,
  input  logic                        mbist_close,

  // ---- Free list -----------------------------------------------------
  input  logic [BANKS-1:0]            fl_valid,
  input  logic [BANKS*PAGE_W-1:0]     fl_page,
  input  logic [1:0]                  fl_longest,
  input  logic                        fl_ready,
  output logic [BANKS-1:0]            fl_pop,

  // ---- Page table and allocated map ----------------------------------
  output logic                        ptw_valid,
  output logic [PAGE_W-1:0]           ptw_page,
  output logic [PT_ENTRY_W-1:0]       ptw_entry,
  output logic                        alloc_valid,
  output logic [PAGE_W-1:0]           alloc_page,

  // ---- Banks ---------------------------------------------------------
  output logic [BANKS-1:0]            bw_valid,
  output logic [BANKS*PAGE_W-1:0]     bw_page,
  output logic [BANKS*CELL_W-1:0]     bw_data,
  input  logic [BANKS-1:0]            bw_credit,

  // ---- Queue manager -------------------------------------------------
  output logic                        qm_valid,
  output logic [PAGE_W-1:0]           qm_page,
  output logic [1:0]                  qm_cells,
  output logic                        qm_sop,
  output logic                        qm_eop,
  output logic [COPIES_W-1:0]         qm_copies,

  // ---- Status --------------------------------------------------------
  output logic [15:0]                 discarded,
  output logic                        idle
);

  localparam int SKID = 2;

  logic                          accept;
  logic [1:0]                    skid_count;
  logic [1:0]                    skid_count_next;
  logic                          skid_write;
  logic                          skid_read;
  logic [SKID-1:0][CELL_W-1:0]   skid_data;
  logic [SKID-1:0]               skid_sop;
  logic [SKID-1:0]               skid_eop;
  logic [SKID-1:0][COPIES_W-1:0] skid_copies;

  logic                head_valid;
  logic [CELL_W-1:0]   head_data;
  logic                head_sop;
  logic                head_eop;
  logic [COPIES_W-1:0] head_copies;

  logic [COPIES_W-1:0] packet_copies;
  logic                discard;
  logic [1:0]          cell_index;
  logic [1:0]          cell_bank;
  logic [1:0]          next_bank;
  logic [PAGE_W-1:0]   page;
  logic                first_page;

  logic [COPIES_W-1:0] copies;
  logic                drop;
  logic [1:0]          index;
  logic                last_cell;
  logic                cut;
  logic                want_link;
  logic                want_page;
  logic [1:0]          preferred;
  logic [1:0]          chosen;
  logic                page_ready;
  logic [PAGE_W-1:0]   new_page;
  logic [PAGE_W-1:0]   cell_page;
  logic [1:0]          bank;
  logic                go;
  logic                write;
  logic                pop;

  logic [BANKS-1:0][2:0] credit;
  logic [BANKS-1:0]      credit_ok;
  logic [BANKS-1:0]      credit_return;

  logic                data_clk;
  logic [CELL_W-1:0]   write_data;
  logic [PAGE_W-1:0]   write_page;
  logic                record_valid;
  logic [PAGE_W-1:0]   record_page;
  logic [1:0]          record_cells;
  logic                record_sop;
  logic                record_eop;
  logic [COPIES_W-1:0] record_copies;
  logic [16:0]         discarded_sum;

  // ---- Skid buffer ---------------------------------------------------
  // in_ready comes from a flop, and a cell accepted in the cycle the head
  // stalls needs the second entry.
  assign accept          = in_valid && in_ready;
  assign skid_count_next = skid_count + 2'(accept) - 2'(go);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      in_ready   <= 1'b0;
      skid_count <= '0;
      skid_write <= 1'b0;
      skid_read  <= 1'b0;
    end else begin
      in_ready   <= fl_ready && !mbist_close && (skid_count_next < 2'(SKID));
      skid_count <= skid_count_next;
      skid_write <= skid_write ^ accept;
      skid_read  <= skid_read ^ go;
    end
  end

  for (genvar i = 0; i < SKID; i++) begin : g_skid
    logic                entry_clk;
    logic [CELL_W-1:0]   entry_data;
    logic                entry_sop;
    logic                entry_eop;
    logic [COPIES_W-1:0] entry_copies;

    pbuf_clock_gate u_gate (
      .clk         (clk),
      .enable      (accept && skid_write == 1'(i)),
      .test_enable (scan_en),
      .gclk        (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry_data   <= in_data;
      entry_sop    <= in_sop;
      entry_eop    <= in_eop;
      entry_copies <= in_copies;
    end

    assign skid_data[i]   = entry_data;
    assign skid_sop[i]    = entry_sop;
    assign skid_eop[i]    = entry_eop;
    assign skid_copies[i] = entry_copies;
  end

  assign head_valid  = (skid_count != 2'd0);
  assign head_data   = skid_data[skid_read];
  assign head_sop    = skid_sop[skid_read];
  assign head_eop    = skid_eop[skid_read];
  assign head_copies = skid_copies[skid_read];

  // ---- Cell placement ------------------------------------------------
  // A packet takes its first page at the SOP cell and every further page at
  // the fourth cell of the page before, which writes that page's link. Both
  // come from the queue whose cell 0 lands in the bank after the last cell.
  assign copies    = head_sop ? head_copies : packet_copies;
  assign drop      = head_sop ? (head_copies == '0 || mbist_close) : discard;
  assign index     = head_sop ? 2'd0 : cell_index;
  assign last_cell = head_eop || (index == 2'd3);
  assign cut       = mbist_close && !head_eop && (index == 2'd3);
  assign want_link = !drop && !head_eop && (index == 2'd3) && !mbist_close;
  assign want_page = want_link || (head_sop && !drop);

  assign preferred  = head_sop ? next_bank : page[1:0];
  assign chosen     = fl_valid[preferred] ? preferred : fl_longest;
  assign page_ready = fl_valid[chosen];
  assign new_page   = fl_page[chosen*PAGE_W +: PAGE_W];

  assign cell_page = head_sop ? new_page : page;
  assign bank      = head_sop ? chosen : cell_bank;

  assign go    = head_valid && (drop || (credit_ok[bank] && (!want_page || page_ready)));
  assign write = go && !drop;
  assign pop   = go && want_page;

  always_comb begin
    fl_pop         = '0;
    fl_pop[chosen] = pop;
  end

  // ---- Packet state --------------------------------------------------
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      discard    <= 1'b0;
      cell_index <= '0;
      next_bank  <= '0;
      first_page <= 1'b0;
    end else if (go) begin
      if (drop) begin
        discard <= !head_eop;
      end else begin
        discard    <= cut;
        cell_index <= last_cell ? 2'd0 : index + 2'd1;
        next_bank  <= bank + 2'd1;
        first_page <= !last_cell && (head_sop || first_page);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (go && head_sop) begin
      packet_copies <= head_copies;
    end
    if (pop) begin
      page <= new_page;
    end
    if (write) begin
      cell_bank <= want_link ? chosen : bank + 2'd1;
    end
  end

  // ---- Bank credits --------------------------------------------------
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credit        <= {BANKS{3'(HOLD_ENTRIES)}};
      credit_ok     <= '1;
      credit_return <= '0;
    end else begin
      credit_return <= bw_credit;
      for (int b = 0; b < BANKS; b++) begin
        logic [2:0] credit_next;
        credit_next  = credit[b] - 3'(write && bank == 2'(b)) + 3'(credit_return[b]);
        credit[b]    <= credit_next;
        credit_ok[b] <= (credit_next != 3'd0);
      end
    end
  end

  // ---- Bank writes ---------------------------------------------------
  // One data and page register feeds all four banks. Each bank takes it
  // with its valid.
  pbuf_clock_gate u_data_gate (
    .clk         (clk),
    .enable      (write),
    .test_enable (scan_en),
    .gclk        (data_clk)
  );

  always_ff @(posedge data_clk) begin
    write_data <= head_data;
    write_page <= cell_page;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bw_valid <= '0;
    end else begin
      for (int b = 0; b < BANKS; b++) begin
        bw_valid[b] <= write && (bank == 2'(b));
      end
    end
  end

  assign bw_data = {BANKS{write_data}};
  assign bw_page = {BANKS{write_page}};

  // ---- Page-table entry and allocation -------------------------------
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ptw_valid   <= 1'b0;
      alloc_valid <= 1'b0;
    end else begin
      ptw_valid   <= write && last_cell;
      alloc_valid <= pop;
    end
  end

  always_ff @(posedge clk) begin
    if (write && last_cell) begin
      ptw_page  <= cell_page;
      ptw_entry <= {head_eop || cut, COPIES_W'(0), copies, want_link ? new_page : PAGE_W'(0)};
    end
    if (pop) begin
      alloc_page <= new_page;
    end
  end

  // ---- Queue-manager record ------------------------------------------
  // The record leaves one cycle after the entry write and the last bank
  // write of its page.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      record_valid <= 1'b0;
      qm_valid     <= 1'b0;
    end else begin
      record_valid <= write && last_cell;
      qm_valid     <= record_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (write && last_cell) begin
      record_page   <= cell_page;
      record_cells  <= index;
      record_sop    <= head_sop || first_page;
      record_eop    <= head_eop || cut;
      record_copies <= copies;
    end
    if (record_valid) begin
      qm_page   <= record_page;
      qm_cells  <= record_cells;
      qm_sop    <= record_sop;
      qm_eop    <= record_eop;
      qm_copies <= record_copies;
    end
  end

  // ---- Discarded packets ---------------------------------------------
  assign discarded_sum = {1'b0, discarded} + 17'(go && head_sop && head_copies == '0);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      discarded <= '0;
    end else if (!discarded_sum[16]) begin
      discarded <= discarded_sum[15:0];
    end
  end

  // ---- Drain status --------------------------------------------------
  always_comb begin
    idle = !in_ready && (skid_count == 2'd0) && (bw_valid == '0) && !ptw_valid &&
           !alloc_valid && !record_valid && !qm_valid && (credit_return == '0);
    for (int b = 0; b < BANKS; b++) begin
      idle = idle && (credit[b] == 3'(HOLD_ENTRIES));
    end
  end

endmodule
